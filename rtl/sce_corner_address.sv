// Bank words of the four corners around an upper-left node, ordered by bank parity.
module sce_corner_address
  import sce_pkg::*;
(
  input  logic [NODE_BITS-1:0]           x,
  input  logic [NODE_BITS-1:0]           y,
  input  logic                           bin,
  output logic [3:0][BANK_ADDR_BITS-1:0] word
);

  localparam int WORDS_PER_ROW = GRID_COLS / 2;
  localparam int ROWS_PER_BIN = BIN_WORD_OFFSET / WORDS_PER_ROW;
  localparam int COLUMN_BITS = NODE_BITS - 1;  // x div 2
  localparam int ROW_BITS = BANK_ADDR_BITS - COLUMN_BITS;

  logic [ROW_BITS-1:0] bin_rows;

  assign bin_rows = bin ? ROW_BITS'(ROWS_PER_BIN) : '0;

  // A node at odd x moves to the next word pair in the even-column banks, and the same for y
  for (genvar parity = 0; parity < 4; parity++) begin : g_parity
    logic [COLUMN_BITS-1:0] column;
    logic [ROW_BITS-1:0]    row;

    assign column = x[NODE_BITS-1:1] + COLUMN_BITS'(x[0] & (parity % 2 == 0));
    assign row = ROW_BITS'(y[NODE_BITS-1:1]) + ROW_BITS'(y[0] & (parity / 2 == 0)) + bin_rows;

    assign word[parity] = {row, column};
  end

endmodule
