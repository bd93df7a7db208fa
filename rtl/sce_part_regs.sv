// Register bus of the partition: blur coefficients, weight totals and bank readback.
module sce_part_regs
  import sce_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset,
  input  logic                              scan_en,
  input  logic                              cbus_select,
  input  logic                              cbus_valid,
  input  logic                              cbus_write,
  input  logic [CBUS_ADDR_BITS-1:0]         cbus_addr,
  input  logic [31:0]                       cbus_wdata,
  output logic                              cbus_rvalid,
  output logic [31:0]                       cbus_rdata,
  output logic                              readback_valid,
  output logic [2:0]                        readback_bank,
  output logic [BANK_ADDR_BITS-1:0]         readback_address,
  input  logic [7:0][WORD_BITS-1:0]         bank_data,
  input  logic [1:0][31:0]                  weight_total,
  output logic [1:0][3:0][COEF_BITS-1:0]    blur_coefficient,
  output logic [1:0][SHIFT_BITS-1:0]        blur_shift,
  output logic                              busy
);

  localparam logic [CBUS_ADDR_BITS-1:0] COEF_LO = CBUS_ADDR_BITS'(0);
  localparam logic [CBUS_ADDR_BITS-1:0] COEF_HI = CBUS_ADDR_BITS'(1);
  localparam logic [CBUS_ADDR_BITS-1:0] SHIFT = CBUS_ADDR_BITS'(2);
  localparam int BIN_STRIDE = 4;

  // Every access completes four cycles after it arrives, which is the time a bank read takes
  // through the access register, the SRAM, the bank data register and the read data register.
  logic                      access_clk;
  logic                      access_valid;
  logic                      access_write;
  logic [CBUS_ADDR_BITS-1:0] access_address;
  logic [COEF_BITS-1:0]      access_low;   // write data [11:0]
  logic [COEF_BITS-1:0]      access_high;  // write data [27:16]
  logic                      access_bank;

  // ACCESS REGISTER
  sce_clock_gate u_access_gate (
    .clk       (clk),
    .enable    (cbus_valid & cbus_select),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (access_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      access_valid <= 1'b0;
    end else begin
      access_valid <= cbus_valid & cbus_select;
    end
  end

  always_ff @(posedge access_clk) begin
    access_write <= cbus_write;
    access_address <= cbus_addr;
    access_low <= cbus_wdata[COEF_BITS-1:0];
    access_high <= cbus_wdata[16+COEF_BITS-1:16];
  end

  assign access_bank = (access_address[CBUS_ADDR_BITS-1:11] == PREG_BANK_BASE[CBUS_ADDR_BITS-1:11]);

  // BANK READ REQUEST
  assign readback_valid = access_valid & ~access_write & access_bank;
  assign readback_bank = access_address[10:8];
  assign readback_address = access_address[7:1];

  // BLUR COEFFICIENT REGISTERS
  // One clock gate per register, so a write needs no hold multiplexer.
  for (genvar bin = 0; bin < 2; bin++) begin : g_bin
    logic low_clk;
    logic high_clk;
    logic shift_clk;

    sce_clock_gate u_low_gate (
      .clk       (clk),
      .enable    (access_valid & access_write & (access_address == COEF_LO + CBUS_ADDR_BITS'(BIN_STRIDE * bin))),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (low_clk)
    );

    sce_clock_gate u_high_gate (
      .clk       (clk),
      .enable    (access_valid & access_write & (access_address == COEF_HI + CBUS_ADDR_BITS'(BIN_STRIDE * bin))),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (high_clk)
    );

    sce_clock_gate u_shift_gate (
      .clk       (clk),
      .enable    (access_valid & access_write & (access_address == SHIFT + CBUS_ADDR_BITS'(BIN_STRIDE * bin))),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (shift_clk)
    );

    logic [1:0][COEF_BITS-1:0] low;   // c0, c1
    logic [1:0][COEF_BITS-1:0] high;  // c2, c3
    logic [SHIFT_BITS-1:0]     shift;

    always_ff @(posedge low_clk) begin
      if (reset) begin
        low[0] <= COEF0_RESET;
        low[1] <= COEF1_RESET;
      end else begin
        low[0] <= access_low;
        low[1] <= access_high;
      end
    end

    always_ff @(posedge high_clk) begin
      if (reset) begin
        high[0] <= COEF2_RESET;
        high[1] <= COEF3_RESET;
      end else begin
        high[0] <= access_low;
        high[1] <= access_high;
      end
    end

    always_ff @(posedge shift_clk) begin
      if (reset) begin
        shift <= BLUR_SHIFT_RESET;
      end else begin
        shift <= access_low[SHIFT_BITS-1:0];
      end
    end

    assign blur_coefficient[bin] = {high, low};
    assign blur_shift[bin] = shift;
  end

  // REGISTER READ
  // Registers are read in the cycle after the write of the access before lands and before
  // the write of the access after, so back-to-back accesses keep their order.
  logic                      stage_clk;
  logic                      stage_valid;
  logic                      stage_write;
  logic [CBUS_ADDR_BITS-1:0] stage_address;
  logic                      read_valid;
  logic                      read_write;
  logic                      read_bank;
  logic [2:0]                read_bank_index;
  logic                      read_half;
  logic [31:0]               read_register;
  logic [31:0]               register_value;

  logic [1:0][31:0] bin_value;

  for (genvar bin = 0; bin < 2; bin++) begin : g_read
    logic [31:0] value;

    always_comb begin
      value = '0;

      if (stage_address == COEF_LO + CBUS_ADDR_BITS'(BIN_STRIDE * bin)) begin
        value = {4'b0, blur_coefficient[bin][1], 4'b0, blur_coefficient[bin][0]};
      end

      if (stage_address == COEF_HI + CBUS_ADDR_BITS'(BIN_STRIDE * bin)) begin
        value = {4'b0, blur_coefficient[bin][3], 4'b0, blur_coefficient[bin][2]};
      end

      if (stage_address == SHIFT + CBUS_ADDR_BITS'(BIN_STRIDE * bin)) begin
        value = 32'(blur_shift[bin]);
      end

      if (stage_address == PREG_WEIGHT_BASE + CBUS_ADDR_BITS'(bin)) begin
        value = weight_total[bin];
      end
    end

    assign bin_value[bin] = value;
  end

  assign register_value = bin_value[0] | bin_value[1];

  sce_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (access_valid | stage_valid | read_valid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
      read_valid <= 1'b0;
      cbus_rvalid <= 1'b0;
    end else begin
      stage_valid <= access_valid;
      read_valid <= stage_valid;
      cbus_rvalid <= read_valid;
    end
  end

  always_ff @(posedge stage_clk) begin
    stage_write <= access_write;
    stage_address <= access_address;

    read_write <= stage_write;
    read_bank <= (stage_address[CBUS_ADDR_BITS-1:11] == PREG_BANK_BASE[CBUS_ADDR_BITS-1:11]);
    read_bank_index <= stage_address[10:8];
    read_half <= stage_address[0];
    read_register <= register_value;
  end

  // READ DATA
  logic [WORD_BITS-1:0] bank_word;
  logic [31:0]          read_data;

  assign bank_word = bank_data[read_bank_index];

  always_comb begin
    if (read_write) begin
      read_data = '0;
    end else if (read_bank) begin
      read_data = read_half ? bank_word[63:32] : bank_word[31:0];
    end else begin
      read_data = read_register;
    end
  end

  always_ff @(posedge stage_clk) begin
    cbus_rdata <= read_data;
  end

  assign busy = access_valid | stage_valid | read_valid;

endmodule
