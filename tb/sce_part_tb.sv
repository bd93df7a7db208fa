module sce_part_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import sce_pkg::*;

  localparam int RESET_CYCLES = 4;
  localparam int IDLE_CYCLES = 400;                                // bank clear after a reset, about 135 cycles
  localparam int BLUR_CYCLES = (MAC_LANES == 4) ? 2600 : 3500;     // both bins
  localparam int CLEAR_CYCLES = 200;                               // blanking of 2,800 cycles less the blur
  localparam int RUN_CYCLES = 40000;

  // RUN SETTINGS
  int     seed;
  real    core_period_ns;
  longint core_cycle = 0;
  bit     failed = 0;

  function automatic void fail(string message);
    if (!failed) begin
      $display("BENCH FAIL: %s (seed %0d, core cycle %0d, %0.3f ns)", message, seed, core_cycle, $realtime);
    end
    failed = 1;
    $finish;
  endfunction

  // CLOCKS
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;

  initial begin
    real core_phase_ns;
    real fab_phase_ns;
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 0.909;
    void'($urandom(seed));
    core_phase_ns = 0.2 + real'($urandom_range(900, 0)) / 1000.0;
    fab_phase_ns = 0.2 + real'($urandom_range(900, 0)) / 1000.0;
    fork
      begin
        #(core_phase_ns);
        forever begin
          core_clk = 1'b1;
          #(core_period_ns / 2.0);
          core_clk = 1'b0;
          #(core_period_ns / 2.0);
        end
      end
      begin
        #(fab_phase_ns);
        forever begin
          fab_clk = 1'b1;
          #0.5;
          fab_clk = 1'b0;
          #0.5;
        end
      end
    join_none
  end

  // PORTS
  logic         core_rst_n = 1'b0;
  logic         fab_rst_n = 1'b0;
  logic         splat_bin;
  logic [3:0]   splat_x;
  logic [3:0]   splat_y;
  logic [35:0]  splat_weight;
  logic [15:0]  splat_i;
  logic [15:0]  splat_q;
  logic [3:0]   slice_x;
  logic [3:0]   slice_y;
  logic [35:0]  slice_weight;
  logic         psum_valid;
  logic [27:0]  psum_i;
  logic [27:0]  psum_q;
  logic         ctl_buffer = 1'b0;
  logic         ctl_blur_start = 1'b0;
  logic         ctl_clear_start = 1'b0;
  logic         ctl_blur_done;
  logic         ctl_clear_done;
  logic         ctl_idle;
  logic         cbus_write;
  logic [12:0]  cbus_addr;
  logic [31:0]  cbus_wdata;
  logic         cbus_rvalid;
  logic [31:0]  cbus_rdata;
  logic [255:0] fsbus_in_data;
  logic [15:0]  fsbus_in_ctrl;
  logic [255:0] fsbus_out_data;
  logic [15:0]  fsbus_out_ctrl;
  logic [4:0]   scan_in;
  logic [4:0]   scan_out;

  sce_part dut (
    .core_clk        (core_clk),
    .fab_clk         (fab_clk),
    .core_rst_n      (core_rst_n),
    .fab_rst_n       (fab_rst_n),
    .splat_valid     (1'b0),
    .splat_bin       (splat_bin),
    .splat_x         (splat_x),
    .splat_y         (splat_y),
    .splat_weight    (splat_weight),
    .splat_i         (splat_i),
    .splat_q         (splat_q),
    .slice_valid     (1'b0),
    .slice_x         (slice_x),
    .slice_y         (slice_y),
    .slice_weight    (slice_weight),
    .psum_valid      (psum_valid),
    .psum_i          (psum_i),
    .psum_q          (psum_q),
    .ctl_buffer      (ctl_buffer),
    .ctl_blur_start  (ctl_blur_start),
    .ctl_clear_start (ctl_clear_start),
    .ctl_blur_done   (ctl_blur_done),
    .ctl_clear_done  (ctl_clear_done),
    .ctl_idle        (ctl_idle),
    .cbus_select     (1'b0),
    .cbus_valid      (1'b0),
    .cbus_write      (cbus_write),
    .cbus_addr       (cbus_addr),
    .cbus_wdata      (cbus_wdata),
    .cbus_rvalid     (cbus_rvalid),
    .cbus_rdata      (cbus_rdata),
    .fsbus_in_data   (fsbus_in_data),
    .fsbus_in_ctrl   (fsbus_in_ctrl),
    .fsbus_out_data  (fsbus_out_data),
    .fsbus_out_ctrl  (fsbus_out_ctrl),
    .scan_en         (1'b0),
    .scan_in         (scan_in),
    .scan_out        (scan_out)
  );

  // Request fields carry random data while their valid is low
  always @(negedge core_clk) begin
    splat_bin <= 1'($urandom);
    splat_x <= 4'($urandom);
    splat_y <= 4'($urandom);
    splat_weight <= {4'($urandom), $urandom};
    splat_i <= 16'($urandom);
    splat_q <= 16'($urandom);
    slice_x <= 4'($urandom);
    slice_y <= 4'($urandom);
    slice_weight <= {4'($urandom), $urandom};
    cbus_write <= 1'($urandom);
    cbus_addr <= 13'($urandom);
    cbus_wdata <= $urandom;
    scan_in <= 5'($urandom);
  end

  always @(negedge fab_clk) begin
    fsbus_in_data <= {8{$urandom}};
    fsbus_in_ctrl <= 16'($urandom);
  end

  // CONTROL MONITOR
  // Outputs are judged from the second edge of a core reset on, once the partition's own
  // reset register has passed it to every flip-flop.
  int  reset_edges = 0;
  bit  judge = 0;
  bit  in_reset = 0;
  bit  blur_open = 0;
  bit  clear_open = 0;
  int  blur_done_count = 0;
  int  clear_done_count = 0;

  always @(posedge core_clk) begin
    core_cycle++;
    if (!core_rst_n) begin
      reset_edges++;
      if (reset_edges >= 2) begin
        judge = 1;
        in_reset = 1;
        blur_open = 0;
        clear_open = 0;
      end
    end else begin
      reset_edges = 0;
    end
    if (judge && !in_reset) begin
      if (ctl_blur_start) blur_open = 1;
      if (ctl_clear_start) clear_open = 1;
    end
    if (core_cycle > RUN_CYCLES) fail("watchdog: run longer than the bench allows");
  end

  always @(negedge core_clk) begin
    if (judge) begin
      if (psum_valid) fail("psum_valid with no slice request");
      if (cbus_rvalid) fail("cbus_rvalid with no register access");
      if (in_reset && ctl_idle) fail("ctl_idle high during reset");

      if (ctl_blur_done) begin
        if (!blur_open) fail("ctl_blur_done with no blur started since the last reset or done");
        blur_open = 0;
        blur_done_count++;
      end

      if (ctl_clear_done) begin
        if (!clear_open) fail("ctl_clear_done with no clear started since the last reset or done");
        clear_open = 0;
        clear_done_count++;
      end

      if (ctl_idle && (blur_open || clear_open)) fail("ctl_idle high while a blur or clear runs");
    end
  end

  // DRIVERS
  task automatic wait_cycles(int count);
    repeat (count) @(negedge core_clk);
  endtask

  task automatic core_reset();
    @(negedge core_clk);
    core_rst_n = 1'b0;
    wait_cycles(RESET_CYCLES);
    core_rst_n = 1'b1;
    in_reset = 0;
  endtask

  task automatic wait_idle(string what);
    int waited;
    waited = 0;
    while (!ctl_idle) begin
      wait_cycles(1);
      if (++waited > IDLE_CYCLES) fail({"ctl_idle not high ", what});
    end
  endtask

  int blur_cycles = 0;

  task automatic blur();
    int waited;
    int count;
    count = blur_done_count;
    ctl_blur_start = 1'b1;
    wait_cycles(1);
    ctl_blur_start = 1'b0;
    waited = 0;
    while (blur_done_count == count) begin
      wait_cycles(1);
      if (++waited > BLUR_CYCLES) fail($sformatf("no ctl_blur_done within %0d cycles of ctl_blur_start", BLUR_CYCLES));
    end
    blur_cycles = waited;
  endtask

  task automatic swap_and_clear();
    int waited;
    int count;
    ctl_buffer = ~ctl_buffer;
    wait_cycles($urandom_range(3, 1));
    count = clear_done_count;
    ctl_clear_start = 1'b1;
    wait_cycles(1);
    ctl_clear_start = 1'b0;
    waited = 0;
    while (clear_done_count == count) begin
      wait_cycles(1);
      if (++waited > CLEAR_CYCLES) fail($sformatf("no ctl_clear_done within %0d cycles of ctl_clear_start", CLEAR_CYCLES));
    end
  endtask

  // SEQUENCE
  initial begin
    int count;
    wait_cycles(1);

    // Both resets from the random start state
    fork
      begin
        wait_cycles(RESET_CYCLES);
        core_rst_n = 1'b1;
        in_reset = 0;
      end
      begin
        repeat (RESET_CYCLES) @(posedge fab_clk);
        @(negedge fab_clk);
        fab_rst_n = 1'b1;
      end
    join
    wait_idle("after the bank clear that follows reset");

    // Two blur and swap rounds
    for (int round = 0; round < 2; round++) begin
      wait_cycles($urandom_range(20, 1));
      blur();
      wait_cycles($urandom_range(4, 1));
      swap_and_clear();
      wait_idle("after a clear");
    end

    // Core reset inside a blur ends it without ctl_blur_done, also once the clear is over
    wait_cycles($urandom_range(20, 1));
    ctl_blur_start = 1'b1;
    wait_cycles(1);
    ctl_blur_start = 1'b0;
    wait_cycles($urandom_range(blur_cycles - 20, 20));
    if (!blur_open) fail("bench: blur finished before the reset");
    count = blur_done_count;
    core_reset();
    wait_idle("after a core reset inside a blur");
    wait_cycles(BLUR_CYCLES);
    if (blur_done_count != count) fail("ctl_blur_done after a core reset ended the blur");

    // A blur from the post-reset state
    blur();
    wait_idle("after the last blur");

    $display("sce_part_tb: %0d blurs and %0d clears finished, a blur in %0d cycles, %0d core cycles in all", blur_done_count, clear_done_count, blur_cycles, core_cycle);
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
