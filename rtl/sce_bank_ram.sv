// One 128x64 bank SRAM of a partition.
module sce_bank_ram (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [6:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  fakeram7_128x64 u_ram (
    .clk     (clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
