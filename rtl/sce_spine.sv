// Register group above one partition's spine.
module sce_spine
  import sce_pkg::*;
(
  input  logic                      core_clk,
  input  logic                      fab_clk,
  input  logic                      reset,             // registered core reset of the top
  input  logic                      scan_en,
  input  logic                      core_rst_sync_n,
  input  logic                      fab_rst_sync_n,

  // FROM THE TOP
  input  logic                      splat_select,      // splat for this partition
  input  logic                      splat_bin_in,
  input  logic [NODE_BITS-1:0]      splat_x_in,
  input  logic [NODE_BITS-1:0]      splat_y_in,
  input  logic [4*WEIGHT_BITS-1:0]  splat_weight_in,
  input  logic [15:0]               splat_i_in,
  input  logic [15:0]               splat_q_in,
  input  logic                      slice_issue,
  input  logic [NODE_BITS-1:0]      slice_x_in,
  input  logic [NODE_BITS-1:0]      slice_y_in,
  input  logic [4*WEIGHT_BITS-1:0]  slice_weight_in,
  input  logic                      buffer_in,
  input  logic                      blur_start_in,
  input  logic                      clear_start_in,
  input  logic                      cbus_start,
  input  logic                      cbus_select_in,    // access for this partition
  input  logic                      cbus_write_in,
  input  logic [CBUS_ADDR_BITS-1:0] cbus_addr_in,
  input  logic [31:0]               cbus_wdata_in,

  // TO THE PARTITION
  output logic                      part_core_rst_n,
  output logic                      part_fab_rst_n,
  output logic                      splat_valid,
  output logic                      splat_bin,
  output logic [NODE_BITS-1:0]      splat_x,
  output logic [NODE_BITS-1:0]      splat_y,
  output logic [4*WEIGHT_BITS-1:0]  splat_weight,
  output logic [15:0]               splat_i,
  output logic [15:0]               splat_q,
  output logic                      slice_valid,
  output logic [NODE_BITS-1:0]      slice_x,
  output logic [NODE_BITS-1:0]      slice_y,
  output logic [4*WEIGHT_BITS-1:0]  slice_weight,
  output logic                      ctl_buffer,
  output logic                      ctl_blur_start,
  output logic                      ctl_clear_start,
  output logic                      cbus_select,
  output logic                      cbus_valid,
  output logic                      cbus_write,
  output logic [CBUS_ADDR_BITS-1:0] cbus_addr,
  output logic [31:0]               cbus_wdata,

  // FROM THE PARTITION
  input  logic                      psum_valid,
  input  logic [PSUM_BITS-1:0]      psum_i,
  input  logic [PSUM_BITS-1:0]      psum_q,
  input  logic                      ctl_blur_done,
  input  logic                      ctl_clear_done,
  input  logic                      ctl_idle,
  input  logic                      cbus_rvalid,
  input  logic [31:0]               cbus_rdata,

  // REGISTERED RETURNS
  output logic                      psum_valid_q,
  output logic [PSUM_BITS-1:0]      psum_i_q,
  output logic [PSUM_BITS-1:0]      psum_q_q,
  output logic                      blur_done_q,
  output logic                      clear_done_q,
  output logic                      idle_q,
  output logic                      rvalid_q,
  output logic [31:0]               rdata_q
);

  logic splat_clk;
  logic slice_clk;
  logic cbus_clk;
  logic psum_clk;
  logic rdata_clk;

  // PARTITION RESETS
  always_ff @(posedge core_clk) begin
    part_core_rst_n <= core_rst_sync_n;
  end

  always_ff @(posedge fab_clk) begin
    part_fab_rst_n <= fab_rst_sync_n;
  end

  // CONTROL
  always_ff @(posedge core_clk) begin
    if (reset) begin
      splat_valid <= 1'b0;
      slice_valid <= 1'b0;
      ctl_buffer <= 1'b0;
      ctl_blur_start <= 1'b0;
      ctl_clear_start <= 1'b0;
      cbus_select <= 1'b0;
      cbus_valid <= 1'b0;
      psum_valid_q <= 1'b0;
      blur_done_q <= 1'b0;
      clear_done_q <= 1'b0;
      idle_q <= 1'b0;
      rvalid_q <= 1'b0;
    end else begin
      splat_valid <= splat_select;
      slice_valid <= slice_issue;
      ctl_buffer <= buffer_in;
      ctl_blur_start <= blur_start_in;
      ctl_clear_start <= clear_start_in;
      cbus_valid <= cbus_start && cbus_select_in;
      if (cbus_start) begin
        cbus_select <= cbus_select_in;
      end else if (cbus_rvalid) begin
        cbus_select <= 1'b0;
      end
      psum_valid_q <= psum_valid;
      blur_done_q <= ctl_blur_done;
      clear_done_q <= ctl_clear_done;
      idle_q <= ctl_idle;
      rvalid_q <= cbus_rvalid && cbus_select;
    end
  end

  // SPLAT REQUEST
  sce_clock_gate u_splat_gate (
    .clk       (core_clk),
    .enable    (splat_select),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (splat_clk)
  );

  always_ff @(posedge splat_clk) begin
    splat_bin <= splat_bin_in;
    splat_x <= splat_x_in;
    splat_y <= splat_y_in;
    splat_weight <= splat_weight_in;
    splat_i <= splat_i_in;
    splat_q <= splat_q_in;
  end

  // SLICE REQUEST
  sce_clock_gate u_slice_gate (
    .clk       (core_clk),
    .enable    (slice_issue),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (slice_clk)
  );

  always_ff @(posedge slice_clk) begin
    slice_x <= slice_x_in;
    slice_y <= slice_y_in;
    slice_weight <= slice_weight_in;
  end

  // REGISTER BUS
  sce_clock_gate u_cbus_gate (
    .clk       (core_clk),
    .enable    (cbus_start && cbus_select_in),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (cbus_clk)
  );

  always_ff @(posedge cbus_clk) begin
    if (reset) begin
      cbus_write <= 1'b0;
      cbus_addr <= '0;
    end else begin
      cbus_write <= cbus_write_in;
      cbus_addr <= cbus_addr_in;
    end
    cbus_wdata <= cbus_wdata_in;
  end

  sce_clock_gate u_rdata_gate (
    .clk       (core_clk),
    .enable    (cbus_rvalid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    rdata_q <= cbus_rdata;
  end

  // PARTIAL SUMS
  sce_clock_gate u_psum_gate (
    .clk       (core_clk),
    .enable    (psum_valid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (psum_clk)
  );

  always_ff @(posedge psum_clk) begin
    psum_i_q <= psum_i;
    psum_q_q <= psum_q;
  end

endmodule
