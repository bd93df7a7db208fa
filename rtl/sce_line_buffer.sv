// Sixteen-word line buffer of the blur, with one tap multiplexer for each MAC lane.
module sce_line_buffer
  import sce_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 scan_en,
  input  logic                                 load_valid,
  input  logic [2:0]                           load_pair,
  input  logic [WORD_BITS-1:0]                 load_even,
  input  logic [WORD_BITS-1:0]                 load_odd,
  input  logic [MAC_LANES-1:0]                 tap_vertical,
  input  logic [MAC_LANES-1:0][3:0]            tap_offset,
  output logic [MAC_LANES-1:0][WORD_BITS-1:0]  tap_data
);

  // Lane l computes outputs SPAN*l to SPAN*l + SPAN - 1 of a line, so over a line it reads
  // SPAN + 6 neighbouring positions, from SPAN*l - 3 on.
  localparam int ROW_SPAN = (GRID_COLS + MAC_LANES - 1) / MAC_LANES;
  localparam int COLUMN_SPAN = (GRID_ROWS + MAC_LANES - 1) / MAC_LANES;
  localparam int TAP_REACH = 3;
  localparam int PADDED = ROW_SPAN * MAC_LANES + 2 * TAP_REACH;

  // ENTRIES
  // One clock gate per pair of entries, since a load writes two entries a cycle.
  logic [WORD_BITS-1:0] entry [GRID_COLS];

  for (genvar pair = 0; pair < GRID_COLS / 2; pair++) begin : g_pair
    logic                 pair_clk;
    logic [WORD_BITS-1:0] even_word;
    logic [WORD_BITS-1:0] odd_word;

    sce_clock_gate u_pair_gate (
      .clk       (clk),
      .enable    (load_valid & (load_pair == 3'(pair))),
      .reset     (reset),
      .scan_en   (scan_en),
      .gated_clk (pair_clk)
    );

    always_ff @(posedge pair_clk) begin
      even_word <= load_even;
      odd_word <= load_odd;
    end

    assign entry[2*pair] = even_word;
    assign entry[2*pair+1] = odd_word;
  end

  // ZERO PADDING OUTSIDE THE GRID
  logic [WORD_BITS-1:0] row_padded [PADDED];
  logic [WORD_BITS-1:0] column_padded [PADDED];

  for (genvar position = 0; position < PADDED; position++) begin : g_padded
    if (position >= TAP_REACH && position < TAP_REACH + GRID_COLS) begin : g_row_entry
      assign row_padded[position] = entry[position-TAP_REACH];
    end else begin : g_row_zero
      assign row_padded[position] = '0;
    end

    if (position >= TAP_REACH && position < TAP_REACH + GRID_ROWS) begin : g_column_entry
      assign column_padded[position] = entry[position-TAP_REACH];
    end else begin : g_column_zero
      assign column_padded[position] = '0;
    end
  end

  // TAP MULTIPLEXERS
  for (genvar lane = 0; lane < MAC_LANES; lane++) begin : g_tap
    always_comb begin
      tap_data[lane] = '0;

      for (int offset = 0; offset < ROW_SPAN + 2 * TAP_REACH; offset++) begin
        tap_data[lane] |= row_padded[ROW_SPAN*lane+offset]
                        & {WORD_BITS{~tap_vertical[lane] & (tap_offset[lane] == 4'(offset))}};
      end

      for (int offset = 0; offset < COLUMN_SPAN + 2 * TAP_REACH; offset++) begin
        tap_data[lane] |= column_padded[COLUMN_SPAN*lane+offset]
                        & {WORD_BITS{tap_vertical[lane] & (tap_offset[lane] == 4'(offset))}};
      end
    end
  end

endmodule
