// Live elastic buffer in four SRAMs with a staging queue for write conflicts.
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
  output logic [10:0] held,            // entries written or staged and not yet read
  output logic        drained          // nothing held and no read in flight
);

  localparam int ENTRY_BITS = 50;
  localparam int STAGE_DEPTH = 4;

  logic [10:0]           write_index;
  logic [10:0]           read_index;
  logic [10:0]           limit;
  logic                  available;
  logic                  read_start;
  logic                  read_go;
  logic [9:0]            read_slot;
  logic [1:0]            read_macro;
  logic [1:0]            data_macro;
  logic                  data_clk;
  logic [ENTRY_BITS-1:0] stage_data [STAGE_DEPTH];   // oldest in entry 0
  logic [10:0]           stage_index [STAGE_DEPTH];
  logic [2:0]            stage_count;
  logic [2:0]            stage_slot;
  logic                  stage_clk;
  logic                  available_q;
  logic [1:0]            stage_macro;
  logic                  stage_write;
  logic [1:0]            write_macro;
  logic                  write_direct;
  logic                  write_stage;
  logic [3:0]            ram_enable;
  logic [3:0]            ram_write;
  logic [EBUF_ADDR_BITS-1:0] ram_addr [4];
  logic [63:0]           ram_wdata [4];
  logic [63:0]           ram_rdata [4];

  // READ ORDER
  // Entries below the oldest staged index are in the SRAMs, so the read
  // pointer may pass up to there, or up to the write pointer with the
  // staging queue empty.
  // The test is registered.  Reads start at most every other cycle, and
  // the read pointer moves only with a read, so the flag is one cycle old
  // at worst and errs towards waiting.
  assign limit = (stage_count == 3'd0) ? write_index : stage_index[0];

  assign available = read_index != limit;

  assign read_start = read_enable && available_q;

  assign read_macro = read_slot[1:0];

  // SRAM PORT ARBITRATION
  // A read owns its macro, the oldest staged entry comes next and the
  // input register last.  A write that finds its macro taken is staged.
  assign stage_macro = stage_index[0][1:0];

  assign stage_write = (stage_count != 3'd0) && !(read_go && (stage_macro == read_macro));

  assign write_macro = write_index[1:0];

  assign write_direct = write_valid && !(read_go && (write_macro == read_macro)) && !(stage_write && (stage_macro == write_macro));

  assign write_stage = write_valid && !write_direct;

  always_comb begin
    for (int m = 0; m < EBUF_MACROS; m++) begin
      ram_enable[m] = 1'b0;
      ram_write[m] = 1'b1;
      ram_addr[m] = write_index[EBUF_ADDR_BITS+1:2];
      ram_wdata[m] = {14'd0, write_data};
      if (read_go && (read_macro == 2'(m))) begin
        ram_enable[m] = 1'b1;
        ram_write[m] = 1'b0;
        ram_addr[m] = read_slot[EBUF_ADDR_BITS+1:2];
      end else if (stage_write && (stage_macro == 2'(m))) begin
        ram_enable[m] = 1'b1;
        ram_addr[m] = stage_index[0][EBUF_ADDR_BITS+1:2];
        ram_wdata[m] = {14'd0, stage_data[0]};
      end else if (write_direct && (write_macro == 2'(m))) begin
        ram_enable[m] = 1'b1;
      end
    end
  end

  for (genvar m = 0; m < EBUF_MACROS; m++) begin : g_ram
    sce_ebuf_ram u_ram (
      .clk    (clk),
      .enable (ram_enable[m]),
      .write  (ram_write[m]),
      .addr   (ram_addr[m]),
      .wdata  (ram_wdata[m]),
      .rdata  (ram_rdata[m])
    );
  end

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
      data_macro <= '0;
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
      if (read_go) begin
        data_macro <= read_macro;
      end
      read_valid <= read_pending;
    end
  end

  // STAGING QUEUE
  // A shift register, so the oldest entry comes straight from flip-flops.
  assign stage_slot = stage_count - 3'(stage_write);

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_count <= '0;
    end else begin
      stage_count <= stage_count + 3'(write_stage) - 3'(stage_write);
    end
  end

  sce_clock_gate u_stage_gate (
    .clk       (clk),
    .enable    (write_stage | stage_write),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    for (int e = 0; e < STAGE_DEPTH; e++) begin
      if (write_stage && (stage_slot == 3'(e))) begin
        stage_data[e] <= write_data;
        stage_index[e] <= write_index;
      end else if (stage_write && (e < STAGE_DEPTH - 1)) begin
        stage_data[e] <= stage_data[(e + 1) % STAGE_DEPTH];
        stage_index[e] <= stage_index[(e + 1) % STAGE_DEPTH];
      end
    end
  end

  // READ DATA REGISTER
  sce_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (read_pending),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    read_data <= ram_rdata[data_macro][ENTRY_BITS-1:0];
  end

  assign drained = (held == 11'd0) && !read_go && !read_pending && !read_valid;

endmodule
