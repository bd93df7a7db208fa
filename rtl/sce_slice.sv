// Slice front end that reads the corner words of both bins and feeds them to the MAC lanes.
module sce_slice
  import sce_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  scan_en,
  input  logic                                  slice_valid,
  input  logic [NODE_BITS-1:0]                  slice_x,
  input  logic [NODE_BITS-1:0]                  slice_y,
  input  logic [4*WEIGHT_BITS-1:0]              slice_weight,
  input  logic                                  slice_buffer,
  input  logic [7:0][WORD_BITS-1:0]             bank_data,
  output logic                                  read_valid,
  output logic                                  read_buffer,
  output logic [3:0][BANK_ADDR_BITS-1:0]        read_address,
  output logic                                  lane_load,
  output logic                                  lane_first,
  output logic [MAC_LANES-1:0][ACC_BITS-1:0]    lane_i,
  output logic [MAC_LANES-1:0][ACC_BITS-1:0]    lane_q,
  output logic [MAC_LANES-1:0][COEF_BITS-1:0]   lane_coefficient,
  output logic                                  sum_take,
  output logic                                  busy
);

  // Stage k is valid in the k-th cycle after slice_valid. Operands go to the lanes from
  // stage 3, and the lanes hold the finished sums in the last stage.
  localparam int STAGES = 4 + SLICE_CYCLES;
  localparam int COLUMN_BITS = NODE_BITS - 1;  // x div 2
  localparam int ROW_BITS = BANK_ADDR_BITS - COLUMN_BITS;
  localparam int ROWS_PER_BIN = BIN_WORD_OFFSET / (GRID_COLS / 2);

  logic [STAGES:1] stage_valid;

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-1:1], slice_valid};
    end
  end

  assign busy = |stage_valid;

  // INPUT REGISTER
  logic                           request_clk;
  logic                           request_buffer;
  logic [1:0]                     request_parity;
  logic [4*WEIGHT_BITS-1:0]       request_weight;
  logic [3:0][BANK_ADDR_BITS-1:0] corner_word;

  sce_corner_address u_corner_address (
    .x    (slice_x),
    .y    (slice_y),
    .bin  (1'b0),
    .word (corner_word)
  );

  sce_clock_gate u_request_gate (
    .clk       (clk),
    .enable    (slice_valid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request_buffer <= slice_buffer;
    request_parity <= {slice_y[0], slice_x[0]};
    request_weight <= slice_weight;
  end

  // BANK ADDRESS, BIN 2K THEN BIN 2K+1
  logic                     address_clk;
  logic [3:0][ROW_BITS-1:0] address_row;
  logic [3:0][COLUMN_BITS-1:0] address_column;

  sce_clock_gate u_address_gate (
    .clk       (clk),
    .enable    (slice_valid | stage_valid[1]),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (address_clk)
  );

  for (genvar parity = 0; parity < 4; parity++) begin : g_address
    always_ff @(posedge address_clk) begin
      if (stage_valid[1]) begin
        address_row[parity] <= address_row[parity] + ROW_BITS'(ROWS_PER_BIN);
      end else begin
        address_row[parity] <= corner_word[parity][BANK_ADDR_BITS-1:COLUMN_BITS];
        address_column[parity] <= corner_word[parity][COLUMN_BITS-1:0];
      end
    end

    assign read_address[parity] = {address_row[parity], address_column[parity]};
  end

  assign read_valid = stage_valid[1] | stage_valid[2];
  assign read_buffer = request_buffer;

  // OPERAND CONTROL
  // The input register may take the next request at edge 3, so the swizzle and the weights
  // are copied for the product cycles.
  logic                     operand_clk;
  logic                     operand_buffer;
  logic [1:0]               operand_parity;
  logic [4*WEIGHT_BITS-1:0] operand_weight;
  logic [3:0][ACC_BITS-1:0]  corner_i;
  logic [3:0][ACC_BITS-1:0]  corner_q;
  logic [3:0][COEF_BITS-1:0] corner_weight;

  sce_clock_gate u_operand_gate (
    .clk       (clk),
    .enable    (stage_valid[2]),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (operand_clk)
  );

  always_ff @(posedge operand_clk) begin
    operand_buffer <= request_buffer;
    operand_parity <= request_parity;
    operand_weight <= request_weight;
  end

  // Corner c sits in the bank of parity c xor the upper-left parity
  for (genvar corner = 0; corner < 4; corner++) begin : g_corner
    logic [2*ACC_BITS-1:0] word;

    assign word = (2*ACC_BITS)'(bank_data[{operand_buffer, 2'(corner) ^ operand_parity}]);

    assign corner_i[corner] = word[ACC_BITS-1:0];
    assign corner_q[corner] = word[2*ACC_BITS-1:ACC_BITS];
    assign corner_weight[corner] = COEF_BITS'(operand_weight[WEIGHT_BITS*corner +: WEIGHT_BITS]);
  end

  // LANE OPERANDS
  assign lane_first = stage_valid[3];
  assign sum_take = stage_valid[STAGES];

  if (MAC_LANES == 4) begin : g_four_lanes
    assign lane_load = stage_valid[3] | stage_valid[4];

    always_comb begin
      for (int lane = 0; lane < 4; lane++) begin
        lane_i[lane] = corner_i[lane];
        lane_q[lane] = corner_q[lane];
        lane_coefficient[lane] = corner_weight[lane];
      end
    end
  end else begin : g_three_lanes
    // Corner 3 of bin 2k is kept for the third product cycle, after the bank data register
    // has moved on to bin 2k+1.
    logic                  stash_clk;
    logic [2*ACC_BITS-1:0] stash;

    sce_clock_gate u_stash_gate (
      .clk       (clk),
      .enable    (stage_valid[3]),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (stash_clk)
    );

    always_ff @(posedge stash_clk) begin
      stash <= {corner_q[3], corner_i[3]};
    end

    assign lane_load = stage_valid[3] | stage_valid[4] | stage_valid[5];

    always_comb begin
      if (stage_valid[5]) begin
        lane_i[0] = stash[ACC_BITS-1:0];
        lane_q[0] = stash[2*ACC_BITS-1:ACC_BITS];
        lane_coefficient[0] = corner_weight[3];

        lane_i[1] = corner_i[3];
        lane_q[1] = corner_q[3];
        lane_coefficient[1] = corner_weight[3];

        lane_i[2] = '0;
        lane_q[2] = '0;
        lane_coefficient[2] = '0;
      end else begin
        for (int lane = 0; lane < 3; lane++) begin
          lane_i[lane] = corner_i[lane];
          lane_q[lane] = corner_q[lane];
          lane_coefficient[lane] = corner_weight[lane];
        end
      end
    end
  end

endmodule
