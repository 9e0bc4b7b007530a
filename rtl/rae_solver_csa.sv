// Carry-save adder tree: ROWS addends reduced to sum + carry, both modulo 2^WIDTH.
//
// Each level takes the rows three at a time through full adders (sum and shifted majority) and
// passes the one or two left over, until two rows remain. The final carry-propagate add is left to
// the user, so that a register can sit between the tree and the adder.
module rae_solver_csa #(
  parameter int ROWS  = 3,
  parameter int WIDTH = 8
) (
  input  logic [ROWS*WIDTH-1:0] rows,
  output logic [WIDTH-1:0]      sum,
  output logic [WIDTH-1:0]      carry
);

  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int k = 0; k < level; k++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int depth();
    int count;
    int levels;
    count  = ROWS;
    levels = 0;
    for (int k = 0; k < ROWS; k++) begin
      if (count > 2) begin
        count  = 2 * (count / 3) + count % 3;
        levels = levels + 1;
      end
    end
    return levels;
  endfunction

  localparam int LEVELS = depth();

  // Each level has an array of its own, so that no signal feeds itself in simulation.
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = rows_at(level);

    logic [WIDTH-1:0] row [COUNT];

    if (level == 0) begin : g_input
      for (genvar j = 0; j < ROWS; j++) begin : g_row
        assign row[j] = rows[WIDTH * j +: WIDTH];
      end
    end else begin : g_reduce
      localparam int GROUPS = rows_at(level - 1) / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : g_adder
        logic [WIDTH-1:0] x;
        logic [WIDTH-1:0] y;
        logic [WIDTH-1:0] z;
        logic [WIDTH-1:0] majority;

        assign x        = g_level[level - 1].row[3 * g];
        assign y        = g_level[level - 1].row[3 * g + 1];
        assign z        = g_level[level - 1].row[3 * g + 2];
        assign majority = (x & y) | (x & z) | (y & z);

        assign row[2 * g]     = x ^ y ^ z;
        assign row[2 * g + 1] = {majority[WIDTH-2:0], 1'b0};
      end

      for (genvar j = 2 * GROUPS; j < COUNT; j++) begin : g_pass
        assign row[j] = g_level[level - 1].row[j + GROUPS];
      end
    end
  end

  if (ROWS == 1) begin : g_single
    assign sum   = g_level[LEVELS].row[0];
    assign carry = '0;
  end else begin : g_pair
    assign sum   = g_level[LEVELS].row[0];
    assign carry = g_level[LEVELS].row[1];
  end

endmodule
