// Decode of the D stage, with the bypass match against the two older instructions.
module epc_decode
  import epc_pkg::*;
#(
  parameter int STACK_DEPTH = 56
) (
  input  instr_t                        instr,

  // older instructions
  input  logic                          r_write,         // in R, writes the stack
  input  logic                          r_product,
  input  logic [5:0]                    r_index,
  input  logic                          e_write,         // in E, writes the stack
  input  logic [5:0]                    e_index,

  // R stage
  output logic [2:0][STACK_DEPTH-1:0]   read_select,
  output logic [2:0][BUS_WORDS-1:0]     bus_select,
  output logic [2:0][LANES-1:0]         imm_lane,
  output logic [2:0]                    bypass_execute,
  output logic [2:0]                    bypass_writeback,

  // E stage
  output logic                          invert_a,
  output logic                          invert_b,
  output logic                          carry_one,
  output logic                          carry_from_c,
  output logic                          signed_op,
  output logic                          select_sum,
  output logic                          select_equal,
  output logic                          select_less,
  output logic                          select_logic,
  output logic                          select_word,
  output logic                          select_shift,
  output logic                          product,
  output logic [7:0]                    imm,

  // W stage
  output logic                          valid,
  output logic                          write,
  output logic [5:0]                    index
);

  logic [15:0]     opcode;
  logic [2:0][6:0] source;
  logic [2:0]      reads;

  // OPCODE
  assign opcode = 16'b1 << instr.op;

  assign invert_a = opcode[OP_RSUB] | opcode[OP_NEG];
  assign invert_b = opcode[OP_SUB] | opcode[OP_DEC] | opcode[OP_LTU] | opcode[OP_LTS];
  assign carry_one = opcode[OP_SUB] | opcode[OP_RSUB] | opcode[OP_INC] | opcode[OP_NEG] | opcode[OP_LTU] | opcode[OP_LTS];
  assign carry_from_c = opcode[OP_ADDC];
  assign signed_op = opcode[OP_LTS] | opcode[OP_MULS];
  assign select_sum = opcode[OP_ADD] | opcode[OP_ADDC] | opcode[OP_SUB] | opcode[OP_RSUB] | opcode[OP_INC] | opcode[OP_DEC] | opcode[OP_NEG];
  assign select_equal = opcode[OP_EQ];
  assign select_less = opcode[OP_LTU] | opcode[OP_LTS];
  assign select_logic = opcode[OP_LOGIC3];
  assign select_word = opcode[OP_SEL];
  assign select_shift = opcode[OP_FSH];
  assign product = opcode[OP_MULU] | opcode[OP_MULS];
  assign imm = instr.imm;

  // DESTINATION
  assign valid = ~opcode[OP_NOP];
  assign write = valid & ~instr.dst[6] & (instr.dst[5:0] < 6'(STACK_DEPTH));
  assign index = instr.dst[5:0];

  // SOURCES
  // A field that the opcode does not read selects nothing, so its operand is
  // zero. The adder relies on this for inc, dec and neg.
  assign source[0] = instr.src_a;
  assign source[1] = instr.src_b;
  assign source[2] = instr.src_c;

  assign reads[0] = ~opcode[OP_NOP];
  assign reads[1] = ~(opcode[OP_NOP] | opcode[OP_INC] | opcode[OP_DEC] | opcode[OP_NEG]);
  assign reads[2] = opcode[OP_ADDC] | opcode[OP_LOGIC3] | opcode[OP_SEL] | opcode[OP_FSH];

  for (genvar port = 0; port < 3; port++) begin : g_source
    logic stack_source;
    logic match_r;
    logic match_e;

    // Bypass match on stack codes only. A product in R is not yet visible, so
    // the reader falls through to the instruction in E or to the stack.
    assign stack_source = reads[port] & ~source[port][6];
    assign match_r = stack_source & r_write & ~r_product & (source[port][5:0] == r_index);
    assign match_e = stack_source & e_write & (source[port][5:0] == e_index);

    assign bypass_execute[port] = match_r;
    assign bypass_writeback[port] = match_e & ~match_r;

    for (genvar entry = 0; entry < STACK_DEPTH; entry++) begin : g_read
      assign read_select[port][entry] = stack_source & ~match_r & ~match_e & (source[port][5:0] == 6'(entry));
    end

    for (genvar word = 0; word < BUS_WORDS; word++) begin : g_bus
      assign bus_select[port][word] = reads[port] & (source[port] == SRC_TILE + 7'(word));
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
      assign imm_lane[port][lane] = reads[port] & (source[port] == SRC_IMM + 7'(lane));
    end
  end

endmodule
