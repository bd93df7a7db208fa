// Live stream front end and splat request generation.
module sce_live
  import sce_pkg::*;
(
  input  logic                           clk,
  input  logic                           reset,
  input  logic                           scan_en,

  // STREAM
  input  logic                           live_tvalid,
  input  logic [47:0]                    live_tdata,
  input  logic                           live_tuser,
  input  logic                           live_tlast,
  input  logic                           port_ready,      // live_tready as driven at the port
  output logic                           ready_q,

  // CONTROL
  input  logic                           accept_enable,   // CTRL.ENABLE, bank clear done, no bank read
  input  logic                           run,             // the sequencer lets splats go
  input  logic                           restart,         // the next live sub-frame may start
  output logic                           frame_done,      // last sample of the sub-frame taken
  output logic                           in_progress,
  output logic                           pipe_empty,      // no splat between the buffer and the spines
  output logic                           empty,           // buffer and pipeline empty

  // CONFIGURATION
  input  logic [6:0][RANGE_BITS-1:0]     threshold,
  input  logic [22:0]                    x_recip,
  input  logic [7:0]                     x_wrap,
  input  logic [8:0]                     x_start,
  input  logic [CELL_BITS-1:0]           x_last,
  input  logic [22:0]                    y_recip,
  input  logic [7:0]                     y_wrap,
  input  logic [8:0]                     y_start,
  input  logic [CELL_BITS-1:0]           y_last,

  // SPLAT REQUEST
  output logic                           splat_issue,
  output logic [2:0]                     splat_bin,       // global bin 0 to 7
  output logic [NODE_BITS-1:0]           splat_x,
  output logic [NODE_BITS-1:0]           splat_y,
  output logic [4*WEIGHT_BITS-1:0]       splat_weight,
  output logic [15:0]                    splat_i,
  output logic [15:0]                    splat_q
);

  logic                   input_valid;
  logic [49:0]            input_data;
  logic                   input_clk;
  logic [10:0]            held;
  logic                   ready_next;
  logic                   slot_phase;
  logic                   read_enable;
  logic                   read_pending;
  logic                   read_valid;
  logic [49:0]            read_data;
  logic                   drained;
  logic                   synced;
  logic                   moved;
  logic                   counted;
  logic                   take_splat;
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
  logic [6:0]             above;
  logic                   product_valid;
  logic                   product_clk;
  logic [15:0]            product_i;
  logic [15:0]            product_q;
  logic [6:0]             product_above;
  logic [NODE_BITS-1:0]   product_x;
  logic [NODE_BITS-1:0]   product_y;
  logic                   weight_clk;
  logic [2:0]             bin;

  // INPUT REGISTER
  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= live_tvalid & port_ready;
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
    input_data <= {live_tlast, live_tuser, live_tdata};
  end

  // READY
  // The count covers the entry in the input register and one more that may
  // be taken in this cycle, so the 1,024 entries are never exceeded.
  assign ready_next = accept_enable && ((held + 11'(input_valid) + 11'(ready_q)) < 11'(EBUF_ENTRIES));

  always_ff @(posedge clk) begin
    if (reset) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  // ELASTIC BUFFER
  // Reads start on one phase of a two-cycle slot.  With one read still at
  // the SRAM, the position counter is one sample behind, so no read starts
  // when that sample would be the last of the sub-frame.
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_phase <= 1'b0;
    end else begin
      slot_phase <= !slot_phase;
    end
  end

  assign read_enable = slot_phase && run && !frame_done && !(read_pending && last);

  sce_ebuf u_ebuf (
    .clk          (clk),
    .reset        (reset),
    .scan_en      (scan_en),
    .write_valid  (input_valid),
    .write_data   (input_data),
    .read_enable  (read_enable),
    .read_pending (read_pending),
    .read_valid   (read_valid),
    .read_data    (read_data),
    .held         (held),
    .drained      (drained)
  );

  // POSITION
  // After a reset samples are dropped up to the first one with tuser high,
  // which is position (0, 0).  A sample with flag 0 set is counted only.
  assign counted = read_valid && (synced || read_data[48]);

  assign take_splat = counted && !read_data[44];

  always_ff @(posedge clk) begin
    if (reset) begin
      synced <= 1'b0;
      frame_done <= 1'b0;
      moved <= 1'b0;
    end else begin
      moved <= counted;
      if (counted) begin
        synced <= 1'b1;
      end
      if (counted && last) begin
        frame_done <= 1'b1;
      end else if (restart) begin
        frame_done <= 1'b0;
      end
    end
  end

  sce_coord u_coord (
    .clk           (clk),
    .reset         (reset),
    .advance       (counted),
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

  // BIN THRESHOLDS
  always_comb begin
    for (int k = 0; k < 7; k++) begin
      above[k] = read_data[43:32] >= threshold[k];
    end
  end

  // PRODUCT STAGE
  always_ff @(posedge clk) begin
    if (reset) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= take_splat;
    end
  end

  sce_clock_gate u_product_gate (
    .clk       (clk),
    .enable    (take_splat),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (product_clk)
  );

  always_ff @(posedge product_clk) begin
    product_i <= read_data[15:0];
    product_q <= read_data[31:16];
    product_above <= above;
    product_x <= x_node;
    product_y <= y_node;
  end

  // WEIGHT STAGE
  sce_weights u_weights (
    .clk           (clk),
    .reset         (reset),
    .scan_en       (scan_en),
    .refresh       (moved),
    .load_product  (take_splat),
    .load_weight   (product_valid),
    .zero          (1'b0),
    .x_rem         (x_rem),
    .x_negative    (x_negative),
    .x_saturated   (x_saturated),
    .x_recip       (frame_x_recip),
    .y_rem         (y_rem),
    .y_negative    (y_negative),
    .y_saturated   (y_saturated),
    .y_recip       (frame_y_recip),
    .weight        (splat_weight)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      splat_issue <= 1'b0;
    end else begin
      splat_issue <= product_valid;
    end
  end

  sce_clock_gate u_weight_gate (
    .clk       (clk),
    .enable    (product_valid),
    .reset     (reset),
    .scan_en   (scan_en),
    .gated_clk (weight_clk)
  );

  // The bin is the number of thresholds at or below the range.
  always_comb begin
    bin = '0;
    for (int k = 0; k < 7; k++) begin
      bin = bin + 3'(product_above[k]);
    end
  end

  always_ff @(posedge weight_clk) begin
    splat_bin <= bin;
    splat_x <= product_x;
    splat_y <= product_y;
    splat_i <= product_i;
    splat_q <= product_q;
  end

  // STATUS
  assign in_progress = !origin || frame_done;

  assign pipe_empty = !read_pending && !read_valid && !product_valid && !splat_issue;

  assign empty = !input_valid && drained && pipe_empty;

endmodule
