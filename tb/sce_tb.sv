module sce_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import sce_pkg::*;
  import sce_model_pkg::*;

  // RUN SETTINGS
  string  test_name;
  int     seed;
  real    core_period_ns;
  longint core_period_ps;
  longint core_phase_ps;
  longint fab_period_ps;
  longint fab_phase_ps;
  longint cfg_period_ps;
  longint cfg_phase_ps;
  real    cfg_period_ns;
  longint period_request_ps[3];           // core, fab, cfg; each clock takes its own at a rising edge

  localparam real FAB_RESET_NS = 4.0;     // 4 fab_clk cycles
  localparam int  CLEAR_CYCLES = 128;     // bank clear after a core reset, one write a cycle
  localparam int  OPEN_CYCLES = 400;      // the clear takes about 135 cycles
  localparam int  LATENCY_BOUND = (MAC_LANES == 4) ? 16 : 17;

  // CLOCKS, RESETS AND PORTS
  logic         core_clk = '0;
  logic         fab_clk = '0;
  logic         cfg_clk = '0;
  logic         core_rst_n = '1;
  logic         fab_rst_n = '1;
  logic         cfg_rst_n = '1;

  logic         live_tvalid = '0;
  logic [47:0]  live_tdata = '0;
  logic         live_tuser = '0;
  logic         live_tlast = '0;
  logic         live_tready;

  logic         replay_tvalid = '0;
  logic [47:0]  replay_tdata = '0;
  logic         replay_tuser = '0;
  logic         replay_tlast = '0;
  logic         replay_tready;

  logic         out_tvalid;
  logic [31:0]  out_tdata;
  logic         out_tuser;
  logic         out_tlast;
  logic         out_tready = '0;

  logic         reg_req = '0;
  logic         reg_we = '0;
  logic [15:0]  reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic         reg_ack;
  logic [31:0]  reg_rdata;

  logic [255:0] fsbus_in_data;
  logic [15:0]  fsbus_in_ctrl;
  logic [255:0] fsbus_out_data;
  logic [15:0]  fsbus_out_ctrl;

  logic         scan_en = '0;
  logic         test_mode = '0;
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

  // FRAME-STORE BUS
  logic fsbus_judge = 1'b0;
  logic fsbus_toggle = 1'b0;

  sce_fsbus_check u_fsbus (
    .fab_clk   (fab_clk),
    .fab_rst_n (fab_rst_n),
    .judge     (fsbus_judge),
    .toggle    (fsbus_toggle),
    .bypass    (test_mode),
    .window    (window_open),
    .in_data   (fsbus_in_data),
    .in_ctrl   (fsbus_in_ctrl),
    .out_data  (fsbus_out_data),
    .out_ctrl  (fsbus_out_ctrl)
  );

  // BENCH STATE
  typedef struct {
    bit [47:0] data;
    bit        user;
    bit        last;
  } sample_t;

  typedef struct {
    sce_output_t expected;
    longint      accept_cycle;
    longint      valid_cycle;
  } pending_t;

  typedef struct {
    bit [31:0] result;
    bit        core_reset_during;   // a core reset fell between the request and the acknowledge
    bit        ack_in_core_reset;   // the acknowledge was seen with core_rst_n low
    bit        cfg_reset_during;
    bit        ack_before_reset;    // acknowledge seen and request lowered before a reset fell
    bit        applied;             // a write surely took effect and stands
    int        repeats;             // requests met by a cfg reset before their acknowledge, then raised again
    longint    req_ps;
    longint    req_edge;            // cfg_clk edges before the last request went up
    longint    ack_ps;
    longint    ack_edge;
    longint    release_ps;
  } access_t;

  typedef struct {
    int epoch;
    int live_done;
    bit live_counting;
    int live_count;
    int replay_index;
    int replay_offset;
    bit replay_counting;
    int replay_count;
    int replay_done;
  } snapshot_t;

  typedef enum int {
    PAT_RANDOM,        // random I/Q, ranges over all bins, some flag 0 samples
    PAT_RUNS,          // one range held for runs of samples, so one partition sees back-to-back cells
    PAT_FULL_SCALE,    // I = -32768 and Q = 32767, all in one bin
    PAT_EDGES,         // full scale on the frame border, small values inside
    PAT_BINS           // ranges at 0, 4095 and on each threshold
  } pattern_t;

  typedef enum int {
    ENABLE_OFF,
    ENABLE_ON,
    ENABLE_UNKNOWN
  } enable_t;

  sce_model  model;

  sample_t   live_queue[$];
  sample_t   replay_queue[$];
  pending_t  scoreboard[$];

  int        live_valid_pct = 100;
  int        replay_valid_pct = 100;
  int        out_ready_pct = 100;
  bit        out_hold = 0;
  bit        spurious_marks = 0;
  int        run_length = 0;
  int        run_range = 0;

  bit        judge = 0;
  bit        failed = 0;
  longint    core_cycle = 0;
  longint    last_progress = 0;
  longint    live_accepted = 0;
  longint    replay_accepted = 0;
  longint    out_sent = 0;
  longint    last_replay_cycle = -100;

  int        core_resets = 0;
  bit        core_in_reset = 0;
  int        core_fall_edges = 0;           // core_clk edges since the pin fell
  int        core_release_edges = 1000000;  // core_clk edges since the pin rose
  int        cfg_edges_in_core_reset = 0;   // counted from the second core_clk edge of the reset
  int        cfg_resets = 0;
  longint    core_fall_ps = -1;
  longint    core_rise_ps = -1;
  longint    cfg_fall_ps = -1;
  longint    cfg_rise_ps = -1;
  enable_t   enable_state = ENABLE_OFF;
  longint    enable_on_cycle = 0;
  bit        ports_opened = 0;
  int        open_edges = 0;            // core_clk edges from the end of a core reset to live_tready
  bit        ctrl_write_open = 0;

  bit        out_was_valid = 0;
  bit        out_was_taken = 0;
  bit [33:0] out_last_shown = 0;
  bit        out_known = 0;
  bit [33:0] out_last_sent = 0;

  bit        reg_lock = 0;
  bit        reg_is_write = 0;
  bit        reg_was_ack = 0;
  bit        req_was_high = 0;
  bit        req_answered = 0;        // reg_ack has risen since reg_req was last seen low
  int        ack_after_request = 0;   // cfg_clk edges with reg_ack high after reg_req was seen low
  bit        fields_late = 0;         // reg_req early, the other fields as late as the input budget allows
  int        ack_hold_max = 0;        // cfg_clk cycles that reg_req may stay high after reg_ack
  bit        hold_through_cfg_reset = 0;
  bit        raise_in_reset = 0;      // the next request may go up while cfg_rst_n is low
  bit        port_trace = 0;          // +port_trace: print the register-port pins at every cfg_clk edge
  int        reg_repeats = 0;         // requests raised again after a cfg reset met them
  bit        reads_checked = 0;
  longint    reg_free_ps = -1;
  bit        rdata_known = 0;
  bit [31:0] rdata_result = 0;
  bit        req_held = 0;            // reg_req high at the first edge of a cfg reset and not seen low since
  bit        ack_pulse = 0;           // reg_ack rose since the last cfg_clk edge
  longint    cfg_edges = 0;
  int        cfg_low_edges = 0;       // edges seen with cfg_rst_n low in the current reset
  int        cfg_high_edges = 1000000;
  bit        port_reset_edge = 0;     // register port in reset at the last edge
  bit        port_reset_before = 0;   // and at the edge before it
  longint    bank_read_end = -1;
  bit        live_ready_expected = 0;

  bit        window_open = 0;
  longint    window_live_first = -1;
  longint    window_live_last = -1;
  longint    window_live_count = 0;
  longint    window_replay_first = -1;
  longint    window_replay_last = -1;
  longint    window_replay_count = 0;
  longint    window_bin_count [8] = '{default: 0};
  longint    window_flagged = 0;

  int        latency_max = 0;
  int        latency_min = 1000;
  int        latency_samples = 0;
  bit        latency_single = 0;

  // REPORTING
  function automatic void fail(string message);
    if (!failed) begin
      $display("BENCH FAIL: %s (test %s, seed %0d, core cycle %0d, %0.3f ns)", message, test_name, seed, core_cycle, $realtime);
    end
    failed = 1;
    $finish;
  endfunction

  function automatic bit chance(int percent);
    return $urandom_range(99, 0) < percent;
  endfunction

  // In an integer cast the simulator takes $realtime as whole nanoseconds, so it goes through a real first
  function automatic longint now_ps();
    real now_ns;
    now_ns = $realtime;
    return longint'(now_ns * 1000.0);
  endfunction

  // CLOCKS
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "random";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period_ns)) core_period_ns = 0.909;
    if (!$value$plusargs("cfg_period_ns=%f", cfg_period_ns)) cfg_period_ns = 5.0;
    port_trace = $test$plusargs("port_trace");
    void'($urandom(seed));
    model = new();

    core_period_ps = longint'(core_period_ns * 1000.0);
    fab_period_ps = 1000;
    cfg_period_ps = longint'(cfg_period_ns * 1000.0);
    period_request_ps = '{core_period_ps, fab_period_ps, cfg_period_ps};
    core_phase_ps = 200 + $urandom_range(int'(core_period_ps) - 1, 0);
    fab_phase_ps = 200 + $urandom_range(int'(fab_period_ps) - 1, 0);
    cfg_phase_ps = 200 + $urandom_range(int'(cfg_period_ps) - 1, 0);
    $display("sce_tb: test %s, seed %0d, core_clk %0d ps, cfg_clk %0d ps, phases %0d/%0d/%0d ps", test_name, seed, core_period_ps, cfg_period_ps,
             core_phase_ps, fab_phase_ps, cfg_phase_ps);

    fork
      run_clock(0);
      run_clock(1);
      run_clock(2);
    join_none
  end

  task automatic run_clock(int which);
    longint period;
    longint phase;
    longint high;
    period = period_request_ps[which];
    phase = which == 0 ? core_phase_ps : (which == 1 ? fab_phase_ps : cfg_phase_ps);
    #(real'(phase) / 1000.0);
    forever begin
      // A new period starts at a rising edge, which becomes the phase reference
      if (period_request_ps[which] != period) begin
        period = period_request_ps[which];
        if (which == 0) begin
          core_period_ps = period;
          core_phase_ps = now_ps();
        end else if (which == 2) begin
          cfg_period_ps = period;
          cfg_phase_ps = now_ps();
        end
      end
      high = period / 2;
      if (which == 0) core_clk = 1;
      else if (which == 1) fab_clk = 1;
      else cfg_clk = 1;
      #(real'(high) / 1000.0);
      if (which == 0) core_clk = 0;
      else if (which == 1) fab_clk = 0;
      else cfg_clk = 0;
      #(real'(period - high) / 1000.0);
    end
  endtask

  task automatic set_clocks(longint core_ps, longint cfg_ps);
    period_request_ps[0] = core_ps;
    period_request_ps[2] = cfg_ps;
    while (core_period_ps != core_ps || cfg_period_ps != cfg_ps) #1;
    core_period_ns = real'(core_ps) / 1000.0;
    cfg_period_ns = real'(cfg_ps) / 1000.0;
    $display("sce_tb: core_clk %0d ps, cfg_clk %0d ps from %0.3f ns", core_ps, cfg_ps, $realtime);
  endtask

  // Minimum reset lengths at the running clocks
  function automatic real core_reset_ns();
    longint length_ps;
    length_ps = 4 * core_period_ps > 3 * cfg_period_ps + 2000 ? 4 * core_period_ps : 3 * cfg_period_ps + 2000;
    return real'(length_ps) / 1000.0;
  endfunction

  function automatic real cfg_reset_ns();
    return real'(4 * cfg_period_ps) / 1000.0;
  endfunction

  // Distance in ps from time t to the nearest rising edge of a clock
  function automatic longint edge_distance(longint t, longint period, longint phase);
    longint offset;
    if (t < phase) return phase - t;
    offset = (t - phase) % period;
    return offset < period - offset ? offset : period - offset;
  endfunction

  function automatic bit clear_of(longint t, bit core, bit fab, bit cfg);
    longint margin;
    margin = 60;
    if (core && edge_distance(t, core_period_ps, core_phase_ps) < margin) return 0;
    if (fab && edge_distance(t, fab_period_ps, fab_phase_ps) < margin) return 0;
    if (cfg && edge_distance(t, cfg_period_ps, cfg_phase_ps) < margin) return 0;
    return 1;
  endfunction

  // RESET PULSES
  // Each pin falls and rises clear of the edges of the clocks that sample it, so the
  // number of edges in the pulse is exact. The fall comes within spread_ps of now.
  task automatic reset_pulse(bit core, bit fab, bit cfg, real core_ns, real fab_ns, real cfg_ns, int spread_ps = 20000);
    longint start;
    longint core_ps;
    longint fab_ps;
    longint cfg_ps;
    int     steps;
    core_ps = longint'(core_ns * 1000.0);
    fab_ps = longint'(fab_ns * 1000.0);
    cfg_ps = longint'(cfg_ns * 1000.0);
    start = now_ps() + 1 + $urandom_range(spread_ps, 0);
    steps = 0;
    while (!(clear_of(start, core, fab, core || cfg) &&
             (!core || clear_of(start + core_ps, 1, 0, 1)) &&
             (!fab || clear_of(start + fab_ps, 0, 1, 0)) &&
             (!cfg || clear_of(start + cfg_ps, 0, 0, 1)))) begin
      start += 7;
      if (++steps > 100000) fail("bench: no reset time clear of the clock edges");
    end
    #(real'(start - now_ps()) / 1000.0);
    if (core) core_rst_n = 0;
    if (fab) fab_rst_n = 0;
    if (cfg) cfg_rst_n = 0;
    if (core) core_fall_ps = now_ps();
    if (cfg) cfg_fall_ps = now_ps();
    fork
      if (core) begin
        #(real'(start + core_ps - now_ps()) / 1000.0);
        core_rst_n = 1;
        core_rise_ps = now_ps();
      end
      if (fab) begin
        #(real'(start + fab_ps - now_ps()) / 1000.0);
        fab_rst_n = 1;
      end
      if (cfg) begin
        #(real'(start + cfg_ps - now_ps()) / 1000.0);
        cfg_rst_n = 1;
        cfg_rise_ps = now_ps();
      end
    join
  endtask

  // A core reset drops every sample in flight and resets the register map
  always @(negedge core_rst_n) begin
    core_in_reset = 1;
    core_resets++;
    core_fall_edges = 0;
    cfg_edges_in_core_reset = 0;
    model.core_reset();
    scoreboard.delete();
    out_known = 0;
    out_was_valid = 0;
    live_ready_expected = 0;
    enable_state = ctrl_write_open ? ENABLE_UNKNOWN : ENABLE_OFF;
    #0.001;
    if (judge && (live_tready || replay_tready)) fail("stream tready not cleared with the core reset pin");
  end

  always @(posedge core_rst_n) begin
    core_in_reset = 0;
    core_release_edges = 0;
    ports_opened = 0;
  end

  always @(negedge cfg_rst_n) begin
    cfg_resets++;
    #0.001;
    if (judge && reg_ack) fail("reg_ack high during cfg reset");
  end

  // STREAM SOURCES AND SINK
  // Valid may drop before a transfer and idle cycles carry random data.
  always @(negedge core_clk) begin
    if (live_queue.size() != 0 && chance(live_valid_pct)) begin
      live_tvalid <= 1;
      live_tdata <= live_queue[0].data;
      live_tuser <= live_queue[0].user;
      live_tlast <= live_queue[0].last;
    end else begin
      live_tvalid <= 0;
      live_tdata <= {$urandom, $urandom};
      live_tuser <= 1'($urandom);
      live_tlast <= 1'($urandom);
    end

    if (replay_queue.size() != 0 && chance(replay_valid_pct)) begin
      replay_tvalid <= 1;
      replay_tdata <= replay_queue[0].data;
      replay_tuser <= replay_queue[0].user;
      replay_tlast <= replay_queue[0].last;
    end else begin
      replay_tvalid <= 0;
      replay_tdata <= {$urandom, $urandom};
      replay_tuser <= 1'($urandom);
      replay_tlast <= 1'($urandom);
    end

    out_tready <= !out_hold && chance(out_ready_pct);
    scan_in <= SCAN_CHAINS'({$urandom, $urandom});
  end

  // CELL SIZE OF EACH PORT
  // Each port takes CELL_SIZE at the first sample of each of its sub-frames, so the model
  // counts and weighs a port's samples at the size of that port's sub-frame in flight.
  int port_cell[2][2];    // replay, live; width and height
  int register_cell[2];

  function automatic void use_port_cell(bit live);
    bit in_frame;
    in_frame = live ? model.live_in_frame() : model.replay_in_frame();
    register_cell = '{model.cfg.cell_w, model.cfg.cell_h};
    if (!in_frame) port_cell[live] = register_cell;
    model.cfg.cell_w = port_cell[live][0];
    model.cfg.cell_h = port_cell[live][1];
  endfunction

  function automatic void use_register_cell();
    model.cfg.cell_w = register_cell[0];
    model.cfg.cell_h = register_cell[1];
  endfunction

  // CORE-CLOCK MONITOR
  always @(posedge core_clk) begin
    core_cycle++;
    if (core_in_reset) core_fall_edges++;
    else core_release_edges++;
    if (judge) core_edge();
  end

  function automatic void core_edge();
    sce_output_t expected;
    sce_pair_t   pair;
    pending_t    entry;
    bit [33:0]   shown;

    shown = {out_tuser, out_tlast, out_tdata};

    // Reset: no transfer accepted, output cleared within three cycles
    if (core_in_reset) begin
      if (live_tready) fail("live_tready high during core reset");
      if (replay_tready) fail("replay_tready high during core reset");
      if (core_fall_edges >= 4 && out_tvalid) fail("out_tvalid still high 3 cycles into a core reset");
      out_was_valid = 0;
      return;
    end

    // Ports stay closed for the bank clear and until ENABLE is set
    if (core_release_edges <= CLEAR_CYCLES && (live_tready || replay_tready)) begin
      fail($sformatf("stream port open %0d cycles after a core reset, before the bank clear can be done", core_release_edges));
    end
    if (enable_state == ENABLE_OFF && (live_tready || replay_tready)) fail("stream port open while CTRL.ENABLE is clear");
    if (live_ready_expected && !live_tready && core_cycle > bank_read_end) fail("live_tready low with ENABLE set and the elastic buffer empty");
    if (live_tready && !ports_opened) open_edges = core_release_edges;
    if (live_tready) ports_opened = 1;
    if (!ports_opened && core_release_edges > OPEN_CYCLES && enable_state == ENABLE_ON && core_cycle - enable_on_cycle > 50 &&
        core_cycle > bank_read_end) begin
      fail($sformatf("live port still closed %0d cycles after a core reset with ENABLE set", core_release_edges));
    end

    // Live transfers
    if (live_tvalid && live_tready) begin
      if (live_queue.size() == 0) fail("live transfer with no sample presented");
      use_port_cell(1);
      model.live_accept(live_queue[0].data, live_queue[0].user);
      use_register_cell();
      if (window_open) begin
        if (window_live_first < 0) window_live_first = core_cycle;
        window_live_last = core_cycle;
        window_live_count++;
        window_bin_count[model.cfg.bin_of(int'(live_queue[0].data[43:32]))]++;
        if (live_queue[0].data[44]) window_flagged++;
      end
      void'(live_queue.pop_front());
      live_accepted++;
      last_progress = core_cycle;
    end

    // Replay transfers
    if (replay_tvalid && replay_tready) begin
      if (replay_queue.size() == 0) fail("replay transfer with no sample presented");
      if (core_cycle - last_replay_cycle < SLICE_CYCLES) begin
        fail($sformatf("replay transfers %0d cycles apart, the port takes one every %0d", core_cycle - last_replay_cycle, SLICE_CYCLES));
      end
      last_replay_cycle = core_cycle;
      use_port_cell(0);
      pair = model.replay_accept(replay_queue[0].data, replay_queue[0].user, replay_queue[0].last, expected);
      use_register_cell();
      if (pair == PAIR_AMBIGUOUS) fail("bench: first replayed sub-frame started too close to the end of the first live sub-frame");
      if (pair == PAIR_NO_LAYERS) fail("replayed sub-frame accepted before the swap that gives its layers");
      entry.expected = expected;
      entry.accept_cycle = core_cycle;
      entry.valid_cycle = -1;
      scoreboard.push_back(entry);
      if (scoreboard.size() > OUTQ_DEPTH) fail($sformatf("%0d replayed samples outstanding, more than the %0d credits", scoreboard.size(), OUTQ_DEPTH));
      void'(replay_queue.pop_front());
      replay_accepted++;
      last_progress = core_cycle;
      if (window_open) begin
        if (window_replay_first < 0) window_replay_first = core_cycle;
        window_replay_last = core_cycle;
        window_replay_count++;
      end
    end

    // Output: held while waiting, and unchanged while invalid
    if (out_was_valid && !out_was_taken) begin
      if (!out_tvalid) fail("out_tvalid fell before out_tready");
      if (shown != out_last_shown) fail($sformatf("output changed while waiting: %h, was %h", shown, out_last_shown));
    end
    if (!out_tvalid && out_known && shown != out_last_sent) begin
      fail($sformatf("output changed while out_tvalid is low: %h, last sent %h", shown, out_last_sent));
    end

    if (out_tvalid) begin
      if (scoreboard.size() == 0) fail($sformatf("output sample %h with no replayed sample outstanding", shown));
      if (scoreboard[0].valid_cycle < 0) scoreboard[0].valid_cycle = core_cycle;
      if (out_tready) begin
        check_output(scoreboard[0], shown);
        void'(scoreboard.pop_front());
        out_sent++;
        out_known = 1;
        out_last_sent = shown;
        last_progress = core_cycle;
      end
    end
    out_was_valid = out_tvalid;
    out_was_taken = out_tready;
    out_last_shown = shown;
  endfunction

  function automatic void check_output(pending_t entry, bit [33:0] shown);
    bit [33:0] expected;
    int        latency;
    expected = {entry.expected.user, entry.expected.last, entry.expected.data};
    if (shown != expected) begin
      fail($sformatf("output %0d: I %0d Q %0d user %0d last %0d, expected I %0d Q %0d user %0d last %0d",
                     out_sent, $signed(shown[15:0]), $signed(shown[31:16]), shown[33], shown[32],
                     $signed(expected[15:0]), $signed(expected[31:16]), expected[33], expected[32]));
    end
    if (latency_single) begin
      latency = int'(entry.valid_cycle - entry.accept_cycle);
      latency_samples++;
      if (latency > latency_max) latency_max = latency;
      if (latency < latency_min) latency_min = latency;
    end
  endfunction

  // REGISTER PORT MONITOR
  // Pins are seen as they stood before each rising edge of cfg_clk, so a change of
  // reg_ack seen at one edge was launched at the edge before, from reg_req as seen there.
  // The port is in a cfg reset from the first edge that sees cfg_rst_n low to the second
  // edge that sees it high, or only while it is low with test_mode high.
  always @(posedge cfg_clk) begin
    if (core_in_reset && core_fall_edges >= 2) cfg_edges_in_core_reset++;
    cfg_edges++;
    if (!cfg_rst_n) begin
      cfg_low_edges++;
      cfg_high_edges = 0;
    end else begin
      cfg_low_edges = 0;
      cfg_high_edges++;
    end
    port_reset_before = port_reset_edge;
    port_reset_edge = !cfg_rst_n || (!test_mode && cfg_high_edges <= 2);
    if (port_trace) begin
      $display("sce_tb: cfg_clk edge %0d at %0.3f ns: cfg_rst_n %0d reg_req %0d reg_we %0d reg_addr %h reg_ack %0d reg_rdata %h", cfg_edges, $realtime,
               cfg_rst_n, reg_req, reg_we, reg_addr, reg_ack, reg_rdata);
    end
    if (judge) cfg_edge();
    ack_pulse = 0;
  end

  // An acknowledge launched just before cfg_rst_n falls is cut short by the pin, so the
  // edges alone may not see it.
  always @(posedge reg_ack) begin
    ack_pulse = 1;
    if (judge && port_reset_edge) fail("reg_ack rose after an edge at which the register port was in a cfg reset");
  end

  function automatic void cfg_edge();
    bit first_reset_edge;
    bit ack_rose;
    first_reset_edge = !cfg_rst_n && cfg_low_edges == 1;
    ack_rose = !reg_was_ack && (reg_ack || ack_pulse);

    // Cfg reset
    if (!cfg_rst_n && reg_ack) fail("reg_ack high during cfg reset");
    if (port_reset_before && reg_ack) fail($sformatf("reg_ack high %0d cfg_clk edges after cfg_rst_n rose", cfg_high_edges));
    if (ack_pulse && !reg_ack && !reg_was_ack && !first_reset_edge) fail("reg_ack rose and fell between two cfg_clk edges");

    // Read data: zero after every edge of a cfg reset, otherwise changed only as reg_ack rises
    if (port_reset_before) begin
      if (reg_rdata != 0) begin
        fail($sformatf("reg_rdata %h with reg_ack low after an edge of a cfg reset, expected zero (%0d edges low, %0d high)",
                       reg_rdata, cfg_low_edges, cfg_rst_n ? cfg_high_edges : 0));
      end
      rdata_result = 0;
      rdata_known = 1;
    end else if (ack_rose) begin
      if (!req_was_high) fail("reg_ack rose with reg_req low");
      if (req_answered) fail("reg_ack rose a second time for one request");
      if (req_held) fail("reg_ack rose for a request that was high at the first edge of a cfg reset");
      if (core_in_reset && cfg_edges_in_core_reset > 3) fail("reg_ack rose while the core domain was in reset");
      req_answered = 1;
      rdata_result = reg_rdata;
      rdata_known = 1;
      if (reg_is_write && reg_rdata != 0) fail($sformatf("reg_rdata %h after a write, expected zero", reg_rdata));
    end else if (rdata_known && reg_rdata != rdata_result) begin
      fail($sformatf("reg_rdata changed to %h without an acknowledge, last result %h", reg_rdata, rdata_result));
    end

    // Four-phase rule
    if (!reg_ack && reg_was_ack && req_was_high && cfg_rst_n) fail("reg_ack fell while reg_req was high");
    ack_after_request = reg_ack && !req_was_high ? ack_after_request + 1 : 0;
    if (ack_after_request >= 3) fail("reg_ack still high 3 cfg_clk cycles after reg_req was seen low");
    if (!reg_req) req_answered = 0;
    if (!reg_req) req_held = 0;
    else if (first_reset_edge) req_held = 1;
    req_was_high = reg_req;
    reg_was_ack = reg_ack;
  endfunction

  // REGISTER PORT DRIVER
  // Every pin is launched from a rising edge of cfg_clk and settles within the input budget
  function automatic real input_budget_ns();
    real limit;
    limit = real'(cfg_period_ps - 100) / 1000.0;
    return limit < 2.0 ? limit : 2.0;
  endfunction

  function automatic real launch_delay_ns(real earliest_ns);
    return earliest_ns + real'($urandom_range(1000, 0)) / 1000.0 * (input_budget_ns() - earliest_ns);
  endfunction

  // Registers that the model can answer for at any time
  function automatic bit model_answers(bit [15:0] addr);
    if (addr == 16'h0001) return 0;
    if (addr <= 16'h000A) return 1;
    if (addr >= 16'h0010 && addr <= 16'h002F) return 1;
    return addr < 16'h2000 && !model.is_mapped(addr);
  endfunction

  // A request that a cfg reset meets before its acknowledge is never served after that
  // reset, so it is lowered at a random edge of the reset or of the cycles after it, held
  // low for at least one edge and raised again.
  task automatic reg_access(input bit write, input bit [15:0] addr, input bit [31:0] data, output access_t info);
    int        waited;
    int        core_resets_at_req;
    int        cfg_resets_at_req;
    int        cfg_resets_at_first;
    bit        reset_at_req;
    bit        met;
    int        core_resets_at_ack;
    int        cfg_resets_at_ack;
    bit        bank;
    bit [31:0] expected_before;
    bit [31:0] expected_after;
    real       req_ns;
    real       fields_ns;
    while (reg_lock) @(posedge cfg_clk);
    reg_lock = 1;
    info = '{default: 0};

    // The next request goes up at the edge at which the last one saw reg_ack low
    waited = 0;
    if (now_ps() != reg_free_ps) @(posedge cfg_clk);
    while (reg_ack || (!cfg_rst_n && !raise_in_reset)) begin
      @(posedge cfg_clk);
      if (++waited > 2000) fail("reg_ack stays high after reg_req fell");
    end

    bank = !write && addr >= 16'h2000 && addr <= 16'h3FFF;
    if (bank) begin
      live_ready_expected = 0;
      bank_read_end = 64'h7FFF_FFFF_FFFF_FFFF;
    end
    if (write && addr == 16'h0000) begin
      enable_state = ENABLE_UNKNOWN;
      ctrl_write_open = 1;
      live_ready_expected = 0;
    end
    reg_is_write = write;
    cfg_resets_at_first = cfg_resets;

    forever begin
      req_ns = fields_late ? 0.04 : launch_delay_ns(0.04);
      fields_ns = req_ns;
      if (fields_late) fields_ns = chance(50) ? launch_delay_ns(input_budget_ns() - 0.2) : launch_delay_ns(0.04);
      #(req_ns);
      if (!fields_late) begin
        reg_we = write;
        reg_addr = addr;
        reg_wdata = data;
      end
      reg_req = 1;
      info.req_ps = now_ps();
      info.req_edge = cfg_edges;
      core_resets_at_req = core_resets;
      cfg_resets_at_req = cfg_resets;
      reset_at_req = !cfg_rst_n && cfg_low_edges > 0;
      expected_before = model.read(addr, 1);

      // Late fields: the pins hold the last access until they settle
      if (fields_late) begin
        #(fields_ns - req_ns);
        reg_we = write;
        reg_addr = addr;
        reg_wdata = data;
      end

      // A reset whose first edge came before the request does not meet it
      waited = 0;
      do begin
        @(posedge cfg_clk);
        if (++waited > 4000) fail($sformatf("no reg_ack for the access to %h", addr));
        if (cfg_rst_n) reset_at_req = 0;
        met = !cfg_rst_n && !reset_at_req;
      end while (!reg_ack && !met);
      if (reg_ack) break;

      // Met by a cfg reset
      info.repeats++;
      reg_repeats++;
      repeat ($urandom_range(10, 0)) @(posedge cfg_clk);
      #(launch_delay_ns(0.04));
      reg_req = 0;
      if (!fields_late) begin
        reg_we = 1'($urandom);
        reg_addr = 16'($urandom);
        reg_wdata = $urandom;
      end
      repeat ($urandom_range(3, 1)) @(posedge cfg_clk);
      waited = 0;
      while (reg_ack) begin
        @(posedge cfg_clk);
        if (++waited > 4000) fail("reg_ack stays high after a cfg reset");
      end
    end
    info.result = reg_rdata;
    info.ack_ps = now_ps();
    info.ack_edge = info.req_edge + waited;
    info.ack_in_core_reset = core_in_reset;
    info.core_reset_during = core_resets != core_resets_at_req;
    info.cfg_reset_during = cfg_resets != cfg_resets_at_first || info.repeats != 0;
    core_resets_at_ack = core_resets;
    cfg_resets_at_ack = cfg_resets;
    expected_after = model.read(addr, 1);

    // Read result: the value before a core reset, or one served after it
    if (reads_checked && !write && model_answers(addr)) begin
      if (!info.core_reset_during || info.ack_in_core_reset) begin
        if (info.result != expected_before && info.core_reset_during) begin
          fail($sformatf("read of %h acknowledged in a core reset returned %h, expected %h", addr, info.result, expected_before));
        end
        if (info.result != expected_before) fail($sformatf("read of %h returned %h, expected %h", addr, info.result, expected_before));
      end else if (info.result != expected_before && info.result != expected_after) begin
        fail($sformatf("read of %h across a core reset returned %h, expected %h or %h", addr, info.result, expected_before, expected_after));
      end
    end

    // Hold reg_req for a while, or until a cfg reset that started in the hold has ended and a few edges more
    if (ack_hold_max > 0) repeat ($urandom_range(ack_hold_max, 0)) @(posedge cfg_clk);
    if (hold_through_cfg_reset && cfg_resets != cfg_resets_at_ack) begin
      while (!cfg_rst_n) @(posedge cfg_clk);
      repeat ($urandom_range(5, 0)) @(posedge cfg_clk);
    end

    #(launch_delay_ns(0.04));
    reg_req = 0;
    info.release_ps = now_ps();
    if (!fields_late) begin
      reg_we = 1'($urandom);
      reg_addr = 16'($urandom);
      reg_wdata = $urandom;
    end
    info.ack_before_reset = core_resets == core_resets_at_req && cfg_resets == cfg_resets_at_req;

    // Served after a core reset when acknowledged once it had ended. A cfg reset after
    // the acknowledge changes nothing, as the request is not served again.
    info.applied = core_resets == core_resets_at_req ||
                   (info.core_reset_during && !info.ack_in_core_reset && core_resets == core_resets_at_ack);
    if (write && addr == 16'h0000) begin
      ctrl_write_open = 0;
      if (info.applied) begin
        enable_state = data[0] ? ENABLE_ON : ENABLE_OFF;
        enable_on_cycle = core_cycle;
      end
    end

    waited = 0;
    do begin
      @(posedge cfg_clk);
      if (++waited > 4000) fail("reg_ack does not fall after reg_req");
    end while (reg_ack);
    reg_free_ps = now_ps();
    if (bank) bank_read_end = core_cycle + 16;
    reg_lock = 0;
  endtask

  // Write and record in the model; false when a reset left the outcome open
  task automatic reg_write(bit [15:0] addr, bit [31:0] data, output bit applied);
    access_t info;
    reg_access(1, addr, data, info);
    applied = info.applied;
    if (applied) model.write(addr, data);
  endtask

  task automatic write_reg(bit [15:0] addr, bit [31:0] data);
    bit applied;
    reg_write(addr, data, applied);
    if (!applied) fail($sformatf("write to %h overlapped a reset", addr));
  endtask

  task automatic read_reg(bit [15:0] addr, output bit [31:0] value);
    access_t info;
    reg_access(0, addr, 0, info);
    value = info.result;
  endtask

  task automatic expect_reg(bit [15:0] addr, bit [31:0] expected, string what);
    bit [31:0] value;
    read_reg(addr, value);
    if (value != expected) fail($sformatf("%s: register %h reads %h, expected %h", what, addr, value, expected));
  endtask

  // STATUS
  function automatic snapshot_t snapshot();
    snapshot_t s;
    s.epoch = core_resets;
    s.live_done = model.done.size();
    s.live_counting = model.live_counting;
    s.live_count = model.live_count;
    s.replay_index = model.replay_index;
    s.replay_offset = model.replay_offset;
    s.replay_counting = model.replay_counting;
    s.replay_count = model.replay_count;
    s.replay_done = model.replay_done;
    return s;
  endfunction

  // Bits that follow from what the ports have seen between request and acknowledge
  task automatic read_status(output bit [5:0] status);
    access_t   info;
    snapshot_t at_request;
    snapshot_t at_ack;
    int        low;
    int        high;
    string     where;
    at_request = snapshot();
    reg_access(0, 16'h0001, 0, info);
    at_ack = snapshot();
    status = info.result[5:0];
    if (info.result[31:6] != 0) fail($sformatf("STATUS unused bits set: %h", info.result));
    if (info.core_reset_during || info.cfg_reset_during || at_request.epoch != at_ack.epoch) return;
    where = $sformatf("STATUS %b", status);

    if (status[0] && (status[3] || status[5])) fail({where, ": IDLE with LIVE_BUSY or BLUR_BUSY"});
    if (status[1]) model.note_layers_valid();

    low = at_request.replay_offset < 0 ? 0 : at_request.replay_index - at_request.replay_offset;
    if (low < 0) low = 0;
    high = at_ack.live_done;
    if (high == 0 && (status[1] || status[2])) fail({where, ": LAYERS_VALID or SPLAT_BUFFER set before any live sub-frame ended"});
    if (low >= 1 && !status[1]) fail({where, ": LAYERS_VALID clear after a replayed sub-frame used layers"});
    if (low == high && status[2] != low[0]) fail($sformatf("%s: SPLAT_BUFFER after %0d swaps", where, low));

    if (at_request.live_counting && at_request.live_done == at_ack.live_done && at_request.live_count >= EBUF_ENTRIES + 8 &&
        at_ack.live_count >= at_request.live_count) begin
      if (status[0] || !status[3]) fail({where, ": live sub-frame in progress but IDLE set or LIVE_BUSY clear"});
    end
    if (at_request.replay_counting && at_request.replay_count != 0 && at_request.replay_done == at_ack.replay_done &&
        at_ack.replay_count >= at_request.replay_count && at_request.replay_offset >= 0) begin
      if (status[0] || !status[4]) fail({where, ": replayed sub-frame in progress but IDLE set or REPLAY_OPEN clear"});
    end
  endtask

  task automatic wait_status(bit [5:0] mask, bit [5:0] value, int limit_cycles, string what);
    bit [5:0] status;
    longint   start;
    start = core_cycle;
    do begin
      read_status(status);
      if (core_cycle - start > limit_cycles) fail($sformatf("%s: STATUS %b after %0d cycles", what, status, limit_cycles));
    end while ((status & mask) != value);
  endtask

  task automatic wait_layers_valid();
    wait_status(6'b000010, 6'b000010, 40000, "waiting for LAYERS_VALID");
  endtask

  // Idle: STATUS, weight totals and a sample of bank words against the model
  task automatic check_idle(int bank_reads);
    bit [5:0]  status;
    bit [5:0]  expected;
    bit [5:0]  mask;
    bit [12:0] index;
    wait_status(6'b000001, 6'b000001, 60000, "waiting for IDLE");
    read_status(status);
    model.idle_status(expected, mask);
    if ((status & mask) != (expected & mask)) fail($sformatf("STATUS %b while idle, expected %b", status, expected));
    for (int b = 0; b < BINS; b++) begin
      expect_reg(16'h0030 + 16'(b), model.read(16'h0030 + 16'(b), 1), "WEIGHT_TOTAL");
    end
    for (int k = 0; k < bank_reads; k++) begin
      index = 13'($urandom);
      if (k < bank_reads / 2) index[7:1] = 7'($urandom_range(95, 0));
      expect_reg(16'h2000 + 16'(index), model.bank_half(index), "bank word while idle");
    end
    if (model.cfg.enable && live_queue.size() == 0) live_ready_expected = 1;
  endtask

  // Words of one bin in the slice buffer, while idle
  task automatic check_bin_words(int bin, int count);
    bit [12:0] index;
    for (int k = 0; k < count; k++) begin
      index = {2'(bin / 2), 1'(1 - model.swaps() % 2), 2'($urandom_range(3, 0)), 7'($urandom_range(47, 0) + 48 * (bin % 2)), 1'($urandom)};
      expect_reg(16'h2000 + 16'(index), model.bank_half(index), "bank word of a saturated bin");
    end
  endtask

  // SAMPLE GENERATION
  function automatic sample_t make_sample(int x, int y, int width, int height, pattern_t pattern);
    sample_t   s;
    bit [15:0] i;
    bit [15:0] q;
    bit [11:0] range;
    bit [3:0]  flags;
    i = 16'($urandom);
    q = 16'($urandom);
    range = 12'($urandom);
    flags = 4'($urandom);
    flags[0] = chance(12);
    case (pattern)
      PAT_RUNS: begin
        if (run_length == 0) begin
          run_length = $urandom_range(64, 2);
          run_range = $urandom_range(4095, 0);
        end
        run_length--;
        range = 12'(run_range);
        flags[0] = chance(3);
      end
      PAT_FULL_SCALE: begin
        i = 16'h8000;
        q = 16'h7FFF;
        range = 12'(run_range);
        flags = 0;
      end
      PAT_EDGES: begin
        if (x == 0 || y == 0 || x == width - 1 || y == height - 1) begin
          i = chance(50) ? 16'h8000 : 16'h7FFF;
          q = chance(50) ? 16'h8000 : 16'h7FFF;
          flags[0] = 0;
        end else begin
          i = 16'($signed(10'($urandom)));
          q = 16'($signed(10'($urandom)));
        end
      end
      PAT_BINS: begin
        case ($urandom_range(3, 0))
          0: range = 0;
          1: range = 12'hFFF;
          2: range = 12'(model.cfg.threshold[$urandom_range(7, 1)]);
          default: range = 12'(model.cfg.threshold[$urandom_range(7, 1)] - 1);
        endcase
      end
      default: ;
    endcase
    s.data = {flags, range, q, i};
    s.user = x == 0 && y == 0;
    s.last = x == width - 1;
    if (spurious_marks && !(x == 0 && y == 0)) begin
      if (chance(2)) s.user = 1;
      if (chance(5)) s.last = !s.last;
    end
    return s;
  endfunction

  // Samples first to first + count - 1 of a sub-frame at the programmed size
  function automatic void push_part(bit live, pattern_t pattern, int first, int count);
    int width;
    int height;
    sample_t s;
    width = model.cfg.width();
    height = model.cfg.height();
    if (first == 0) run_length = 0;
    for (int k = first; k < first + count; k++) begin
      s = make_sample(k % width, k / width, width, height, pattern);
      if (live) live_queue.push_back(s);
      else replay_queue.push_back(s);
    end
    if (live) live_ready_expected = 0;
  endfunction

  function automatic void push_live(pattern_t pattern);
    push_part(1, pattern, 0, model.cfg.frame_samples());
  endfunction

  function automatic void push_replay(pattern_t pattern);
    push_part(0, pattern, 0, model.cfg.frame_samples());
  endfunction

  // A whole sub-frame at a given cell size, which need not be the programmed one
  function automatic void push_sized(bit live, pattern_t pattern, int cell_w, int cell_h);
    int width;
    int height;
    sample_t s;
    width = COLS * cell_w;
    height = ROWS * cell_h;
    run_length = 0;
    for (int k = 0; k < width * height; k++) begin
      s = make_sample(k % width, k / width, width, height, pattern);
      if (live) live_queue.push_back(s);
      else replay_queue.push_back(s);
    end
    if (live) live_ready_expected = 0;
  endfunction

  // WAITING
  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_sent(int limit_cycles);
    longint start;
    start = core_cycle;
    while (live_queue.size() != 0 || replay_queue.size() != 0 || scoreboard.size() != 0) begin
      @(posedge core_clk);
      if (core_cycle - start > limit_cycles) begin
        fail($sformatf("traffic stuck: %0d live, %0d replayed samples unsent, %0d outputs outstanding",
                       live_queue.size(), replay_queue.size(), scoreboard.size()));
      end
    end
  endtask

  task automatic wait_outputs(int limit_cycles);
    longint start;
    start = core_cycle;
    while (replay_queue.size() != 0 || scoreboard.size() != 0) begin
      @(posedge core_clk);
      if (core_cycle - start > limit_cycles) fail($sformatf("replay stuck: %0d unsent, %0d outputs outstanding", replay_queue.size(), scoreboard.size()));
    end
  endtask

  task automatic wait_live_sent(int limit_cycles);
    longint start;
    start = core_cycle;
    while (live_queue.size() != 0) begin
      @(posedge core_clk);
      if (core_cycle - start > limit_cycles) fail($sformatf("live samples stuck: %0d unsent", live_queue.size()));
    end
  endtask

  // Until replayed sub-frame j since reset has count samples accepted, or has ended
  task automatic wait_replay_count(int j, int count);
    longint start;
    start = core_cycle;
    while (!(model.replay_done > j || (model.replay_index == j + 1 && model.replay_count >= count))) begin
      @(posedge core_clk);
      if (core_cycle - start > 200000) fail("replay stream does not progress");
    end
  endtask

  // WATCHDOG
  initial begin
    longint limit;
    wait (judge);
    limit = 400000;
    forever begin
      @(posedge core_clk);
      if (core_cycle - last_progress > limit && !core_in_reset) begin
        fail($sformatf("watchdog: no transfer for %0d cycles", limit));
      end
      if (core_cycle > 3000000) fail("watchdog: run longer than 3,000,000 cycles");
    end
  end

  // CONFIGURATION
  task automatic configure(int cell_w, int cell_h, int est_shift);
    write_reg(16'h0002, {17'd0, 7'(cell_h), 1'b0, 7'(cell_w)});
    write_reg(16'h0003, 32'(est_shift));
  endtask

  task automatic set_enable(bit on);
    write_reg(16'h0000, {31'd0, on});
  endtask

  task automatic set_thresholds(int values[7]);
    for (int k = 0; k < 7; k++) write_reg(16'h0004 + 16'(k), 32'(values[k]));
  endtask

  task automatic set_blur(int bin, int c0, int c1, int c2, int c3, int shift);
    write_reg(16'h0010 + 16'(4 * bin), {4'd0, 12'(c1), 4'd0, 12'(c0)});
    write_reg(16'h0011 + 16'(4 * bin), {4'd0, 12'(c3), 4'd0, 12'(c2)});
    write_reg(16'h0012 + 16'(4 * bin), 32'(shift));
  endtask

  task automatic random_blur();
    for (int b = 0; b < BINS; b++) begin
      set_blur(b, $urandom_range(4095, 0), $urandom_range(4095, 0), $urandom_range(4095, 0), $urandom_range(4095, 0), $urandom_range(15, 0));
    end
  endtask

  task automatic start_core(int cell_w, int cell_h, int est_shift);
    configure(cell_w, cell_h, est_shift);
    set_enable(1);
  endtask

  // All three resets together at their minimum lengths from an unknown state
  task automatic power_up();
    #0.05;
    reset_pulse(1, 1, 1, core_reset_ns(), FAB_RESET_NS, cfg_reset_ns(), 0);
    rdata_result = 0;
    rdata_known = 1;
    judge = 1;
    fsbus_judge = 1;
    last_progress = core_cycle;
  endtask

  task automatic core_reset_alone();
    reset_pulse(1, 0, 0, core_reset_ns(), 0, 0);
  endtask

  // SUB-FRAME PAIRS
  // First replayed sub-frame beside the first live one after a reset. Its last samples wait
  // until the live sub-frame has surely been splatted, so the first swap waits for it and
  // it passes unchanged.
  task automatic lead_pair(pattern_t live_pattern, pattern_t replay_pattern, int withheld);
    int total;
    total = model.cfg.frame_samples();
    push_live(live_pattern);
    wait_cycles(40);
    push_part(0, replay_pattern, 0, total - withheld);
    wait_live_sent(80000);
    wait_cycles(2 * EBUF_ENTRIES + 300);
  endtask

  task automatic lead_pair_end(pattern_t replay_pattern, int withheld);
    int total;
    total = model.cfg.frame_samples();
    push_part(0, replay_pattern, total - withheld, withheld);
  endtask

  // FIGURES
  task automatic report_throughput();
    real live_msps;
    real replay_msps;
    if (window_live_count < 2 || window_replay_count < 2) fail("throughput window saw too few transfers");
    live_msps = real'(window_live_count - 1) / (real'(window_live_last - window_live_first) * real'(core_period_ps) / 1.0e6);
    replay_msps = real'(window_replay_count - 1) / (real'(window_replay_last - window_replay_first) * real'(core_period_ps) / 1.0e6);
    $display("FIGURE live_msps %0.2f", live_msps);
    $display("FIGURE replay_msps %0.2f", replay_msps);
    if (window_live_last - window_live_first > 2 * (window_live_count - 1)) begin
      fail($sformatf("live port took %0d samples in %0d cycles, slower than one every 2", window_live_count, window_live_last - window_live_first + 1));
    end
    if (window_replay_last - window_replay_first > SLICE_CYCLES * (window_replay_count - 1)) begin
      fail($sformatf("replay port took %0d samples in %0d cycles, slower than one every %0d", window_replay_count, window_replay_last - window_replay_first + 1, SLICE_CYCLES));
    end
  endtask

  // The power virus spreads the live ranges over all eight bins and toggles
  // every frame-store bit in every fab_clk cycle of the window.
  task automatic report_window_load();
    string counts;
    counts = "";
    for (int bin = 0; bin < 8; bin++) counts = {counts, $sformatf(" %0d", window_bin_count[bin])};
    $display("power window: live samples by bin%s, %0d of %0d flagged not to splat", counts, window_flagged, window_live_count);
    $display("power window: frame-store bus toggled every bit in %0d of %0d fab_clk cycles", u_fsbus.window_toggled, u_fsbus.window_cycles);
    for (int bin = 0; bin < 8; bin++) begin
      if (window_bin_count[bin] * 16 < window_live_count) begin
        fail($sformatf("power window: bin %0d got %0d of %0d live samples, under half of an even share", bin, window_bin_count[bin], window_live_count));
      end
    end
    if (u_fsbus.window_cycles < 2 || u_fsbus.window_toggled != u_fsbus.window_cycles) fail("power window: frame-store bus did not toggle every bit in every cycle");
  endtask

  // RUNS
  // A replayed sub-frame that starts within a few hundred cycles of the end of the first live
  // sub-frame after a reset may or may not be corrected, so no run starts one there: the
  // first replayed sub-frame either starts beside the first live one (lead_pair) or after
  // LAYERS_VALID has been read as set.
  // Each run has an initial block of its own, because the simulator inlines every task
  // into the block that calls it, and a single block for all runs took half an hour to compile.
  bit run_done = 1'b0;

  initial begin
    #0;
    wait (model != null);
    if (!(test_name inside {"workload", "latency", "resets", "reset_all", "registers", "grid", "stall", "elastic", "first_swap", "random", "cells", "cell_writes", "handshake_core", "handshake_cfg", "handshake_both", "input_budget", "register_port", "cfg_reset_port", "cfg_reset_held", "cfg_reset_first", "cfg_reset_last", "cfg_reset_gap"})) begin
      fail({"unknown test ", test_name});
    end
  end

  initial begin
    #0;
    wait (model != null);
    if (test_name == "workload") begin
      run_workload();
      run_done = 1;
    end
  end

  initial begin
    #0;
    wait (model != null);
    if (test_name == "latency") begin
      run_latency();
      run_done = 1;
    end
  end

  initial begin
    #0;
    wait (model != null);
    if (test_name == "resets") begin
      run_resets();
      run_done = 1;
    end
  end

  initial begin
    #0;
    wait (model != null);
    if (test_name == "reset_all") begin
      run_reset_all();
      run_done = 1;
    end
  end

  initial begin
    #0;
    wait (model != null);
    if (test_name == "registers") begin
      run_registers();
      run_done = 1;
    end
  end

  initial begin
    #0;
    wait (model != null);
    if (test_name == "grid") begin
      run_grid();
      run_done = 1;
    end
  end

  initial begin
    #0;
    wait (model != null);
    if (test_name == "stall") begin
      run_stall();
      run_done = 1;
    end
  end

  initial begin
    #0;
    wait (model != null);
    if (test_name == "elastic") begin
      run_elastic();
      run_done = 1;
    end
  end

  initial begin
    #0;
    wait (model != null);
    if (test_name == "first_swap") begin
      run_first_swap();
      run_done = 1;
    end
  end

  initial begin
    #0;
    wait (model != null);
    if (test_name == "random") begin
      run_random();
      run_done = 1;
    end
  end

  initial begin
    #0;
    wait (model != null);
    if (test_name == "cells") begin
      run_cells();
      run_cell_writes(5);
      run_done = 1;
    end
  end

  initial begin
    #0;
    wait (model != null);
    if (test_name == "cell_writes") begin
      run_cell_writes(8);
      run_done = 1;
    end
  end

  initial begin
    #0;
    wait (model != null);
    if (test_name == "handshake_core") begin
      power_up();
      handshake_sweep(1, 0, 40);
      run_done = 1;
    end
  end

  initial begin
    #0;
    wait (model != null);
    if (test_name == "handshake_cfg") begin
      power_up();
      handshake_sweep(0, 1, 40);
      run_done = 1;
    end
  end

  initial begin
    #0;
    wait (model != null);
    if (test_name == "handshake_both") begin
      power_up();
      handshake_sweep(1, 1, 40);
      run_done = 1;
    end
  end

  initial begin
    #0;
    wait (model != null);
    if (test_name == "input_budget") begin
      run_input_budget(20000.0);
      run_done = 1;
    end
  end

  initial begin
    #0;
    wait (model != null);
    if (test_name == "register_port") begin
      run_register_port();
      set_clocks(909, 5000);
      run_cfg_reset_port(1, 1, 1);
      run_done = 1;
    end
  end

  initial begin
    #0;
    wait (model != null);
    if (test_name == "cfg_reset_port") begin
      run_cfg_reset_port(1, 1, 1);
      run_done = 1;
    end
  end

  initial begin
    #0;
    wait (model != null);
    if (test_name == "cfg_reset_held") begin
      run_cfg_reset_port(1, 0, 0);
      run_done = 1;
    end
  end

  initial begin
    #0;
    wait (model != null);
    if (test_name == "cfg_reset_first") begin
      run_cfg_reset_port(0, 1, 0);
      run_done = 1;
    end
  end

  initial begin
    #0;
    wait (model != null);
    if (test_name == "cfg_reset_last") begin
      run_cfg_reset_port(0, 0, 1);
      run_done = 1;
    end
  end

  initial begin
    #0;
    wait (model != null);
    if (test_name == "cfg_reset_gap") begin
      run_cfg_reset_gap();
      run_done = 1;
    end
  end

  initial begin
    wait (run_done);
    wait_cycles(20);
    if (scoreboard.size() != 0) fail("outputs outstanding at the end of the run");
    $display("sce_tb: %0d live and %0d replayed samples accepted, %0d outputs checked, %0d frame-store words checked",
             live_accepted, replay_accepted, out_sent, u_fsbus.words_checked);
    $display("sce_tb: %0d cfg resets, %0d register requests raised again after one", cfg_resets, reg_repeats);
    if (!failed) $display("BENCH PASS");
    $finish;
  end

  // Both streams at full rate with the frame-store bus toggling every cycle
  task automatic run_workload();
    real window_start_ns;
    fsbus_toggle = 1;
    power_up();
    start_core(4, 3, $urandom_range(10, 4));
    live_valid_pct = 100;
    replay_valid_pct = 100;
    out_ready_pct = 100;
    lead_pair(PAT_RANDOM, PAT_RANDOM, 1);
    lead_pair_end(PAT_RANDOM, 1);
    for (int n = 1; n < 4; n++) begin
      push_live(PAT_RANDOM);
      push_replay(PAT_RANDOM);
    end

    // Window inside the third replayed sub-frame, with the third live one splatting beside it
    wait_replay_count(2, 400);
    window_open = 1;
    window_start_ns = $realtime;
    wait_replay_count(2, 1900);
    window_open = 0;
    $display("FIGURE window_start_ns %0.3f", window_start_ns);
    $display("FIGURE window_end_ns %0.3f", $realtime);
    report_throughput();
    report_window_load();

    wait_sent(60000);
    check_idle(16);
  endtask

  // One replayed sample at a time, first alone and then beside live traffic
  task automatic run_latency();
    int total;
    power_up();
    start_core(2, 2, $urandom_range(10, 6));
    live_valid_pct = 100;
    replay_valid_pct = 100;
    out_ready_pct = 100;
    push_live(PAT_RANDOM);
    wait_layers_valid();

    total = model.cfg.frame_samples();
    latency_single = 1;
    for (int k = 0; k < total; k++) begin
      if (k == 200) push_live(PAT_RANDOM);
      push_part(0, PAT_RANDOM, k, 1);
      wait_outputs(2000);
      wait_cycles($urandom_range(3, 0));
    end
    latency_single = 0;
    $display("FIGURE replay_latency_cycles %0d", latency_max);
    $display("sce_tb: latency %0d to %0d cycles over %0d samples", latency_min, latency_max, latency_samples);
    if (latency_samples != total) fail("latency run lost samples");
    if (latency_max > LATENCY_BOUND) begin
      fail($sformatf("replay-to-output latency %0d cycles, over %0d at %0d MAC lanes", latency_max, LATENCY_BOUND, MAC_LANES));
    end

    push_replay(PAT_RANDOM);
    wait_sent(40000);
    check_idle(8);
  endtask

  // Each reset alone in mid-traffic, with an access in the first cycle after it
  task automatic run_resets();
    power_up();
    start_core(4, 3, 6);
    live_valid_pct = 80;
    replay_valid_pct = 80;
    out_ready_pct = 85;
    lead_pair(PAT_RANDOM, PAT_RANDOM, 1);
    lead_pair_end(PAT_RANDOM, 1);
    push_live(PAT_RUNS);
    push_replay(PAT_RANDOM);
    push_live(PAT_RANDOM);
    push_replay(PAT_RANDOM);
    push_live(PAT_RANDOM);

    // Frame-store bus; its checker judges the words at edges 1 to 5
    wait_replay_count(1, 300);
    reset_pulse(0, 1, 0, 0, FAB_RESET_NS, 0);
    wait_cycles(50);
    reset_pulse(0, 1, 0, 0, FAB_RESET_NS, 0);

    // Register port, with an access in flight and one in the first cycle after
    fork
      begin
        bit [31:0] value;
        read_reg(16'h0002, value);
      end
      begin
        @(posedge reg_req);
        reset_pulse(0, 0, 1, 0, 0, cfg_reset_ns(), 12000);
      end
    join
    fork
      reset_pulse(0, 0, 1, 0, 0, cfg_reset_ns());
      begin
        @(posedge cfg_rst_n);
        expect_reg(16'h0003, 6, "EST_SHIFT after a cfg reset");
      end
    join
    expect_reg(16'h0002, 32'h0304, "CELL_SIZE after a cfg reset");

    // Core, in the middle of a live and a replayed sub-frame, with both sources going on
    wait_replay_count(2, 700);
    if (live_queue.size() == 0) fail("bench: live source idle at the core reset");
    fork
      core_reset_alone();
      begin
        @(posedge core_rst_n);
        start_core(4, 3, 6);
      end
    join
    wait_live_sent(60000);
    if (model.live_in_frame()) fail("bench: live source stopped inside a sub-frame");
    if (model.swaps() == 0) push_live(PAT_RANDOM);
    wait_layers_valid();
    push_replay(PAT_RANDOM);
    push_live(PAT_RANDOM);
    push_replay(PAT_RANDOM);
    wait_sent(80000);
    check_idle(8);
  endtask

  // All resets together from a random state, resets in each cycle of a register transfer, then each reset in scan test mode
  task automatic run_reset_all();
    power_up();
    for (int round = 0; round < 3; round++) begin
      start_core($urandom_range(4, 2), $urandom_range(4, 2), $urandom_range(12, 0));
      live_valid_pct = $urandom_range(100, 40);
      replay_valid_pct = $urandom_range(100, 40);
      out_ready_pct = $urandom_range(100, 40);
      push_live(PAT_RANDOM);
      push_part(0, PAT_RANDOM, 0, model.cfg.frame_samples() - 1);
      push_live(PAT_RANDOM);
      wait_cycles($urandom_range(9000, 300));
      fork
        reset_pulse(1, 1, 1, core_reset_ns(), FAB_RESET_NS, cfg_reset_ns());
        if (chance(50)) begin
          bit [31:0] ignored;
          read_reg(16'h0001, ignored);
        end
      join
      live_queue.delete();
      replay_queue.delete();
    end
    start_core(3, 2, 7);
    live_valid_pct = 100;
    replay_valid_pct = 100;
    out_ready_pct = 100;
    push_live(PAT_RANDOM);
    wait_layers_valid();
    push_replay(PAT_RANDOM);
    wait_sent(40000);
    check_idle(8);

    transfer_resets(1);
    transfer_resets(0);
    test_mode_resets();
    check_idle(4);
  endtask

  // Each reset in functional and in scan test mode. With test_mode high every synchroniser
  // passes its pin straight through, so each domain leaves reset two of its own clock
  // cycles sooner: the live port opens two cycles earlier and two fewer frame-store words
  // are dropped.
  task automatic test_mode_resets();
    int     opened[2];
    longint start;
    for (int mode = 0; mode < 2; mode++) begin
      @(negedge core_clk);
      test_mode = 1'(mode);

      // Core, with ENABLE written during the reset so that the bank clear alone holds the port
      fork
        core_reset_alone();
        begin
          @(negedge core_rst_n);
          set_enable(1);
        end
      join
      start = core_cycle;
      while (!ports_opened) begin
        @(posedge core_clk);
        if (core_cycle - start > 2000) fail($sformatf("live port closed after a core reset with test_mode %0d", mode));
      end
      opened[mode] = open_edges;
      expect_reg(16'h0002, 32'h5050, "CELL_SIZE reset value");
      expect_reg(16'h0003, 8, "EST_SHIFT reset value");
      expect_reg(16'h0005, 1024, "THRESHOLD2 reset value");

      // Fab, judged by the frame-store checker
      reset_pulse(0, 1, 0, 0, FAB_RESET_NS, 0);
      wait_cycles(20);

      // Cfg, with an access in the first cycle after it
      write_reg(16'h0003, 32'(mode + 3));
      fork
        reset_pulse(0, 0, 1, 0, 0, cfg_reset_ns());
        begin
          @(posedge cfg_rst_n);
          expect_reg(16'h0003, 32'(mode + 3), "EST_SHIFT after a cfg reset");
        end
      join
      expect_reg(16'h0000, 1, "CTRL after a cfg reset");
    end
    @(negedge core_clk);
    test_mode = 0;
    $display("sce_tb: live port open %0d cycles after a core reset, %0d with test_mode high", opened[0], opened[1]);
    if (opened[0] - opened[1] != 2) begin
      fail($sformatf("live port opens %0d cycles after a core reset and %0d with test_mode high, expected two fewer", opened[0], opened[1]));
    end
  endtask

  // A reset falling in cycle d of a register write, for every d of the transfer
  task automatic transfer_resets(bit core);
    access_t   info;
    bit [31:0] value;
    bit [31:0] previous;
    bit [31:0] written;
    for (int d = 0; d < 14; d++) begin
      read_reg(16'h0003, previous);
      written = (previous + 1 + $urandom_range(20, 0)) % 32;
      fork
        reg_access(1, 16'h0003, written, info);
        begin
          @(posedge reg_req);
          #(real'(d) * 5.0 + real'($urandom_range(4000, 300)) / 1000.0);
          if (core) reset_pulse(1, 0, 0, core_reset_ns(), 0, 0, 0);
          else reset_pulse(0, 0, 1, 0, 0, cfg_reset_ns(), 0);
        end
      join
      read_reg(16'h0003, value);
      if (core) begin
        // A write done before the reset is undone, one served after it stands, one acknowledged inside it may be either
        if (!info.core_reset_during && info.ack_before_reset) begin
          if (value != 8) fail($sformatf("write completed before a core reset survived it: EST_SHIFT %0d", value));
        end else if (info.core_reset_during && !info.ack_in_core_reset) begin
          if (value != written) begin
            fail($sformatf("write pending across a core reset (cycle %0d) not served after it: EST_SHIFT %0d, expected %0d", d, value, written));
          end
        end else if (value != 8 && value != written) begin
          fail($sformatf("write across a core reset: EST_SHIFT %0d, expected 8 or %0d", value, written));
        end
        model.write(16'h0003, value);
        start_core(3, 2, int'(value));
        check_idle(0);
      end else begin
        // Registers keep their values, and a write met by the reset is repeated until acknowledged
        if (value != written) begin
          fail($sformatf("write across a cfg reset (cycle %0d, %0d repeats): EST_SHIFT %0d, expected %0d", d, info.repeats, value, written));
        end
        model.write(16'h0003, value);
        expect_reg(16'h0002, 32'h0203, "CELL_SIZE kept through a cfg reset");
        expect_reg(16'h0000, 1, "CTRL kept through a cfg reset");
      end
    end
  endtask

  // Reset values after a reset taken with every clock gate idle, read-back, unmapped indices, bank words
  task automatic run_registers();
    bit [31:0] pattern;
    bit [15:0] addr;
    bit [5:0]  status;
    bit [12:0] index;
    bit [15:0] unmapped[17];
    int        total;
    power_up();

    // One sub-frame pair so that banks and weight totals hold data
    configure(3, 2, 5);
    set_thresholds('{300, 900, 1500, 2100, 2700, 3300, 3900});
    random_blur();
    set_enable(1);
    live_valid_pct = 90;
    replay_valid_pct = 90;
    out_ready_pct = 90;
    push_live(PAT_RANDOM);
    wait_layers_valid();
    push_replay(PAT_RANDOM);
    wait_sent(40000);
    check_idle(48);
    for (int k = 0; k < 12; k++) begin
      index = 13'($urandom);
      index[7:1] = 7'($urandom_range(127, 96));
      expect_reg(16'h2000 + 16'(index), 0, "unused bank word");
    end
    live_ready_expected = 0;

    // Quiet spell, then a core reset with no access and no traffic
    wait_cycles(600);
    core_reset_alone();
    read_status(status);
    if (status != 6'b010000) fail($sformatf("STATUS %b right after a core reset, expected 010000 during the bank clear", status));
    wait_status(6'b111111, 6'b010001, 2000, "STATUS after the bank clear");
    expect_reg(16'h0000, 0, "CTRL reset value");
    expect_reg(16'h0002, 32'h5050, "CELL_SIZE reset value");
    expect_reg(16'h0003, 8, "EST_SHIFT reset value");
    for (int k = 1; k <= 7; k++) expect_reg(16'h0003 + 16'(k), 32'(512 * k), "THRESHOLD reset value");
    for (int b = 0; b < BINS; b++) begin
      expect_reg(16'h0010 + 16'(4 * b), {4'd0, 12'd989, 4'd0, 12'd1638}, "BLUR_COEF_LO reset value");
      expect_reg(16'h0011 + 16'(4 * b), {4'd0, 12'd18, 4'd0, 12'd222}, "BLUR_COEF_HI reset value");
      expect_reg(16'h0012 + 16'(4 * b), 12, "BLUR_SHIFT reset value");
      expect_reg(16'h0030 + 16'(b), 0, "WEIGHT_TOTAL reset value");
    end
    for (int k = 0; k < 40; k++) expect_reg(16'h2000 + 16'($urandom_range(8191, 0)), 0, "bank word after the clear");

    // Bank reads racing samples that pass through before any tuser; the banks are clear either way,
    // and the read before each leaves a result that is not zero
    set_enable(1);
    for (int k = 0; k < 40; k++) begin
      expect_reg(16'h0002, 32'h5050, "CELL_SIZE reset value");
      fork
        expect_reg(16'h2000 + 16'($urandom_range(8191, 0)), 0, "bank word with a sample in flight");
        begin
          sample_t stray;
          @(posedge reg_req);
          wait_cycles($urandom_range(40, 0));
          stray = make_sample(1, 1, 2, 2, PAT_RANDOM);
          live_queue.push_back(stray);
          stray = make_sample(1, 1, 2, 2, PAT_RANDOM);
          replay_queue.push_back(stray);
        end
      join
      wait_sent(2000);
    end
    set_enable(0);

    // Read-back of every read-write register with ones, zeros and random data
    for (int pass = 0; pass < 3; pass++) begin
      for (int a = 0; a < 16'h0030; a++) begin
        addr = 16'(a);
        if (!model.is_writable(addr)) continue;
        pattern = pass == 0 ? 32'hFFFF_FFFF : (pass == 1 ? 32'h0 : $urandom);
        write_reg(addr, pattern);
        expect_reg(addr, model.read(addr, 1), "read-back");
      end
    end
    write_reg(16'h0002, 32'h0001);
    expect_reg(16'h0002, 32'h0202, "CELL_SIZE of 0 and 1 stores 2");
    write_reg(16'h0002, 32'h7F00);
    expect_reg(16'h0002, 32'h7F02, "CELL_SIZE");

    // Unmapped and read-only indices
    unmapped = '{16'h000B, 16'h000C, 16'h000F, 16'h0013, 16'h0017, 16'h002F, 16'h0038, 16'h003F,
                 16'h0040, 16'h0102, 16'h1002, 16'h1FFF, 16'h4000, 16'h4002, 16'h8002, 16'hC010, 16'hFFFF};
    foreach (unmapped[k]) begin
      write_reg(unmapped[k], $urandom);
      expect_reg(unmapped[k], 0, "unmapped index");
    end
    write_reg(16'h0001, 32'hFFFF_FFFF);
    write_reg(16'h0031, 32'hFFFF_FFFF);
    write_reg(16'h2002, 32'hFFFF_FFFF);
    for (int a = 0; a < 16'h0038; a++) begin
      addr = 16'(a);
      if (model.is_mapped(addr) && addr != 16'h0001) expect_reg(addr, model.read(addr, 1), "register after writes elsewhere");
    end
    expect_reg(16'h2002, 0, "bank word after a write to it");

    // A programmed sub-frame pair, then a live sub-frame left half done
    configure(4, 3, 4);
    set_thresholds('{3900, 100, 2000, 700, 3000, 1400, 2600});
    random_blur();
    set_enable(1);
    push_live(PAT_RUNS);
    wait_layers_valid();
    push_replay(PAT_RANDOM);
    wait_sent(40000);
    check_idle(32);

    total = model.cfg.frame_samples();
    push_part(1, PAT_RANDOM, 0, total - 1000);
    wait_live_sent(20000);
    wait_cycles(3000);
    read_status(status);
    if (status[0] || !status[3] || status[5]) fail($sformatf("STATUS %b with a live sub-frame half done", status));

    // Bank reads while busy return zero, also for words that hold layers
    for (int k = 0; k < 24; k++) begin
      int tries;
      tries = 0;
      do begin
        index = 13'($urandom);
        index[10] = 1'(1 - model.swaps() % 2);
        index[7:1] = 7'($urandom_range(95, 0));
        tries++;
      end while (model.bank_half(index) == 0 && tries < 100);
      expect_reg(16'h2000 + 16'(index), 0, "bank word while busy");
    end

    // CTRL writes and STATUS reads with traffic running
    for (int k = 0; k < 5; k++) begin
      set_enable(0);
      expect_reg(16'h0000, 0, "CTRL");
      if (k == 0) begin
        push_part(1, PAT_RANDOM, total - 1000, 1000);
        push_replay(PAT_RANDOM);
        push_live(PAT_RANDOM);
      end
      wait_cycles($urandom_range(300, 20));
      set_enable(1);
      expect_reg(16'h0000, 1, "CTRL");
      read_status(status);
      wait_cycles($urandom_range(1500, 200));
    end
    wait_sent(60000);
    check_idle(16);
  endtask

  // Grid edges with odd and even cells, large sums, bins 0 and 7, flags, saturation and the estimate shift
  task automatic run_grid();
    int       cells[4][2];
    pattern_t patterns[4];
    power_up();
    cells = '{'{5, 3}, '{2, 2}, '{4, 6}, '{3, 5}};
    patterns = '{PAT_EDGES, PAT_BINS, PAT_FULL_SCALE, PAT_RUNS};
    live_valid_pct = 100;
    replay_valid_pct = 90;
    out_ready_pct = 90;
    for (int phase = 0; phase < 4; phase++) begin
      configure(cells[phase][0], cells[phase][1], phase == 0 ? 0 : (phase == 1 ? 31 : (phase == 2 ? $urandom_range(13, 9) : $urandom_range(12, 0))));
      case (phase)
        0: set_thresholds('{100, 3000, 200, 4000, 50, 2500, 4095});
        1: set_thresholds('{1, 4095, 2048, 2049, 600, 601, 3500});
        default: set_thresholds('{512, 1024, 1536, 2048, 2560, 3072, 3584});
      endcase
      for (int b = 0; b < BINS; b++) begin
        if ((phase == 0 && b % 2 == 0) || phase == 2) set_blur(b, 4095, 4095, 4095, 4095, 0);
        else if (phase == 3) set_blur(b, 4095, 0, 0, 4095, $urandom_range(3, 0));
        else set_blur(b, $urandom_range(4095, 0), $urandom_range(4095, 0), $urandom_range(4095, 0), $urandom_range(4095, 0), $urandom_range(15, 0));
      end
      set_enable(1);
      run_range = $urandom_range(4095, 0);
      push_live(patterns[phase]);
      if (phase == 0) wait_layers_valid();
      push_replay(patterns[(phase + 1) % 4]);
      push_live(patterns[phase]);
      push_replay(PAT_EDGES);
      wait_sent(80000);
      check_idle(24);
      if (phase == 2) check_bin_words(model.cfg.bin_of(run_range), 24);
      set_enable(0);
    end
  endtask

  // Long output stalls near sub-frame ends, with the replay stream ahead of the live stream
  task automatic run_stall();
    int total;
    power_up();
    start_core(4, 3, 5);
    random_blur();
    live_valid_pct = 70;
    replay_valid_pct = 100;
    out_ready_pct = 90;
    total = model.cfg.frame_samples();
    push_live(PAT_RANDOM);
    wait_layers_valid();
    for (int n = 0; n < 3; n++) begin
      push_replay(PAT_RANDOM);
      push_live(PAT_RANDOM);
    end
    for (int n = 0; n < 3; n++) begin
      wait_replay_count(n, total - 20 - $urandom_range(10, 0));
      out_hold = 1;
      wait_cycles(40 + $urandom_range(60, 0));
      out_hold = 0;
      wait_cycles($urandom_range(6, 0));
      out_hold = 1;
      wait_cycles(45);
      out_hold = 0;
    end
    wait_sent(80000);
    check_idle(8);
  endtask

  // The live source keeps sending at one sample a cycle through the blur until live_tready falls
  task automatic run_elastic();
    int     accepted;
    longint start;
    power_up();
    start_core(4, 3, 6);
    live_valid_pct = 33;
    replay_valid_pct = 100;
    out_ready_pct = 95;
    push_live(PAT_RANDOM);
    wait_layers_valid();
    push_replay(PAT_RANDOM);
    push_live(PAT_RANDOM);
    wait_live_sent(20000);
    wait_cycles(2);

    live_valid_pct = 100;
    push_live(PAT_RANDOM);
    accepted = 0;
    start = core_cycle;
    do begin
      @(posedge core_clk);
      if (live_tvalid && live_tready) accepted++;
      if (core_cycle - start > 20000) fail("live_tready never fell with the elastic buffer filling");
    end while (live_tready || accepted == 0);
    $display("sce_tb: %0d samples accepted at one a cycle before live_tready fell", accepted);
    if (accepted < EBUF_ENTRIES - 2 || accepted > EBUF_ENTRIES) begin
      fail($sformatf("elastic buffer took %0d samples before live_tready fell", accepted));
    end
    push_replay(PAT_RANDOM);
    push_live(PAT_RANDOM);
    push_replay(PAT_RANDOM);
    wait_sent(80000);
    check_idle(8);
  endtask

  // First swap with a replayed sub-frame in progress, then with replay starting after it
  task automatic run_first_swap();
    bit [5:0] status;
    power_up();
    start_core(4, 3, 3);
    live_valid_pct = 100;
    replay_valid_pct = 100;
    out_ready_pct = 100;
    lead_pair(PAT_RANDOM, PAT_RANDOM, 200);
    read_status(status);
    if (status != 6'b011000) fail($sformatf("STATUS %b while the first swap waits for a replayed sub-frame, expected 011000", status));
    lead_pair_end(PAT_RANDOM, 200);
    push_replay(PAT_RANDOM);
    push_live(PAT_RANDOM);
    push_replay(PAT_RANDOM);
    wait_sent(60000);
    check_idle(8);

    // Core reset in the middle of a blur
    push_live(PAT_RANDOM);
    wait_status(6'b100000, 6'b100000, 20000, "waiting for the blur");
    wait_cycles($urandom_range(300, 0));
    core_reset_alone();

    // Replay held back until LAYERS_VALID; the first replayed sub-frame uses the first layers
    start_core(5, 3, 2);
    push_live(PAT_RUNS);
    wait_status(6'b100000, 6'b100000, 20000, "waiting for the first blur");
    read_status(status);
    if (status[4] || status[1]) fail($sformatf("STATUS %b during the first blur with no replay, expected the replay port closed", status));
    wait_layers_valid();
    push_replay(PAT_RANDOM);
    push_live(PAT_RANDOM);
    push_replay(PAT_RANDOM);
    wait_sent(60000);
    check_idle(8);
  endtask

  // Odd cells for a whole sub-frame pair, then large cells up to 127 pixels on the first lines of
  // a replayed sub-frame, each corrected with the layers of a small sub-frame after a core reset
  task automatic run_cells();
    int sizes[4][3];
    power_up();
    start_core(9, 7, 6);
    random_blur();
    live_valid_pct = 100;
    replay_valid_pct = 100;
    out_ready_pct = 95;
    push_live(PAT_RANDOM);
    wait_layers_valid();
    push_part(0, PAT_RANDOM, 0, 4 * model.cfg.width());
    wait_outputs(20000);

    sizes = '{'{127, 3, 4064}, '{3, 127, 9600}, '{77, 45, 2464}, '{41, 113, 1968}};
    for (int k = 0; k < 4; k++) begin
      core_reset_alone();
      start_core(2, 2, $urandom_range(8, 4));
      push_live(PAT_RANDOM);
      wait_layers_valid();
      check_idle(0);
      configure(sizes[k][0], sizes[k][1], $urandom_range(9, 3));
      push_part(0, PAT_RANDOM, 0, sizes[k][2]);
      wait_outputs(60000);
    end
  endtask

  // Random gaps everywhere, random output stalls and register traffic alongside
  task automatic run_random();
    bit done;
    power_up();
    start_core($urandom_range(5, 2), $urandom_range(4, 2), $urandom_range(12, 0));
    random_blur();
    live_valid_pct = $urandom_range(95, 30);
    replay_valid_pct = $urandom_range(95, 30);
    out_ready_pct = $urandom_range(95, 40);
    spurious_marks = 1;
    lead_pair(PAT_RANDOM, PAT_RANDOM, 1);
    lead_pair_end(PAT_RANDOM, 1);
    for (int n = 0; n < 3; n++) begin
      push_live(n % 2 ? PAT_RUNS : PAT_RANDOM);
      push_replay(PAT_RANDOM);
    end
    done = 0;
    fork
      begin
        wait_sent(150000);
        done = 1;
      end
      begin
        bit [5:0] status;
        while (!done) begin
          case ($urandom_range(3, 0))
            0: begin
              set_enable(0);
              wait_cycles($urandom_range(200, 0));
              set_enable(1);
            end
            1: expect_reg(16'h0000, 1, "CTRL during traffic");
            default: read_status(status);
          endcase
          wait_cycles($urandom_range(500, 0));
        end
      end
    join
    check_idle(16);
  endtask

  // REGISTER PORT AROUND RESETS
  // Registers read and written around the resets. Their values differ from each other and
  // from the reset values, so a stale, repeated or cleared result shows.
  bit [15:0] probe_addr[4] = '{16'h0024, 16'h0004, 16'h0022, 16'h0008};

  function automatic bit [31:0] probe_value(bit [15:0] addr);
    bit [31:0] value;
    bit [31:0] reset_value;
    case (addr)
      16'h0024: reset_value = {4'd0, 12'd989, 4'd0, 12'd1638};
      16'h0022: reset_value = 12;
      default: reset_value = 512 * (addr - 16'h0003);
    endcase
    do begin
      case (addr)
        16'h0024: value = {4'd0, 12'($urandom), 4'd0, 12'($urandom)};
        16'h0022: value = $urandom_range(15, 0);
        default: value = $urandom_range(4095, 1);
      endcase
    end while (value == reset_value || value == model.read(addr, 1));
    return value;
  endfunction

  task automatic program_probes();
    foreach (probe_addr[k]) write_reg(probe_addr[k], probe_value(probe_addr[k]));
  endtask

  // A reset falling at a swept point of an access and of the access that follows it. The
  // request is held for a few cycles after reg_ack, in half of the rounds until a cfg reset
  // ends and a few edges more, and the next request goes up as soon as reg_ack is low.
  task automatic handshake_sweep(bit core, bit cfg, int rounds);
    access_t   info;
    access_t   next_info;
    bit [15:0] addr;
    bit [31:0] data;
    bit [31:0] value;
    bit        write;
    longint    span_ps;
    longint    offset_ps;
    longint    slow_ps;
    real       core_ns;
    real       cfg_ns;
    reads_checked = 1;
    ack_hold_max = 5;
    span_ps = 16 * cfg_period_ps;
    slow_ps = core_period_ps > cfg_period_ps ? core_period_ps : cfg_period_ps;
    for (int round = 0; round < rounds; round++) begin
      hold_through_cfg_reset = chance(50);
      program_probes();
      write = round % 3 == 1;
      addr = probe_addr[round % 4];
      data = probe_value(addr);
      offset_ps = span_ps * round / rounds + $urandom_range(int'(span_ps / rounds), 0);
      core_ns = core_reset_ns() + (chance(50) ? 0.0 : real'($urandom_range(3 * int'(slow_ps), 0)) / 1000.0);
      cfg_ns = cfg_reset_ns() + (chance(50) ? 0.0 : real'($urandom_range(3 * int'(cfg_period_ps), 0)) / 1000.0);
      fork
        begin
          reg_access(write, addr, data, info);
          reg_access(0, probe_addr[(round + 1) % 4], 0, next_info);
        end
        begin
          @(posedge reg_req);
          #(real'(offset_ps) / 1000.0);
          reset_pulse(core, 0, cfg, core_ns, 0, cfg_ns, 0);
        end
      join
      if (!write) continue;

      // A write stands when its last request was acknowledged after the core reset. A request
      // met by a cfg reset was repeated, and one held through a cfg reset after its
      // acknowledge is not served again, so the outcome is known in every case.
      if (!core || info.ack_ps > core_rise_ps) model.write(addr, data);
      reads_checked = 0;
      read_reg(addr, value);
      reads_checked = 1;
      if (value != model.read(addr, 1)) begin
        fail($sformatf("write of %h to %h requested at %0.3f ns (%0d repeats), acknowledged at %0.3f ns, released at %0.3f ns, core reset %0.3f to %0.3f ns, cfg reset %0.3f to %0.3f ns: reads %h, expected %h",
                       data, addr, real'(info.req_ps) / 1000.0, info.repeats, real'(info.ack_ps) / 1000.0, real'(info.release_ps) / 1000.0,
                       real'(core_fall_ps) / 1000.0, real'(core_rise_ps) / 1000.0, real'(cfg_fall_ps) / 1000.0, real'(cfg_rise_ps) / 1000.0,
                       value, model.read(addr, 1)));
      end
    end
    ack_hold_max = 0;
    hold_through_cfg_reset = 0;
    reads_checked = 0;
  endtask

  // Accesses with reg_req early and the other fields settling up to the end of the input
  // budget, holding the last access until then. At the nominal clocks the phase of core_clk
  // to cfg_clk drifts by 1 ps every two cfg_clk cycles, so 10 us of accesses meet every phase.
  task automatic run_input_budget(real length_ns);
    bit [15:0] addr;
    bit [31:0] value;
    real       start_ns;
    int        accesses;
    if (!judge) power_up();
    reads_checked = 1;
    fields_late = 1;
    write_reg(16'h0004, 32'h0000_0123);
    write_reg(16'h0000, 32'h0000_0001);
    expect_reg(16'h0000, 1, "CTRL written after a write of THRESHOLD1");
    expect_reg(16'h0004, 32'h0000_0123, "THRESHOLD1");

    start_ns = $realtime;
    accesses = 0;
    while ($realtime - start_ns < length_ns) begin
      do addr = 16'($urandom_range(16'h002F, 16'h0002));
      while (!model.is_writable(addr));
      if (chance(50)) begin
        value = $urandom;
        if (addr == 16'h0002) value[6:0] = 7'($urandom_range(127, 2));
        write_reg(addr, value);
      end else begin
        read_reg(addr, value);
      end
      accesses++;
    end
    for (int a = 0; a < 16'h0030; a++) begin
      if (model.is_writable(16'(a))) expect_reg(16'(a), model.read(16'(a), 1), "register after accesses with late fields");
    end
    $display("sce_tb: %0d accesses with late fields over %0.0f ns", accesses, length_ns);
    fields_late = 0;
    reads_checked = 0;
  endtask

  // Resets around accesses, late fields, then the same with cfg_clk faster than core_clk
  task automatic run_register_port();
    power_up();
    handshake_sweep(1, 0, 30);
    handshake_sweep(0, 1, 30);
    handshake_sweep(1, 1, 30);
    run_input_budget(20000.0);

    set_clocks(2000, 909);
    power_up();
    fields_late = 1;
    handshake_sweep(1, 0, 24);
    handshake_sweep(0, 1, 24);
    handshake_sweep(1, 1, 24);
    fields_late = 0;
    run_input_budget(2000.0);
  endtask

  // CFG RESET AT THE REGISTER PORT
  // A cfg reset at an exact time, as close to an edge as 1 ps
  task automatic cfg_reset_at(longint fall_ps, real length_ns);
    if (fall_ps <= now_ps()) fail("bench: cfg reset time already passed");
    #(real'(fall_ps - now_ps()) / 1000.0);
    cfg_rst_n = 0;
    cfg_fall_ps = now_ps();
    #(length_ns);
    cfg_rst_n = 1;
    cfg_rise_ps = now_ps();
  endtask

  function automatic longint cfg_edge_ps();
    longint now;
    now = now_ps();
    return now - (now - cfg_phase_ps) % cfg_period_ps;
  endfunction

  // Edges that cover the return of the last access across both clocks
  function automatic int idle_edges();
    return 6 + int'(12 * core_period_ps / cfg_period_ps);
  endfunction

  task automatic wait_port_idle();
    while (reg_ack || !cfg_rst_n) @(posedge cfg_clk);
    repeat (idle_edges()) @(posedge cfg_clk);
  endtask

  // Register contents after a write, from the model, which is left as it was
  function automatic bit [31:0] stored_value(bit [15:0] addr, bit [31:0] data);
    bit [31:0] kept;
    bit [31:0] stored;
    kept = model.read(addr, 1);
    model.write(addr, data);
    stored = model.read(addr, 1);
    model.write(addr, kept);
    return stored;
  endfunction

  // Data that reads back as neither the present value nor zero
  function automatic bit [31:0] fresh_value(bit [15:0] addr);
    bit [31:0] value;
    do value = $urandom;
    while (stored_value(addr, value) == model.read(addr, 1) || stored_value(addr, value) == 0);
    return value;
  endfunction

  // Pins driven by a directed case, from the edge that has just passed
  task automatic raise_request(bit write, bit [15:0] addr, bit [31:0] data, real delay_ns);
    #(delay_ns);
    reg_is_write = write;
    reg_we = write;
    reg_addr = addr;
    reg_wdata = data;
    reg_req = 1;
  endtask

  task automatic lower_request();
    #(launch_delay_ns(0.04));
    reg_req = 0;
    reg_we = 1'($urandom);
    reg_addr = 16'($urandom);
    reg_wdata = $urandom;
  endtask

  // An access to THRESHOLD1 is acknowledged and cfg_rst_n falls just after, with reg_req still
  // high. The request is lowered just after edge j of the reset, counted from 0, and the next
  // access, to BLUR_COEF_HI[5], goes up as soon as reg_ack is seen low, inside the reset or
  // after it. A held read is followed by a write and a held write by a read, so that an
  // acknowledge of the held request shows in the next one's result. No acknowledge may
  // answer the held request, and the next access must be performed and acknowledged.
  task automatic held_request_sweep(int last_edge, bit held_write);
    bit [31:0] data;
    bit [31:0] value;
    int        waited;
    string     what;
    for (int j = 0; j <= last_edge; j++) begin
      what = $sformatf("BLUR_COEF_HI[5] after a %s of THRESHOLD1 held to edge %0d of a cfg reset", held_write ? "write" : "read", j);
      if (held_write) write_reg(16'h0025, fresh_value(16'h0025));
      data = fresh_value(held_write ? 16'h0004 : 16'h0025);
      while (reg_lock) @(posedge cfg_clk);
      reg_lock = 1;
      wait_port_idle();
      raise_request(held_write, 16'h0004, data, launch_delay_ns(0.04));
      waited = 0;
      do begin
        @(posedge cfg_clk);
        if (++waited > 4000) fail("no reg_ack for the access to THRESHOLD1");
      end while (!reg_ack);
      if (held_write) model.write(16'h0004, data);
      else if (reg_rdata != model.read(16'h0004, 1)) fail($sformatf("read of THRESHOLD1 returned %h, expected %h", reg_rdata, model.read(16'h0004, 1)));

      fork
        cfg_reset_at(now_ps() + $urandom_range(200, 1), cfg_reset_ns());
      join_none
      repeat (j + 1) @(posedge cfg_clk);
      lower_request();
      waited = 0;
      do begin
        @(posedge cfg_clk);
        if (++waited > 4000) fail("reg_ack does not fall after the request held through a cfg reset");
      end while (reg_ack);
      reg_free_ps = now_ps();
      reg_lock = 0;

      raise_in_reset = 1;
      if (held_write) begin
        read_reg(16'h0025, value);
        if (value != model.read(16'h0025, 1)) fail($sformatf("read of %s returned %h, expected %h", what, value, model.read(16'h0025, 1)));
      end else begin
        write_reg(16'h0025, data);
      end
      raise_in_reset = 0;
      expect_reg(16'h0025, model.read(16'h0025, 1), what);
      expect_reg(16'h0004, model.read(16'h0004, 1), $sformatf("THRESHOLD1 after it was held to edge %0d of a cfg reset", j));
    end
  endtask

  // A write of BLUR_COEF_LO[4] goes up just after an edge, and cfg_rst_n falls in the cycle
  // before the edge that first samples it (anywhere, from 1 ps after the edge to 1 ps before
  // the next), or in one of the two cycles after that edge. The host lowers reg_req at a random
  // edge of the reset or after it, reads the register back and then repeats the write. A
  // write first sampled in the reset is never performed, and one that an idle port sampled
  // before the reset is. In the last rounds the write goes up as soon as the last access
  // ends, so it may wait for the link and the read-back settles the model.
  task automatic first_edge_sweep();
    bit [15:0] addr;
    bit [31:0] data;
    bit [31:0] previous;
    bit [31:0] value;
    bit        idle;
    int        cycle;
    int        sampled;
    int        outcomes[3];
    longint    edge_ps;
    longint    fall_ps;
    real       raise_ns;
    string     what;
    addr = 16'h0020;
    outcomes = '{0, 0, 0};
    for (int round = 0; round < 52; round++) begin
      idle = round < 40;
      cycle = round < 24 ? 0 : (round < 32 ? 1 : (round < 40 ? 2 : round % 3));
      data = fresh_value(addr);
      previous = model.read(addr, 1);
      while (reg_lock) @(posedge cfg_clk);
      reg_lock = 1;
      if (idle) wait_port_idle();
      else if (now_ps() != reg_free_ps) @(posedge cfg_clk);

      // Round 0 is a fall 8 ps after the request, the others spread over the cycle
      edge_ps = now_ps();
      raise_ns = launch_delay_ns(0.04);
      if (round == 0) fall_ps = edge_ps + longint'(raise_ns * 1000.0) + 8;
      else if (round < 24) fall_ps = edge_ps + 1 + (cfg_period_ps - 2) * round / 23;
      else fall_ps = edge_ps + cycle * cfg_period_ps + $urandom_range(int'(cfg_period_ps) - 1, 1);
      fork
        cfg_reset_at(fall_ps, cfg_reset_ns());
      join_none
      raise_request(1, addr, data, raise_ns);

      // Edges that sample the request before the reset
      sampled = 0;
      forever begin
        @(posedge cfg_clk);
        if (!cfg_rst_n) break;
        if (reg_ack) fail("bench: write acknowledged before the cfg reset of its round");
        sampled++;
      end

      repeat ($urandom_range(10, 0)) @(posedge cfg_clk);
      lower_request();
      repeat ($urandom_range(3, 1)) @(posedge cfg_clk);
      while (reg_ack) @(posedge cfg_clk);
      reg_free_ps = now_ps();
      reg_lock = 0;

      // Read-back, then the write repeated
      what = $sformatf("write of %h to %h raised at %0.3f ns, cfg_rst_n low from %0.3f ns, sampled at %0d edges before the reset",
                       data, addr, real'(edge_ps) / 1000.0 + raise_ns, real'(fall_ps) / 1000.0, sampled);
      read_reg(addr, value);
      outcomes[sampled == 0 ? 0 : (idle ? 1 : 2)]++;
      if (sampled == 0) begin
        if (value != previous) fail($sformatf("%s: performed, reads %h, expected %h", what, value, previous));
      end else if (idle) begin
        model.write(addr, data);
        if (value != model.read(addr, 1)) fail($sformatf("%s: not performed, reads %h, expected %h", what, value, model.read(addr, 1)));
      end else begin
        if (value != previous && value != stored_value(addr, data)) begin
          fail($sformatf("%s: reads %h, expected %h or %h", what, value, previous, stored_value(addr, data)));
        end
        model.write(addr, value);
      end
      write_reg(addr, data);
      expect_reg(addr, model.read(addr, 1), "BLUR_COEF_LO[4] after the repeated write");
    end
    $display("sce_tb: writes met by a cfg reset at %0d ps cfg_clk: %0d first sampled in it, %0d sampled before it by an idle port, %0d behind the last access",
             cfg_period_ps, outcomes[0], outcomes[1], outcomes[2]);
  endtask

  // A read of BLUR_COEF_HI[0] after a write has left reg_rdata at zero, with cfg_rst_n falling
  // 1 ps before edge m of the read, swept from the first edge that samples the request to two
  // edges after the one that launches reg_ack in an undisturbed read. The host repeats the
  // read, which must return the register's value, and the monitor holds reg_rdata at zero
  // through the reset.
  task automatic last_edge_sweep();
    access_t info;
    int      launch;
    write_reg(16'h0011, fresh_value(16'h0011));
    wait_port_idle();
    reg_access(0, 16'h0011, 0, info);
    launch = int'(info.ack_edge - info.req_edge) - 1;
    if (info.result != model.read(16'h0011, 1)) fail($sformatf("read of BLUR_COEF_HI[0] returned %h, expected %h", info.result, model.read(16'h0011, 1)));
    $display("sce_tb: undisturbed read acknowledged from edge %0d after its request, %0d ps cfg_clk", launch, cfg_period_ps);

    // The edge that would acknowledge first, then the edges before it, then the two after
    for (int k = 0; k < launch + 2; k++) begin
      int m;
      m = k == 0 ? launch : (k < launch ? k : k + 1);
      write_reg(16'h0012, fresh_value(16'h0012));
      wait_port_idle();
      fork
        reg_access(0, 16'h0011, 0, info);
        begin
          @(posedge reg_req);
          cfg_reset_at(cfg_edge_ps() + m * cfg_period_ps - 1, cfg_reset_ns());
        end
      join
      if (info.result != model.read(16'h0011, 1)) begin
        fail($sformatf("read of BLUR_COEF_HI[0] with cfg_rst_n falling 1 ps before its edge %0d (%0d repeats) returned %h, expected %h",
                       m, info.repeats, info.result, model.read(16'h0011, 1)));
      end
    end
  endtask

  // Two cfg resets with cfg_rst_n high for gap edges between them. A read of THRESHOLD1 goes
  // up in the first reset once reg_req has been seen low there, so it is high at the first
  // edge of the second reset. The host holds it until just after edge j of the cycles after
  // the second reset, then raises a write of BLUR_COEF_HI[5] as soon as reg_ack is low. No
  // acknowledge may answer the read, and the write must be performed and acknowledged with zero.
  task automatic gap_reset_case(int gap, int j);
    bit [31:0] data;
    int        waited;
    data = fresh_value(16'h0025);
    while (reg_lock) @(posedge cfg_clk);
    reg_lock = 1;
    wait_port_idle();
    $display("sce_tb: cfg resets %0d edges apart from %0.3f ns, read lowered just after edge %0d that samples the second one's pin high", gap, $realtime, j + 1);
    fork
      cfg_reset_at(now_ps() + cfg_period_ps / 4, cfg_reset_ns());
    join_none
    repeat (2) @(posedge cfg_clk);
    raise_request(0, 16'h0004, 0, launch_delay_ns(0.04));
    while (!cfg_rst_n) @(posedge cfg_clk);
    fork
      cfg_reset_at(now_ps() + (gap - 1) * cfg_period_ps + cfg_period_ps / 2, cfg_reset_ns());
    join_none
    repeat (gap) @(posedge cfg_clk);
    while (!cfg_rst_n) @(posedge cfg_clk);
    repeat (j) @(posedge cfg_clk);
    lower_request();
    waited = 0;
    do begin
      @(posedge cfg_clk);
      if (++waited > 4000) fail("reg_ack does not fall after the read held through two cfg resets");
    end while (reg_ack);
    reg_free_ps = now_ps();
    reg_lock = 0;

    write_reg(16'h0025, data);
    expect_reg(16'h0025, model.read(16'h0025, 1), $sformatf("BLUR_COEF_HI[5] written after a read held through two cfg resets %0d edges apart", gap));
  endtask

  task automatic run_cfg_reset_gap();
    power_up();
    for (int gap = 1; gap <= 3; gap++) begin
      for (int j = 0; j <= 8; j++) gap_reset_case(gap, j);
    end
  endtask

  // Each set of cases at the nominal clocks and with cfg_clk faster than core_clk
  task automatic run_cfg_reset_port(bit held, bit first, bit last);
    power_up();
    if (held) begin
      held_request_sweep(11, 1);
      held_request_sweep(11, 0);
    end
    if (first) first_edge_sweep();
    if (last) last_edge_sweep();

    set_clocks(2000, 909);
    power_up();
    if (held) begin
      held_request_sweep(15, 1);
      held_request_sweep(15, 0);
    end
    if (first) first_edge_sweep();
    if (last) last_edge_sweep();
  endtask

  // CELL_SIZE WRITTEN WHILE BUSY
  // A chain of sub-frame pairs, replayed sub-frame n beside live sub-frame n + 1. Each new size
  // is written while both are in flight, then the base size is written back in the next pair.
  // A live sub-frame is sent only once the replayed one beside it has started, so that the
  // elastic buffer holds few samples and the splat unit counts about what the port has taken.
  task automatic wait_port_count(bit live, int index, int count);
    longint start;
    start = core_cycle;
    while (live ? !(model.swaps() == index && model.live_in_frame() && model.live_count >= count)
                : !(model.replay_index == index + 1 && model.replay_in_frame() && model.replay_count >= count)) begin
      @(posedge core_clk);
      if (core_cycle - start > 200000) fail($sformatf("%s sub-frame %0d does not reach sample %0d", live ? "live" : "replayed", index, count));
    end
  endtask

  task automatic write_cell_in_flight(int cell_w, int cell_h, int index);
    snapshot_t at_request;
    snapshot_t at_ack;
    at_request = snapshot();
    if (!(model.swaps() == index + 1 && model.live_count >= 200 && model.replay_index == index + 1 && model.replay_count >= 16)) begin
      fail($sformatf("bench: live sub-frame %0d at %0d and replayed sub-frame %0d at %0d for the CELL_SIZE write",
                     model.swaps(), model.live_count, model.replay_index - 1, model.replay_count));
    end
    write_reg(16'h0002, {17'd0, 7'(cell_h), 1'b0, 7'(cell_w)});
    at_ack = snapshot();
    if (at_ack.live_done != at_request.live_done || at_ack.replay_done != at_request.replay_done || at_ack.replay_index != at_request.replay_index) begin
      fail("bench: a sub-frame ended during the CELL_SIZE write");
    end
    $display("sce_tb: CELL_SIZE %0dx%0d written at live sample %0d of %0d and replayed sample %0d of %0d", cell_w, cell_h,
             at_request.live_count, at_ack.live_count, at_request.replay_count, at_ack.replay_count);
  endtask

  // 2x2 at live sample 1,034 and at replayed sample 1,195, 6x5 at replayed sample 536 and 5x4 come
  // first, then 5x3, 4x4, 4x7 and 8x3 in an order drawn from the seed, each at a sample between
  // 300 and 1,200 of either port.
  task automatic run_cell_writes(int count);
    int sizes[8][2];
    int on_live[8];
    int at[8];
    int size[2];
    int last[2];
    int pairs;
    int frame;
    sizes = '{'{2, 2}, '{2, 2}, '{6, 5}, '{5, 4}, '{5, 3}, '{4, 4}, '{4, 7}, '{8, 3}};
    on_live = '{1, 0, 0, -1, -1, -1, -1, -1};
    at = '{1034, 1195, 536, -1, -1, -1, -1, -1};
    for (int k = 4; k < 8; k++) begin
      int other;
      int swap[2];
      other = $urandom_range(7, 4);
      swap = sizes[k];
      sizes[k] = sizes[other];
      sizes[other] = swap;
    end
    power_up();
    start_core(4, 3, $urandom_range(9, 4));
    random_blur();
    live_valid_pct = 45;
    replay_valid_pct = 100;
    out_ready_pct = 95;
    push_sized(1, PAT_RANDOM, 4, 3);
    wait_layers_valid();

    // Each size is written in a pair at the base size, which is written back in the pair after
    last = '{4, 3};
    push_sized(0, PAT_RANDOM, 4, 3);
    push_sized(1, PAT_RANDOM, 4, 3);
    pairs = 0;
    for (int k = 0; k < 2 * count - 1; k++) begin
      bit live;
      int sample;
      if (k % 2 == 0) size = sizes[k / 2];
      else size = '{4, 3};
      frame = COLS * ROWS * last[0] * last[1];
      if (k % 2 == 0 && on_live[k / 2] >= 0) begin
        live = 1'(on_live[k / 2]);
        sample = at[k / 2];
      end else begin
        live = chance(50);
        sample = $urandom_range(frame / 2 < 1200 ? frame / 2 : 1200, 300);
      end
      wait_port_count(live, live ? pairs + 1 : pairs, sample);
      write_cell_in_flight(size[0], size[1], pairs);

      // Next pair at the new size, the replayed sub-frame right behind the one in flight
      push_sized(0, PAT_RANDOM, size[0], size[1]);
      wait_port_count(0, pairs + 1, 1);
      push_sized(1, PAT_RANDOM, size[0], size[1]);
      pairs++;
      last = size;
    end
    wait_sent(200000);
    if (model.swaps() != pairs + 2 || model.replay_done != pairs + 1) begin
      fail($sformatf("%0d swaps and %0d replayed sub-frames, expected %0d and %0d", model.swaps(), model.replay_done, pairs + 2, pairs + 1));
    end
    check_idle(16);
    expect_reg(16'h0002, {17'd0, 7'(last[1]), 1'b0, 7'(last[0])}, "CELL_SIZE after the writes in flight");
  endtask

endmodule
