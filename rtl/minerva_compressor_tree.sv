// Carry-save reduction of many operands to a sum and a carry vector with full adders.
module minerva_compressor_tree #(
  parameter int OPERANDS = 9,
  parameter int WIDTH = 29
) (
  input  logic [OPERANDS-1:0][WIDTH-1:0] operand,
  output logic [WIDTH-1:0]               sum,
  output logic [WIDTH-1:0]               carry
);

  // TREE SHAPE
  function automatic int rows_after(int rows);
    return 2 * (rows / 3) + rows % 3;
  endfunction

  function automatic int level_count(int rows);
    int levels;
    levels = 0;
    while (rows > 2) begin
      rows = rows_after(rows);
      levels++;
    end
    return levels;
  endfunction

  function automatic int rows_at(int level);
    int rows;
    rows = OPERANDS;
    for (int index = 0; index < level; index++) begin
      rows = rows_after(rows);
    end
    return rows;
  endfunction

  localparam int LEVELS = level_count(OPERANDS);

  // FULL ADDER LEVELS
  // Each level is a separate array so that no signal feeds back into itself.
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int ROWS = rows_at(level);

    logic [WIDTH-1:0] row [ROWS];

    if (level == 0) begin : g_input
      for (genvar index = 0; index < OPERANDS; index++) begin : g_operand
        assign row[index] = operand[index];
      end
    end else begin : g_reduce
      localparam int ABOVE = rows_at(level - 1);
      localparam int ABOVE_GROUPS = ABOVE / 3;

      for (genvar group = 0; group < ABOVE_GROUPS; group++) begin : g_group
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;
        logic [WIDTH-2:0] majority;

        assign a = g_level[level-1].row[3*group];
        assign b = g_level[level-1].row[3*group+1];
        assign c = g_level[level-1].row[3*group+2];
        assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);
        assign row[2*group] = a ^ b ^ c;
        assign row[2*group+1] = {majority, 1'b0};
      end

      for (genvar rest = 3 * ABOVE_GROUPS; rest < ABOVE; rest++) begin : g_pass
        assign row[rest-ABOVE_GROUPS] = g_level[level-1].row[rest];
      end
    end
  end

  // OUTPUT ROWS
  assign sum = g_level[LEVELS].row[0];

  if (OPERANDS > 1) begin : g_carry
    assign carry = g_level[LEVELS].row[1];
  end else begin : g_no_carry
    assign carry = '0;
  end

endmodule
