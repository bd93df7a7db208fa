// Live elastic buffer as a chain of four SRAMs along the strip.
module sce_ebuf
  import sce_pkg::*;
(
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        write_valid,     // entry in the input register
  input  logic [49:0] write_data,      // {tlast, tuser, tdata}
  input  logic        read_enable,     // a read may start in this cycle
  output logic        read_pending,    // a read is at the SRAM
  output logic        read_valid,
  output logic [49:0] read_data,
  output logic [10:0] held,            // entries written or waiting and not yet read
  output logic        drained          // nothing held and no read in flight
);

  logic [10:0]                    write_index;
  logic [10:0]                    read_index;
  logic [EBUF_MACROS-1:0]         write_full;
  logic [2:0]                     waiting;
  logic [10:0]                    limit;
  logic                           available;
  logic                           available_q;
  logic                           read_start;
  logic                           read_go;
  logic [9:0]                     read_slot;
  logic [EBUF_MACROS:0][49:0]     chain;           // read data ORed from the east end

  // READ ORDER
  // Entries reach their macros in order, so the entries still in write
  // registers are the newest ones, and the read pointer may pass up to the
  // oldest of them.
  // The test is registered.  Reads start at most every other cycle, and
  // the read pointer moves only with a read, so the flag is one cycle old
  // at worst and errs towards waiting.
  always_comb begin
    waiting = '0;
    for (int m = 0; m < EBUF_MACROS; m++) begin
      waiting = waiting + 3'(write_full[m]);
    end
  end

  assign limit = write_index - 11'(waiting);

  assign available = read_index != limit;

  assign read_start = read_enable && available_q;

  // POINTERS AND COUNT
  always_ff @(posedge clk) begin
    if (reset) begin
      write_index <= '0;
      read_index <= '0;
      held <= '0;
      read_go <= 1'b0;
      read_pending <= 1'b0;
      read_valid <= 1'b0;
      read_slot <= '0;
      available_q <= 1'b0;
    end else begin
      available_q <= available;
      if (write_valid) begin
        write_index <= write_index + 11'd1;
      end
      if (read_start) begin
        read_index <= read_index + 11'd1;
        read_slot <= read_index[9:0];
      end
      held <= held + 11'(write_valid) - 11'(read_start);
      read_go <= read_start;
      read_pending <= read_go;
      read_valid <= read_pending;
    end
  end

  // MACROS
  // Macro 0 is nearest the live front end and macro 3 farthest east. The
  // write bus and the read request run east past all four, and the read data
  // comes back west through the OR in each.
  assign chain[EBUF_MACROS] = '0;

  for (genvar m = 0; m < EBUF_MACROS; m++) begin : g_ram
    sce_ebuf_macro #(.MACRO(m)) u_macro (
      .clk           (clk),
      .reset         (reset),
      .scan_en       (scan_en),
      .write_valid   (write_valid),
      .write_macro   (write_index[1:0]),
      .write_address (write_index[EBUF_ADDR_BITS+1:2]),
      .write_data    (write_data),
      .write_full    (write_full[m]),
      .read_go       (read_go),
      .read_macro    (read_slot[1:0]),
      .read_address  (read_slot[EBUF_ADDR_BITS+1:2]),
      .chain_in      (chain[m+1]),
      .chain_out     (chain[m])
    );
  end

  assign read_data = chain[0];

  assign drained = (held == 11'd0) && !read_go && !read_pending && !read_valid;

endmodule
