// Carry-save adder tree
module lbm_csa_tree #(
  parameter int ROWS = 3,
  parameter int WIDTH = 8
) (
  input  logic [WIDTH-1:0] rows [ROWS],
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:1] carry
);

  function automatic int rows_after(input int levels);
    int count;
    count = ROWS;
    for (int level = 0; level < levels; level++) begin
      count = count - count / 3;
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

  // Reduce three rows to two at every level
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = rows_after(level);
    logic [WIDTH-1:0] level_rows [COUNT];

    if (level == 0) begin : g_input
      assign level_rows = rows;
    end else begin : g_reduce
      localparam int PREVIOUS = rows_after(level - 1);
      localparam int GROUPS = PREVIOUS / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_group
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;
        assign a = g_level[level-1].level_rows[3*group];
        assign b = g_level[level-1].level_rows[3*group+1];
        assign c = g_level[level-1].level_rows[3*group+2];
        assign level_rows[2*group] = a ^ b ^ c;
        assign level_rows[2*group+1] = ((a & b) | (a & c) | (b & c)) << 1;
      end

      for (genvar row = 3 * GROUPS; row < PREVIOUS; row++) begin : g_pass
        assign level_rows[row-GROUPS] = g_level[level-1].level_rows[row];
      end
    end
  end

  // Leave out bit 0 of the carry row. With three rows or more the last level is a
  // full reduction of three rows, so that bit is always zero.
  assign sum = g_level[LEVELS].level_rows[0];
  assign carry = g_level[LEVELS].level_rows[1][WIDTH-1:1];

endmodule
