// Replay stream front end, credits and slice request generation.
module sce_replay
  import sce_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           scan_en,

  // STREAM
  input  logic                           replay_tvalid,
  input  logic [31:0]                    replay_tdata,     // I and Q
  input  logic                           replay_tuser,
  input  logic                           replay_tlast,
  input  logic                           port_ready,       // replay_tready as driven at the port
  output logic                           ready_q,

  // CONTROL
  input  logic                           accept_enable,    // CTRL.ENABLE, bank clear done, no bank read
  input  logic                           close,            // close the port before the first swap
  input  logic                           reopen,           // buffer swap
  input  logic                           output_taken,     // a sample left the output register
  input  logic                           slice_return,     // partial sums registered in the top
  output logic                           open,
  output logic                           in_progress,
  output logic                           busy,             // sub-frame in progress or slices in flight
  output logic                           drained,          // every credit back

  // CONFIGURATION
  input  logic [22:0]                    x_recip,
  input  logic [7:0]                     x_wrap,
  input  logic [8:0]                     x_start,
  input  logic [CELL_BITS-1:0]           x_last,
  input  logic [22:0]                    y_recip,
  input  logic [7:0]                     y_wrap,
  input  logic [8:0]                     y_start,
  input  logic [CELL_BITS-1:0]           y_last,

  // SAMPLE AND SLICE REQUEST
  output logic                           sample_valid,
  output logic [33:0]                    sample_data,      // {tlast, tuser, Q, I}
  output logic                           slice_issue,
  output logic [NODE_BITS-1:0]           slice_x,
  output logic [NODE_BITS-1:0]           slice_y,
  output logic [4*WEIGHT_BITS-1:0]       slice_weight
);

  localparam logic [4:0] CREDITS = 5'(OUTQ_DEPTH);

  logic                   input_valid;
  logic [33:0]            input_data;
  logic                   input_clk;
  logic                   synced;
  logic                   moved;
  logic                   counted;
  logic                   advance;
  logic                   open_next;
  logic                   in_progress_next;
  logic [4:0]             credits;
  logic [4:0]             credits_next;
  logic [3:0]             inflight;
  logic                   spacing_ok;
  logic                   ready_next;
  logic [NODE_BITS-1:0]   x_node;
  logic [7:0]             x_rem;
  logic                   x_negative;
  logic                   x_saturated;
  logic [NODE_BITS-1:0]   y_node;
  logic [7:0]             y_rem;
  logic                   y_negative;
  logic                   y_saturated;
  logic [22:0]            frame_x_recip;
  logic [22:0]            frame_y_recip;
  logic                   origin;
  logic                   last;
  logic                   product_valid;
  logic                   product_clk;
  logic [NODE_BITS-1:0]   product_x;
  logic [NODE_BITS-1:0]   product_y;
  logic                   weight_clk;

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= replay_tvalid & port_ready;
    end
  end

  sce_clock_gate u_input_gate (
    .clk       (clk),
    .enable    (ready_q),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data <= {replay_tlast, replay_tuser, replay_tdata};
  end

  // SUB-FRAME
  // Before the first tuser after a reset a sample is passed with zero weights
  // and is not counted.
  assign counted = synced || input_data[32];

  assign advance = input_valid && counted;

  // A sub-frame is in progress while the position is away from (0, 0).
  assign in_progress = !origin;

  assign in_progress_next = advance ? !last : in_progress;

  // The port closes after the last sample of a sub-frame and opens at a swap.
  always_comb begin
    open_next = open;
    if (reopen) begin
      open_next = 1'b1;
    end else if (close || (advance && last)) begin
      open_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      synced <= 1'b0;
      open <= 1'b1;
      moved <= 1'b0;
    end else begin
      moved <= advance;
      if (advance) begin
        synced <= 1'b1;
      end
      open <= open_next;
    end
  end

  sce_coord u_coord (
    .clk           (clk),
    .reset         (reset),
    .advance       (advance),
    .x_recip       (x_recip),
    .x_wrap        (x_wrap),
    .x_start       (x_start),
    .x_last        (x_last),
    .y_recip       (y_recip),
    .y_wrap        (y_wrap),
    .y_start       (y_start),
    .y_last        (y_last),
    .frame_x_recip (frame_x_recip),
    .frame_y_recip (frame_y_recip),
    .x_node        (x_node),
    .x_rem         (x_rem),
    .x_negative    (x_negative),
    .x_saturated   (x_saturated),
    .y_node        (y_node),
    .y_rem         (y_rem),
    .y_negative    (y_negative),
    .y_saturated   (y_saturated),
    .origin        (origin),
    .last          (last)
  );

  // CREDITS
  // One credit for each place of the output queue, taken at the input
  // register and given back when a sample leaves the output register.
  assign credits_next = credits - 5'(input_valid) + 5'(output_taken);

  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= CREDITS;
      inflight <= '0;
    end else begin
      credits <= credits_next;
      inflight <= inflight + 4'(input_valid) - 4'(slice_return);
    end
  end

  // READY
  // tready is high for one cycle in SLICE_CYCLES at most, so the cycle in
  // which a sample may be taken never needs the tvalid pin.
  if (SLICE_CYCLES > 2) begin : g_spacing
    logic [SLICE_CYCLES-3:0] history;

    always_ff @(posedge clk) begin
      if (reset) begin
        history <= '0;
      end else begin
        history <= (SLICE_CYCLES-2)'({history, ready_q});
      end
    end

    assign spacing_ok = !ready_q && (history == '0);
  end else begin : g_spacing
    assign spacing_ok = !ready_q;
  end

  assign ready_next = accept_enable && (open_next || in_progress_next) && (credits_next != 5'd0) && spacing_ok;

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  // PRODUCT STAGE
  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid <= 1'b0;
      slice_issue <= 1'b0;
    end else begin
      product_valid <= input_valid;
      slice_issue <= product_valid;
    end
  end

  sce_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (input_valid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_x <= x_node;
    product_y <= y_node;
  end

  // WEIGHT STAGE
  sce_weights u_weights (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .refresh       (moved),
    .load_product  (input_valid),
    .load_weight   (product_valid),
    .zero          (!counted),
    .x_rem         (x_rem),
    .x_negative    (x_negative),
    .x_saturated   (x_saturated),
    .x_recip       (frame_x_recip),
    .y_rem         (y_rem),
    .y_negative    (y_negative),
    .y_saturated   (y_saturated),
    .y_recip       (frame_y_recip),
    .weight        (slice_weight)
  );

  sce_clock_gate u_weight_gate (
    .clk       (clk),
    .enable    (product_valid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    slice_x <= product_x;
    slice_y <= product_y;
  end

  // STATUS
  assign busy = in_progress || input_valid || (inflight != 4'd0);

  assign drained = (credits == CREDITS) && !input_valid;

  assign sample_valid = input_valid;

  assign sample_data = input_data;

endmodule
