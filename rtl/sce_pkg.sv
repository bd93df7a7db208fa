// Sizes and register indices shared by the top and the partitions.
package sce_pkg;

  // MAC lanes per partition: 4, or 3 at one slice every three cycles
  localparam int MAC_LANES = 4;
  localparam int SLICE_CYCLES = (MAC_LANES == 4) ? 2 : 3;
  localparam int PSUM_LATENCY = (MAC_LANES == 4) ? 8 : 9;  // slice_valid to psum_valid at the partition pins

  // GRID AND BINS
  localparam int GRID_COLS = 16;
  localparam int GRID_ROWS = 12;
  localparam int BINS = 8;
  localparam int PARTS = 4;
  localparam int CELL_BITS = 7;
  localparam int NODE_BITS = 4;
  localparam int WEIGHT_BITS = 9;
  localparam int RANGE_BITS = 12;

  // BANK WORD
  localparam int BANK_WORDS = 128;
  localparam int BANK_ADDR_BITS = 7;
  localparam int WORD_BITS = 64;
  localparam int ACC_BITS = 24;
  localparam int WSUM_BITS = 16;
  localparam int BIN_WORD_OFFSET = 48;

  // SLICE AND BLUR ARITHMETIC
  localparam int PSUM_BITS = 28;
  localparam int COEF_BITS = 12;
  localparam int SHIFT_BITS = 4;

  // BUFFERS
  localparam int EBUF_ENTRIES = 1024;
  localparam int EBUF_MACROS = 4;
  localparam int EBUF_ADDR_BITS = 8;
  localparam int OUTQ_DEPTH = 16;

  // FRAME-STORE BUS
  localparam int FS_DATA_BITS = 256;
  localparam int FS_CTRL_BITS = 16;

  // SCAN
  localparam int PART_CHAINS = 5;
  localparam int SCAN_CHAINS = 25;

  // REGISTER MAP
  localparam logic [15:0] REG_CTRL = 16'h0000;
  localparam logic [15:0] REG_STATUS = 16'h0001;
  localparam logic [15:0] REG_CELL_SIZE = 16'h0002;
  localparam logic [15:0] REG_EST_SHIFT = 16'h0003;
  localparam logic [15:0] REG_THRESHOLD1 = 16'h0004;
  localparam logic [15:0] REG_BLUR_BASE = 16'h0010;
  localparam logic [15:0] REG_WEIGHT_BASE = 16'h0030;
  localparam logic [15:0] REG_BANK_BASE = 16'h2000;

  // PARTITION REGISTER BUS
  localparam int CBUS_ADDR_BITS = 13;
  localparam logic [12:0] PREG_WEIGHT_BASE = 13'h0008;
  localparam logic [12:0] PREG_BANK_BASE = 13'h1000;

  // RESET VALUES
  localparam logic [6:0] CELL_W_RESET = 7'd80;
  localparam logic [6:0] CELL_H_RESET = 7'd80;
  localparam logic [4:0] EST_SHIFT_RESET = 5'd8;
  localparam logic [11:0] COEF0_RESET = 12'd1638;
  localparam logic [11:0] COEF1_RESET = 12'd989;
  localparam logic [11:0] COEF2_RESET = 12'd222;
  localparam logic [11:0] COEF3_RESET = 12'd18;
  localparam logic [3:0] BLUR_SHIFT_RESET = 4'd12;

endpackage
