// Sub-frame sequence of splat, blur, buffer swap and clear.
module sce_sequencer
  import sce_pkg::*;
(
  input  logic             clk,
  input  logic             reset,

  // PARTITIONS
  input  logic [PARTS-1:0] part_idle,
  input  logic [PARTS-1:0] blur_done,
  input  logic [PARTS-1:0] clear_done,
  output logic             buffer,            // physical splat buffer
  output logic             blur_start,
  output logic             clear_start,

  // LIVE SIDE
  input  logic             live_frame_done,
  input  logic             live_pipe_empty,
  input  logic             live_in_progress,
  input  logic             live_empty,
  output logic             live_run,
  output logic             live_restart,

  // REPLAY SIDE
  input  logic             replay_open,
  input  logic             replay_in_progress,
  input  logic             replay_busy,
  input  logic             replay_drained,
  input  logic             output_empty,
  output logic             replay_close,
  output logic             replay_reopen,

  // STATUS
  output logic             ports_ready,       // bank clear after reset done
  output logic [5:0]       status
);

  typedef enum logic [3:0] {
    RESET_CLEAR,
    LIVE,
    DRAIN,
    WAIT_REPLAY,
    BLUR,
    BLUR_WAIT,
    SWAP,
    SETTLE,
    CLEAR,
    CLEAR_WAIT
  } state_t;

  // Cycles from the last splat leaving the top to the blur start: one
  // spine register and the five edges of the partition's splat pipeline,
  // with two cycles of margin.
  localparam logic [3:0] DRAIN_CYCLES = 4'd8;

  state_t           state;
  logic [3:0]       drain_count;
  logic [PARTS-1:0] blur_seen;
  logic [PARTS-1:0] clear_seen;
  logic             layers_valid;
  logic             idle;
  logic             idle_next;
  logic             live_busy;
  logic             blur_busy;

  // SEQUENCE
  always_ff @(posedge clk) begin
    if (reset) begin
      state <= RESET_CLEAR;
      drain_count <= '0;
      blur_seen <= '0;
      clear_seen <= '0;
      layers_valid <= 1'b0;
      buffer <= 1'b0;
    end else begin
      case (state)
        RESET_CLEAR: begin
          if (&part_idle) begin
            state <= LIVE;
          end
        end

        LIVE: begin
          if (live_frame_done && live_pipe_empty) begin
            state <= DRAIN;
            drain_count <= DRAIN_CYCLES;
          end
        end

        DRAIN: begin
          drain_count <= drain_count - 4'd1;
          if (drain_count == 4'd1) begin
            state <= WAIT_REPLAY;
          end
        end

        // Before the first swap an open port with no sub-frame under way
        // is closed, and the test is made again in the next cycle, where a
        // sample taken just before the close shows as a sub-frame.
        WAIT_REPLAY: begin
          if (!replay_busy && !replay_open) begin
            state <= BLUR;
          end
        end

        BLUR: begin
          state <= BLUR_WAIT;
          blur_seen <= '0;
        end

        BLUR_WAIT: begin
          blur_seen <= blur_seen | blur_done;
          if (&(blur_seen | blur_done)) begin
            state <= SWAP;
          end
        end

        SWAP: begin
          state <= SETTLE;
          buffer <= !buffer;
          layers_valid <= 1'b1;
        end

        // The clear start must reach the partitions a cycle after the new buffer.
        SETTLE: begin
          state <= CLEAR;
        end

        CLEAR: begin
          state <= CLEAR_WAIT;
          clear_seen <= '0;
        end

        CLEAR_WAIT: begin
          clear_seen <= clear_seen | clear_done;
          if (&(clear_seen | clear_done)) begin
            state <= LIVE;
          end
        end

        default: begin
          state <= RESET_CLEAR;
        end
      endcase
    end
  end

  assign replay_close = (state == WAIT_REPLAY) && !replay_busy && replay_open && !layers_valid;

  assign replay_reopen = state == SWAP;

  assign blur_start = state == BLUR;

  assign clear_start = state == CLEAR;

  assign live_run = state == LIVE;

  assign live_restart = (state == CLEAR_WAIT) && (&(clear_seen | clear_done));

  assign ports_ready = state != RESET_CLEAR;

  // STATUS
  assign live_busy = live_in_progress && ((state == LIVE) || (state == DRAIN) || (state == WAIT_REPLAY));

  assign blur_busy = (state == BLUR) || (state == BLUR_WAIT) || (state == SWAP) || (state == SETTLE) || (state == CLEAR) || (state == CLEAR_WAIT);

  assign idle_next = (state == LIVE) && !live_in_progress && live_empty && !replay_in_progress && replay_drained && output_empty && (&part_idle);

  always_ff @(posedge clk) begin
    if (reset) begin
      idle <= 1'b0;
    end else begin
      idle <= idle_next;
    end
  end

  assign status = {blur_busy, replay_open, live_busy, buffer, layers_valid, idle};

endmodule
