// One elastic-buffer SRAM with its write register and read data register.
module sce_ebuf_macro
  import sce_pkg::*;
#(
  parameter int MACRO = 0                          // entry index mod 4
) (
  input  logic                      clk,
  input  logic                      reset,
  input  logic                      scan_en,

  // WRITE BUS
  input  logic                      write_valid,
  input  logic [1:0]                write_macro,
  input  logic [EBUF_ADDR_BITS-1:0] write_address,
  input  logic [49:0]               write_data,
  output logic                      write_full,     // entry waiting in the write register

  // READ REQUEST
  input  logic                      read_go,
  input  logic [1:0]                read_macro,
  input  logic [EBUF_ADDR_BITS-1:0] read_address,

  // READ DATA CHAIN
  input  logic [49:0]               chain_in,       // from the macro to the east
  output logic [49:0]               chain_out
);

  logic                      capture;
  logic                      write_clk;
  logic [49:0]               entry_data;
  logic [EBUF_ADDR_BITS-1:0] entry_address;
  logic                      read;
  logic                      ram_write;
  logic                      ram_enable;
  logic [EBUF_ADDR_BITS-1:0] ram_address;
  logic [63:0]               ram_rdata;
  logic                      read_hit;
  logic                      data_held;
  logic                      data_clk;
  logic [49:0]               read_data;

  // WRITE REGISTER
  // A macro receives at most one entry every fourth cycle, and a read holds
  // it for one cycle at most, so the register is always empty when the next
  // entry for it arrives.
  assign capture = write_valid && (write_macro == 2'(MACRO));

  sce_clock_gate u_write_gate (
    .clk       (clk),
    .enable    (capture),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (write_clk)
  );

  always_ff @(posedge write_clk) begin
    entry_data <= write_data;
    entry_address <= write_address;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      write_full <= 1'b0;
    end else if (capture) begin
      write_full <= 1'b1;
    end else if (ram_write) begin
      write_full <= 1'b0;
    end
  end

  // SRAM INPUTS
  // A read owns the macro and the waiting write goes one cycle later.
  assign read = read_go && (read_macro == 2'(MACRO));

  assign ram_write = write_full && !read;

  assign ram_enable = read || write_full;

  assign ram_address = read ? read_address : entry_address;

  sce_ebuf_ram u_ram (
    .clk    (clk),
    .enable (ram_enable),
    .write  (ram_write),
    .addr   (ram_address),
    .wdata  ({14'd0, entry_data}),
    .rdata  (ram_rdata)
  );

  // READ DATA REGISTER
  // It holds zero except in the cycle after its own read, so the chain can
  // OR the four registers.
  always_ff @(posedge clk) begin
    if (reset) begin
      read_hit <= 1'b0;
      data_held <= 1'b0;
    end else begin
      read_hit <= read;
      data_held <= read_hit;
    end
  end

  sce_clock_gate u_data_gate (
    .clk       (clk),
    .enable    (read_hit | data_held),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (reset) begin
      read_data <= '0;
    end else if (read_hit) begin
      read_data <= ram_rdata[49:0];
    end else begin
      read_data <= '0;
    end
  end

  assign chain_out = read_data | chain_in;

endmodule
