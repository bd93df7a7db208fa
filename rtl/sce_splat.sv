// Splat read-modify-write of the four splat-buffer banks, with forwarding of the previous sum.
module sce_splat
  import sce_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           scan_en,
  input  logic                           splat_valid,
  input  logic                           splat_bin,
  input  logic [NODE_BITS-1:0]           splat_x,
  input  logic [NODE_BITS-1:0]           splat_y,
  input  logic [4*WEIGHT_BITS-1:0]       splat_weight,
  input  logic [15:0]                    splat_i,
  input  logic [15:0]                    splat_q,
  input  logic                           splat_buffer,
  input  logic [7:0][WORD_BITS-1:0]      bank_data,
  output logic                           read_valid,
  output logic                           read_buffer,
  output logic [3:0][BANK_ADDR_BITS-1:0] read_address,
  output logic                           write_valid,
  output logic                           write_buffer,
  output logic [3:0][BANK_ADDR_BITS-1:0] write_address,
  output logic [3:0][WORD_BITS-1:0]      write_data,
  output logic                           busy
);

  localparam int SAMPLE_BITS = 16;
  localparam int PRODUCT_BITS = SAMPLE_BITS + WEIGHT_BITS;
  localparam int ROUND_BITS = 13;
  localparam int CONTRIBUTION_BITS = PRODUCT_BITS - ROUND_BITS;
  localparam int EIGHTH_BITS = 4;

  // Partial-product rows carry their sign bit inverted, so this constant takes back 2^15 for
  // each of the nine rows and adds the rounding half of the 2^13 step.
  localparam int SIGN_OFFSET = ((1 << WEIGHT_BITS) - 1) << (SAMPLE_BITS - 1);
  localparam logic [PRODUCT_BITS-1:0] PRODUCT_OFFSET = PRODUCT_BITS'((1 << (ROUND_BITS - 1)) - SIGN_OFFSET);

  // REQUEST REGISTER (EDGE 0)
  logic                           request_clk;
  logic                           request_valid;
  logic                           request_buffer;
  logic [3:0][BANK_ADDR_BITS-1:0] request_address;
  logic [3:0][WEIGHT_BITS-1:0]    request_weight;
  logic [SAMPLE_BITS-1:0]         request_i;
  logic [SAMPLE_BITS-1:0]         request_q;
  logic [3:0][BANK_ADDR_BITS-1:0] corner_word;
  logic [3:0][WEIGHT_BITS-1:0]    parity_weight;

  sce_corner_address u_corner_address (
    .x    (splat_x),
    .y    (splat_y),
    .bin  (splat_bin),
    .word (corner_word)
  );

  // Corner c lands in the bank of parity c xor the parity of the upper-left node
  logic [3:0][WEIGHT_BITS-1:0] corner_weight;  // w[c] by corner

  assign corner_weight = splat_weight;

  always_comb begin
    for (int parity = 0; parity < 4; parity++) begin
      parity_weight[parity] = corner_weight[2'(parity) ^ {splat_y[0], splat_x[0]}];
    end
  end

  sce_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (splat_valid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      request_valid <= 1'b0;
    end else begin
      request_valid <= splat_valid;
    end
  end

  always_ff @(posedge request_clk) begin
    request_buffer <= splat_buffer;
    request_address <= corner_word;
    request_weight <= parity_weight;
    request_i <= splat_i;
    request_q <= splat_q;
  end

  // BANK READ (EDGE 1)
  assign read_valid = request_valid;
  assign read_buffer = request_buffer;
  assign read_address = request_address;

  // PRODUCTS IN CARRY-SAVE FORM (EDGE 1)
  logic                           product_clk;
  logic                           product_valid;
  logic                           product_buffer;
  logic [3:0][BANK_ADDR_BITS-1:0] product_address;
  logic [3:0][PRODUCT_BITS-1:0]   product_i_sum;
  logic [3:0][PRODUCT_BITS-1:0]   product_i_carry;
  logic [3:0][PRODUCT_BITS-1:0]   product_q_sum;
  logic [3:0][PRODUCT_BITS-1:0]   product_q_carry;
  logic [3:0][EIGHTH_BITS-1:0]    product_eighths;
  logic [3:0][PRODUCT_BITS-1:0]   tree_i_sum;
  logic [3:0][PRODUCT_BITS-1:0]   tree_i_carry;
  logic [3:0][PRODUCT_BITS-1:0]   tree_q_sum;
  logic [3:0][PRODUCT_BITS-1:0]   tree_q_carry;
  logic [3:0][EIGHTH_BITS-1:0]    eighths;

  function automatic logic [SAMPLE_BITS-1:0] partial_row(input logic [SAMPLE_BITS-1:0] sample, input logic select);
    return {~(select & sample[SAMPLE_BITS-1]), sample[SAMPLE_BITS-2:0] & {(SAMPLE_BITS-1){select}}};
  endfunction

  for (genvar parity = 0; parity < 4; parity++) begin : g_product
    logic [WEIGHT_BITS:0][PRODUCT_BITS-1:0] rows_i;
    logic [WEIGHT_BITS:0][PRODUCT_BITS-1:0] rows_q;

    always_comb begin
      for (int bit_index = 0; bit_index < WEIGHT_BITS; bit_index++) begin
        rows_i[bit_index] = PRODUCT_BITS'(partial_row(request_i, request_weight[parity][bit_index])) << bit_index;
        rows_q[bit_index] = PRODUCT_BITS'(partial_row(request_q, request_weight[parity][bit_index])) << bit_index;
      end

      rows_i[WEIGHT_BITS] = PRODUCT_OFFSET;
      rows_q[WEIGHT_BITS] = PRODUCT_OFFSET;
    end

    sce_csa_tree #(
      .ROWS  (WEIGHT_BITS + 1),
      .WIDTH (PRODUCT_BITS)
    ) u_tree_i (
      .rows  (rows_i),
      .sum   (tree_i_sum[parity]),
      .carry (tree_i_carry[parity])
    );

    sce_csa_tree #(
      .ROWS  (WEIGHT_BITS + 1),
      .WIDTH (PRODUCT_BITS)
    ) u_tree_q (
      .rows  (rows_q),
      .sum   (tree_q_sum[parity]),
      .carry (tree_q_carry[parity])
    );

    // Weight in eighths of a sample, rounded. A weight of at most 256 gives at most 8.
    assign eighths[parity] = EIGHTH_BITS'((request_weight[parity] + WEIGHT_BITS'(16)) >> 5);
  end

  sce_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (request_valid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= request_valid;
    end
  end

  always_ff @(posedge product_clk) begin
    product_buffer <= request_buffer;
    product_address <= request_address;
    product_i_sum <= tree_i_sum;
    product_i_carry <= tree_i_carry;
    product_q_sum <= tree_q_sum;
    product_q_carry <= tree_q_carry;
    product_eighths <= eighths;
  end

  // FORWARDING COMPARE
  // The previous request of the same bank writes at the next edge when its write register is
  // valid now, so this request's read missed that write and must take the sum instead.
  logic [3:0] forward;

  always_comb begin
    for (int parity = 0; parity < 4; parity++) begin
      forward[parity] = product_valid & write_valid & (product_buffer == write_buffer)
                      & (product_address[parity] == write_address[parity]);
    end
  end

  // CONTRIBUTIONS AND BANK DATA (EDGE 2)
  logic                              contribution_clk;
  logic                              contribution_valid;
  logic                              contribution_buffer;
  logic [3:0][BANK_ADDR_BITS-1:0]    contribution_address;
  logic [3:0][CONTRIBUTION_BITS-1:0] contribution_i;
  logic [3:0][CONTRIBUTION_BITS-1:0] contribution_q;
  logic [3:0][EIGHTH_BITS-1:0]       contribution_eighths;
  logic [3:0]                        select_forward;
  logic [3:0]                        select_buffer0;
  logic [3:0]                        select_buffer1;
  logic [3:0][CONTRIBUTION_BITS-1:0] rounded_i;
  logic [3:0][CONTRIBUTION_BITS-1:0] rounded_q;

  for (genvar parity = 0; parity < 4; parity++) begin : g_round
    assign rounded_i[parity] = CONTRIBUTION_BITS'((product_i_sum[parity] + product_i_carry[parity]) >> ROUND_BITS);
    assign rounded_q[parity] = CONTRIBUTION_BITS'((product_q_sum[parity] + product_q_carry[parity]) >> ROUND_BITS);
  end

  sce_clock_gate u_contribution_gate (
    .clk       (clk),
    .enable    (product_valid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (contribution_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      contribution_valid <= 1'b0;
    end else begin
      contribution_valid <= product_valid;
    end
  end

  always_ff @(posedge contribution_clk) begin
    contribution_buffer <= product_buffer;
    contribution_address <= product_address;
    contribution_eighths <= product_eighths;
    contribution_i <= rounded_i;
    contribution_q <= rounded_q;

    select_forward <= forward;
    select_buffer0 <= ~forward & {4{~product_buffer}};
    select_buffer1 <= ~forward & {4{product_buffer}};
  end

  // SUM INTO THE WRITE-DATA REGISTER (EDGE 3)
  // This is the critical cycle of the splat. The selects come from registers, so only the
  // AND-OR select and the field adders lie between the bank data and the sum register.
  logic                           sum_clk;
  logic [3:0][WORD_BITS-1:0]      sum;

  for (genvar parity = 0; parity < 4; parity++) begin : g_sum
    logic [WORD_BITS-1:0] merged;
    logic [ACC_BITS-1:0]  sum_i;
    logic [ACC_BITS-1:0]  sum_q;
    logic [WSUM_BITS-1:0] sum_weight;

    assign merged = ({WORD_BITS{select_forward[parity]}} & write_data[parity])
                  | ({WORD_BITS{select_buffer0[parity]}} & bank_data[parity])
                  | ({WORD_BITS{select_buffer1[parity]}} & bank_data[4+parity]);

    assign sum_i = merged[ACC_BITS-1:0] + ACC_BITS'(signed'(contribution_i[parity]));
    assign sum_q = merged[2*ACC_BITS-1:ACC_BITS] + ACC_BITS'(signed'(contribution_q[parity]));
    assign sum_weight = merged[WORD_BITS-1:2*ACC_BITS] + WSUM_BITS'(contribution_eighths[parity]);

    assign sum[parity] = {sum_weight, sum_q, sum_i};
  end

  sce_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (contribution_valid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= contribution_valid;
    end
  end

  always_ff @(posedge sum_clk) begin
    write_buffer <= contribution_buffer;
    write_address <= contribution_address;
    write_data <= sum;
  end

  // OCCUPANCY
  // The bank takes the write at edge 4 from the write registers
  assign busy = request_valid | product_valid | contribution_valid | write_valid;

endmodule
