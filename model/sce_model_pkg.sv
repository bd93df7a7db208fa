package sce_model_pkg;

  localparam int COLS = 16;
  localparam int ROWS = 12;
  localparam int BINS = 8;
  localparam int PARTS = 4;
  localparam int LAST_COL_NODE = 14;
  localparam int LAST_ROW_NODE = 10;

  localparam longint ACC_MAX = (64'sd1 <<< 23) - 1;
  localparam longint ACC_MIN = -(64'sd1 <<< 23);

  typedef struct {
    bit [31:0] data;
    bit        user;
    bit        last;
  } sce_output_t;

  // RESULT CODES OF A REPLAYED SAMPLE
  typedef enum int {
    PAIR_OK,
    PAIR_AMBIGUOUS,    // first replayed sub-frame started between live end and a seen LAYERS_VALID
    PAIR_NO_LAYERS     // a replayed sub-frame needs layers that no live sub-frame has made yet
  } sce_pair_t;

  // FIELD ARITHMETIC
  function automatic int wrap24(longint value);
    bit [23:0] field;
    field = value[23:0];
    return int'(signed'({{8{field[23]}}, field}));
  endfunction

  function automatic int wrap16(longint value);
    return int'({16'd0, value[15:0]});
  endfunction

  function automatic longint sat24(longint value);
    if (value > ACC_MAX) return ACC_MAX;
    if (value < ACC_MIN) return ACC_MIN;
    return value;
  endfunction

  function automatic int sat16(longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return int'(value);
  endfunction

  function automatic int field_i(bit [47:0] data);
    return int'(signed'(data[15:0]));
  endfunction

  function automatic int field_q(bit [47:0] data);
    return int'(signed'(data[31:16]));
  endfunction

  function automatic int field_range(bit [47:0] data);
    return int'(data[43:32]);
  endfunction

  // GRID POSITION
  // Column and row follow the same rule with their own cell size and last node.
  function automatic void grid_axis(input int position, input int cell_size, input int last_node,
                                    output int node, output int fraction);
    int t;
    int remainder;
    t = 2 * position + 1 - cell_size;
    if (t < 0) begin
      node = 0;
      fraction = 0;
    end else begin
      node = t / (2 * cell_size);
      remainder = t % (2 * cell_size);
      if (node > last_node) begin
        node = last_node;
        fraction = 256;
      end else begin
        fraction = (remainder * 128) / cell_size;
      end
    end
  endfunction

  function automatic void corner_weights(input int fx, input int fy, output int weight[4]);
    int ax[2];
    int ay[2];
    ax[0] = 256 - fx;
    ax[1] = fx;
    ay[0] = 256 - fy;
    ay[1] = fy;
    for (int c = 0; c < 4; c++) begin
      weight[c] = (ax[c % 2] * ay[c / 2] + 128) >> 8;
    end
  endfunction

  function automatic int splat_term(int value, int weight);
    longint product;
    product = longint'(value) * weight + 4096;
    return int'(product >>> 13);
  endfunction

  function automatic int weight_term(int weight);
    return (weight + 16) >> 5;
  endfunction

  // REGISTER FILE
  class sce_config;
    bit       enable;
    int       cell_w;
    int       cell_h;
    int       est_shift;
    int       threshold[8];    // index 1 to 7
    int       coef[BINS][4];
    int       blur_shift[BINS];

    function new();
      reset();
    endfunction

    function void reset();
      enable = 0;
      cell_w = 80;
      cell_h = 80;
      est_shift = 8;
      threshold[0] = 0;
      for (int k = 1; k <= 7; k++) threshold[k] = 512 * k;
      for (int b = 0; b < BINS; b++) begin
        coef[b][0] = 1638;
        coef[b][1] = 989;
        coef[b][2] = 222;
        coef[b][3] = 18;
        blur_shift[b] = 12;
      end
    endfunction

    function int width();
      return COLS * cell_w;
    endfunction

    function int height();
      return ROWS * cell_h;
    endfunction

    function int frame_samples();
      return width() * height();
    endfunction

    function int bin_of(int range);
      int bin;
      bin = 0;
      for (int k = 1; k <= 7; k++) begin
        if (range >= threshold[k]) bin++;
      end
      return bin;
    endfunction

    // Position, nodes and weights of sample (x, y)
    function void place(input int x, input int y, output int col, output int row, output int weight[4]);
      int fx;
      int fy;
      grid_axis(x, cell_w, LAST_COL_NODE, col, fx);
      grid_axis(y, cell_h, LAST_ROW_NODE, row, fy);
      corner_weights(fx, fy, weight);
    endfunction

    function sce_config copy();
      sce_config other;
      other = new();
      other.enable = enable;
      other.cell_w = cell_w;
      other.cell_h = cell_h;
      other.est_shift = est_shift;
      other.threshold = threshold;
      other.coef = coef;
      other.blur_shift = blur_shift;
      return other;
    endfunction
  endclass

  // ONE SET OF EIGHT LAYERS
  class sce_layers;
    int          acc_i[BINS][ROWS][COLS];
    int          acc_q[BINS][ROWS][COLS];
    int          wsum[BINS][ROWS][COLS];
    bit   [31:0] weight_total[BINS];

    function new();
      clear();
    endfunction

    function void clear();
      for (int b = 0; b < BINS; b++) begin
        weight_total[b] = 0;
        for (int m = 0; m < ROWS; m++) begin
          for (int n = 0; n < COLS; n++) begin
            acc_i[b][m][n] = 0;
            acc_q[b][m][n] = 0;
            wsum[b][m][n] = 0;
          end
        end
      end
    endfunction

    function sce_layers copy();
      sce_layers other;
      other = new();
      other.acc_i = acc_i;
      other.acc_q = acc_q;
      other.wsum = wsum;
      other.weight_total = weight_total;
      return other;
    endfunction

    // Live sample at (x, y); each field wraps at its width
    function void splat(sce_config cfg, int x, int y, bit [47:0] data);
      int col;
      int row;
      int weight[4];
      int bin;
      int n;
      int m;
      if (data[44]) return;
      cfg.place(x, y, col, row, weight);
      bin = cfg.bin_of(field_range(data));
      for (int c = 0; c < 4; c++) begin
        n = col + c % 2;
        m = row + c / 2;
        acc_i[bin][m][n] = wrap24(longint'(acc_i[bin][m][n]) + splat_term(field_i(data), weight[c]));
        acc_q[bin][m][n] = wrap24(longint'(acc_q[bin][m][n]) + splat_term(field_q(data), weight[c]));
        wsum[bin][m][n] = wrap16(longint'(wsum[bin][m][n]) + weight_term(weight[c]));
      end
    endfunction

    // Blur in place: rows, then columns; weight totals from the unblurred weight fields
    function void blur(sce_config cfg);
      for (int b = 0; b < BINS; b++) begin
        weight_total[b] = 0;
        for (int m = 0; m < ROWS; m++) begin
          for (int n = 0; n < COLS; n++) begin
            weight_total[b] += wsum[b][m][n];
          end
        end
        blur_field(cfg, b, acc_i[b]);
        blur_field(cfg, b, acc_q[b]);
      end
    endfunction

    static function void blur_field(sce_config cfg, int b, ref int field[ROWS][COLS]);
      int line[COLS];
      longint sum;
      int k;
      for (int m = 0; m < ROWS; m++) begin
        for (int n = 0; n < COLS; n++) line[n] = field[m][n];
        for (int n = 0; n < COLS; n++) begin
          sum = 0;
          for (int t = -3; t <= 3; t++) begin
            k = n + t;
            if (k >= 0 && k < COLS) sum += longint'(cfg.coef[b][t < 0 ? -t : t]) * line[k];
          end
          field[m][n] = int'(sat24(sum >>> cfg.blur_shift[b]));
        end
      end
      for (int n = 0; n < COLS; n++) begin
        for (int m = 0; m < ROWS; m++) line[m] = field[m][n];
        for (int m = 0; m < ROWS; m++) begin
          sum = 0;
          for (int t = -3; t <= 3; t++) begin
            k = m + t;
            if (k >= 0 && k < ROWS) sum += longint'(cfg.coef[b][t < 0 ? -t : t]) * line[k];
          end
          field[m][n] = int'(sat24(sum >>> cfg.blur_shift[b]));
        end
      end
    endfunction

    function bit [63:0] word(int bin, int row, int col);
      return {wsum[bin][row][col][15:0], acc_q[bin][row][col][23:0], acc_i[bin][row][col][23:0]};
    endfunction

    // Partial sums of partition p, then the corrected sample
    function void partial_sums(sce_config cfg, int p, int x, int y, output longint sum_i, output longint sum_q);
      int col;
      int row;
      int weight[4];
      int bin;
      cfg.place(x, y, col, row, weight);
      sum_i = 0;
      sum_q = 0;
      for (int l = 0; l < 2; l++) begin
        bin = 2 * p + l;
        for (int c = 0; c < 4; c++) begin
          sum_i += longint'(acc_i[bin][row + c / 2][col + c % 2]) * weight[c];
          sum_q += longint'(acc_q[bin][row + c / 2][col + c % 2]) * weight[c];
        end
      end
      sum_i = sum_i >>> 8;
      sum_q = sum_q >>> 8;
    endfunction

    function bit [31:0] correct(sce_config cfg, int x, int y, bit [47:0] data);
      longint part_i;
      longint part_q;
      longint total_i;
      longint total_q;
      int out_i;
      int out_q;
      total_i = 0;
      total_q = 0;
      for (int p = 0; p < PARTS; p++) begin
        partial_sums(cfg, p, x, y, part_i, part_q);
        total_i += part_i;
        total_q += part_q;
      end
      out_i = sat16(longint'(field_i(data)) - (total_i >>> cfg.est_shift));
      out_q = sat16(longint'(field_q(data)) - (total_q >>> cfg.est_shift));
      return {out_q[15:0], out_i[15:0]};
    endfunction
  endclass

  // SUB-FRAME SEQUENCE AND REGISTER MAP
  // Fed with every accepted sample and acknowledged write; answers what the ports must show.
  class sce_model;
    sce_config  cfg;
    sce_layers  splat_layers;
    sce_layers  done[$];          // blurred layers of each completed live sub-frame since reset

    bit         live_counting;
    int         live_count;
    int         replay_index;     // replayed sub-frames started since reset
    bit         replay_counting;
    int         replay_count;
    int         replay_done;      // replayed sub-frames completed since reset
    int         replay_offset;    // 1 when the first replayed sub-frame ran before the first swap
    bit         layers_seen;      // LAYERS_VALID has been read as 1 since reset
    int         replay_layer;     // layer set of the replayed sub-frame in progress, -1 for none

    function new();
      cfg = new();
      splat_layers = new();
      core_reset();
    endfunction

    function void core_reset();
      cfg.reset();
      splat_layers.clear();
      done.delete();
      live_counting = 0;
      live_count = 0;
      replay_index = 0;
      replay_counting = 0;
      replay_count = 0;
      replay_done = 0;
      replay_offset = -1;
      layers_seen = 0;
      replay_layer = -1;
    endfunction

    function void note_layers_valid();
      layers_seen = 1;
    endfunction

    function int swaps();
      return done.size();
    endfunction

    function bit live_in_frame();
      return live_counting && live_count != 0;
    endfunction

    function bit replay_in_frame();
      return replay_counting && replay_count != 0;
    endfunction

    // REGISTERS
    function void write(bit [15:0] addr, bit [31:0] data);
      int b;
      if (addr == 16'h0000) begin
        cfg.enable = data[0];
      end else if (addr == 16'h0002) begin
        cfg.cell_w = data[6:0] < 2 ? 2 : int'(data[6:0]);
        cfg.cell_h = data[14:8] < 2 ? 2 : int'(data[14:8]);
      end else if (addr == 16'h0003) begin
        cfg.est_shift = int'(data[4:0]);
      end else if (addr >= 16'h0004 && addr <= 16'h000A) begin
        cfg.threshold[addr - 16'h0003] = int'(data[11:0]);
      end else if (addr >= 16'h0010 && addr <= 16'h002F) begin
        b = (addr - 16'h0010) / 4;
        case (addr[1:0])
          2'd0: begin
            cfg.coef[b][0] = int'(data[11:0]);
            cfg.coef[b][1] = int'(data[27:16]);
          end
          2'd1: begin
            cfg.coef[b][2] = int'(data[11:0]);
            cfg.coef[b][3] = int'(data[27:16]);
          end
          2'd2: cfg.blur_shift[b] = int'(data[3:0]);
          default: ;
        endcase
      end
    endfunction

    function bit is_mapped(bit [15:0] addr);
      if (addr <= 16'h000A) return 1;
      if (addr >= 16'h0010 && addr <= 16'h002F) return addr[1:0] != 2'd3;
      if (addr >= 16'h0030 && addr <= 16'h0037) return 1;
      return addr >= 16'h2000 && addr <= 16'h3FFF;
    endfunction

    function bit is_writable(bit [15:0] addr);
      return is_mapped(addr) && addr != 16'h0001 && addr < 16'h0030;
    endfunction

    // Expected read of any index but STATUS; bank and weight totals are valid only while idle
    function bit [31:0] read(bit [15:0] addr, bit idle);
      int b;
      if (addr == 16'h0000) return {31'd0, cfg.enable};
      if (addr == 16'h0002) return {17'd0, cfg.cell_h[6:0], 1'b0, cfg.cell_w[6:0]};
      if (addr == 16'h0003) return {27'd0, cfg.est_shift[4:0]};
      if (addr >= 16'h0004 && addr <= 16'h000A) return {20'd0, cfg.threshold[addr - 16'h0003][11:0]};
      if (addr >= 16'h0010 && addr <= 16'h002F) begin
        b = (addr - 16'h0010) / 4;
        case (addr[1:0])
          2'd0: return {4'd0, cfg.coef[b][1][11:0], 4'd0, cfg.coef[b][0][11:0]};
          2'd1: return {4'd0, cfg.coef[b][3][11:0], 4'd0, cfg.coef[b][2][11:0]};
          2'd2: return {28'd0, cfg.blur_shift[b][3:0]};
          default: return 0;
        endcase
      end
      if (addr >= 16'h0030 && addr <= 16'h0037) begin
        if (done.size() == 0) return 0;
        return done[done.size() - 1].weight_total[addr - 16'h0030];
      end
      if (addr >= 16'h2000 && addr <= 16'h3FFF) begin
        if (!idle) return 0;
        return bank_half(addr[12:0]);
      end
      return 0;
    endfunction

    // Bank words as they stand while idle: the splat buffer is clear and the slice buffer holds the last layers
    function bit [31:0] bank_half(bit [12:0] index);
      int partition;
      int buffer;
      int parity;
      int address;
      int bin;
      int col;
      int row;
      bit [63:0] word;
      partition = index[12:11];
      buffer = index[10];
      parity = index[9:8];
      address = index[7:1];
      word = 0;
      if (address < 96 && done.size() != 0 && buffer != done.size() % 2) begin
        bin = 2 * partition + address / 48;
        col = 2 * (address % 8) + parity % 2;
        row = 2 * ((address % 48) / 8) + parity / 2;
        word = done[done.size() - 1].word(bin, row, col);
      end
      return index[0] ? word[63:32] : word[31:0];
    endfunction

    // STATUS expected while idle; mask clears bits that the specification leaves open here
    function void idle_status(output bit [5:0] value, output bit [5:0] mask);
      bit open;
      if (swaps() == 0) begin
        open = replay_done == 0;
      end else begin
        open = replay_done - (replay_offset < 0 ? 0 : replay_offset) < swaps();
      end
      value = {1'b0, open, 1'b0, bit'(swaps() % 2), swaps() != 0, 1'b1};
      mask = 6'h3F;
      if (swaps() == 0 && replay_done != 0) mask[4] = 0;
    endfunction

    // LIVE PORT
    function void live_accept(bit [47:0] data, bit user);
      if (!live_counting) begin
        if (!user) return;
        live_counting = 1;
        live_count = 0;
      end
      splat_layers.splat(cfg, live_count % cfg.width(), live_count / cfg.width(), data);
      live_count++;
      if (live_count == cfg.frame_samples()) begin
        splat_layers.blur(cfg);
        done.push_back(splat_layers);
        splat_layers = new();
        live_count = 0;
      end
    endfunction

    // REPLAY PORT
    function sce_pair_t replay_accept(bit [47:0] data, bit user, bit last, output sce_output_t expected);
      int layer;
      expected.user = user;
      expected.last = last;
      expected.data = data[31:0];
      if (!replay_counting) begin
        if (!user) return PAIR_OK;
        replay_counting = 1;
        replay_count = 0;
      end
      if (replay_count == 0) begin
        if (replay_offset < 0) begin
          if (done.size() == 0 && !layers_seen) replay_offset = 1;
          else if (layers_seen) replay_offset = 0;
          else return PAIR_AMBIGUOUS;
        end
        layer = replay_index - replay_offset;
        if (layer >= done.size()) return PAIR_NO_LAYERS;
        replay_layer = layer;
        replay_index++;
      end
      if (replay_layer >= 0) begin
        expected.data = done[replay_layer].correct(cfg, replay_count % cfg.width(), replay_count / cfg.width(), data);
      end
      replay_count++;
      if (replay_count == cfg.frame_samples()) begin
        replay_count = 0;
        replay_done++;
      end
      return PAIR_OK;
    endfunction
  endclass

endpackage
