// Blur sequencer: separable 7-tap filter of both bins of the splat buffer, in place.
module sce_blur
  import sce_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset,
  input  logic                                  scan_en,
  input  logic                                  ctl_blur_start,
  input  logic                                  ctl_buffer,
  output logic                                  ctl_blur_done,
  output logic                                  busy,
  input  logic [1:0][3:0][COEF_BITS-1:0]        coefficient,
  input  logic [1:0][SHIFT_BITS-1:0]            shift,
  input  logic [7:0][WORD_BITS-1:0]             bank_data,
  output logic                                  buffer,
  output logic                                  read_valid,
  output logic [3:0]                            read_mask,
  output logic [BANK_ADDR_BITS-1:0]             read_address,
  output logic                                  write_valid,
  output logic [1:0]                            write_parity,
  output logic [BANK_ADDR_BITS-1:0]             write_address,
  output logic [WORD_BITS-1:0]                  write_data,
  output logic [MAC_LANES-1:0]                  lane_load,
  output logic [MAC_LANES-1:0]                  lane_first,
  output logic [MAC_LANES-1:0][ACC_BITS-1:0]    lane_i,
  output logic [MAC_LANES-1:0][ACC_BITS-1:0]    lane_q,
  output logic [MAC_LANES-1:0][COEF_BITS-1:0]   lane_coefficient,
  output logic [MAC_LANES-1:0]                  take,
  output logic [SHIFT_BITS-1:0]                 take_shift,
  input  logic [ACC_BITS-1:0]                   result_i,
  input  logic [ACC_BITS-1:0]                   result_q,
  output logic [1:0][31:0]                      weight_total
);

  // LINE SCHEDULE
  // A line starts with one read a cycle into the line buffer, two words at a time. Its data
  // is there three cycles after the last read. Each lane then takes seven taps for each of
  // its SPAN outputs, lane l one cycle after lane l-1. The next line may start loading once
  // the last lane has read its last tap, since consecutive lines use the other pair of banks.
  // The first line of a pass reads words that the pass before wrote, so a pass ends only
  // after its last write.
  localparam int TAPS = 7;
  localparam int ROW_READS = GRID_COLS / 2;
  localparam int COLUMN_READS = GRID_ROWS / 2;
  localparam int ROW_SPAN = (GRID_COLS + MAC_LANES - 1) / MAC_LANES;
  localparam int COLUMN_SPAN = (GRID_ROWS + MAC_LANES - 1) / MAC_LANES;
  localparam int LINE_SLACK = (MAC_LANES > 4) ? MAC_LANES - 3 : 1;  // lane 0 must finish its taps too
  localparam int ROW_TAP_FIRST = ROW_READS + 2;
  localparam int ROW_TAP_LAST = ROW_READS + 1 + TAPS * ROW_SPAN;
  localparam int ROW_LINE_LAST = ROW_READS + TAPS * ROW_SPAN + LINE_SLACK;
  localparam int ROW_PASS_LAST = ROW_READS + TAPS * ROW_SPAN + MAC_LANES + 6;
  localparam int COLUMN_TAP_FIRST = COLUMN_READS + 2;
  localparam int COLUMN_TAP_LAST = COLUMN_READS + 1 + TAPS * COLUMN_SPAN;
  localparam int COLUMN_LINE_LAST = COLUMN_READS + TAPS * COLUMN_SPAN + LINE_SLACK;
  localparam int COLUMN_PASS_LAST = COLUMN_READS + TAPS * COLUMN_SPAN + MAC_LANES + 6;
  localparam int STEP_BITS = 6;  // ROW_PASS_LAST is 46 with four lanes and 59 with three
  localparam int COLUMN_BITS = NODE_BITS - 1;  // x div 2
  localparam int ROW_BITS = BANK_ADDR_BITS - COLUMN_BITS;
  localparam int ROWS_PER_BIN = BIN_WORD_OFFSET / (GRID_COLS / 2);
  localparam int TOTAL_BITS = WSUM_BITS + 8;

  // SEQUENCER
  logic                 sequence_clk;
  logic                 vertical;
  logic                 bin;
  logic [3:0]           line;
  logic [STEP_BITS-1:0] step;
  logic [STEP_BITS-1:0] reads;
  logic [STEP_BITS-1:0] tap_first;
  logic [STEP_BITS-1:0] tap_last;
  logic [STEP_BITS-1:0] step_last;
  logic                 line_end;
  logic                 pass_end;
  logic                 step_end;
  logic                 finish;
  logic [ROW_BITS-1:0]  bin_rows;

  assign reads = vertical ? STEP_BITS'(COLUMN_READS) : STEP_BITS'(ROW_READS);
  assign tap_first = vertical ? STEP_BITS'(COLUMN_TAP_FIRST) : STEP_BITS'(ROW_TAP_FIRST);
  assign tap_last = vertical ? STEP_BITS'(COLUMN_TAP_LAST) : STEP_BITS'(ROW_TAP_LAST);

  assign line_end = vertical ? (line == 4'(GRID_COLS - 1)) : (line == 4'(GRID_ROWS - 1));
  assign pass_end = bin & line_end;

  always_comb begin
    if (pass_end) begin
      step_last = vertical ? STEP_BITS'(COLUMN_PASS_LAST) : STEP_BITS'(ROW_PASS_LAST);
    end else begin
      step_last = vertical ? STEP_BITS'(COLUMN_LINE_LAST) : STEP_BITS'(ROW_LINE_LAST);
    end
  end

  assign step_end = (step == step_last);
  assign finish = busy & step_end & pass_end & vertical;
  assign bin_rows = bin ? ROW_BITS'(ROWS_PER_BIN) : '0;

  always_ff @(posedge clk) begin
    if (reset) begin
      busy <= 1'b0;
      ctl_blur_done <= 1'b0;
    end else begin
      ctl_blur_done <= finish;

      if (ctl_blur_start) begin
        busy <= 1'b1;
      end else if (finish) begin
        busy <= 1'b0;
      end
    end
  end

  // Every valid bit behind this gate is clear by the time the blur finishes
  sce_clock_gate u_sequence_gate (
    .clk       (clk),
    .enable    (busy | ctl_blur_start),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (sequence_clk)
  );

  always_ff @(posedge sequence_clk) begin
    if (ctl_blur_start) begin
      buffer <= ctl_buffer;
      vertical <= 1'b0;
      bin <= 1'b0;
      line <= '0;
      step <= '0;
    end else if (step_end) begin
      step <= '0;

      if (pass_end) begin
        vertical <= 1'b1;
        bin <= 1'b0;
        line <= '0;
      end else if (line_end) begin
        bin <= 1'b1;
        line <= '0;
      end else begin
        line <= line + 4'd1;
      end
    end else begin
      step <= step + STEP_BITS'(1);
    end
  end

  // BANK READS
  // A row reads both column parities of its row parity, a column both row parities of its
  // column parity. The word index is the same in both banks.
  logic       fetch_valid;
  logic       arrive_valid;
  logic [2:0] read_pair;
  logic       read_vertical;
  logic       read_odd;
  logic       read_bin;
  logic       read_first;
  logic       read_last;
  logic [2:0] fetch_pair;
  logic       fetch_vertical;
  logic       fetch_odd;
  logic [1:0] even_parity;
  logic [1:0] odd_parity;
  logic       fetch_bin;
  logic       fetch_first;
  logic       fetch_last;
  logic [2:0] arrive_pair;
  logic       arrive_vertical;
  logic [7:0] arrive_even_select;  // one-hot bank of the even entry
  logic [7:0] arrive_odd_select;   // one-hot bank of the odd entry
  logic       arrive_bin;
  logic       arrive_first;
  logic       arrive_last;

  always_ff @(posedge sequence_clk) begin
    if (reset) begin
      read_valid <= 1'b0;
      fetch_valid <= 1'b0;
      arrive_valid <= 1'b0;
    end else begin
      read_valid <= busy & (step < reads);
      fetch_valid <= read_valid;
      arrive_valid <= fetch_valid;
    end
  end

  assign even_parity = fetch_vertical ? {1'b0, fetch_odd} : {fetch_odd, 1'b0};
  assign odd_parity = fetch_vertical ? {1'b1, fetch_odd} : {fetch_odd, 1'b1};

  always_ff @(posedge sequence_clk) begin
    if (vertical) begin
      read_address <= {ROW_BITS'(step) + bin_rows, line[3:1]};
      read_mask <= line[0] ? 4'b1010 : 4'b0101;
    end else begin
      read_address <= {ROW_BITS'(line[3:1]) + bin_rows, step[COLUMN_BITS-1:0]};
      read_mask <= line[0] ? 4'b1100 : 4'b0011;
    end

    read_pair <= step[2:0];
    read_vertical <= vertical;
    read_odd <= line[0];
    read_bin <= bin;
    read_first <= ~vertical & (line == '0) & (step == '0);
    read_last <= ~vertical & (line == 4'(GRID_ROWS - 1)) & (step == STEP_BITS'(ROW_READS - 1));

    fetch_pair <= read_pair;
    fetch_vertical <= read_vertical;
    fetch_odd <= read_odd;
    fetch_bin <= read_bin;
    fetch_first <= read_first;
    fetch_last <= read_last;

    arrive_pair <= fetch_pair;
    arrive_vertical <= fetch_vertical;
    arrive_even_select <= 8'b1 << {buffer, even_parity};
    arrive_odd_select <= 8'b1 << {buffer, odd_parity};
    arrive_bin <= fetch_bin;
    arrive_first <= fetch_first;
    arrive_last <= fetch_last;
  end

  // LINE BUFFER
  logic [WORD_BITS-1:0]                      even_word;
  logic [WORD_BITS-1:0]                      odd_word;
  logic [MAC_LANES-1:0]                      chain_valid;
  logic [MAC_LANES-1:0]                      chain_vertical;
  logic [MAC_LANES-1:0]                      chain_bin;
  logic [MAC_LANES-1:0][3:0]                 chain_line;
  logic [MAC_LANES-1:0][2:0]                 chain_group;
  logic [MAC_LANES-1:0][2:0]                 chain_tap;
  logic [MAC_LANES-1:0][3:0]                 chain_offset;
  logic [MAC_LANES-1:0][WORD_BITS-1:0]       tap_data;

  always_comb begin
    even_word = '0;
    odd_word = '0;

    for (int bank = 0; bank < 8; bank++) begin
      even_word |= bank_data[bank] & {WORD_BITS{arrive_even_select[bank]}};
      odd_word |= bank_data[bank] & {WORD_BITS{arrive_odd_select[bank]}};
    end
  end

  sce_line_buffer u_line_buffer (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .load_valid   (arrive_valid),
    .load_pair    (arrive_pair),
    .load_even    (even_word),
    .load_odd     (odd_word),
    .tap_vertical (chain_vertical),
    .tap_offset   (chain_offset),
    .tap_data     (tap_data)
  );

  // WEIGHT TOTALS
  // Every word is read once in the row pass, so the totals are taken there.
  logic                  pair_clk;
  logic                  pair_valid;
  logic [WSUM_BITS-1:0]  pair_even_weight;
  logic [WSUM_BITS-1:0]  pair_odd_weight;
  logic                  pair_first;
  logic                  pair_last;
  logic                  pair_bin;
  logic                  running_clk;
  logic [TOTAL_BITS-1:0] running_total;
  logic [TOTAL_BITS-1:0] next_total;

  sce_clock_gate u_pair_gate (
    .clk       (clk),
    .enable    (arrive_valid & ~arrive_vertical),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (pair_clk)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      pair_valid <= 1'b0;
    end else begin
      pair_valid <= arrive_valid & ~arrive_vertical;
    end
  end

  always_ff @(posedge pair_clk) begin
    pair_even_weight <= even_word[WORD_BITS-1:2*ACC_BITS];
    pair_odd_weight <= odd_word[WORD_BITS-1:2*ACC_BITS];
    pair_first <= arrive_first;
    pair_last <= arrive_last;
    pair_bin <= arrive_bin;
  end

  assign next_total = (pair_first ? '0 : running_total) + TOTAL_BITS'(pair_even_weight) + TOTAL_BITS'(pair_odd_weight);

  sce_clock_gate u_running_gate (
    .clk       (clk),
    .enable    (pair_valid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (running_clk)
  );

  always_ff @(posedge running_clk) begin
    running_total <= next_total;
  end

  for (genvar total_bin = 0; total_bin < 2; total_bin++) begin : g_total
    logic                  total_clk;
    logic [TOTAL_BITS-1:0] total;

    sce_clock_gate u_total_gate (
      .clk       (clk),
      .enable    (pair_valid & pair_last & (pair_bin == 1'(total_bin))),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (total_clk)
    );

    always_ff @(posedge total_clk) begin
      if (reset) begin
        total <= '0;
      end else begin
        total <= next_total;
      end
    end

    assign weight_total[total_bin] = 32'(total);
  end

  // TAP CHAIN
  // Lane l repeats the tap sequence of lane 0 l cycles later. Offset is group plus tap, the
  // line-buffer position relative to the lane's first one.
  always_ff @(posedge sequence_clk) begin
    if (reset) begin
      chain_valid <= '0;
    end else begin
      chain_valid <= {chain_valid[MAC_LANES-2:0], busy & (step >= tap_first) & (step <= tap_last)};
    end
  end

  always_ff @(posedge sequence_clk) begin
    chain_vertical <= {chain_vertical[MAC_LANES-2:0], vertical};
    chain_bin <= {chain_bin[MAC_LANES-2:0], bin};

    for (int lane = 1; lane < MAC_LANES; lane++) begin
      chain_line[lane] <= chain_line[lane-1];
      chain_group[lane] <= chain_group[lane-1];
      chain_tap[lane] <= chain_tap[lane-1];
      chain_offset[lane] <= chain_offset[lane-1];
    end

    chain_line[0] <= line;

    if (step == tap_first) begin
      chain_group[0] <= '0;
      chain_tap[0] <= '0;
      chain_offset[0] <= '0;
    end else if (chain_tap[0] == 3'(TAPS - 1)) begin
      chain_group[0] <= chain_group[0] + 3'd1;
      chain_tap[0] <= '0;
      chain_offset[0] <= chain_offset[0] - 4'(TAPS - 2);
    end else begin
      chain_tap[0] <= chain_tap[0] + 3'd1;
      chain_offset[0] <= chain_offset[0] + 4'd1;
    end
  end

  // LANE OPERANDS
  logic [MAC_LANES-1:0][1:0] distance;
  logic [MAC_LANES-1:0]      chain_last;

  for (genvar lane = 0; lane < MAC_LANES; lane++) begin : g_operand
    logic [3:0][COEF_BITS-1:0] kernel;
    logic [2*ACC_BITS-1:0]     word;

    assign distance[lane] = (chain_tap[lane] < 3'd3) ? 2'(3'd3 - chain_tap[lane]) : 2'(chain_tap[lane] - 3'd3);
    assign chain_last[lane] = (chain_tap[lane] == 3'(TAPS - 1));
    assign kernel = coefficient[chain_bin[lane]];
    assign word = (2*ACC_BITS)'(tap_data[lane]);

    assign lane_load[lane] = chain_valid[lane];
    assign lane_first[lane] = (chain_tap[lane] == '0);
    assign lane_i[lane] = word[ACC_BITS-1:0];
    assign lane_q[lane] = word[2*ACC_BITS-1:ACC_BITS];
    assign lane_coefficient[lane] = kernel[distance[lane]];
  end

  // OUTPUT WORD OF EACH LANE
  // Taken at the centre tap, which reads the output's own position. Its weight field is kept
  // for the write-back, because the next line may overwrite the line buffer before then.
  logic [MAC_LANES-1:0]                     hold_writable;
  logic [MAC_LANES-1:0]                     hold_bin;
  logic [MAC_LANES-1:0][1:0]                hold_parity;
  logic [MAC_LANES-1:0][BANK_ADDR_BITS-1:0] hold_address;
  logic [MAC_LANES-1:0][WSUM_BITS-1:0]      hold_weight;
  logic [MAC_LANES-1:0]                     last_seen;

  for (genvar lane = 0; lane < MAC_LANES; lane++) begin : g_hold
    logic                      hold_clk;
    logic [4:0]                position;
    logic [ROW_BITS-1:0]       lane_bin_rows;
    logic                      writable;
    logic                      output_bin;
    logic [1:0]                parity;
    logic [BANK_ADDR_BITS-1:0] address;
    logic [WSUM_BITS-1:0]      weight;

    assign position = (chain_vertical[lane] ? 5'(COLUMN_SPAN * lane) : 5'(ROW_SPAN * lane)) + 5'(chain_group[lane]);
    assign lane_bin_rows = chain_bin[lane] ? ROW_BITS'(ROWS_PER_BIN) : '0;

    sce_clock_gate u_hold_gate (
      .clk       (clk),
      .enable    (chain_valid[lane] & (chain_tap[lane] == 3'(TAPS / 2))),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      output_bin <= chain_bin[lane];
      weight <= tap_data[lane][WORD_BITS-1:2*ACC_BITS];

      if (chain_vertical[lane]) begin
        writable <= (position < 5'(GRID_ROWS));
        parity <= {position[0], chain_line[lane][0]};
        address <= {ROW_BITS'(position[3:1]) + lane_bin_rows, chain_line[lane][3:1]};
      end else begin
        writable <= (position < 5'(GRID_COLS));
        parity <= {chain_line[lane][0], position[0]};
        address <= {ROW_BITS'(chain_line[lane][3:1]) + lane_bin_rows, position[COLUMN_BITS:1]};
      end
    end

    assign hold_writable[lane] = writable;
    assign hold_bin[lane] = output_bin;
    assign hold_parity[lane] = parity;
    assign hold_address[lane] = address;
    assign hold_weight[lane] = weight;
  end

  // A lane's sum is complete two cycles after its last tap
  always_ff @(posedge sequence_clk) begin
    if (reset) begin
      last_seen <= '0;
      take <= '0;
    end else begin
      last_seen <= chain_valid & chain_last;
      take <= last_seen;
    end
  end

  // WRITE-BACK
  // The tag follows the lane sum through its carry-save and sum registers, and meets the
  // shifted and saturated result in the write register.
  logic                      tag_clk;
  logic                      tag_valid;
  logic                      tag_writable;
  logic                      tag_bin;
  logic [1:0]                tag_parity;
  logic [BANK_ADDR_BITS-1:0] tag_address;
  logic [WSUM_BITS-1:0]      tag_weight;
  logic                      sum_tag_valid;
  logic                      sum_tag_writable;
  logic                      sum_tag_bin;
  logic [1:0]                sum_tag_parity;
  logic [BANK_ADDR_BITS-1:0] sum_tag_address;
  logic [WSUM_BITS-1:0]      sum_tag_weight;
  logic [WSUM_BITS-1:0]      write_weight;

  always_ff @(posedge sequence_clk) begin
    if (reset) begin
      tag_valid <= 1'b0;
      sum_tag_valid <= 1'b0;
      write_valid <= 1'b0;
    end else begin
      tag_valid <= |take;
      sum_tag_valid <= tag_valid;
      write_valid <= sum_tag_valid & sum_tag_writable;
    end
  end

  sce_clock_gate u_tag_gate (
    .clk       (clk),
    .enable    ((|take) | tag_valid | sum_tag_valid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (tag_clk)
  );

  // One-hot select of the lane that has just finished
  logic                      taken_writable;
  logic                      taken_bin;
  logic [1:0]                taken_parity;
  logic [BANK_ADDR_BITS-1:0] taken_address;
  logic [WSUM_BITS-1:0]      taken_weight;

  always_comb begin
    taken_writable = |(take & hold_writable);
    taken_bin = |(take & hold_bin);
    taken_parity = '0;
    taken_address = '0;
    taken_weight = '0;

    for (int lane = 0; lane < MAC_LANES; lane++) begin
      taken_parity |= hold_parity[lane] & {2{take[lane]}};
      taken_address |= hold_address[lane] & {BANK_ADDR_BITS{take[lane]}};
      taken_weight |= hold_weight[lane] & {WSUM_BITS{take[lane]}};
    end
  end

  always_ff @(posedge tag_clk) begin
    tag_writable <= taken_writable;
    tag_bin <= taken_bin;
    tag_parity <= taken_parity;
    tag_address <= taken_address;
    tag_weight <= taken_weight;

    sum_tag_writable <= tag_writable;
    sum_tag_bin <= tag_bin;
    sum_tag_parity <= tag_parity;
    sum_tag_address <= tag_address;
    sum_tag_weight <= tag_weight;

    write_parity <= sum_tag_parity;
    write_address <= sum_tag_address;
    write_weight <= sum_tag_weight;
  end

  assign take_shift = shift[sum_tag_bin];
  assign write_data = {write_weight, result_q, result_i};

endmodule
