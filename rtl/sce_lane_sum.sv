// Sum of the lane accumulators: slice partial sums, and blur outputs one lane at a time.
module sce_lane_sum
  import sce_pkg::*;
#(
  parameter int SUM_BITS = ACC_BITS + COEF_BITS + 3
) (
  input  logic                               clk,
  input  logic                               reset,
  input  logic                               scan_en,
  input  logic [MAC_LANES-1:0][SUM_BITS-1:0] accumulator_i_sum,
  input  logic [MAC_LANES-1:0][SUM_BITS-1:0] accumulator_i_carry,
  input  logic [MAC_LANES-1:0][SUM_BITS-1:0] accumulator_q_sum,
  input  logic [MAC_LANES-1:0][SUM_BITS-1:0] accumulator_q_carry,
  input  logic                               slice_take,
  input  logic [MAC_LANES-1:0]               blur_take,
  input  logic [SHIFT_BITS-1:0]              blur_shift,
  output logic                               psum_valid,
  output logic [PSUM_BITS-1:0]               psum_i,
  output logic [PSUM_BITS-1:0]               psum_q,
  output logic [ACC_BITS-1:0]                blur_i,
  output logic [ACC_BITS-1:0]                blur_q,
  output logic                               busy
);

  localparam int SLICE_SHIFT = 8;

  // CROSS-LANE CARRY-SAVE SUM
  // A slice takes every lane, and a blur output takes the one lane that has just finished.
  logic                                 csa_clk;
  logic                                 csa_slice;
  logic                                 csa_blur;
  logic [SUM_BITS-1:0]                  csa_i_sum;
  logic [SUM_BITS-1:0]                  csa_i_carry;
  logic [SUM_BITS-1:0]                  csa_q_sum;
  logic [SUM_BITS-1:0]                  csa_q_carry;
  logic [2*MAC_LANES-1:0][SUM_BITS-1:0] rows_i;
  logic [2*MAC_LANES-1:0][SUM_BITS-1:0] rows_q;
  logic [SUM_BITS-1:0]                  tree_i_sum;
  logic [SUM_BITS-1:0]                  tree_i_carry;
  logic [SUM_BITS-1:0]                  tree_q_sum;
  logic [SUM_BITS-1:0]                  tree_q_carry;
  logic [MAC_LANES-1:0]                 lane_taken;

  assign lane_taken = blur_take | {MAC_LANES{slice_take}};

  always_comb begin
    for (int lane = 0; lane < MAC_LANES; lane++) begin
      rows_i[2*lane] = accumulator_i_sum[lane] & {SUM_BITS{lane_taken[lane]}};
      rows_i[2*lane+1] = accumulator_i_carry[lane] & {SUM_BITS{lane_taken[lane]}};
      rows_q[2*lane] = accumulator_q_sum[lane] & {SUM_BITS{lane_taken[lane]}};
      rows_q[2*lane+1] = accumulator_q_carry[lane] & {SUM_BITS{lane_taken[lane]}};
    end
  end

  sce_csa_tree #(
    .ROWS  (2 * MAC_LANES),
    .WIDTH (SUM_BITS)
  ) u_tree_i (
    .rows  (rows_i),
    .sum   (tree_i_sum),
    .carry (tree_i_carry)
  );

  sce_csa_tree #(
    .ROWS  (2 * MAC_LANES),
    .WIDTH (SUM_BITS)
  ) u_tree_q (
    .rows  (rows_q),
    .sum   (tree_q_sum),
    .carry (tree_q_carry)
  );

  sce_clock_gate u_csa_gate (
    .clk       (clk),
    .enable    (|lane_taken),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (csa_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      csa_slice <= 1'b0;
      csa_blur <= 1'b0;
    end else begin
      csa_slice <= slice_take;
      csa_blur <= |blur_take;
    end
  end

  always_ff @(posedge csa_clk) begin
    csa_i_sum <= tree_i_sum;
    csa_i_carry <= tree_i_carry;
    csa_q_sum <= tree_q_sum;
    csa_q_carry <= tree_q_carry;
  end

  assign busy = csa_slice;

  // FINAL ADDER
  // The sum register is also the partial-sum output register.
  logic                sum_clk;
  logic                sum_blur;
  logic [SUM_BITS-1:0] sum_i;
  logic [SUM_BITS-1:0] sum_q;

  sce_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (csa_slice | csa_blur),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      psum_valid <= 1'b0;
      sum_blur <= 1'b0;
    end else begin
      psum_valid <= csa_slice;
      sum_blur <= csa_blur;
    end
  end

  always_ff @(posedge sum_clk) begin
    sum_i <= csa_i_sum + csa_i_carry;
    sum_q <= csa_q_sum + csa_q_carry;
  end

  assign psum_i = sum_i[PSUM_BITS+SLICE_SHIFT-1:SLICE_SHIFT];
  assign psum_q = sum_q[PSUM_BITS+SLICE_SHIFT-1:SLICE_SHIFT];

  // BLUR SHIFT AND SATURATION
  function automatic logic [ACC_BITS-1:0] saturate(input logic [SUM_BITS-1:0] value);
    logic overflow;
    overflow = ~(&value[SUM_BITS-1:ACC_BITS-1] | ~|value[SUM_BITS-1:ACC_BITS-1]);
    if (overflow) begin
      return {value[SUM_BITS-1], {(ACC_BITS-1){~value[SUM_BITS-1]}}};
    end
    return value[ACC_BITS-1:0];
  endfunction

  logic                result_clk;
  logic [SUM_BITS-1:0] shifted_i;
  logic [SUM_BITS-1:0] shifted_q;

  assign shifted_i = SUM_BITS'(signed'(sum_i) >>> blur_shift);
  assign shifted_q = SUM_BITS'(signed'(sum_q) >>> blur_shift);

  sce_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (sum_blur),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    blur_i <= saturate(shifted_i);
    blur_q <= saturate(shifted_q);
  end

endmodule
