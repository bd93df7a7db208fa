module sce_strip_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import sce_model_pkg::*;

  localparam int     MAC_LANES = sce_pkg::MAC_LANES;
  localparam int     SLICE_CYCLES = (MAC_LANES == 4) ? 2 : 3;
  localparam int     EBUF_ENTRIES = 1024;
  localparam int     OUTQ_DEPTH = 16;
  localparam int     SCAN_CHAINS = 25;
  localparam int     CLEAR_CYCLES = 128;      // bank clear after a core reset, one write a cycle
  localparam int     BLANKING_CYCLES = 3000;  // the specification asks for 2,800 at four lanes
  localparam int     RATE_WINDOW = 256;       // live transfers in one rate window
  localparam longint FAB_PERIOD_PS = 1000;
  localparam longint CFG_PERIOD_PS = 5000;
  localparam longint EDGE_MARGIN_PS = 80;
  localparam longint CYCLE_LIMIT = 120000;
  localparam real    TIME_LIMIT_NS = 120000.0;

  // RUN SETTINGS
  string  test_name;
  int     seed;
  real    core_period_ns;
  longint core_period_ps = 0;
  longint core_phase_ps;
  longint fab_phase_ps;
  longint cfg_phase_ps;
  int     out_ready_pct = 100;

  // CLOCKS, RESETS AND PORTS
  logic         core_clk = 1'b0;
  logic         fab_clk = 1'b0;
  logic         cfg_clk = 1'b0;
  logic         core_rst_n = 1'b1;
  logic         fab_rst_n = 1'b1;
  logic         cfg_rst_n = 1'b1;

  logic         live_tvalid = 1'b0;
  logic [47:0]  live_tdata = '0;
  logic         live_tuser = 1'b0;
  logic         live_tlast = 1'b0;
  logic         live_tready;

  logic         replay_tvalid = 1'b0;
  logic [47:0]  replay_tdata = '0;
  logic         replay_tuser = 1'b0;
  logic         replay_tlast = 1'b0;
  logic         replay_tready;

  logic         out_tvalid;
  logic [31:0]  out_tdata;
  logic         out_tuser;
  logic         out_tlast;
  logic         out_tready = 1'b0;

  logic         reg_req = 1'b0;
  logic         reg_we = 1'b0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  logic [255:0] fsbus_in_data = '0;
  logic [15:0]  fsbus_in_ctrl = '0;
  logic [255:0] fsbus_out_data;
  logic [15:0]  fsbus_out_ctrl;

  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  sce dut (
    .core_clk       (core_clk),
    .fab_clk        (fab_clk),
    .cfg_clk        (cfg_clk),
    .core_rst_n     (core_rst_n),
    .fab_rst_n      (fab_rst_n),
    .cfg_rst_n      (cfg_rst_n),
    .live_tvalid    (live_tvalid),
    .live_tready    (live_tready),
    .live_tdata     (live_tdata),
    .live_tuser     (live_tuser),
    .live_tlast     (live_tlast),
    .replay_tvalid  (replay_tvalid),
    .replay_tready  (replay_tready),
    .replay_tdata   (replay_tdata),
    .replay_tuser   (replay_tuser),
    .replay_tlast   (replay_tlast),
    .out_tvalid     (out_tvalid),
    .out_tready     (out_tready),
    .out_tdata      (out_tdata),
    .out_tuser      (out_tuser),
    .out_tlast      (out_tlast),
    .reg_req        (reg_req),
    .reg_ack        (reg_ack),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_rdata      (reg_rdata),
    .fsbus_in_data  (fsbus_in_data),
    .fsbus_in_ctrl  (fsbus_in_ctrl),
    .fsbus_out_data (fsbus_out_data),
    .fsbus_out_ctrl (fsbus_out_ctrl),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // BENCH STATE
  typedef struct {
    bit [47:0] data;
    bit        user;
    bit        last;
  } sample_t;

  typedef enum int {
    ACK_CLEAN,          // no core reset fell between request and acknowledge
    ACK_IN_RESET,       // acknowledged while core_rst_n was low
    ACK_AFTER_RESET     // a core reset fell during the access and the acknowledge came after it
  } ack_t;

  sce_model    model;
  sample_t     live_queue[$];
  sample_t     replay_queue[$];
  sce_output_t scoreboard[$];

  bit     failed = 1'b0;
  bit     judge = 1'b0;
  longint core_cycle = 0;

  bit     live_paced = 1'b0;       // one sample every other cycle
  bit     live_phase = 1'b0;
  bit     live_no_stall = 1'b0;    // a paced sample must be taken
  longint live_accepted = 0;
  longint replay_accepted = 0;
  longint out_sent = 0;
  longint live_stalls = 0;

  // Fill count of a burst into the elastic buffer
  bit     burst_armed = 1'b0;
  bit     burst_done = 1'b0;
  int     burst_count = 0;

  // Live drain rate: windows of transfers with the buffer full and the source never idle
  bit     drain_measure = 1'b0;
  bit     live_full_seen = 1'b0;
  longint live_times [RATE_WINDOW];
  longint live_window_count = 0;
  longint drain_best_span = 0;

  // Per sub-frame rates
  longint live_frame_first = -1;
  longint live_frame_spans[$];
  longint replay_frame_first = -1;
  longint replay_frame_spans[$];
  longint last_replay_cycle = -100;

  // Resets
  int     core_resets = 0;
  int     cfg_resets = 0;
  int     core_edges_in_reset = 0;
  int     cfg_edges_in_core_reset = 0;
  int     cfg_edges_in_cfg_reset = 0;
  int     core_edges_since_release = 1000000;
  int     ack_classes[3] = '{0, 0, 0};
  bit     enable_on = 1'b0;
  bit     enable_open = 1'b0;      // a CTRL write is in flight

  // Register port
  bit        reg_busy = 1'b0;
  bit        reg_is_write = 1'b0;
  bit        rdata_known = 1'b0;
  bit [31:0] rdata_held = '0;

  // REPORTING
  function automatic void fail(string message);
    if (!failed) begin
      $display("BENCH FAIL: %s (test %s, seed %0d, core cycle %0d, %0.3f ns)", message, test_name, seed, core_cycle, $realtime);
    end
    failed = 1'b1;
    $finish;
  endfunction

  // $realtime is read into a real first, because in an integer context the simulator rounds it to whole time units
  function automatic longint now_ps();
    real now;
    now = $realtime;
    return longint'(now * 1000.0);
  endfunction

  function automatic bit chance(int percent);
    return $urandom_range(99, 0) < percent;
  endfunction

  // CLOCKS
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "boundaries";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 0.909;
    if (!$value$plusargs("out_ready=%d", out_ready_pct)) out_ready_pct = 100;
    void'($urandom(seed));
    model = new();
    core_phase_ps = 300 + $urandom_range(999, 0);
    fab_phase_ps = 300 + $urandom_range(999, 0);
    cfg_phase_ps = 300 + $urandom_range(4999, 0);
    core_period_ps = longint'(core_period_ns * 1000.0);
    $display("sce_strip_tb: test %s, seed %0d, core_clk %0d ps, first edges at %0d, %0d and %0d ps",
             test_name, seed, core_period_ps, core_phase_ps, fab_phase_ps, cfg_phase_ps);
  end

  initial begin
    wait (core_period_ps != 0);
    #(real'(core_phase_ps) / 1000.0);
    forever begin
      core_clk = 1'b1;
      #(real'(core_period_ps / 2) / 1000.0);
      core_clk = 1'b0;
      #(real'(core_period_ps - core_period_ps / 2) / 1000.0);
    end
  end

  initial begin
    wait (core_period_ps != 0);
    #(real'(fab_phase_ps) / 1000.0);
    forever begin
      fab_clk = 1'b1;
      #(real'(FAB_PERIOD_PS / 2) / 1000.0);
      fab_clk = 1'b0;
      #(real'(FAB_PERIOD_PS - FAB_PERIOD_PS / 2) / 1000.0);
    end
  end

  initial begin
    wait (core_period_ps != 0);
    #(real'(cfg_phase_ps) / 1000.0);
    forever begin
      cfg_clk = 1'b1;
      #(real'(CFG_PERIOD_PS / 2) / 1000.0);
      cfg_clk = 1'b0;
      #(real'(CFG_PERIOD_PS - CFG_PERIOD_PS / 2) / 1000.0);
    end
  end

  always @(negedge fab_clk) begin
    fsbus_in_data <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    fsbus_in_ctrl <= 16'($urandom);
  end

  // WATCHDOG
  initial begin
    #(TIME_LIMIT_NS);
    fail("watchdog: simulated time limit reached");
  end

  always @(posedge core_clk) begin
    if (core_cycle > CYCLE_LIMIT) fail($sformatf("watchdog: run longer than %0d core cycles", CYCLE_LIMIT));
  end

  // RESET PULSES
  function automatic longint edge_gap(longint t, longint phase, longint period);
    longint offset;
    if (t <= phase) return phase - t;
    offset = (t - phase) % period;
    return (offset < period - offset) ? offset : period - offset;
  endfunction

  function automatic longint core_reset_ps();
    longint by_core;
    by_core = 4 * core_period_ps;
    return (by_core > 3 * CFG_PERIOD_PS) ? by_core : 3 * CFG_PERIOD_PS;
  endfunction

  // Each pin falls a set delay after a cfg_clk edge and is held for exactly its minimum
  // length, so a core pulse spans three cfg_clk edges and a cfg pulse four. Both ends
  // are moved clear of the edges of every clock that samples the pin.
  task automatic reset_pulse(bit core, bit fab, bit cfg, int skip_edges = 0, longint delay_ps = 300);
    longint start;
    longint core_end;
    longint fab_end;
    longint cfg_end;
    int     steps;
    repeat (skip_edges + 1) @(posedge cfg_clk);
    start = now_ps() + delay_ps;
    steps = 0;
    forever begin
      core_end = start + core_reset_ps();
      fab_end = start + 4 * FAB_PERIOD_PS;
      cfg_end = start + 4 * CFG_PERIOD_PS;
      if ((!core || (edge_gap(start, core_phase_ps, core_period_ps) >= EDGE_MARGIN_PS &&
                     edge_gap(core_end, core_phase_ps, core_period_ps) >= EDGE_MARGIN_PS &&
                     edge_gap(core_end, cfg_phase_ps, CFG_PERIOD_PS) >= EDGE_MARGIN_PS)) &&
          (!fab || (edge_gap(start, fab_phase_ps, FAB_PERIOD_PS) >= EDGE_MARGIN_PS &&
                    edge_gap(fab_end, fab_phase_ps, FAB_PERIOD_PS) >= EDGE_MARGIN_PS)) &&
          edge_gap(start, cfg_phase_ps, CFG_PERIOD_PS) >= EDGE_MARGIN_PS) begin
        break;
      end
      start += 10;
      if (++steps > 400) fail("bench: no reset time clear of the clock edges");
    end
    #(real'(start - now_ps()) / 1000.0);
    if (core) core_rst_n = 1'b0;
    if (fab) fab_rst_n = 1'b0;
    if (cfg) cfg_rst_n = 1'b0;
    fork
      if (core) begin
        #(real'(core_end - now_ps()) / 1000.0);
        core_rst_n = 1'b1;
      end
      if (fab) begin
        #(real'(fab_end - now_ps()) / 1000.0);
        fab_rst_n = 1'b1;
      end
      if (cfg) begin
        #(real'(cfg_end - now_ps()) / 1000.0);
        cfg_rst_n = 1'b1;
      end
    join
  endtask

  always @(negedge core_rst_n) begin
    core_resets++;
    core_edges_in_reset = 0;
    cfg_edges_in_core_reset = 0;
    model.core_reset();
    live_queue.delete();
    replay_queue.delete();
    scoreboard.delete();
    rdata_known = 1'b0;
    enable_on = 1'b0;
    burst_armed = 1'b0;
    live_full_seen = 1'b0;
    live_window_count = 0;
    live_frame_first = -1;
    replay_frame_first = -1;
    #0.001;
    if (judge && (live_tready || replay_tready)) fail("stream tready still high after the core reset pin fell");
  end

  always @(posedge core_rst_n) begin
    core_edges_since_release = 0;
    if (judge) begin
      if (core_edges_in_reset < 4) fail($sformatf("bench: core reset held for %0d core_clk edges", core_edges_in_reset));
      if (cfg_edges_in_core_reset < 3) fail($sformatf("bench: core reset held for %0d cfg_clk edges", cfg_edges_in_core_reset));
      if (cfg_rst_n && reg_ack) fail("reg_ack high when the core reset ends");
    end
    if (!reg_req) begin
      rdata_held = '0;
      rdata_known = 1'b1;
    end
  end

  always @(negedge cfg_rst_n) begin
    cfg_resets++;
    cfg_edges_in_cfg_reset = 0;
    rdata_known = 1'b0;
    #0.001;
    if (judge && reg_ack) fail("reg_ack still high after the cfg reset pin fell");
  end

  always @(posedge cfg_rst_n) begin
    if (judge && cfg_edges_in_cfg_reset != 4) fail($sformatf("bench: cfg reset held for %0d cfg_clk edges", cfg_edges_in_cfg_reset));
  end

  // STREAM SOURCES AND SINK
  always @(negedge core_clk) begin
    live_phase <= !live_phase;
    if (live_queue.size() != 0 && (!live_paced || live_phase)) begin
      live_tvalid <= 1'b1;
      live_tdata <= live_queue[0].data;
      live_tuser <= live_queue[0].user;
      live_tlast <= live_queue[0].last;
    end else begin
      live_tvalid <= 1'b0;
      live_tdata <= {$urandom, $urandom};
      live_tuser <= 1'($urandom);
      live_tlast <= 1'($urandom);
    end

    if (replay_queue.size() != 0) begin
      replay_tvalid <= 1'b1;
      replay_tdata <= replay_queue[0].data;
      replay_tuser <= replay_queue[0].user;
      replay_tlast <= replay_queue[0].last;
    end else begin
      replay_tvalid <= 1'b0;
      replay_tdata <= {$urandom, $urandom};
      replay_tuser <= 1'($urandom);
      replay_tlast <= 1'($urandom);
    end

    out_tready <= chance(out_ready_pct);
  end

  // CORE-CLOCK MONITOR
  bit        out_waiting = 1'b0;
  bit [33:0] out_shown = '0;

  always @(posedge core_clk) begin
    core_cycle++;
    if (!core_rst_n) begin
      core_edges_in_reset++;
      if (judge) begin
        if (live_tready) fail("live_tready high during a core reset");
        if (replay_tready) fail("replay_tready high during a core reset");
        if (core_edges_in_reset >= 4 && out_tvalid) fail("out_tvalid still high 3 cycles into a core reset");
      end
      out_waiting = 1'b0;
    end else begin
      core_edges_since_release++;
      if (judge) core_edge();
    end
  end

  function automatic void core_edge();
    sce_output_t expected;
    sce_pair_t   pair;
    bit [33:0]   shown;
    bit [33:0]   wanted;
    int          frame_before;

    if ((live_tready || replay_tready) && core_edges_since_release <= CLEAR_CYCLES) begin
      fail($sformatf("stream port open %0d cycles after a core reset, before the bank clear can be done", core_edges_since_release));
    end
    if ((live_tready || replay_tready) && !enable_on && !enable_open) fail("stream port open with CTRL.ENABLE clear");

    // Live port
    if (!live_tvalid) begin
      live_full_seen = 1'b0;
      live_window_count = 0;
    end
    if (live_tvalid && live_tready) begin
      if (live_queue.size() == 0) fail("live transfer with no sample presented");
      if (live_queue[0].user) live_frame_first = core_cycle;
      frame_before = model.swaps();
      model.live_accept(live_queue[0].data, live_queue[0].user);
      if (model.swaps() != frame_before && live_frame_first >= 0) live_frame_spans.push_back(core_cycle - live_frame_first);
      void'(live_queue.pop_front());
      live_accepted++;
      if (burst_armed) burst_count++;
      if (drain_measure && live_full_seen) begin
        live_times[live_window_count % RATE_WINDOW] = core_cycle;
        live_window_count++;
        if (live_window_count >= RATE_WINDOW) begin
          if (drain_best_span == 0 || core_cycle - live_times[(live_window_count - RATE_WINDOW) % RATE_WINDOW] < drain_best_span) begin
            drain_best_span = core_cycle - live_times[(live_window_count - RATE_WINDOW) % RATE_WINDOW];
          end
        end
      end
    end else if (live_tvalid) begin
      live_stalls++;
      live_full_seen = 1'b1;
      if (live_no_stall) fail("live_tready low for a source at one sample every two cycles");
      if (burst_armed) begin
        burst_armed = 1'b0;
        burst_done = 1'b1;
      end
    end

    // Replay port
    if (replay_tvalid && replay_tready) begin
      if (replay_queue.size() == 0) fail("replay transfer with no sample presented");
      if (core_cycle - last_replay_cycle < SLICE_CYCLES) begin
        fail($sformatf("replay transfers %0d cycles apart, the port takes one every %0d", core_cycle - last_replay_cycle, SLICE_CYCLES));
      end
      last_replay_cycle = core_cycle;
      if (replay_queue[0].user) replay_frame_first = core_cycle;
      frame_before = model.replay_done;
      pair = model.replay_accept(replay_queue[0].data, replay_queue[0].user, replay_queue[0].last, expected);
      if (pair == PAIR_AMBIGUOUS) fail("bench: replayed sub-frame started before LAYERS_VALID was seen");
      if (pair == PAIR_NO_LAYERS) fail("replayed sub-frame accepted before the swap that gives its layers");
      if (model.replay_done != frame_before && replay_frame_first >= 0) replay_frame_spans.push_back(core_cycle - replay_frame_first);
      scoreboard.push_back(expected);
      if (scoreboard.size() > OUTQ_DEPTH) fail($sformatf("%0d replayed samples outstanding, more than the %0d places of the output queue", scoreboard.size(), OUTQ_DEPTH));
      void'(replay_queue.pop_front());
      replay_accepted++;
    end

    // Output port
    shown = {out_tuser, out_tlast, out_tdata};
    if (out_waiting) begin
      if (!out_tvalid) fail("out_tvalid fell before out_tready");
      if (shown != out_shown) fail($sformatf("output changed while waiting: %h, was %h", shown, out_shown));
    end
    out_waiting = 1'b0;
    if (out_tvalid) begin
      if (scoreboard.size() == 0) fail($sformatf("output %h with no replayed sample outstanding", shown));
      if (out_tready) begin
        wanted = {scoreboard[0].user, scoreboard[0].last, scoreboard[0].data};
        if (shown != wanted) begin
          fail($sformatf("output %0d: I %0d Q %0d user %0d last %0d, model I %0d Q %0d user %0d last %0d",
                         out_sent, $signed(shown[15:0]), $signed(shown[31:16]), shown[33], shown[32],
                         $signed(wanted[15:0]), $signed(wanted[31:16]), wanted[33], wanted[32]));
        end
        void'(scoreboard.pop_front());
        out_sent++;
      end else begin
        out_waiting = 1'b1;
        out_shown = shown;
      end
    end
  endfunction

  // REGISTER PORT MONITOR
  // The host drives and samples the port at the falling edge of cfg_clk. The monitor
  // looks just before each rising edge, so it compares with the previous sample.
  bit ack_before = 1'b0;
  bit req_before = 1'b0;

  always @(posedge cfg_clk) begin
    if (!core_rst_n) cfg_edges_in_core_reset++;
    if (!cfg_rst_n) cfg_edges_in_cfg_reset++;
    if (judge) begin
      if (!cfg_rst_n) begin
        if (reg_ack) fail("reg_ack high during a cfg reset");
        rdata_known = 1'b0;
      end else begin
        if (reg_ack && !ack_before) begin
          if (!req_before) fail("reg_ack rose with reg_req low");
          if (core_rst_n && reg_is_write && reg_rdata != 0) fail($sformatf("reg_rdata %h after a write, expected zero", reg_rdata));
          rdata_held = reg_rdata;
          rdata_known = 1'b1;
        end else if (rdata_known && core_rst_n && !(reg_req && !reg_ack) && reg_rdata != rdata_held) begin
          fail($sformatf("reg_rdata changed to %h between accesses, last result %h", reg_rdata, rdata_held));
        end
        if (!reg_ack && ack_before && req_before && core_rst_n) fail("reg_ack fell while reg_req was high");
      end
    end
    ack_before = reg_ack && cfg_rst_n;
    req_before = reg_req;
  end

  // REGISTER PORT DRIVER
  task automatic reg_access(bit write, bit [15:0] addr, bit [31:0] data, output bit [31:0] result, output ack_t seen);
    int waited;
    int resets_at_request;
    while (reg_busy) @(negedge cfg_clk);
    reg_busy = 1'b1;

    waited = 0;
    do begin
      @(negedge cfg_clk);
      if (++waited > 1000) fail("reg_ack stays high with reg_req low");
    end while (reg_ack || !cfg_rst_n);
    reg_is_write = write;
    reg_we = write;
    reg_addr = addr;
    reg_wdata = data;
    reg_req = 1'b1;
    if (write && addr == 16'h0000) enable_open = 1'b1;
    resets_at_request = core_resets;

    waited = 0;
    do begin
      @(negedge cfg_clk);
      if (++waited > 2000) fail($sformatf("no reg_ack for the access to %h", addr));
    end while (!(reg_ack && cfg_rst_n));
    result = reg_rdata;
    if (core_resets == resets_at_request) seen = ACK_CLEAN;
    else if (!core_rst_n) seen = ACK_IN_RESET;
    else seen = ACK_AFTER_RESET;
    reg_req = 1'b0;
    reg_we = 1'($urandom);
    reg_addr = 16'($urandom);
    reg_wdata = $urandom;
    if (write && addr == 16'h0000) begin
      enable_open = 1'b0;
      if (seen == ACK_CLEAN) enable_on = data[0];
    end

    waited = 0;
    while (reg_ack) begin
      @(negedge cfg_clk);
      if (++waited > 2000) fail("reg_ack does not fall after reg_req");
    end
    reg_busy = 1'b0;
  endtask

  task automatic write_reg(bit [15:0] addr, bit [31:0] data);
    bit [31:0] result;
    ack_t      seen;
    reg_access(1'b1, addr, data, result, seen);
    if (seen != ACK_CLEAN) fail($sformatf("bench: write to %h overlapped a core reset", addr));
    model.write(addr, data);
  endtask

  task automatic read_reg(bit [15:0] addr, output bit [31:0] value);
    ack_t seen;
    reg_access(1'b0, addr, 0, value, seen);
  endtask

  task automatic expect_reg(bit [15:0] addr, bit [31:0] expected, string what);
    bit [31:0] value;
    read_reg(addr, value);
    if (value != expected) fail($sformatf("%s: register %h reads %h, expected %h", what, addr, value, expected));
  endtask

  // Expected value of any register but STATUS while the block is idle
  task automatic expect_model(bit [15:0] addr, string what);
    expect_reg(addr, model.read(addr, 1'b1), what);
  endtask

  // STATUS
  task automatic read_status(output bit [5:0] status);
    bit [31:0] value;
    read_reg(16'h0001, value);
    if (value[31:6] != 0) fail($sformatf("STATUS unused bits set: %h", value));
    status = value[5:0];
    if (status[1]) model.note_layers_valid();
  endtask

  task automatic wait_status(bit [5:0] mask, int limit_cycles, string what);
    bit [5:0] status;
    longint   start;
    start = core_cycle;
    do begin
      read_status(status);
      if (core_cycle - start > limit_cycles) fail($sformatf("%s: STATUS %b after %0d cycles", what, status, limit_cycles));
    end while ((status & mask) != mask);
  endtask

  task automatic wait_layers_valid();
    wait_status(6'b000010, 30000, "waiting for LAYERS_VALID");
  endtask

  task automatic wait_idle();
    bit [5:0] status;
    bit [5:0] expected;
    bit [5:0] mask;
    wait_status(6'b000001, 40000, "waiting for IDLE");
    read_status(status);
    model.idle_status(expected, mask);
    if ((status & mask) != (expected & mask)) fail($sformatf("STATUS %b while idle, model %b", status, expected));
  endtask

  // CONFIGURATION
  task automatic configure(int cell_w, int cell_h, int est_shift);
    write_reg(16'h0002, {17'd0, 7'(cell_h), 1'b0, 7'(cell_w)});
    write_reg(16'h0003, 32'(est_shift));
  endtask

  task automatic set_enable(bit on);
    write_reg(16'h0000, {31'd0, on});
  endtask

  task automatic wait_open();
    longint start;
    start = core_cycle;
    while (!live_tready) begin
      @(posedge core_clk);
      if (core_cycle - start > 2000) fail("live port still closed after the bank clear with ENABLE set");
    end
  endtask

  // All three resets together at their minimum lengths from the power-up state
  task automatic power_up();
    reset_pulse(1'b1, 1'b1, 1'b1);
    judge = 1'b1;
  endtask

  // PARTITION PATTERNS
  // Every partition owns its own three bits of each coefficient field and one bit
  // of the shift, so a read that merges two partitions can never match.
  int rotation = 0;

  function automatic int group_of(int partition);
    return (partition + rotation) % 4;
  endfunction

  function automatic bit [15:0] blur_addr(int bin, int kind);
    return 16'h0010 + 16'(4 * bin + kind);
  endfunction

  function automatic bit [31:0] pattern(int bin, int kind);
    int        group;
    bit [11:0] low;
    bit [11:0] high;
    group = group_of(bin / 2);
    case (kind)
      0: begin
        low = 12'((bin % 2) ? 3'b110 : 3'b011) << (3 * group);
        high = 12'((bin % 2) ? 3'b011 : 3'b101) << (3 * group);
      end
      1: begin
        low = 12'((bin % 2) ? 3'b010 : 3'b111) << (3 * group);
        high = 12'((bin % 2) ? 3'b111 : 3'b001) << (3 * group);
      end
      default: begin
        return 32'(1 << group);
      end
    endcase
    return {4'd0, high, 4'd0, low};
  endfunction

  task automatic write_patterns();
    for (int bin = 0; bin < 8; bin++) begin
      for (int kind = 0; kind < 3; kind++) write_reg(blur_addr(bin, kind), pattern(bin, kind));
    end
  endtask

  // A register of partition p: a blur register of one of its bins, a weight total or a bank word
  function automatic bit [15:0] part_register(int partition, int kind);
    bit [12:0] index;
    int        bin;
    int        tries;
    bin = 2 * partition + $urandom_range(1, 0);
    case (kind)
      0, 1, 2: return blur_addr(bin, kind);
      3: return 16'h0030 + 16'(bin);
      default: begin
        tries = 0;
        do begin
          index = {2'(partition), 1'($urandom), 2'($urandom), 7'($urandom_range(95, 0)), 1'($urandom)};
          tries++;
        end while (model.bank_half(index) == 0 && tries < 200);
        return 16'h2000 + 16'(index);
      end
    endcase
  endfunction

  // Every ordered pair of partitions, back to back, in random order
  task automatic pair_reads(int kinds, string what);
    int        first[12];
    int        second[12];
    int        order[12];
    int        n;
    bit [15:0] addr;
    n = 0;
    for (int p = 0; p < 4; p++) begin
      for (int q = 0; q < 4; q++) begin
        if (p != q) begin
          first[n] = p;
          second[n] = q;
          order[n] = n;
          n++;
        end
      end
    end
    order.shuffle();
    foreach (order[k]) begin
      addr = part_register(first[order[k]], $urandom_range(kinds - 1, 0));
      expect_model(addr, $sformatf("%s, partition %0d", what, first[order[k]]));
      addr = part_register(second[order[k]], $urandom_range(kinds - 1, 0));
      expect_model(addr, $sformatf("%s, partition %0d after partition %0d", what, second[order[k]], first[order[k]]));
    end
  endtask

  // SAMPLES
  function automatic sample_t make_sample(int index, int width);
    sample_t  s;
    bit [3:0] flags;
    flags = 4'($urandom);
    flags[0] = $urandom_range(9, 0) == 0;
    s.data = {flags, 12'($urandom), 16'($urandom), 16'($urandom)};
    s.user = index == 0;
    s.last = index % width == width - 1;
    return s;
  endfunction

  function automatic void push_live();
    for (int k = 0; k < model.cfg.frame_samples(); k++) live_queue.push_back(make_sample(k, model.cfg.width()));
  endfunction

  function automatic void push_replay();
    for (int k = 0; k < model.cfg.frame_samples(); k++) replay_queue.push_back(make_sample(k, model.cfg.width()));
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_live_sent(int limit_cycles);
    longint start;
    start = core_cycle;
    while (live_queue.size() != 0) begin
      @(posedge core_clk);
      if (core_cycle - start > limit_cycles) fail($sformatf("live samples stuck: %0d unsent", live_queue.size()));
    end
  endtask

  task automatic wait_sent(int limit_cycles);
    longint start;
    start = core_cycle;
    while (live_queue.size() != 0 || replay_queue.size() != 0 || scoreboard.size() != 0) begin
      @(posedge core_clk);
      if (core_cycle - start > limit_cycles) begin
        fail($sformatf("traffic stuck: %0d live and %0d replayed samples unsent, %0d outputs outstanding",
                       live_queue.size(), replay_queue.size(), scoreboard.size()));
      end
    end
  endtask

  // Weight totals and bank words of every partition against the model, while idle
  task automatic check_layers(int bank_reads);
    for (int b = 0; b < 8; b++) expect_model(16'h0030 + 16'(b), "WEIGHT_TOTAL while idle");
    for (int k = 0; k < bank_reads; k++) expect_model(part_register(k % 4, 4), "bank word while idle");
  endtask

  // RUNS
  initial begin
    wait (model != null);
    #1;
    case (test_name)
      "pairs": run_pairs();
      "first_read": run_first_read();
      "boundaries": run_boundaries();
      "burst": run_burst();
      "rate": run_rate();
      default: fail({"unknown test ", test_name});
    endcase
    wait_cycles(20);
    if (scoreboard.size() != 0) fail("outputs outstanding at the end of the run");
    $display("sce_strip_tb: %0d live and %0d replayed samples accepted, %0d outputs checked, %0d core resets, %0d cfg resets",
             live_accepted, replay_accepted, out_sent, core_resets, cfg_resets);
    if (!failed) $display("BENCH PASS");
    $finish;
  end

  // Per-partition registers read back to back across every ordered pair of partitions
  task automatic run_pairs();
    rotation = seed % 4;
    power_up();
    configure(2, 2, 3);
    write_patterns();
    for (int round = 0; round < 3; round++) pair_reads(3, "blur register");

    // Layers in the slice buffer, so weight totals and bank words differ per partition
    set_enable(1'b1);
    wait_open();
    push_live();
    wait_layers_valid();
    push_replay();
    push_live();
    wait_sent(40000);
    wait_idle();
    for (int round = 0; round < 4; round++) pair_reads(5, "partition register");
    check_layers(16);
  endtask

  // A read as the first access after each reset, and resets in each cycle of an access
  task automatic run_first_read();
    bit [15:0] addr;
    bit [15:0] other;
    bit [31:0] value;
    bit [31:0] previous;
    bit [31:0] written;
    bit [31:0] result;
    ack_t      seen;
    int        p;
    int        q;
    int        kind;

    rotation = seed % 4;
    power_up();
    configure(2, 2, 3);
    write_patterns();
    set_enable(1'b1);
    wait_open();
    push_live();
    wait_layers_valid();
    wait_idle();

    // Core alone, cfg alone and both, each followed at once by an access to another partition.
    // After a core reset the first read goes mostly to a register that resets to zero, where
    // any bit kept from before the reset shows.
    for (int round = 0; round < 15; round++) begin
      int step;
      kind = round % 3;
      step = round / 3;
      p = round % 4;
      q = (p + 1 + step % 3) % 4;
      if (round != 0 && (round - 1) % 3 != 1) write_patterns();
      expect_model(part_register(p, round == 0 ? 4 : step % 3), "read before a reset");
      reset_pulse(kind != 1, 1'b0, kind != 0);
      if (kind == 1) begin
        expect_model(part_register(q, step % 3), "first read after a cfg reset");
      end else if (step == 4) begin
        addr = blur_addr(2 * q, 0);
        written = pattern(2 * q + 1, 0);
        write_reg(addr, written);
        expect_reg(addr, written, "read of a value written after a core reset");
      end else begin
        addr = (step == 2) ? blur_addr(2 * q + 1, 0) : part_register(q, 3 + step % 2);
        expect_model(addr, kind == 0 ? "first read after a core reset" : "first read after a core and cfg reset");
      end
      expect_model(part_register(p, (step + 1) % 5), "second read after a reset");
    end

    // Resets falling 1 ns apart over the first four cfg_clk cycles of a read or a write
    for (int trial = 0; trial < 80; trial++) begin
      bit core;
      bit write;
      int bin;
      int field;
      int position;
      core = trial < 40;
      write = trial % 2 == 1;
      position = (trial % 40) / 2;
      p = position % 4;
      q = (p + 1 + (position / 4) % 3) % 4;
      bin = 2 * p + position % 2;
      field = (position / 2) % 2;
      addr = blur_addr(bin, field);
      other = blur_addr(2 * q + position % 2, (position + 1) % 3);
      write_reg(addr, pattern(bin, field));
      write_reg(other, pattern(2 * q + position % 2, (position + 1) % 3));
      expect_model(other, "read before a reset");
      previous = model.read(addr, 1'b1);
      written = pattern(bin ^ 1, field);
      fork
        reg_access(write, addr, written, result, seen);
        begin
          @(posedge reg_req);
          reset_pulse(core, 1'b0, !core, position / 5, 300 + 1000 * (position % 5) + 500 * (seed % 2));
        end
      join
      if (core) ack_classes[seen]++;

      if (core) begin
        read_reg(addr, value);
        if (write) begin
          if (seen == ACK_CLEAN && value != model.read(addr, 1'b1)) begin
            fail($sformatf("write done before a core reset, register %h reads %h, expected the reset value %h", addr, value, model.read(addr, 1'b1)));
          end
          if (seen == ACK_AFTER_RESET && value != written) begin
            fail($sformatf("write served after a core reset, register %h reads %h, expected %h", addr, value, written));
          end
          if (value != model.read(addr, 1'b1) && value != written) fail($sformatf("write across a core reset, register %h reads %h", addr, value));
          if (value == written) model.write(addr, written);
        end else begin
          if (seen == ACK_CLEAN && result != previous) fail($sformatf("read done before a core reset returned %h, expected %h", result, previous));
          if (seen == ACK_AFTER_RESET && result != model.read(addr, 1'b1)) begin
            fail($sformatf("read served after a core reset returned %h, expected the reset value %h", result, model.read(addr, 1'b1)));
          end
          if (seen == ACK_IN_RESET && result != previous && result != model.read(addr, 1'b1) && result != 0) begin
            fail($sformatf("read acknowledged during a core reset returned %h", result));
          end
          if (value != model.read(addr, 1'b1)) fail($sformatf("register %h reads %h after a core reset, expected %h", addr, value, model.read(addr, 1'b1)));
        end
      end else begin
        if (write) begin
          model.write(addr, written);
          if (result != 0) fail($sformatf("write across a cfg reset returned %h", result));
        end else if (result != previous) begin
          fail($sformatf("read across a cfg reset returned %h, expected %h", result, previous));
        end
        expect_model(addr, "register after a cfg reset during its access");
      end
      expect_model(other, "read of another partition after a reset during an access");
    end

    $display("sce_strip_tb: accesses across a core reset: %0d acknowledged before it, %0d during it, %0d after it",
             ack_classes[ACK_CLEAN], ack_classes[ACK_IN_RESET], ack_classes[ACK_AFTER_RESET]);
    if (ack_classes[ACK_AFTER_RESET] == 0) fail("bench: no access was served after a core reset");

    // Core reset with the elastic buffer full and both streams running, then a clean sub-frame pair
    write_patterns();
    configure(2, 2, 2);
    set_enable(1'b1);
    wait_open();
    live_stalls = 0;
    push_live();
    push_live();
    push_live();
    while (live_stalls == 0) begin
      @(posedge core_clk);
      if (live_queue.size() == 0) fail("bench: elastic buffer not full before the core reset");
    end
    wait_cycles($urandom_range(200, 0));
    reset_pulse(1'b1, 1'b0, 1'b0);
    configure(2, 2, 2);
    set_enable(1'b1);
    wait_open();
    push_live();
    push_live();
    wait_layers_valid();
    push_replay();
    wait_sent(40000);
    wait_idle();
    check_layers(16);
  endtask

  // Both streams at full rate over four sub-frame boundaries
  task automatic run_boundaries();
    int frames;
    int cells[2][2];
    int pick;
    power_up();
    cells = '{'{4, 3}, '{3, 5}};
    pick = seed % 2;
    configure(cells[pick][0], cells[pick][1], $urandom_range(3, 0));
    for (int b = 0; b < 8; b++) write_reg(blur_addr(b, 2), 32'($urandom_range(13, 11)));
    set_enable(1'b1);
    wait_open();
    frames = 5;
    drain_measure = 1'b1;
    for (int n = 0; n < frames; n++) push_live();
    wait_layers_valid();
    for (int n = 0; n < frames - 1; n++) push_replay();
    wait_sent(120000);
    wait_idle();
    check_layers(16);
    report_drain();
    report_replay();
  endtask

  // Bursts at one sample a cycle fill the elastic buffer while the splat waits for the blur
  task automatic run_burst();
    power_up();
    configure(4, 2, 2);
    set_enable(1'b1);
    wait_open();
    drain_measure = 1'b1;
    for (int round = 0; round < 2; round++) begin
      // One sub-frame at the sustained rate, so that the buffer is nearly empty at its end
      live_paced = 1'b1;
      live_no_stall = 1'b1;
      if (round == 1) push_replay();   // the blur of the paced sub-frame waits for it
      push_live();
      wait_live_sent(20000);
      live_paced = 1'b0;
      live_no_stall = 1'b0;

      // The next one at full rate, counted until live_tready first falls
      burst_count = 0;
      burst_done = 1'b0;
      burst_armed = 1'b1;
      push_live();
      while (!burst_done) begin
        @(posedge core_clk);
        if (live_queue.size() == 0) fail("live_tready never fell with the elastic buffer filling");
      end
      $display("sce_strip_tb: burst %0d: %0d samples accepted at one a cycle before live_tready fell", round, burst_count);
      if (burst_count != EBUF_ENTRIES) fail($sformatf("elastic buffer took %0d samples of a burst, expected exactly %0d", burst_count, EBUF_ENTRIES));

      // Drain across the next boundary with the source still at full rate
      if (round == 0) wait_layers_valid();
      push_replay();
      push_live();
      push_replay();
      wait_sent(60000);
      wait_idle();
      check_layers(12);
    end
    report_drain();
  endtask

  // Live at the sustained rate with the specified blanking, replay at full rate
  task automatic run_rate();
    real live_msps;
    int  total;
    power_up();
    configure(4, 3, 3);
    set_enable(1'b1);
    wait_open();
    total = model.cfg.frame_samples();
    live_paced = 1'b1;
    live_no_stall = 1'b1;
    push_live();
    wait_layers_valid();
    for (int n = 0; n < 3; n++) push_replay();
    for (int n = 0; n < 3; n++) begin
      wait_live_sent(40000);
      wait_cycles(BLANKING_CYCLES);
      push_live();
    end
    wait_sent(60000);
    live_no_stall = 1'b0;
    wait_idle();
    check_layers(8);

    if (live_frame_spans.size() != 4) fail($sformatf("bench: %0d live sub-frames timed, expected 4", live_frame_spans.size()));
    foreach (live_frame_spans[k]) begin
      live_msps = real'(total - 1) / (real'(live_frame_spans[k]) * real'(core_period_ps) / 1.0e6);
      $display("sce_strip_tb: live sub-frame %0d: %0d samples in %0d cycles, %0.2f Msample/s", k, total, live_frame_spans[k] + 1, live_msps);
      if (live_frame_spans[k] != 2 * (total - 1)) begin
        fail($sformatf("live sub-frame %0d took %0d cycles, expected one sample every two cycles", k, live_frame_spans[k] + 1));
      end
    end
    $display("FIGURE strip_live_msps %0.2f", live_msps);
    report_replay();
  endtask

  // FIGURES
  task automatic report_drain();
    real msps;
    if (drain_best_span == 0) fail("bench: the elastic buffer never filled, so the drain rate was not measured");
    msps = real'(RATE_WINDOW - 1) / (real'(drain_best_span) * real'(core_period_ps) / 1.0e6);
    $display("sce_strip_tb: full elastic buffer drained %0d samples in %0d cycles, %0.2f Msample/s", RATE_WINDOW, drain_best_span + 1, msps);
    $display("FIGURE strip_live_drain_msps %0.2f", msps);
    if (drain_best_span > 2 * (RATE_WINDOW - 1)) begin
      fail($sformatf("live port took %0d samples in %0d cycles at best, slower than one every two", RATE_WINDOW, drain_best_span + 1));
    end
  endtask

  task automatic report_replay();
    real msps;
    int  total;
    total = model.cfg.frame_samples();
    if (replay_frame_spans.size() == 0) fail("bench: no replayed sub-frame timed");
    foreach (replay_frame_spans[k]) begin
      msps = real'(total - 1) / (real'(replay_frame_spans[k]) * real'(core_period_ps) / 1.0e6);
      $display("sce_strip_tb: replayed sub-frame %0d: %0d samples in %0d cycles, %0.2f Msample/s", k, total, replay_frame_spans[k] + 1, msps);
      if (out_ready_pct == 100 && replay_frame_spans[k] > SLICE_CYCLES * (total - 1)) begin
        fail($sformatf("replayed sub-frame %0d took %0d cycles, slower than one sample every %0d", k, replay_frame_spans[k] + 1, SLICE_CYCLES));
      end
    end
    $display("FIGURE strip_replay_msps %0.2f", msps);
  endtask

endmodule
