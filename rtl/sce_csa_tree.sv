// Carry-save tree that reduces a stack of rows to one sum row and one carry row.
module sce_csa_tree #(
  parameter int ROWS = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS-1:0][WIDTH-1:0] rows,
  output logic [WIDTH-1:0]           sum,
  output logic [WIDTH-1:0]           carry
);

  // ROW COUNT PER LEVEL
  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // 3:2 LEVELS
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(level);

    logic [WIDTH-1:0] row [COUNT];

    if (level == 0) begin : g_input
      for (genvar index = 0; index < COUNT; index++) begin : g_row
        assign row[index] = rows[index];
      end
    end else begin : g_reduce
      localparam int PREVIOUS = rows_after(level - 1);
      localparam int GROUPS = PREVIOUS / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [WIDTH-1:0] first;
        logic [WIDTH-1:0] second;
        logic [WIDTH-1:0] third;
        logic [WIDTH-2:0] majority;

        assign first = g_level[level-1].row[3*group];
        assign second = g_level[level-1].row[3*group+1];
        assign third = g_level[level-1].row[3*group+2];

        // Rows are summed modulo 2^WIDTH, so the carry out of the top bit is dropped
        assign majority = (first[WIDTH-2:0] & second[WIDTH-2:0])
                        | (first[WIDTH-2:0] & third[WIDTH-2:0])
                        | (second[WIDTH-2:0] & third[WIDTH-2:0]);

        assign row[2*group] = first ^ second ^ third;
        assign row[2*group+1] = {majority, 1'b0};
      end

      for (genvar rest = 0; rest < PREVIOUS % 3; rest++) begin : g_rest
        assign row[2*GROUPS+rest] = g_level[level-1].row[3*GROUPS+rest];
      end
    end
  end

  // OUTPUT ROWS
  assign sum = g_level[LEVELS].row[0];

  if (rows_after(LEVELS) == 2) begin : g_two_rows
    assign carry = g_level[LEVELS].row[1];
  end else begin : g_one_row
    assign carry = '0;
  end

endmodule
