// Hardened tile: one word operation per step through the stages I, D, R, E and W.
module epc_tile
  import epc_pkg::*;
#(
  parameter int STACK_DEPTH = 56
) (
  input  logic                  step_clk,
  input  logic                  rst_step_n,
  input  logic                  stall_in,
  input  logic [INSTR_BITS-1:0] instr,
  input  logic [BUS_BITS-1:0]   bcast,
  output logic [WORD_BITS-1:0]  result,
  input  logic                  scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [1:0]            scan_in,          // stitched by the flow
  // verilator lint_on UNUSEDSIGNAL
  output logic [1:0]            scan_out
);

  // PIPELINE CONTROL
  typedef struct packed {
    logic       valid;                            // loads result_q
    logic       write;                            // writes stack entry index
    logic [5:0] index;
  } writeback_t;

  typedef struct packed {
    logic       invert_a;
    logic       invert_b;
    logic       carry_one;
    logic       carry_from_c;
    logic       signed_op;
    logic       select_sum;
    logic       select_equal;
    logic       select_less;
    logic       select_logic;
    logic       select_word;
    logic       select_shift;
    logic       product;
    logic [7:0] imm;
    writeback_t writeback;
  } execute_t;

  typedef struct packed {
    logic [2:0][STACK_DEPTH-1:0] read_select;
    logic [2:0][LANES-1:0]       imm_lane;
    logic [2:0]                  bypass_execute;
    logic [2:0]                  bypass_writeback;
    execute_t                    execute;
  } decode_t;

  // CLOCKING
  // stall_q runs free and closes the root gate for the second edge after the
  // stall register of the top is set. The gate is held open during reset, so a
  // reset is seen by every flop even while the top is stopped.
  logic stall_q;
  logic root_enable;
  logic gated_clk;

  always_ff @(posedge step_clk)
    stall_q <= stall_in;

  assign root_enable = ~stall_q | ~rst_step_n;

  epc_clock_gate u_root_gate (
    .clk_in(step_clk),
    .enable(root_enable),
    .test_enable(scan_en),
    .clk_out(gated_clk)
  );

  // I STAGE
  // Only the opcode is cleared, which makes the word a nop.
  instr_t instr_q;

  always_ff @(posedge gated_clk) begin
    instr_q <= instr;
    if (!rst_step_n)
      instr_q.op <= OP_NOP;
  end

  // D STAGE
  decode_t                          dec_q;
  decode_t                          decode;
  logic [2:0][BUS_WORDS-1:0]        bus_select;
  logic [2:0][WORD_BITS-1:0]        bus_word;
  logic [2:0][WORD_BITS-1:0]        bsel_q;
  execute_t                         e_ctl_q;

  epc_decode #(
    .STACK_DEPTH(STACK_DEPTH)
  ) u_decode (
    .instr(instr_q),
    .r_write(dec_q.execute.writeback.write),
    .r_product(dec_q.execute.product),
    .r_index(dec_q.execute.writeback.index),
    .e_write(e_ctl_q.writeback.write),
    .e_index(e_ctl_q.writeback.index),
    .read_select(decode.read_select),
    .bus_select(bus_select),
    .imm_lane(decode.imm_lane),
    .bypass_execute(decode.bypass_execute),
    .bypass_writeback(decode.bypass_writeback),
    .invert_a(decode.execute.invert_a),
    .invert_b(decode.execute.invert_b),
    .carry_one(decode.execute.carry_one),
    .carry_from_c(decode.execute.carry_from_c),
    .signed_op(decode.execute.signed_op),
    .select_sum(decode.execute.select_sum),
    .select_equal(decode.execute.select_equal),
    .select_less(decode.execute.select_less),
    .select_logic(decode.execute.select_logic),
    .select_word(decode.execute.select_word),
    .select_shift(decode.execute.select_shift),
    .product(decode.execute.product),
    .imm(decode.execute.imm),
    .valid(decode.execute.writeback.valid),
    .write(decode.execute.writeback.write),
    .index(decode.execute.writeback.index)
  );

  for (genvar port = 0; port < 3; port++) begin : g_bcast
    epc_bcast_select u_bcast_select (
      .bcast(bcast),
      .word_select(bus_select[port]),
      .word(bus_word[port])
    );
  end

  always_ff @(posedge gated_clk) begin
    dec_q <= decode;
    bsel_q <= bus_word;
    if (!rst_step_n) begin
      dec_q.execute.writeback.valid <= 1'b0;
      dec_q.execute.writeback.write <= 1'b0;
    end
  end

  // R STAGE
  logic [2:0][WORD_BITS-1:0] stack_word;
  logic [2:0][WORD_BITS-1:0] operand;
  logic [2:0][WORD_BITS-1:0] op_q;
  logic [WORD_BITS-1:0]      execute_value;
  logic [WORD_BITS-1:0]      writeback_value;
  writeback_t                w_ctl_q;

  epc_stack #(
    .STACK_DEPTH(STACK_DEPTH)
  ) u_stack (
    .clk(gated_clk),
    .scan_en(scan_en),
    .write_enable(w_ctl_q.write & rst_step_n),
    .write_index(w_ctl_q.index),
    .write_data(writeback_value),
    .read_select(dec_q.read_select),
    .read_data(stack_word)
  );

  for (genvar port = 0; port < 3; port++) begin : g_operand
    epc_operand u_operand (
      .stack_word(stack_word[port]),
      .bus_word(bsel_q[port]),
      .imm(dec_q.execute.imm),
      .imm_lane(dec_q.imm_lane[port]),
      .bypass_execute(dec_q.bypass_execute[port]),
      .bypass_writeback(dec_q.bypass_writeback[port]),
      .execute_value(execute_value),
      .writeback_value(writeback_value),
      .operand(operand[port])
    );
  end

  always_ff @(posedge gated_clk) begin
    op_q <= operand;
    e_ctl_q <= dec_q.execute;
    if (!rst_step_n) begin
      e_ctl_q.writeback.valid <= 1'b0;
      e_ctl_q.writeback.write <= 1'b0;
    end
  end

  // E STAGE
  logic [WORD_BITS-1:0] e_q;
  logic [WORD_BITS-1:7] e_carry_q;
  logic [WORD_BITS-1:0] partial_sum;
  logic [WORD_BITS-1:7] partial_carry;

  epc_execute u_execute (
    .operand_a(op_q[0]),
    .operand_b(op_q[1]),
    .operand_c(op_q[2]),
    .invert_a(e_ctl_q.invert_a),
    .invert_b(e_ctl_q.invert_b),
    .carry_one(e_ctl_q.carry_one),
    .carry_from_c(e_ctl_q.carry_from_c),
    .signed_op(e_ctl_q.signed_op),
    .select_sum(e_ctl_q.select_sum),
    .select_equal(e_ctl_q.select_equal),
    .select_less(e_ctl_q.select_less),
    .select_logic(e_ctl_q.select_logic),
    .select_word(e_ctl_q.select_word),
    .select_shift(e_ctl_q.select_shift),
    .product(e_ctl_q.product),
    .truth_table(e_ctl_q.imm),
    .result(execute_value),
    .sum(partial_sum),
    .carry(partial_carry)
  );

  always_ff @(posedge gated_clk) begin
    e_q <= partial_sum;
    e_carry_q <= partial_carry;
    w_ctl_q <= e_ctl_q.writeback;
    if (!rst_step_n) begin
      w_ctl_q.valid <= 1'b0;
      w_ctl_q.write <= 1'b0;
    end
  end

  // W STAGE
  // Only a product leaves a nonzero carry word, so every result passes the
  // same final adder.
  logic [WORD_BITS-1:0] result_q;

  assign writeback_value = e_q + {e_carry_q, 7'b0};

  always_ff @(posedge gated_clk) begin
    if (!rst_step_n)
      result_q <= '0;
    else if (w_ctl_q.valid)
      result_q <= writeback_value;
  end

  assign result = result_q;

  // SCAN
  assign scan_out = '0;

endmodule
