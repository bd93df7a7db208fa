// Complex-by-real multiply-accumulate lane, shared by slice and blur.
module sce_mac_lane
  import sce_pkg::*;
#(
  parameter int SUM_BITS = ACC_BITS + COEF_BITS + 3
) (
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 scan_en,
  input  logic                 load,
  input  logic                 first,
  input  logic [ACC_BITS-1:0]  operand_i,
  input  logic [ACC_BITS-1:0]  operand_q,
  input  logic [COEF_BITS-1:0] coefficient,
  output logic [SUM_BITS-1:0]  accumulator_i_sum,
  output logic [SUM_BITS-1:0]  accumulator_i_carry,
  output logic [SUM_BITS-1:0]  accumulator_q_sum,
  output logic [SUM_BITS-1:0]  accumulator_q_carry
);

  // Rows carry their sign bit inverted, so this constant takes back 2^23 for each of the twelve
  // coefficient bits.
  localparam logic [SUM_BITS-1:0] SIGN_OFFSET = SUM_BITS'(-((longint'(1) << COEF_BITS) - 1) * (longint'(1) << (ACC_BITS - 1)));
  localparam int ROWS = COEF_BITS + 3;

  // OPERAND REGISTER
  logic                 operand_valid;
  logic                 operand_first;
  logic [ACC_BITS-1:0]  operand_i_data;
  logic [ACC_BITS-1:0]  operand_q_data;
  logic [COEF_BITS-1:0] operand_coefficient;

  logic                 lane_clk;

  // The accumulator takes a value at every lane clock. Its contents count only in the cycle
  // after the last operand of a sum, and the users read it exactly then.
  sce_clock_gate u_lane_gate (
    .clk       (clk),
    .enable    (load | operand_valid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (lane_clk)
  );

  always_ff @(posedge lane_clk) begin
    if (reset) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= load;
    end
  end

  always_ff @(posedge lane_clk) begin
    operand_first <= first;
    operand_i_data <= operand_i;
    operand_q_data <= operand_q;
    operand_coefficient <= coefficient;
  end

  // PARTIAL PRODUCTS AND ACCUMULATOR ROWS
  function automatic logic [ACC_BITS-1:0] partial_row(input logic [ACC_BITS-1:0] operand, input logic select);
    return {~(select & operand[ACC_BITS-1]), operand[ACC_BITS-2:0] & {(ACC_BITS-1){select}}};
  endfunction

  logic [ROWS-1:0][SUM_BITS-1:0] rows_i;
  logic [ROWS-1:0][SUM_BITS-1:0] rows_q;
  logic [SUM_BITS-1:0]           tree_i_sum;
  logic [SUM_BITS-1:0]           tree_i_carry;
  logic [SUM_BITS-1:0]           tree_q_sum;
  logic [SUM_BITS-1:0]           tree_q_carry;

  always_comb begin
    for (int bit_index = 0; bit_index < COEF_BITS; bit_index++) begin
      rows_i[bit_index] = SUM_BITS'(partial_row(operand_i_data, operand_coefficient[bit_index])) << bit_index;
      rows_q[bit_index] = SUM_BITS'(partial_row(operand_q_data, operand_coefficient[bit_index])) << bit_index;
    end

    rows_i[COEF_BITS] = SIGN_OFFSET;
    rows_q[COEF_BITS] = SIGN_OFFSET;

    rows_i[COEF_BITS+1] = accumulator_i_sum & {SUM_BITS{~operand_first}};
    rows_i[COEF_BITS+2] = accumulator_i_carry & {SUM_BITS{~operand_first}};
    rows_q[COEF_BITS+1] = accumulator_q_sum & {SUM_BITS{~operand_first}};
    rows_q[COEF_BITS+2] = accumulator_q_carry & {SUM_BITS{~operand_first}};
  end

  sce_csa_tree #(
    .ROWS  (ROWS),
    .WIDTH (SUM_BITS)
  ) u_tree_i (
    .rows  (rows_i),
    .sum   (tree_i_sum),
    .carry (tree_i_carry)
  );

  sce_csa_tree #(
    .ROWS  (ROWS),
    .WIDTH (SUM_BITS)
  ) u_tree_q (
    .rows  (rows_q),
    .sum   (tree_q_sum),
    .carry (tree_q_carry)
  );

  // ACCUMULATOR
  always_ff @(posedge lane_clk) begin
    accumulator_i_sum <= tree_i_sum;
    accumulator_i_carry <= tree_i_carry;
    accumulator_q_sum <= tree_q_sum;
    accumulator_q_carry <= tree_q_carry;
  end

endmodule
