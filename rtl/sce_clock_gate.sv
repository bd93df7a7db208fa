// Clock gate built on the kit's latch-based ICG.
module sce_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,      // distributed synchronous reset of the clock's domain
  input  logic scan_en,
  output logic gated_clk
);

  // Reset opens the gate so that a synchronous reset reaches idle registers
  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (enable | reset),
    .SE   (scan_en),
    .GCLK (gated_clk)
  );

endmodule
