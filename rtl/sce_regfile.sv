// Top-level configuration registers and cell-size reciprocals.
module sce_regfile
  import sce_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           scan_en,
  input  logic                           write,
  input  logic [3:0]                     index,       // register index 0x0 to 0xA
  input  logic [31:0]                    wdata,
  output logic [31:0]                    rdata,
  output logic                           busy,        // reciprocals being computed
  input  logic [5:0]                     status,
  output logic                           enable,
  output logic [4:0]                     est_shift,
  output logic [6:0][RANGE_BITS-1:0]     threshold,   // THRESHOLD1 in entry 0
  output logic [22:0]                    x_recip,
  output logic [7:0]                     x_wrap,
  output logic [8:0]                     x_start,
  output logic [CELL_BITS-1:0]           x_last,
  output logic [22:0]                    y_recip,
  output logic [7:0]                     y_wrap,
  output logic [8:0]                     y_start,
  output logic [CELL_BITS-1:0]           y_last
);

  localparam logic [22:0] X_RECIP_RESET = 23'((32'd8388608 + 32'(CELL_W_RESET) - 32'd1) / 32'(CELL_W_RESET));
  localparam logic [22:0] Y_RECIP_RESET = 23'((32'd8388608 + 32'(CELL_H_RESET) - 32'd1) / 32'(CELL_H_RESET));

  logic                 gated_clk;
  logic                 write_ctrl;
  logic                 write_cell;
  logic                 write_shift;
  logic [6:0]           write_threshold;
  logic [CELL_BITS-1:0] cell_w;
  logic [CELL_BITS-1:0] cell_h;
  logic [CELL_BITS-1:0] new_w;
  logic [CELL_BITS-1:0] new_h;
  logic                 x_busy;
  logic                 y_busy;
  logic                 x_finish;
  logic                 y_finish;
  logic [CELL_BITS-1:0] x_divisor;
  logic [CELL_BITS-1:0] y_divisor;
  logic [22:0]          x_result;
  logic [22:0]          y_result;
  logic                 update_cell;

  // WRITE DECODE
  assign write_ctrl = write && (index == REG_CTRL[3:0]);

  assign write_cell = write && (index == REG_CELL_SIZE[3:0]);

  assign write_shift = write && (index == REG_EST_SHIFT[3:0]);

  always_comb begin
    for (int k = 0; k < 7; k++) begin
      write_threshold[k] = write && (index == REG_THRESHOLD1[3:0] + 4'(k));
    end
  end

  // CELL SIZE RECIPROCALS
  // A size of 0 or 1 is stored as 2.
  assign new_w = (wdata[6:1] == 6'd0) ? 7'd2 : wdata[6:0];

  assign new_h = (wdata[14:9] == 6'd0) ? 7'd2 : wdata[14:8];

  sce_reciprocal u_x_recip (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .start     (write_cell),
    .divisor   (new_w),
    .busy      (x_busy),
    .finish    (x_finish),
    .divisor_q (x_divisor),
    .result    (x_result)
  );

  sce_reciprocal u_y_recip (
    .clk       (clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .start     (write_cell),
    .divisor   (new_h),
    .busy      (y_busy),
    .finish    (y_finish),
    .divisor_q (y_divisor),
    .result    (y_result)
  );

  assign busy = x_busy | y_busy;

  assign update_cell = x_finish & y_finish;

  // REGISTERS
  sce_clock_gate u_gate (
    .clk       (clk),
    .enable    (write | update_cell),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      enable <= 1'b0;
      est_shift <= EST_SHIFT_RESET;
      for (int k = 0; k < 7; k++) begin
        threshold[k] <= RANGE_BITS'(512 * (k + 1));
      end
      cell_w <= CELL_W_RESET;
      cell_h <= CELL_H_RESET;
      x_recip <= X_RECIP_RESET;
      y_recip <= Y_RECIP_RESET;
      x_wrap <= {CELL_W_RESET, 1'b0} - 8'd2;
      y_wrap <= {CELL_H_RESET, 1'b0} - 8'd2;
      x_start <= 9'd1 - {2'b00, CELL_W_RESET};
      y_start <= 9'd1 - {2'b00, CELL_H_RESET};
      x_last <= CELL_W_RESET - 7'd1;
      y_last <= CELL_H_RESET - 7'd1;
    end else begin
      if (write_ctrl) begin
        enable <= wdata[0];
      end
      if (write_shift) begin
        est_shift <= wdata[4:0];
      end
      for (int k = 0; k < 7; k++) begin
        if (write_threshold[k]) begin
          threshold[k] <= wdata[RANGE_BITS-1:0];
        end
      end
      if (update_cell) begin
        cell_w <= x_divisor;
        cell_h <= y_divisor;
        x_recip <= x_result;
        y_recip <= y_result;
        x_wrap <= {x_divisor, 1'b0} - 8'd2;
        y_wrap <= {y_divisor, 1'b0} - 8'd2;
        x_start <= 9'd1 - {2'b00, x_divisor};
        y_start <= 9'd1 - {2'b00, y_divisor};
        x_last <= x_divisor - 7'd1;
        y_last <= y_divisor - 7'd1;
      end
    end
  end

  // READ
  always_comb begin
    rdata = '0;
    case (index)
      REG_CTRL[3:0]: rdata[0] = enable;
      REG_STATUS[3:0]: rdata[5:0] = status;
      REG_CELL_SIZE[3:0]: rdata[14:0] = {cell_h, 1'b0, cell_w};
      REG_EST_SHIFT[3:0]: rdata[4:0] = est_shift;
      4'h4, 4'h5, 4'h6, 4'h7, 4'h8, 4'h9, 4'hA: rdata[RANGE_BITS-1:0] = threshold[index - 4'h4];
      default: rdata = '0;
    endcase
  end

endmodule
