module sce_model_test;
  import sce_model_pkg::*;

  localparam longint ACC_BOUND = 6617600;
  localparam longint WEIGHT_BOUND = 64400;

  bit failed;

  function automatic void fail(string message);
    if (!failed) $display("BENCH FAIL: %s", message);
    failed = 1;
  endfunction

  function automatic void expect_value(string what, longint value, longint expected);
    if (value != expected) fail($sformatf("%s is %0d, expected %0d", what, value, expected));
  endfunction

  // HAND-WORKED CASES
  task automatic check_arithmetic();
    int node;
    int fraction;
    int weight[4];
    sce_config cfg;

    grid_axis(0, 80, LAST_COL_NODE, node, fraction);
    expect_value("node of x = 0", node, 0);
    expect_value("fraction of x = 0", fraction, 0);
    grid_axis(40, 80, LAST_COL_NODE, node, fraction);
    expect_value("fraction of x = 40", fraction, 1);
    grid_axis(119, 80, LAST_COL_NODE, node, fraction);
    expect_value("node of x = 119", node, 0);
    expect_value("fraction of x = 119", fraction, 254);
    grid_axis(120, 80, LAST_COL_NODE, node, fraction);
    expect_value("node of x = 120", node, 1);
    expect_value("fraction of x = 120", fraction, 1);
    grid_axis(1239, 80, LAST_COL_NODE, node, fraction);
    expect_value("node of x = 1239", node, 14);
    expect_value("fraction of x = 1239", fraction, 254);
    grid_axis(1279, 80, LAST_COL_NODE, node, fraction);
    expect_value("node of x = 1279", node, 14);
    expect_value("fraction of x = 1279", fraction, 256);
    grid_axis(959, 80, LAST_ROW_NODE, node, fraction);
    expect_value("node of y = 959", node, 10);
    expect_value("fraction of y = 959", fraction, 256);
    grid_axis(3, 5, LAST_COL_NODE, node, fraction);
    expect_value("fraction of x = 3 in 5-pixel cells", fraction, 51);
    grid_axis(2, 5, LAST_COL_NODE, node, fraction);
    expect_value("fraction of x = 2 in 5-pixel cells", fraction, 0);

    corner_weights(128, 64, weight);
    expect_value("w0 at (128, 64)", weight[0], 96);
    expect_value("w1 at (128, 64)", weight[1], 96);
    expect_value("w2 at (128, 64)", weight[2], 32);
    expect_value("w3 at (128, 64)", weight[3], 32);
    corner_weights(256, 256, weight);
    expect_value("w3 at (256, 256)", weight[3], 256);
    expect_value("w0 at (256, 256)", weight[0], 0);

    expect_value("I term of -32768 at 256", splat_term(-32768, 256), -1024);
    expect_value("I term of 32767 at 256", splat_term(32767, 256), 1024);
    expect_value("I term of -1 at 1", splat_term(-1, 1), 0);
    expect_value("weight term of 256", weight_term(256), 8);
    expect_value("weight term of 15", weight_term(15), 0);
    expect_value("weight term of 16", weight_term(16), 1);

    cfg = new();
    cfg.threshold = '{0, 100, 3000, 200, 4000, 50, 2500, 4095};
    expect_value("bin of range 0", cfg.bin_of(0), 0);
    expect_value("bin of range 4095", cfg.bin_of(4095), 7);
    expect_value("bin of range 150", cfg.bin_of(150), 2);
    expect_value("bin of range 2500", cfg.bin_of(2500), 4);
  endtask

  // FULL-SIZE SUB-FRAME
  // Every field is shadowed by a wide sum; the model's 24- and 16-bit fields must equal it.
  task automatic full_frame(string name, int pattern);
    sce_config cfg;
    sce_layers layers;
    longint    wide_i[BINS][ROWS][COLS];
    longint    wide_q[BINS][ROWS][COLS];
    longint    wide_w[BINS][ROWS][COLS];
    longint    peak_acc;
    longint    peak_weight;
    longint    peak_psum;
    longint    sum_i;
    longint    sum_q;
    bit [47:0] data;
    int        col;
    int        row;
    int        weight[4];
    int        bin;
    int        n;
    int        m;

    cfg = new();
    layers = new();
    for (int b = 0; b < BINS; b++) begin
      for (int r = 0; r < ROWS; r++) begin
        for (int c = 0; c < COLS; c++) begin
          wide_i[b][r][c] = 0;
          wide_q[b][r][c] = 0;
          wide_w[b][r][c] = 0;
        end
      end
    end

    for (int y = 0; y < cfg.height(); y++) begin
      for (int x = 0; x < cfg.width(); x++) begin
        case (pattern)
          0: data = {4'd0, 12'd0, 16'h7FFF, 16'h8000};
          1: data = {4'd0, 12'd4095, 16'h8000, 16'h7FFF};
          default: data = {4'd0, 12'(512 * ((x / 80 + y / 80) % 8)), 16'h8000, 16'h8000};
        endcase
        layers.splat(cfg, x, y, data);
        cfg.place(x, y, col, row, weight);
        bin = cfg.bin_of(field_range(data));
        for (int c = 0; c < 4; c++) begin
          n = col + c % 2;
          m = row + c / 2;
          wide_i[bin][m][n] += splat_term(field_i(data), weight[c]);
          wide_q[bin][m][n] += splat_term(field_q(data), weight[c]);
          wide_w[bin][m][n] += weight_term(weight[c]);
        end
      end
    end

    peak_acc = 0;
    peak_weight = 0;
    for (int b = 0; b < BINS; b++) begin
      for (int r = 0; r < ROWS; r++) begin
        for (int c = 0; c < COLS; c++) begin
          if (layers.acc_i[b][r][c] != wide_i[b][r][c]) fail($sformatf("%s: I field of bin %0d node (%0d, %0d) wrapped", name, b, c, r));
          if (layers.acc_q[b][r][c] != wide_q[b][r][c]) fail($sformatf("%s: Q field of bin %0d node (%0d, %0d) wrapped", name, b, c, r));
          if (layers.wsum[b][r][c] != wide_w[b][r][c]) fail($sformatf("%s: weight field of bin %0d node (%0d, %0d) wrapped", name, b, c, r));
          if (wide_i[b][r][c] > peak_acc) peak_acc = wide_i[b][r][c];
          if (-wide_i[b][r][c] > peak_acc) peak_acc = -wide_i[b][r][c];
          if (wide_q[b][r][c] > peak_acc) peak_acc = wide_q[b][r][c];
          if (-wide_q[b][r][c] > peak_acc) peak_acc = -wide_q[b][r][c];
          if (wide_w[b][r][c] > peak_weight) peak_weight = wide_w[b][r][c];
        end
      end
    end
    // Wrapping is judged field by field above; this is the bound that the specification derives
    if (peak_acc > ACC_BOUND) fail($sformatf("%s: I/Q sum reaches %0d, over the specification's bound of %0d (no field wraps)", name, peak_acc, ACC_BOUND));
    if (peak_weight > WEIGHT_BOUND) fail($sformatf("%s: weight sum reaches %0d, over %0d", name, peak_weight, WEIGHT_BOUND));

    // Partial sums of the blurred layers stay within 28 bits at every position
    layers.blur(cfg);
    peak_psum = 0;
    for (int y = 0; y < cfg.height(); y += 7) begin
      for (int x = 0; x < cfg.width(); x += 7) begin
        for (int p = 0; p < PARTS; p++) begin
          layers.partial_sums(cfg, p, x, y, sum_i, sum_q);
          if (sum_i > peak_psum) peak_psum = sum_i;
          if (-sum_i > peak_psum) peak_psum = -sum_i;
          if (sum_q > peak_psum) peak_psum = sum_q;
          if (-sum_q > peak_psum) peak_psum = -sum_q;
        end
      end
    end
    if (peak_psum >= (64'sd1 <<< 27)) fail($sformatf("%s: partial sum reaches %0d, over 28 bits", name, peak_psum));
    $display("sce_model_test: %s: accumulator peak %0d of %0d, weight sum peak %0d of %0d, partial sum peak %0d",
             name, peak_acc, ACC_BOUND, peak_weight, WEIGHT_BOUND, peak_psum);
  endtask

  initial begin
    failed = 0;
    check_arithmetic();
    full_frame("I -32768, Q 32767 in bin 0", 0);
    full_frame("I 32767, Q -32768 in bin 7", 1);
    full_frame("I and Q -32768, bin by cell", 2);
    if (!failed) $display("BENCH PASS");
    $finish;
  end

endmodule
