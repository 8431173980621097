// Carry-save adder tree

module dru_csa_tree #(
  parameter int COUNT = 3,
  parameter int WIDTH = 8
) (
  input  logic [COUNT-1:0][WIDTH-1:0] operands,
  output logic [WIDTH-1:0]            sum,
  output logic [WIDTH-1:0]            carry
);

  // operands left after each level of 3:2 compressors
  function automatic int remaining(input int level);
    int count;
    count = COUNT;
    for (int i = 0; i < level; i++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int depth();
    int level;
    level = 0;
    while (remaining(level) > 2) begin
      level++;
    end
    return level;
  endfunction

  localparam int LEVELS = depth();

  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int N = remaining(level);

    logic [WIDTH-1:0] row [N];

    if (level == 0) begin : g_input
      for (genvar i = 0; i < COUNT; i++) begin : g_operand
        assign row[i] = operands[i];
      end
    end else begin : g_reduce
      localparam int M = remaining(level - 1);
      localparam int GROUPS = M / 3;

      for (genvar g = 0; g < GROUPS; g++) begin : g_compress
        logic [WIDTH-1:0] x;
        logic [WIDTH-1:0] y;
        logic [WIDTH-1:0] z;
        assign x = g_level[level-1].row[3*g];
        assign y = g_level[level-1].row[3*g+1];
        assign z = g_level[level-1].row[3*g+2];
        assign row[2*g] = x ^ y ^ z;
        assign row[2*g+1] = ((x & y) | (x & z) | (y & z)) << 1;
      end

      for (genvar r = 0; r < M % 3; r++) begin : g_pass
        assign row[2*GROUPS+r] = g_level[level-1].row[3*GROUPS+r];
      end
    end
  end

  assign sum = g_level[LEVELS].row[0];

  if (remaining(LEVELS) == 1) begin : g_single
    assign carry = '0;
  end else begin : g_pair
    assign carry = g_level[LEVELS].row[1];
  end

endmodule
