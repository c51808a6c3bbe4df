// Execute units of the E stage and the one-hot result select.
module epc_execute
  import epc_pkg::*;
(
  input  logic [WORD_BITS-1:0] operand_a,
  input  logic [WORD_BITS-1:0] operand_b,
  input  logic [WORD_BITS-1:0] operand_c,
  input  logic                 invert_a,
  input  logic                 invert_b,
  input  logic                 carry_one,
  input  logic                 carry_from_c,
  input  logic                 signed_op,
  input  logic                 select_sum,
  input  logic                 select_equal,
  input  logic                 select_less,
  input  logic                 select_logic,
  input  logic                 select_word,
  input  logic                 select_shift,
  input  logic                 product,
  input  logic [7:0]           truth_table,
  output logic [WORD_BITS-1:0] result,            // non-product result, bypassed to the next instruction
  output logic [WORD_BITS-1:0] sum,               // into e_q
  output logic [WORD_BITS-1:7] carry              // into e_carry_q, zero unless a product
);

  // ADDER
  logic [WORD_BITS-1:0] addend_a;
  logic [WORD_BITS-1:0] addend_b;
  logic                 carry_in;
  logic                 carry_out;
  logic [WORD_BITS-1:0] total;

  assign addend_a = operand_a ^ {WORD_BITS{invert_a}};
  assign addend_b = operand_b ^ {WORD_BITS{invert_b}};
  assign carry_in = carry_one | (carry_from_c & operand_c[0]);
  assign {carry_out, total} = {1'b0, addend_a} + {1'b0, addend_b} + {{WORD_BITS{1'b0}}, carry_in};

  // COMPARE
  // The adder computes a - b for ltu and lts, so a missing carry means a < b.
  // Equality is taken straight from the operands, off the carry chain.
  logic equal;
  logic less;
  logic compare;

  assign equal = (operand_a == operand_b);
  assign less = ~carry_out ^ (signed_op & (operand_a[WORD_BITS-1] ^ operand_b[WORD_BITS-1]));
  assign compare = (equal & select_equal) | (less & select_less);

  // LOGIC3
  logic [WORD_BITS-1:0] logic_word;

  always_comb begin
    for (int index = 0; index < WORD_BITS; index++)
      logic_word[index] = truth_table[{operand_a[index], operand_b[index], operand_c[index]}];
  end

  // SELECT
  logic [WORD_BITS-1:0] chosen;

  assign chosen = operand_c[0] ? operand_b : operand_a;

  // FUNNEL SHIFT
  // Largest step first, so each stage keeps only the bits that later stages
  // can still reach.
  logic [62:0] joined;
  logic [46:0] shift_16;
  logic [38:0] shift_8;
  logic [34:0] shift_4;
  logic [32:0] shift_2;
  logic [31:0] shifted;

  assign joined = {operand_a[30:0], operand_b};
  assign shift_16 = operand_c[4] ? joined[62:16] : joined[46:0];
  assign shift_8 = operand_c[3] ? shift_16[46:8] : shift_16[38:0];
  assign shift_4 = operand_c[2] ? shift_8[38:4] : shift_8[34:0];
  assign shift_2 = operand_c[1] ? shift_4[34:2] : shift_4[32:0];
  assign shifted = operand_c[0] ? shift_2[32:1] : shift_2[31:0];

  // RESULT SELECT
  assign result = (total & {WORD_BITS{select_sum}})
                | (logic_word & {WORD_BITS{select_logic}})
                | (chosen & {WORD_BITS{select_word}})
                | (shifted & {WORD_BITS{select_shift}})
                | {{(WORD_BITS-1){1'b0}}, compare};

  // MULTIPLY
  logic [WORD_BITS-1:0] product_sum;
  logic [WORD_BITS-1:7] product_carry;

  epc_multiply u_multiply (
    .multiplicand(operand_a[15:0]),
    .multiplier(operand_b[15:0]),
    .signed_op(signed_op),
    .sum(product_sum),
    .carry(product_carry)
  );

  assign sum = result | (product_sum & {WORD_BITS{product}});
  assign carry = product_carry & {(WORD_BITS-7){product}};

endmodule
