// Shared encodings of the Camrose-EPC instruction word.
package epc_pkg;

  // FIELDS
  localparam int INSTR_BITS = 40;
  localparam int WORD_BITS = 32;
  localparam int TILES = 16;
  localparam int LANES = 4;
  localparam int BUS_WORDS = TILES + LANES;
  localparam int BUS_BITS = BUS_WORDS * WORD_BITS;

  typedef struct packed {
    logic [3:0] op;
    logic [6:0] dst;
    logic [6:0] src_a;
    logic [6:0] src_b;
    logic [6:0] src_c;
    logic [7:0] imm;
  } instr_t;

  // OPCODES
  localparam logic [3:0] OP_NOP    = 4'd0;
  localparam logic [3:0] OP_ADD    = 4'd1;
  localparam logic [3:0] OP_ADDC   = 4'd2;
  localparam logic [3:0] OP_SUB    = 4'd3;
  localparam logic [3:0] OP_RSUB   = 4'd4;
  localparam logic [3:0] OP_INC    = 4'd5;
  localparam logic [3:0] OP_DEC    = 4'd6;
  localparam logic [3:0] OP_NEG    = 4'd7;
  localparam logic [3:0] OP_EQ     = 4'd8;
  localparam logic [3:0] OP_LTU    = 4'd9;
  localparam logic [3:0] OP_LTS    = 4'd10;
  localparam logic [3:0] OP_LOGIC3 = 4'd11;
  localparam logic [3:0] OP_SEL    = 4'd12;
  localparam logic [3:0] OP_FSH    = 4'd13;
  localparam logic [3:0] OP_MULU   = 4'd14;
  localparam logic [3:0] OP_MULS   = 4'd15;

  // SOURCE AND DESTINATION CODES
  localparam logic [6:0] SRC_TILE  = 7'd64;   // 64 + tile
  localparam logic [6:0] SRC_INPUT = 7'd80;   // 80 + lane
  localparam logic [6:0] SRC_IMM   = 7'd96;   // 96 + byte lane
  localparam logic [6:0] DST_LANE  = 7'd64;   // 64 + output lane
  localparam logic [6:0] DST_NONE  = 7'd127;

endpackage
