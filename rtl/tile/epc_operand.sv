// Operand mux of the R stage for one source.
module epc_operand
  import epc_pkg::*;
(
  input  logic [WORD_BITS-1:0] stack_word,        // zero unless the stack is read
  input  logic [WORD_BITS-1:0] bus_word,          // zero unless the bus is read
  input  logic [7:0]           imm,
  input  logic [LANES-1:0]     imm_lane,
  input  logic                 bypass_execute,
  input  logic                 bypass_writeback,
  input  logic [WORD_BITS-1:0] execute_value,
  input  logic [WORD_BITS-1:0] writeback_value,
  output logic [WORD_BITS-1:0] operand
);

  logic [WORD_BITS-1:0] constant;
  logic [WORD_BITS-1:0] settled;

  // CONSTANT LANE
  always_comb begin
    for (int lane = 0; lane < LANES; lane++)
      constant[lane*8 +: 8] = imm & {8{imm_lane[lane]}};
  end

  // SELECT
  // The decode leaves at most one term nonzero. The execute value arrives last
  // and passes only the final AND-OR of the one-step loop.
  assign settled = stack_word | bus_word | constant | (writeback_value & {WORD_BITS{bypass_writeback}});
  assign operand = settled | (execute_value & {WORD_BITS{bypass_execute}});

endmodule
