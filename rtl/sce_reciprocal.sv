// Sequential divider for the reciprocal of one cell size.
module sce_reciprocal
  import sce_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 start,
  input  logic [CELL_BITS-1:0] divisor,    // 2 to 127
  output logic                 busy,
  output logic                 finish,     // result and divisor_q valid for this cycle
  output logic [CELL_BITS-1:0] divisor_q,
  output logic [22:0]          result      // ceil(2^23 / divisor)
);

  localparam int STEPS = 23;

  logic                 gated_clk;
  logic                 running;
  logic [4:0]           count;
  logic [CELL_BITS-1:0] remainder;
  logic [22:0]          quotient;
  logic [CELL_BITS:0]   trial;
  logic [CELL_BITS+1:0] difference;
  logic                 fits;

  sce_clock_gate u_gate (
    .clk       (clk),
    .enable    (start | running | finish),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (gated_clk)
  );

  // RESTORING STEP
  // The dividend is 2^23 - 1, so every step shifts in a one.
  assign trial = {remainder, 1'b1};

  assign difference = {1'b0, trial} - {2'b00, divisor_q};

  assign fits = !difference[CELL_BITS+1];

  always_ff @(posedge gated_clk) begin
    if (reset) begin
      running <= 1'b0;
      finish <= 1'b0;
      count <= '0;
    end else if (start) begin
      running <= 1'b1;
      finish <= 1'b0;
      count <= 5'(STEPS);
      divisor_q <= divisor;
      remainder <= '0;
      quotient <= '0;
    end else if (running) begin
      remainder <= fits ? difference[CELL_BITS-1:0] : trial[CELL_BITS-1:0];
      quotient <= {quotient[21:0], fits};
      count <= count - 5'd1;
      if (count == 5'd1) begin
        running <= 1'b0;
        finish <= 1'b1;
      end
    end else begin
      finish <= 1'b0;
    end
  end

  // RESULT
  // floor((2^23 - 1) / d) + 1 equals ceil(2^23 / d).
  assign result = quotient + 23'd1;

  assign busy = running | finish;

endmodule
