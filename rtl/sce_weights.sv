// Bilinear corner weights from the remainders and the cell reciprocals.
module sce_weights
  import sce_pkg::*;
(
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,
  input  logic                     refresh,         // the position moved at the last edge
  input  logic                     load_product,    // first stage takes the sample
  input  logic                     load_weight,     // second stage
  input  logic                     zero,            // weights of this sample are zero
  input  logic [7:0]               x_rem,
  input  logic                     x_negative,
  input  logic                     x_saturated,
  input  logic [22:0]              x_recip,
  input  logic [7:0]               y_rem,
  input  logic                     y_negative,
  input  logic                     y_saturated,
  input  logic [22:0]              y_recip,
  output logic [4*WEIGHT_BITS-1:0] weight           // w[c] in [9c+8:9c]
);

  logic                   fraction_clk;
  logic                   product_clk;
  logic                   weight_clk;
  logic [7:0]             x_scaled;
  logic [7:0]             y_scaled;
  logic [WEIGHT_BITS-1:0] x_fraction;               // fx, the weight ax1
  logic [WEIGHT_BITS-1:0] y_fraction;               // fy, the weight ay1
  logic [16:0]            product;
  logic [WEIGHT_BITS-1:0] product_x;
  logic [WEIGHT_BITS-1:0] product_y;
  logic [WEIGHT_BITS-1:0] rounded;                  // (fx * fy + 128) >> 8
  logic                   tie;                      // fx * fy + 128 is a multiple of 256
  logic                   zero_q;
  logic [WEIGHT_BITS-1:0] corner [4];

  // FRACTIONS
  // The position counter moves at most once in two cycles and a sample
  // reaches the product stage two edges after the move, so the fractions
  // of the next position are formed while no sample waits for them.
  // rem * ceil(2^23 / CELL) >> 16 equals floor(rem * 128 / CELL) for rem < 2 * CELL.
  sce_clock_gate u_fraction_gate (
    .clk       (clk),
    .enable    (refresh),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (fraction_clk)
  );

  assign x_scaled = 8'((31'(x_rem) * 31'(x_recip)) >> 16);

  assign y_scaled = 8'((31'(y_rem) * 31'(y_recip)) >> 16);

  always_ff @(posedge fraction_clk) begin
    x_fraction <= {x_saturated, x_scaled & ~{8{x_negative | x_saturated}}};
    y_fraction <= {y_saturated, y_scaled & ~{8{y_negative | y_saturated}}};
  end

  // PRODUCT STAGE
  // One product gives all four weights:
  //   w3 = (q + 128) >> 8, w1 = fx - ((q + 127) >> 8), w2 = fy - ((q + 127) >> 8),
  //   w0 = 256 - fx - fy + w3, with q = fx * fy.
  sce_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (load_product),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  assign product = 17'(x_fraction) * 17'(y_fraction) + 17'd128;

  always_ff @(posedge product_clk) begin
    product_x <= x_fraction;
    product_y <= y_fraction;
    rounded <= product[16:8];
    tie <= product[7:0] == 8'd0;
    zero_q <= zero;
  end

  // WEIGHT STAGE
  sce_clock_gate u_weight_gate (
    .clk       (clk),
    .enable    (load_weight),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (weight_clk)
  );

  assign corner[0] = 9'(11'd256 - 11'(product_x) - 11'(product_y) + 11'(rounded));

  assign corner[1] = product_x - rounded + 9'(tie);

  assign corner[2] = product_y - rounded + 9'(tie);

  assign corner[3] = rounded;

  always_ff @(posedge weight_clk) begin
    if (zero_q) begin
      weight <= '0;
    end else begin
      weight <= {corner[3], corner[2], corner[1], corner[0]};
    end
  end

endmodule
