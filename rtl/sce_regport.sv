// Register port handshake and access engine.
module sce_regport
  import sce_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      cfg_clk,
  input  logic                      reset,            // registered core reset
  input  logic                      cfg_rst_sync_n,   // cfg synchroniser output, cleared asynchronously
  input  logic                      scan_en,

  // PORT
  input  logic                      reg_req,
  output logic                      reg_ack,
  input  logic                      reg_we,
  input  logic [15:0]               reg_addr,
  input  logic [31:0]               reg_wdata,
  output logic [31:0]               reg_rdata,

  // REGISTER FILE
  output logic                      file_write,
  output logic [3:0]                file_index,
  output logic [31:0]               file_wdata,
  input  logic [31:0]               file_rdata,
  input  logic                      file_busy,

  // PARTITION BUS
  output logic                      cbus_start,
  output logic [1:0]                cbus_part,
  output logic                      cbus_write,
  output logic [CBUS_ADDR_BITS-1:0] cbus_addr,
  output logic [31:0]               cbus_wdata,
  input  logic                      cbus_done,
  input  logic [31:0]               cbus_rdata,

  // BANK READ GUARD
  input  logic                      idle,
  output logic                      bank_hold
);

  typedef enum logic [2:0] {
    WAIT_REQUEST,
    DECODE,
    DIVIDE,
    HOLD,
    PARTITION,
    ACKNOWLEDGE
  } state_t;

  localparam logic [2:0] HOLD_CYCLES = 3'd4;

  state_t      state;
  logic        request;
  logic        done;
  logic        done_cfg;
  logic        capture;
  logic        capture_clk;
  logic        access_we;
  logic [15:0] access_addr;
  logic [31:0] access_wdata;
  logic        is_file;
  logic        is_cell_size;
  logic        is_blur;
  logic        is_weight;
  logic        is_bank;
  logic [1:0]  part;
  logic [CBUS_ADDR_BITS-1:0] local_addr;
  logic [4:0]  blur_offset;
  logic [2:0]  hold_count;
  logic        read_load;
  logic [31:0] read_next;
  logic        read_clk;

  // REQUEST CROSSING
  sce_sync u_request_sync (
    .clk      (core_clk),
    .async_in (reg_req),
    .sync_out (request)
  );

  // The address, write flag and data are stable while the request is high,
  // so they are sampled on core_clk once the synchronised request is seen.
  assign capture = (state == WAIT_REQUEST) && request && !done;

  sce_clock_gate u_capture_gate (
    .clk       (core_clk),
    .enable    (capture),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (reset) begin
      access_we <= 1'b0;
      access_addr <= '0;
      access_wdata <= '0;
    end else begin
      access_we <= reg_we;
      access_addr <= reg_addr;
      access_wdata <= reg_wdata;
    end
  end

  // ADDRESS DECODE
  assign is_file = (access_addr[15:4] == 12'd0) && (access_addr[3:0] <= 4'hA);

  assign is_cell_size = access_addr == REG_CELL_SIZE;

  // BLUR_COEF_LO, BLUR_COEF_HI and BLUR_SHIFT of bins 0 to 7, every fourth index unused
  assign is_blur = (access_addr >= REG_BLUR_BASE) && (access_addr < REG_BLUR_BASE + 16'd32) && (access_addr[1:0] != 2'd3);

  assign is_weight = access_addr[15:3] == REG_WEIGHT_BASE[15:3];

  assign is_bank = access_addr[15:13] == REG_BANK_BASE[15:13];

  assign blur_offset = 5'(access_addr - REG_BLUR_BASE);

  always_comb begin
    part = access_addr[2:1];
    local_addr = PREG_WEIGHT_BASE | CBUS_ADDR_BITS'(access_addr[0]);
    if (is_blur) begin
      part = blur_offset[4:3];
      local_addr = CBUS_ADDR_BITS'(blur_offset[2:0]);
    end else if (is_bank) begin
      part = access_addr[12:11];
      local_addr = PREG_BANK_BASE | CBUS_ADDR_BITS'(access_addr[10:0]);
    end
  end

  // REGISTER FILE ACCESS
  assign file_write = (state == DECODE) && is_file && access_we;

  assign file_index = access_addr[3:0];

  assign file_wdata = access_wdata;

  // PARTITION ACCESS
  always_comb begin
    cbus_start = 1'b0;
    if (state == DECODE) begin
      cbus_start = is_blur || (is_weight && !access_we);
    end else if (state == HOLD) begin
      cbus_start = (hold_count == 3'd0) && idle;
    end
  end

  assign cbus_part = part;

  assign cbus_write = access_we;

  assign cbus_addr = local_addr;

  assign cbus_wdata = access_wdata;

  // ACCESS SEQUENCE
  always_ff @(posedge core_clk) begin
    if (reset) begin
      state <= WAIT_REQUEST;
      done <= 1'b0;
      bank_hold <= 1'b0;
      hold_count <= '0;
    end else begin
      case (state)
        WAIT_REQUEST: begin
          if (capture) begin
            state <= DECODE;
          end
        end

        DECODE: begin
          if (is_file && access_we && is_cell_size) begin
            state <= DIVIDE;
          end else if (cbus_start) begin
            state <= PARTITION;
          end else if (is_bank && !access_we && idle) begin
            // Close both stream ports and look at IDLE again once a sample
            // accepted before the ports closed would have cleared it.
            state <= HOLD;
            bank_hold <= 1'b1;
            hold_count <= HOLD_CYCLES;
          end else begin
            state <= ACKNOWLEDGE;
            done <= 1'b1;
          end
        end

        DIVIDE: begin
          if (!file_busy) begin
            state <= ACKNOWLEDGE;
            done <= 1'b1;
          end
        end

        HOLD: begin
          if (hold_count != 3'd0) begin
            hold_count <= hold_count - 3'd1;
          end else if (idle) begin
            state <= PARTITION;
          end else begin
            state <= ACKNOWLEDGE;
            done <= 1'b1;
            bank_hold <= 1'b0;
          end
        end

        PARTITION: begin
          if (cbus_done) begin
            state <= ACKNOWLEDGE;
            done <= 1'b1;
            bank_hold <= 1'b0;
          end
        end

        ACKNOWLEDGE: begin
          if (!request) begin
            state <= WAIT_REQUEST;
            done <= 1'b0;
          end
        end

        default: begin
          state <= WAIT_REQUEST;
          done <= 1'b0;
        end
      endcase
    end
  end

  // READ DATA
  // Held in a core register and read on cfg_clk only while reg_ack is high.
  always_comb begin
    read_load = 1'b0;
    read_next = '0;
    if (state == DECODE) begin
      read_load = !cbus_start && !(is_bank && !access_we && idle);
      if (is_file && !access_we) begin
        read_next = file_rdata;
      end
    end else if (state == HOLD) begin
      read_load = (hold_count == 3'd0) && !idle;
    end else if (state == PARTITION) begin
      read_load = cbus_done;
      if (!access_we) begin
        read_next = cbus_rdata;
      end
    end
  end

  sce_clock_gate u_read_gate (
    .clk       (core_clk),
    .enable    (read_load),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (reset) begin
      reg_rdata <= '0;
    end else begin
      reg_rdata <= read_next;
    end
  end

  // ACKNOWLEDGE CROSSING
  sce_sync u_done_sync (
    .clk      (cfg_clk),
    .async_in (done),
    .sync_out (done_cfg)
  );

  assign reg_ack = done_cfg & cfg_rst_sync_n;

endmodule
