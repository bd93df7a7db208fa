// Partial-sum adder, estimate scaling, subtract and saturation.
module sce_correct
  import sce_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset,
  input  logic                          scan_en,
  input  logic                          sample_valid,    // replayed sample at the input register
  input  logic [33:0]                   sample_data,     // {tlast, tuser, Q, I}
  input  logic                          psum_valid,      // partial sums registered in the top
  input  logic [PARTS-1:0][PSUM_BITS-1:0] psum_i,
  input  logic [PARTS-1:0][PSUM_BITS-1:0] psum_q,
  input  logic [4:0]                    est_shift,
  output logic                          result_valid,
  output logic [33:0]                   result_data      // {tlast, tuser, Q, I}, corrected
);

  localparam int DEPTH = 8;
  localparam int SUM_BITS = PSUM_BITS + 2;

  logic [33:0]                 waiting [DEPTH];
  logic [2:0]                  write_pointer;
  logic [2:0]                  read_pointer;
  logic [DEPTH-1:0]            entry_clk;
  logic                        sum_valid;
  logic                        sum_clk;
  logic signed [SUM_BITS-1:0]  sum_i;             // shifted by whole bytes
  logic signed [SUM_BITS-1:0]  sum_q;
  logic signed [SUM_BITS-1:0]  sum_i_next;
  logic signed [SUM_BITS-1:0]  sum_q_next;
  logic [33:0]                 sum_sample;
  logic signed [SUM_BITS-1:0]  estimate_i;
  logic signed [SUM_BITS-1:0]  estimate_q;
  logic [15:0]                 corrected_i;
  logic [15:0]                 corrected_q;
  logic                        result_clk;
  logic [4:0]                  shift;

  // SAMPLE QUEUE
  // Samples wait here for their partial sums, which come back in order a
  // fixed number of cycles after each slice.  At one sample every two
  // cycles no more than six are waiting.
  always_ff @(posedge clk) begin
    if (reset) begin
      write_pointer <= '0;
      read_pointer <= '0;
    end else begin
      if (sample_valid) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (psum_valid) begin
        read_pointer <= read_pointer + 3'd1;
      end
    end
  end

  for (genvar e = 0; e < DEPTH; e++) begin : g_entry
    sce_clock_gate u_gate (
      .clk       (clk),
      .enable    (sample_valid && (write_pointer == 3'(e))),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (entry_clk[e])
    );

    logic [33:0] entry;

    always_ff @(posedge entry_clk[e]) begin
      entry <= sample_data;
    end

    assign waiting[e] = entry;
  end

  // A local copy of EST_SHIFT keeps its fan-out here.
  always_ff @(posedge clk) begin
    shift <= est_shift;
  end

  // FOUR-WAY ADD
  // Two carry-save levels and one carry-propagate adder.
  function automatic logic [SUM_BITS-1:0] add_four(input logic [PARTS-1:0][PSUM_BITS-1:0] part);
    logic [SUM_BITS-1:0] term [PARTS];
    logic [SUM_BITS-1:0] save_first;
    logic [SUM_BITS-1:0] carry_first;
    logic [SUM_BITS-1:0] save_second;
    logic [SUM_BITS-1:0] carry_second;
    for (int p = 0; p < PARTS; p++) begin
      term[p] = SUM_BITS'($signed(part[p]));
    end
    save_first = term[0] ^ term[1] ^ term[2];
    carry_first = SUM_BITS'({(term[0] & term[1]) | (term[0] & term[2]) | (term[1] & term[2]), 1'b0});
    save_second = save_first ^ carry_first ^ term[3];
    carry_second = SUM_BITS'({(save_first & carry_first) | (save_first & term[3]) | (carry_first & term[3]), 1'b0});
    add_four = save_second + carry_second;
  endfunction

  // The shift by whole bytes is made here and the rest after the register,
  // to share the two cycles evenly.
  assign sum_i_next = $signed(add_four(psum_i)) >>> {shift[4:3], 3'b000};

  assign sum_q_next = $signed(add_four(psum_q)) >>> {shift[4:3], 3'b000};

  always_ff @(posedge clk) begin
    if (reset) begin
      sum_valid <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      sum_valid <= psum_valid;
      result_valid <= sum_valid;
    end
  end

  sce_clock_gate u_sum_gate (
    .clk       (clk),
    .enable    (psum_valid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    sum_i <= sum_i_next;
    sum_q <= sum_q_next;
    sum_sample <= waiting[read_pointer];
  end

  // SCALE, SUBTRACT AND SATURATE
  assign estimate_i = sum_i >>> shift[2:0];

  assign estimate_q = sum_q >>> shift[2:0];

  // An estimate outside 17 bits saturates the result by its own sign, so
  // the subtract needs only 18 bits, and both range tests look at sign
  // bits rather than compare.
  function automatic logic [15:0] subtract_saturate(input logic [15:0] sample, input logic signed [SUM_BITS-1:0] estimate);
    logic [17:0] difference;
    logic        estimate_fits;
    logic        difference_fits;
    difference = 18'($signed(sample)) - 18'($signed(estimate[16:0]));
    estimate_fits = (estimate[SUM_BITS-1:16] == '0) || (estimate[SUM_BITS-1:16] == '1);
    difference_fits = (difference[17:15] == 3'b000) || (difference[17:15] == 3'b111);
    if (!estimate_fits) begin
      subtract_saturate = estimate[SUM_BITS-1] ? 16'h7FFF : 16'h8000;
    end else if (!difference_fits) begin
      subtract_saturate = difference[17] ? 16'h8000 : 16'h7FFF;
    end else begin
      subtract_saturate = difference[15:0];
    end
  endfunction

  assign corrected_i = subtract_saturate(sum_sample[15:0], estimate_i);

  assign corrected_q = subtract_saturate(sum_sample[31:16], estimate_q);

  sce_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (sum_valid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_data <= {sum_sample[33:32], corrected_q, corrected_i};
  end

endmodule
