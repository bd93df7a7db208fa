// Top level of the depth scatter compensation engine.
module sce
  import sce_pkg::*;
(
  input  logic         core_clk,
  input  logic         fab_clk,
  input  logic         cfg_clk,
  input  logic         core_rst_n,
  input  logic         fab_rst_n,
  input  logic         cfg_rst_n,
  input  logic         live_tvalid,
  output logic         live_tready,
  input  logic [47:0]  live_tdata,
  input  logic         live_tuser,
  input  logic         live_tlast,
  input  logic         replay_tvalid,
  output logic         replay_tready,
  input  logic [47:0]  replay_tdata,
  input  logic         replay_tuser,
  input  logic         replay_tlast,
  output logic         out_tvalid,
  input  logic         out_tready,
  output logic [31:0]  out_tdata,
  output logic         out_tuser,
  output logic         out_tlast,
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_we,
  input  logic [15:0]  reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,
  input  logic [255:0] fsbus_in_data,
  input  logic [15:0]  fsbus_in_ctrl,
  output logic [255:0] fsbus_out_data,
  output logic [15:0]  fsbus_out_ctrl,
  input  logic         scan_en,
  input  logic         test_mode,
  input  logic [24:0]  scan_in,
  output logic [24:0]  scan_out
);

  // RESETS
  logic core_rst_sync_n;
  logic fab_rst_sync_n;
  logic cfg_rst_sync_n;
  logic reset;                                   // registered core reset of the top's own logic

  // REGISTER FILE
  logic                           file_write;
  logic [3:0]                     file_index;
  logic [31:0]                    file_wdata;
  logic [31:0]                    file_rdata;
  logic                           file_busy;
  logic                           enable;
  logic [4:0]                     est_shift;
  logic [6:0][RANGE_BITS-1:0]     threshold;
  logic [22:0]                    x_recip;
  logic [7:0]                     x_wrap;
  logic [8:0]                     x_start;
  logic [CELL_BITS-1:0]           x_last;
  logic [22:0]                    y_recip;
  logic [7:0]                     y_wrap;
  logic [8:0]                     y_start;
  logic [CELL_BITS-1:0]           y_last;
  logic [5:0]                     status;
  logic                           bank_hold;

  // PARTITION BUS
  logic                           cbus_start;
  logic [1:0]                     cbus_part;
  logic                           cbus_write;
  logic [CBUS_ADDR_BITS-1:0]      cbus_addr;
  logic [31:0]                    cbus_wdata;
  logic                           cbus_done;
  logic [31:0]                    cbus_rdata;

  // STREAMS
  logic                           live_ready_q;
  logic                           replay_ready_q;
  logic                           accept_enable;
  logic                           live_run;
  logic                           live_restart;
  logic                           live_frame_done;
  logic                           live_in_progress;
  logic                           live_pipe_empty;
  logic                           live_empty;
  logic                           splat_issue;
  logic [2:0]                     splat_bin;
  logic [NODE_BITS-1:0]           splat_x;
  logic [NODE_BITS-1:0]           splat_y;
  logic [4*WEIGHT_BITS-1:0]       splat_weight;
  logic [15:0]                    splat_i;
  logic [15:0]                    splat_q;
  logic                           replay_close;
  logic                           replay_reopen;
  logic                           replay_open;
  logic                           replay_in_progress;
  logic                           replay_busy;
  logic                           replay_drained;
  logic                           sample_valid;
  logic [33:0]                    sample_data;
  logic                           slice_issue;
  logic [NODE_BITS-1:0]           slice_x;
  logic [NODE_BITS-1:0]           slice_y;
  logic [4*WEIGHT_BITS-1:0]       slice_weight;
  logic                           result_valid;
  logic [33:0]                    result_data;
  logic                           output_taken;
  logic                           output_empty;
  logic                           ports_ready;

  // SEQUENCE
  logic                           buffer;
  logic                           blur_start;
  logic                           clear_start;

  // SPINES
  logic [PARTS-1:0]                          part_core_rst_n;
  logic [PARTS-1:0]                          part_fab_rst_n;
  logic [PARTS-1:0]                          part_splat_valid;
  logic [PARTS-1:0]                          part_splat_bin;
  logic [PARTS-1:0][NODE_BITS-1:0]           part_splat_x;
  logic [PARTS-1:0][NODE_BITS-1:0]           part_splat_y;
  logic [PARTS-1:0][4*WEIGHT_BITS-1:0]       part_splat_weight;
  logic [PARTS-1:0][15:0]                    part_splat_i;
  logic [PARTS-1:0][15:0]                    part_splat_q;
  logic [PARTS-1:0]                          part_slice_valid;
  logic [PARTS-1:0][NODE_BITS-1:0]           part_slice_x;
  logic [PARTS-1:0][NODE_BITS-1:0]           part_slice_y;
  logic [PARTS-1:0][4*WEIGHT_BITS-1:0]       part_slice_weight;
  logic [PARTS-1:0]                          part_ctl_buffer;
  logic [PARTS-1:0]                          part_ctl_blur_start;
  logic [PARTS-1:0]                          part_ctl_clear_start;
  logic [PARTS-1:0]                          part_cbus_select;
  logic [PARTS-1:0]                          part_cbus_valid;
  logic [PARTS-1:0]                          part_cbus_write;
  logic [PARTS-1:0][CBUS_ADDR_BITS-1:0]      part_cbus_addr;
  logic [PARTS-1:0][31:0]                    part_cbus_wdata;
  logic [PARTS-1:0]                          part_psum_valid;
  logic [PARTS-1:0][PSUM_BITS-1:0]           part_psum_i;
  logic [PARTS-1:0][PSUM_BITS-1:0]           part_psum_q;
  logic [PARTS-1:0]                          part_blur_done;
  logic [PARTS-1:0]                          part_clear_done;
  logic [PARTS-1:0]                          part_idle;
  logic [PARTS-1:0]                          part_rvalid;
  logic [PARTS-1:0][31:0]                    part_rdata;
  logic [PARTS-1:0]                          psum_valid_q;
  logic [PARTS-1:0][PSUM_BITS-1:0]           psum_i_q;
  logic [PARTS-1:0][PSUM_BITS-1:0]           psum_q_q;
  logic [PARTS-1:0]                          blur_done_q;
  logic [PARTS-1:0]                          clear_done_q;
  logic [PARTS-1:0]                          idle_q;
  logic [PARTS-1:0]                          rvalid_q;
  logic [PARTS-1:0][31:0]                    rdata_q;
  logic [PARTS:0][FS_DATA_BITS-1:0]          fs_data;
  logic [PARTS:0][FS_CTRL_BITS-1:0]          fs_ctrl;
  logic [PARTS-1:0][PART_CHAINS-1:0]         part_scan_in;
  logic [PARTS-1:0][PART_CHAINS-1:0]         part_scan_out;

  // RESET SYNCHRONISERS
  sce_reset_sync u_core_reset_sync (
    .clk        (core_clk),
    .rst_pin_n  (core_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_sync_n)
  );

  sce_reset_sync u_fab_reset_sync (
    .clk        (fab_clk),
    .rst_pin_n  (fab_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (fab_rst_sync_n)
  );

  sce_reset_sync u_cfg_reset_sync (
    .clk        (cfg_clk),
    .rst_pin_n  (cfg_rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (cfg_rst_sync_n)
  );

  always_ff @(posedge core_clk) begin
    reset <= !core_rst_sync_n;
  end

  // REGISTER PORT
  sce_regport u_regport (
    .core_clk         (core_clk),
    .cfg_clk          (cfg_clk),
    .reset            (reset),
    .core_rst_sync_n  (core_rst_sync_n),
    .cfg_rst_sync_n   (cfg_rst_sync_n),
    .scan_en          (scan_en),
    .reg_req          (reg_req),
    .reg_ack          (reg_ack),
    .reg_we           (reg_we),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_rdata        (reg_rdata),
    .file_write       (file_write),
    .file_index       (file_index),
    .file_wdata       (file_wdata),
    .file_rdata       (file_rdata),
    .file_busy        (file_busy),
    .cbus_start       (cbus_start),
    .cbus_part        (cbus_part),
    .cbus_write       (cbus_write),
    .cbus_addr        (cbus_addr),
    .cbus_wdata       (cbus_wdata),
    .cbus_done        (cbus_done),
    .cbus_rdata       (cbus_rdata),
    .idle             (status[0]),
    .bank_hold        (bank_hold)
  );

  assign cbus_done = |rvalid_q;

  assign cbus_rdata = rdata_q[cbus_part];

  sce_regfile u_regfile (
    .clk       (core_clk),
    .reset     (reset),
    .scan_en   (scan_en),
    .write     (file_write),
    .index     (file_index),
    .wdata     (file_wdata),
    .rdata     (file_rdata),
    .busy      (file_busy),
    .status    (status),
    .enable    (enable),
    .est_shift (est_shift),
    .threshold (threshold),
    .x_recip   (x_recip),
    .x_wrap    (x_wrap),
    .x_start   (x_start),
    .x_last    (x_last),
    .y_recip   (y_recip),
    .y_wrap    (y_wrap),
    .y_start   (y_start),
    .y_last    (y_last)
  );

  // LIVE PATH
  assign accept_enable = enable && ports_ready && !bank_hold;

  // The stream ready outputs fall with the reset pin, not two cycles later.
  assign live_tready = live_ready_q & core_rst_sync_n;

  assign replay_tready = replay_ready_q & core_rst_sync_n;

  sce_live u_live (
    .clk           (core_clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .live_tvalid   (live_tvalid),
    .live_tdata    (live_tdata),
    .live_tuser    (live_tuser),
    .live_tlast    (live_tlast),
    .port_ready    (live_tready),
    .ready_q       (live_ready_q),
    .accept_enable (accept_enable),
    .run           (live_run),
    .restart       (live_restart),
    .frame_done    (live_frame_done),
    .in_progress   (live_in_progress),
    .pipe_empty    (live_pipe_empty),
    .empty         (live_empty),
    .threshold     (threshold),
    .x_recip       (x_recip),
    .x_wrap        (x_wrap),
    .x_start       (x_start),
    .x_last        (x_last),
    .y_recip       (y_recip),
    .y_wrap        (y_wrap),
    .y_start       (y_start),
    .y_last        (y_last),
    .splat_issue   (splat_issue),
    .splat_bin     (splat_bin),
    .splat_x       (splat_x),
    .splat_y       (splat_y),
    .splat_weight  (splat_weight),
    .splat_i       (splat_i),
    .splat_q       (splat_q)
  );

  // REPLAY PATH
  sce_replay u_replay (
    .clk           (core_clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .replay_tvalid (replay_tvalid),
    .replay_tdata  (replay_tdata[31:0]),
    .replay_tuser  (replay_tuser),
    .replay_tlast  (replay_tlast),
    .port_ready    (replay_tready),
    .ready_q       (replay_ready_q),
    .accept_enable (accept_enable),
    .close         (replay_close),
    .reopen        (replay_reopen),
    .output_taken  (output_taken),
    .slice_return  (&psum_valid_q),
    .open          (replay_open),
    .in_progress   (replay_in_progress),
    .busy          (replay_busy),
    .drained       (replay_drained),
    .x_recip       (x_recip),
    .x_wrap        (x_wrap),
    .x_start       (x_start),
    .x_last        (x_last),
    .y_recip       (y_recip),
    .y_wrap        (y_wrap),
    .y_start       (y_start),
    .y_last        (y_last),
    .sample_valid  (sample_valid),
    .sample_data   (sample_data),
    .slice_issue   (slice_issue),
    .slice_x       (slice_x),
    .slice_y       (slice_y),
    .slice_weight  (slice_weight)
  );

  sce_correct u_correct (
    .clk          (core_clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .sample_valid (sample_valid),
    .sample_data  (sample_data),
    .psum_valid   (&psum_valid_q),
    .psum_i       (psum_i_q),
    .psum_q       (psum_q_q),
    .est_shift    (est_shift),
    .result_valid (result_valid),
    .result_data  (result_data)
  );

  sce_outq u_outq (
    .clk        (core_clk),
    .reset      (reset),
    .scan_en    (scan_en),
    .new_valid  (result_valid),
    .new_data   (result_data),
    .out_tready (out_tready),
    .out_tvalid (out_tvalid),
    .out_tdata  (out_tdata),
    .out_tuser  (out_tuser),
    .out_tlast  (out_tlast),
    .taken_q    (output_taken),
    .empty      (output_empty)
  );

  // SEQUENCER
  sce_sequencer u_sequencer (
    .clk                (core_clk),
    .reset              (reset),
    .part_idle          (idle_q),
    .blur_done          (blur_done_q),
    .clear_done         (clear_done_q),
    .buffer             (buffer),
    .blur_start         (blur_start),
    .clear_start        (clear_start),
    .live_frame_done    (live_frame_done),
    .live_pipe_empty    (live_pipe_empty),
    .live_in_progress   (live_in_progress),
    .live_empty         (live_empty),
    .live_run           (live_run),
    .live_restart       (live_restart),
    .replay_open        (replay_open),
    .replay_in_progress (replay_in_progress),
    .replay_busy        (replay_busy),
    .replay_drained     (replay_drained),
    .output_empty       (output_empty),
    .replay_close       (replay_close),
    .replay_reopen      (replay_reopen),
    .ports_ready        (ports_ready),
    .status             (status)
  );

  // PARTITIONS
  // The frame-store bus has no register in the top, it runs from the west
  // port through the partitions in order to the east port.
  assign fs_data[0] = fsbus_in_data;

  assign fs_ctrl[0] = fsbus_in_ctrl;

  assign fsbus_out_data = fs_data[PARTS];

  assign fsbus_out_ctrl = fs_ctrl[PARTS];

  for (genvar k = 0; k < PARTS; k++) begin : g_spine
    sce_spine u_spine (
      .core_clk        (core_clk),
      .fab_clk         (fab_clk),
      .reset           (reset),
      .scan_en         (scan_en),
      .core_rst_sync_n (core_rst_sync_n),
      .fab_rst_sync_n  (fab_rst_sync_n),
      .splat_select    (splat_issue && (splat_bin[2:1] == 2'(k))),
      .splat_bin_in    (splat_bin[0]),
      .splat_x_in      (splat_x),
      .splat_y_in      (splat_y),
      .splat_weight_in (splat_weight),
      .splat_i_in      (splat_i),
      .splat_q_in      (splat_q),
      .slice_issue     (slice_issue),
      .slice_x_in      (slice_x),
      .slice_y_in      (slice_y),
      .slice_weight_in (slice_weight),
      .buffer_in       (buffer),
      .blur_start_in   (blur_start),
      .clear_start_in  (clear_start),
      .cbus_start      (cbus_start),
      .cbus_select_in  (cbus_part == 2'(k)),
      .cbus_write_in   (cbus_write),
      .cbus_addr_in    (cbus_addr),
      .cbus_wdata_in   (cbus_wdata),
      .part_core_rst_n (part_core_rst_n[k]),
      .part_fab_rst_n  (part_fab_rst_n[k]),
      .splat_valid     (part_splat_valid[k]),
      .splat_bin       (part_splat_bin[k]),
      .splat_x         (part_splat_x[k]),
      .splat_y         (part_splat_y[k]),
      .splat_weight    (part_splat_weight[k]),
      .splat_i         (part_splat_i[k]),
      .splat_q         (part_splat_q[k]),
      .slice_valid     (part_slice_valid[k]),
      .slice_x         (part_slice_x[k]),
      .slice_y         (part_slice_y[k]),
      .slice_weight    (part_slice_weight[k]),
      .ctl_buffer      (part_ctl_buffer[k]),
      .ctl_blur_start  (part_ctl_blur_start[k]),
      .ctl_clear_start (part_ctl_clear_start[k]),
      .cbus_select     (part_cbus_select[k]),
      .cbus_valid      (part_cbus_valid[k]),
      .cbus_write      (part_cbus_write[k]),
      .cbus_addr       (part_cbus_addr[k]),
      .cbus_wdata      (part_cbus_wdata[k]),
      .psum_valid      (part_psum_valid[k]),
      .psum_i          (part_psum_i[k]),
      .psum_q          (part_psum_q[k]),
      .ctl_blur_done   (part_blur_done[k]),
      .ctl_clear_done  (part_clear_done[k]),
      .ctl_idle        (part_idle[k]),
      .cbus_rvalid     (part_rvalid[k]),
      .cbus_rdata      (part_rdata[k]),
      .psum_valid_q    (psum_valid_q[k]),
      .psum_i_q        (psum_i_q[k]),
      .psum_q_q        (psum_q_q[k]),
      .blur_done_q     (blur_done_q[k]),
      .clear_done_q    (clear_done_q[k]),
      .idle_q          (idle_q[k]),
      .rvalid_q        (rvalid_q[k]),
      .rdata_q         (rdata_q[k])
    );

    // Chains 4k to 4k+3 are the partition's core_clk chains and chain
    // 16+k its fab_clk chain.
    assign part_scan_in[k] = {scan_in[16+k], scan_in[4*k+3:4*k]};

    assign scan_out[4*k+3:4*k] = part_scan_out[k][3:0];

    assign scan_out[16+k] = part_scan_out[k][4];
  end

  // Partitions u_part0 to u_part3, west to east
  sce_part u_part0 (
    .core_clk        (core_clk),
    .fab_clk         (fab_clk),
    .core_rst_n      (part_core_rst_n[0]),
    .fab_rst_n       (part_fab_rst_n[0]),
    .splat_valid     (part_splat_valid[0]),
    .splat_bin       (part_splat_bin[0]),
    .splat_x         (part_splat_x[0]),
    .splat_y         (part_splat_y[0]),
    .splat_weight    (part_splat_weight[0]),
    .splat_i         (part_splat_i[0]),
    .splat_q         (part_splat_q[0]),
    .slice_valid     (part_slice_valid[0]),
    .slice_x         (part_slice_x[0]),
    .slice_y         (part_slice_y[0]),
    .slice_weight    (part_slice_weight[0]),
    .psum_valid      (part_psum_valid[0]),
    .psum_i          (part_psum_i[0]),
    .psum_q          (part_psum_q[0]),
    .ctl_buffer      (part_ctl_buffer[0]),
    .ctl_blur_start  (part_ctl_blur_start[0]),
    .ctl_clear_start (part_ctl_clear_start[0]),
    .ctl_blur_done   (part_blur_done[0]),
    .ctl_clear_done  (part_clear_done[0]),
    .ctl_idle        (part_idle[0]),
    .cbus_select     (part_cbus_select[0]),
    .cbus_valid      (part_cbus_valid[0]),
    .cbus_write      (part_cbus_write[0]),
    .cbus_addr       (part_cbus_addr[0]),
    .cbus_wdata      (part_cbus_wdata[0]),
    .cbus_rvalid     (part_rvalid[0]),
    .cbus_rdata      (part_rdata[0]),
    .fsbus_in_data   (fs_data[0]),
    .fsbus_in_ctrl   (fs_ctrl[0]),
    .fsbus_out_data  (fs_data[1]),
    .fsbus_out_ctrl  (fs_ctrl[1]),
    .scan_en         (scan_en),
    .scan_in         (part_scan_in[0]),
    .scan_out        (part_scan_out[0])
  );

  sce_part u_part1 (
    .core_clk        (core_clk),
    .fab_clk         (fab_clk),
    .core_rst_n      (part_core_rst_n[1]),
    .fab_rst_n       (part_fab_rst_n[1]),
    .splat_valid     (part_splat_valid[1]),
    .splat_bin       (part_splat_bin[1]),
    .splat_x         (part_splat_x[1]),
    .splat_y         (part_splat_y[1]),
    .splat_weight    (part_splat_weight[1]),
    .splat_i         (part_splat_i[1]),
    .splat_q         (part_splat_q[1]),
    .slice_valid     (part_slice_valid[1]),
    .slice_x         (part_slice_x[1]),
    .slice_y         (part_slice_y[1]),
    .slice_weight    (part_slice_weight[1]),
    .psum_valid      (part_psum_valid[1]),
    .psum_i          (part_psum_i[1]),
    .psum_q          (part_psum_q[1]),
    .ctl_buffer      (part_ctl_buffer[1]),
    .ctl_blur_start  (part_ctl_blur_start[1]),
    .ctl_clear_start (part_ctl_clear_start[1]),
    .ctl_blur_done   (part_blur_done[1]),
    .ctl_clear_done  (part_clear_done[1]),
    .ctl_idle        (part_idle[1]),
    .cbus_select     (part_cbus_select[1]),
    .cbus_valid      (part_cbus_valid[1]),
    .cbus_write      (part_cbus_write[1]),
    .cbus_addr       (part_cbus_addr[1]),
    .cbus_wdata      (part_cbus_wdata[1]),
    .cbus_rvalid     (part_rvalid[1]),
    .cbus_rdata      (part_rdata[1]),
    .fsbus_in_data   (fs_data[1]),
    .fsbus_in_ctrl   (fs_ctrl[1]),
    .fsbus_out_data  (fs_data[2]),
    .fsbus_out_ctrl  (fs_ctrl[2]),
    .scan_en         (scan_en),
    .scan_in         (part_scan_in[1]),
    .scan_out        (part_scan_out[1])
  );

  sce_part u_part2 (
    .core_clk        (core_clk),
    .fab_clk         (fab_clk),
    .core_rst_n      (part_core_rst_n[2]),
    .fab_rst_n       (part_fab_rst_n[2]),
    .splat_valid     (part_splat_valid[2]),
    .splat_bin       (part_splat_bin[2]),
    .splat_x         (part_splat_x[2]),
    .splat_y         (part_splat_y[2]),
    .splat_weight    (part_splat_weight[2]),
    .splat_i         (part_splat_i[2]),
    .splat_q         (part_splat_q[2]),
    .slice_valid     (part_slice_valid[2]),
    .slice_x         (part_slice_x[2]),
    .slice_y         (part_slice_y[2]),
    .slice_weight    (part_slice_weight[2]),
    .psum_valid      (part_psum_valid[2]),
    .psum_i          (part_psum_i[2]),
    .psum_q          (part_psum_q[2]),
    .ctl_buffer      (part_ctl_buffer[2]),
    .ctl_blur_start  (part_ctl_blur_start[2]),
    .ctl_clear_start (part_ctl_clear_start[2]),
    .ctl_blur_done   (part_blur_done[2]),
    .ctl_clear_done  (part_clear_done[2]),
    .ctl_idle        (part_idle[2]),
    .cbus_select     (part_cbus_select[2]),
    .cbus_valid      (part_cbus_valid[2]),
    .cbus_write      (part_cbus_write[2]),
    .cbus_addr       (part_cbus_addr[2]),
    .cbus_wdata      (part_cbus_wdata[2]),
    .cbus_rvalid     (part_rvalid[2]),
    .cbus_rdata      (part_rdata[2]),
    .fsbus_in_data   (fs_data[2]),
    .fsbus_in_ctrl   (fs_ctrl[2]),
    .fsbus_out_data  (fs_data[3]),
    .fsbus_out_ctrl  (fs_ctrl[3]),
    .scan_en         (scan_en),
    .scan_in         (part_scan_in[2]),
    .scan_out        (part_scan_out[2])
  );

  sce_part u_part3 (
    .core_clk        (core_clk),
    .fab_clk         (fab_clk),
    .core_rst_n      (part_core_rst_n[3]),
    .fab_rst_n       (part_fab_rst_n[3]),
    .splat_valid     (part_splat_valid[3]),
    .splat_bin       (part_splat_bin[3]),
    .splat_x         (part_splat_x[3]),
    .splat_y         (part_splat_y[3]),
    .splat_weight    (part_splat_weight[3]),
    .splat_i         (part_splat_i[3]),
    .splat_q         (part_splat_q[3]),
    .slice_valid     (part_slice_valid[3]),
    .slice_x         (part_slice_x[3]),
    .slice_y         (part_slice_y[3]),
    .slice_weight    (part_slice_weight[3]),
    .psum_valid      (part_psum_valid[3]),
    .psum_i          (part_psum_i[3]),
    .psum_q          (part_psum_q[3]),
    .ctl_buffer      (part_ctl_buffer[3]),
    .ctl_blur_start  (part_ctl_blur_start[3]),
    .ctl_clear_start (part_ctl_clear_start[3]),
    .ctl_blur_done   (part_blur_done[3]),
    .ctl_clear_done  (part_clear_done[3]),
    .ctl_idle        (part_idle[3]),
    .cbus_select     (part_cbus_select[3]),
    .cbus_valid      (part_cbus_valid[3]),
    .cbus_write      (part_cbus_write[3]),
    .cbus_addr       (part_cbus_addr[3]),
    .cbus_wdata      (part_cbus_wdata[3]),
    .cbus_rvalid     (part_rvalid[3]),
    .cbus_rdata      (part_rdata[3]),
    .fsbus_in_data   (fs_data[3]),
    .fsbus_in_ctrl   (fs_ctrl[3]),
    .fsbus_out_data  (fs_data[4]),
    .fsbus_out_ctrl  (fs_ctrl[4]),
    .scan_en         (scan_en),
    .scan_in         (part_scan_in[3]),
    .scan_out        (part_scan_out[3])
  );

  // TOP SCAN CHAINS
  // Chains 20 to 24 are stitched after synthesis, so they are open here.
  assign scan_out[24:20] = '0;

endmodule
