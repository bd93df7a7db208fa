// Behavioural models of the kit's sequential cells in the scan netlists.
// Under Verilator the kit's sequential models let a chain shift about two
// stages a cycle, so the flops and the clock gate are modelled here from the
// cells' functions, and the kit's models serve the logic.

`timescale 1ns/1ps

// Scan flop: stores the selected input and drives its inverse on QN
module SDFHx1_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

// Stronger drive, as timing repair sizes some flops up
module SDFHx2_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx3_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

module SDFHx4_ASAP7_75t_R (QN, D, SE, SI, CLK);
  output reg QN;
  input D, SE, SI, CLK;

  always @(posedge CLK) QN <= ~(SE ? SI : D);
endmodule

// Clock gate: latch open while CLK is low, test enable ORed with the enable
module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enabled;

  always @(CLK or ENA or SE) if (!CLK) enabled = ENA | SE;

  assign GCLK = CLK & enabled;
endmodule

// Reset synchroniser stage: RESETN low forces QN high, SETN low forces it low
module DFFASRHQNx1_ASAP7_75t_R (QN, D, RESETN, SETN, CLK);
  output reg QN;
  input D, RESETN, SETN, CLK;

  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!RESETN) QN <= 1'b1;
    else if (!SETN) QN <= 1'b0;
    else QN <= ~D;
  end
endmodule
