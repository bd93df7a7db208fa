module sce_fsbus_check (
  input  logic         fab_clk,
  input  logic         fab_rst_n,
  input  logic         judge,          // outputs are judged once the first reset has acted
  input  logic         toggle,         // every bit toggles each cycle instead of random words
  input  logic         bypass,         // test_mode: the reset synchroniser passes its pin straight through
  input  logic         window,         // power window of the workload run
  output logic [255:0] in_data,
  output logic [15:0]  in_ctrl,
  input  logic [255:0] out_data,
  input  logic [15:0]  out_ctrl
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int DEPTH = 16;

  typedef enum int {
    CTRL_PASS,     // control bits must pass
    CTRL_ZERO,     // dropped by a reset
    CTRL_EITHER    // presented just before a reset fell: passed or dropped
  } ctrl_rule_t;

  logic [255:0] sent_data [DEPTH];
  logic [15:0]  sent_ctrl [DEPTH];
  ctrl_rule_t   rule [DEPTH];
  bit           data_judged [DEPTH];

  longint edge_count = 0;
  int     since_release = 0;
  bit     was_low = 0;
  longint words_checked = 0;
  longint ctrl_passed = 0;
  longint ctrl_dropped = 0;

  initial begin
    in_data = 0;
    in_ctrl = 0;
    edge_count = 0;
    since_release = 0;
    was_low = 0;
    words_checked = 0;
    ctrl_passed = 0;
    ctrl_dropped = 0;
    for (int k = 0; k < DEPTH; k++) begin
      sent_data[k] = 0;
      sent_ctrl[k] = 0;
      rule[k] = CTRL_ZERO;
      data_judged[k] = 0;
    end
  end

  function automatic logic [255:0] random_word();
    logic [255:0] word;
    for (int k = 0; k < 8; k++) word[32 * k +: 32] = $urandom;
    return word;
  endfunction

  // DRIVER
  always @(negedge fab_clk) begin
    if (toggle && in_ctrl != 0) begin
      in_data <= ~in_data;
      in_ctrl <= ~in_ctrl;
    end else begin
      in_data <= random_word();
      in_ctrl <= 16'($urandom_range(1, 16'hFFFE));
    end
  end

  // POWER WINDOW
  longint       window_cycles = 0;
  longint       window_toggled = 0;
  logic [271:0] last_word = 0;

  always @(posedge fab_clk) begin
    if (window) begin
      window_cycles++;
      if (({in_ctrl, in_data} ^ last_word) == '1) window_toggled++;
    end
    last_word <= {in_ctrl, in_data};
  end

  function automatic void fail(string message);
    $display("BENCH FAIL: frame-store bus: %s at %0.3f ns", message, $realtime);
    $finish;
  endfunction

  // CHECKER
  // A word presented at edge n is seen by a receiver at edge n + 4.
  always @(posedge fab_clk) begin
    int slot;
    int back;
    int dropped;
    edge_count++;
    slot = int'(edge_count % DEPTH);

    if (!fab_rst_n) begin
      if (!was_low) begin
        for (int k = 1; k <= 4; k++) begin
          back = int'((edge_count - k) % DEPTH);
          if (rule[back] == CTRL_PASS) rule[back] = CTRL_EITHER;
          data_judged[back] = 0;
        end
      end
      was_low = 1;
      since_release = 0;
      rule[slot] = CTRL_ZERO;
    end else begin
      // Four words are dropped after the release, two fewer when test_mode removes the
      // synchroniser's two release stages
      dropped = bypass ? 2 : 4;
      was_low = 0;
      since_release++;
      rule[slot] = since_release <= dropped ? CTRL_ZERO : CTRL_PASS;
    end
    sent_data[slot] = in_data;
    sent_ctrl[slot] = in_ctrl;
    data_judged[slot] = fab_rst_n && since_release > 4 && edge_count > 4;

    if (judge && edge_count > 4) begin
      back = int'((edge_count - 4) % DEPTH);
      if (data_judged[back] && out_data !== sent_data[back]) begin
        fail($sformatf("data of the word presented at edge %0d is %h, expected %h", edge_count - 4, out_data, sent_data[back]));
      end
      case (rule[back])
        CTRL_PASS: begin
          if (out_ctrl !== sent_ctrl[back]) fail($sformatf("control %h, expected %h", out_ctrl, sent_ctrl[back]));
          ctrl_passed++;
        end
        CTRL_ZERO: begin
          if (out_ctrl !== 16'd0) fail($sformatf("control %h of a word dropped by fab_rst_n", out_ctrl));
          ctrl_dropped++;
        end
        default: begin
          if (out_ctrl !== 16'd0 && out_ctrl !== sent_ctrl[back]) fail($sformatf("control %h before a reset, expected %h or zero", out_ctrl, sent_ctrl[back]));
        end
      endcase
      words_checked++;
    end
  end

endmodule
