// First half of the 16x16 multiply, reduced to a carry-save pair.
module epc_multiply (
  input  logic [15:0] multiplicand,
  input  logic [15:0] multiplier,
  input  logic        signed_op,
  output logic [31:0] sum,
  output logic [31:7] carry
);

  // Both operands are treated as 17-bit signed numbers, with bit 16 a copy of
  // bit 15 for muls and zero for mulu. Modified Baugh-Wooley then gives 17 rows,
  // taken modulo 2^32.
  localparam int ROWS = 17;
  localparam int LEVELS = 6;

  function automatic int rows_at(input int level);
    int count;
    count = ROWS;
    for (int step = 0; step < level; step++)
      count = (count / 3) * 2 + count % 3;
    return count;
  endfunction

  logic        sign_a;
  logic        sign_b;
  logic [31:0] partial [ROWS];

  // PARTIAL PRODUCTS
  assign sign_a = signed_op & multiplicand[15];
  assign sign_b = signed_op & multiplier[15];

  // Row j carries the inverted sign term of bit j at 16+j, and row 0 also the
  // correction constant at bit 17.
  for (genvar row_index = 0; row_index < 16; row_index++) begin : g_partial
    logic [31:0] shifted;

    assign shifted = {15'b0, ~(sign_a & multiplier[row_index]), multiplicand & {16{multiplier[row_index]}}} << row_index;

    if (row_index == 0) begin : g_constant
      assign partial[row_index] = shifted | 32'h0002_0000;
    end else begin : g_plain
      assign partial[row_index] = shifted;
    end
  end

  assign partial[16] = {~(multiplicand & {16{sign_b}}), 16'b0};

  // CARRY-SAVE TREE
  for (genvar level = 0; level <= LEVELS; level++) begin : g_level
    localparam int COUNT = rows_at(level);

    logic [31:0] row [COUNT];

    if (level == 0) begin : g_first
      assign row = partial;
    end else begin : g_reduce
      localparam int ABOVE = rows_at(level - 1);
      localparam int GROUPS = ABOVE / 3;

      for (genvar group = 0; group < GROUPS; group++) begin : g_compress
        logic [31:0] x;
        logic [31:0] y;
        logic [31:0] z;

        assign x = g_level[level-1].row[3*group];
        assign y = g_level[level-1].row[3*group+1];
        assign z = g_level[level-1].row[3*group+2];
        assign row[2*group] = x ^ y ^ z;
        assign row[2*group+1] = ((x & y) | (x & z) | (y & z)) << 1;
      end

      for (genvar rest = 3*GROUPS; rest < ABOVE; rest++) begin : g_pass
        assign row[2*GROUPS + rest - 3*GROUPS] = g_level[level-1].row[rest];
      end
    end
  end

  assign sum = g_level[LEVELS].row[0];
  // The low rows are resolved early in the tree, so the last carry word is
  // always zero below bit 7.
  assign carry = g_level[LEVELS].row[1][31:7];

endmodule
