// Frame-store bus register stage on fab_clk, west edge to east edge.
module sce_passthrough
  import sce_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset,
  input  logic [FS_DATA_BITS-1:0] in_data,
  input  logic [FS_CTRL_BITS-1:0] in_ctrl,
  output logic [FS_DATA_BITS-1:0] out_data,
  output logic [FS_CTRL_BITS-1:0] out_ctrl
);

  // No clock gate, since the bus has no valid and moves every cycle
  always_ff @(posedge clk) begin
    out_data <= in_data;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      out_ctrl <= '0;
    end else begin
      out_ctrl <= in_ctrl;
    end
  end

endmodule
