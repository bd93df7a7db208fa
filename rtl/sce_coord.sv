// Raster position of the next sample as grid nodes and remainders.
module sce_coord
  import sce_pkg::*;
(
  input  logic                 clk,
  input  logic                 reset,
  input  logic                 advance,       // the sample at this position was taken
  input  logic [22:0]          x_recip,
  input  logic [7:0]           x_wrap,        // 2 * CELL_W - 2
  input  logic [8:0]           x_start,       // 1 - CELL_W
  input  logic [CELL_BITS-1:0] x_last,        // CELL_W - 1
  input  logic [22:0]          y_recip,
  input  logic [7:0]           y_wrap,
  input  logic [8:0]           y_start,
  input  logic [CELL_BITS-1:0] y_last,
  output logic [22:0]          frame_x_recip, // cell size of the sub-frame in progress
  output logic [22:0]          frame_y_recip,
  output logic [NODE_BITS-1:0] x_node,
  output logic [7:0]           x_rem,
  output logic                 x_negative,
  output logic                 x_saturated,
  output logic [NODE_BITS-1:0] y_node,
  output logic [7:0]           y_rem,
  output logic                 y_negative,
  output logic                 y_saturated,
  output logic                 origin,        // first sample of a sub-frame
  output logic                 last           // last sample of a sub-frame
);

  // The remainder runs from 1 - CELL to 2 * CELL - 1 in half pixels, and
  // the index counts whole steps of 2 * CELL from node 0.
  logic [NODE_BITS-1:0] x_index;
  logic signed [8:0]    x_remainder;
  logic [NODE_BITS-1:0] y_index;
  logic signed [8:0]    y_remainder;
  logic [7:0]           frame_x_wrap;
  logic [8:0]           frame_x_start;
  logic [CELL_BITS-1:0] frame_x_last;
  logic [7:0]           frame_y_wrap;
  logic [8:0]           frame_y_start;
  logic [CELL_BITS-1:0] frame_y_last;
  logic                 x_end;
  logic                 y_end;
  logic                 x_step;
  logic                 y_step;

  // CELL SIZE OF THE SUB-FRAME
  // Taken at the end of a sub-frame and while waiting for the first sample,
  // so that a new size written during a sub-frame applies from the next one
  // and the sub-frame in progress still ends with its source.
  always_ff @(posedge clk) begin
    if (reset || (origin && !advance) || (advance && last)) begin
      frame_x_recip <= x_recip;
      frame_x_wrap <= x_wrap;
      frame_x_start <= x_start;
      frame_x_last <= x_last;
      frame_y_recip <= y_recip;
      frame_y_wrap <= y_wrap;
      frame_y_start <= y_start;
      frame_y_last <= y_last;
    end
  end

  // LINE AND FRAME ENDS
  assign x_end = (x_index == 4'd15) && (x_remainder == $signed({2'b00, frame_x_last}));

  assign y_end = (y_index == 4'd11) && (y_remainder == $signed({2'b00, frame_y_last}));

  assign x_step = x_remainder >= $signed({1'b0, frame_x_wrap});

  assign y_step = y_remainder >= $signed({1'b0, frame_y_wrap});

  assign last = x_end & y_end;

  // COUNTERS
  always_ff @(posedge clk) begin
    if (reset) begin
      origin <= 1'b1;
      x_index <= '0;
      y_index <= '0;
      x_remainder <= $signed(x_start);
      y_remainder <= $signed(y_start);
    end else if (advance) begin
      origin <= x_end & y_end;
      if (x_end && y_end) begin
        x_index <= '0;
        x_remainder <= $signed(x_start);
        y_index <= '0;
        y_remainder <= $signed(y_start);
      end else if (x_end) begin
        x_index <= '0;
        x_remainder <= $signed(frame_x_start);
        if (y_step) begin
          y_index <= y_index + 4'd1;
          y_remainder <= y_remainder - $signed({1'b0, frame_y_wrap});
        end else begin
          y_remainder <= y_remainder + 9'sd2;
        end
      end else if (x_step) begin
        x_index <= x_index + 4'd1;
        x_remainder <= x_remainder - $signed({1'b0, frame_x_wrap});
      end else begin
        x_remainder <= x_remainder + 9'sd2;
      end
    end else if (origin) begin
      // Follow a new cell size while waiting for the first sample
      x_remainder <= $signed(x_start);
      y_remainder <= $signed(y_start);
    end
  end

  // NODES AND FRACTION SOURCES
  // The upper-left node stops at column 14 and row 10, where the fraction saturates.
  assign x_saturated = x_index == 4'd15;

  assign y_saturated = y_index == 4'd11;

  assign x_node = x_saturated ? 4'd14 : x_index;

  assign y_node = y_saturated ? 4'd10 : y_index;

  assign x_negative = x_remainder[8];

  assign y_negative = y_remainder[8];

  assign x_rem = x_remainder[7:0];

  assign y_rem = y_remainder[7:0];

endmodule
