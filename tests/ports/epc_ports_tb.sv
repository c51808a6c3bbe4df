// Self-checking testbench of the SRAM row buffer and the step control, driven at the cluster's ports.
module epc_ports_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam real RING_PERIOD_NS = 10.0;
  localparam int RING_TIMEOUT = 200;           // ring edges to wait for an answer
  localparam int FALL_EDGES = 2;               // last word to sts_running low
  localparam int QUIET_EDGES = 40;

  localparam logic [1:0] KIND_WRITE = 2'd0;
  localparam logic [1:0] KIND_READ = 2'd1;
  localparam logic [1:0] KIND_RESPONSE = 2'd2;
  localparam logic [1:0] KIND_ERROR = 2'd3;

  localparam logic [15:0] ADDR_CTRL = 16'h0000;
  localparam logic [15:0] ADDR_LENGTH = 16'h0001;
  localparam logic [15:0] ADDR_STATUS = 16'h0002;
  localparam logic [15:0] ADDR_CYCLES = 16'h0003;
  localparam logic [15:0] ADDR_STARVED = 16'h0004;
  localparam logic [15:0] ADDR_SRAM = 16'h8000;

  localparam logic [31:0] ERROR_BUSY = 32'd1;
  localparam logic [31:0] ERROR_RUNNING = 32'd2;
  localparam logic [31:0] ERROR_ADDRESS = 32'd3;
  localparam logic [31:0] ERROR_AFTER_RESET = 32'd4;
  localparam logic [31:0] ERROR_IN_RESET = 32'd5;

  localparam logic [3:0] OP_ADD = 4'd1;
  localparam logic [3:0] OP_INC = 4'd5;
  localparam logic [6:0] DST_LANE = 7'd64;
  localparam logic [6:0] SRC_IMM = 7'd96;

  // A number first sampled at edge d+1 starts the cluster at edge d+3. The
  // start reads step 0 at the second edge after it, the step reaches
  // instr_q three edges later and sends its word five edges after that.
  localparam int START_EDGES = 3;
  localparam int FIRST_WORD_EDGES = 10;

  // PORTS
  logic         step_clk;
  logic         ring_clk;
  logic         rst_step_n;
  logic         rst_ring_n;
  logic [15:0]  ctl_last_cycle;
  logic         ctl_hold;
  logic         sts_running;
  logic         sts_stalled;
  logic         sts_cycle_done;
  logic [3:0]   sts_overflow;
  logic [127:0] ic_in_data;
  logic [3:0]   ic_in_valid;
  logic [127:0] ic_out_data;
  logic [3:0]   ic_out_valid;
  logic         ring_in_valid;
  logic [1:0]   ring_in_kind;
  logic [5:0]   ring_in_hop;
  logic [15:0]  ring_in_addr;
  logic [31:0]  ring_in_data;
  logic         ring_out_valid;
  logic [1:0]   ring_out_kind;
  logic [5:0]   ring_out_hop;
  logic [15:0]  ring_out_addr;
  logic [31:0]  ring_out_data;
  logic         scan_en;
  logic [9:0]   scan_in;
  logic [9:0]   scan_out;

  epc_cluster dut (
    .step_clk(step_clk),
    .rst_step_n(rst_step_n),
    .ctl_last_cycle(ctl_last_cycle),
    .ctl_hold(ctl_hold),
    .sts_running(sts_running),
    .sts_stalled(sts_stalled),
    .sts_cycle_done(sts_cycle_done),
    .sts_overflow(sts_overflow),
    .ic_in_data(ic_in_data),
    .ic_in_valid(ic_in_valid),
    .ic_out_data(ic_out_data),
    .ic_out_valid(ic_out_valid),
    .ring_clk(ring_clk),
    .rst_ring_n(rst_ring_n),
    .ring_in_valid(ring_in_valid),
    .ring_in_kind(ring_in_kind),
    .ring_in_hop(ring_in_hop),
    .ring_in_addr(ring_in_addr),
    .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid),
    .ring_out_kind(ring_out_kind),
    .ring_out_hop(ring_out_hop),
    .ring_out_addr(ring_out_addr),
    .ring_out_data(ring_out_data),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // FAILURE REPORTING
  string test_name;
  int errors = 0;
  int unsigned edges = 0;                      // rising edges of step_clk
  int unsigned ring_edges = 0;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %s: %s (time %0t ps, step edge %0d, ring edge %0d)",
             test_name, message, $time, edges, ring_edges);
    $error("%s", message);
  endfunction

  task automatic finish_test();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    $finish(0);
  endtask

  // CLOCKS
  real period_ns;
  real step_high_ns;
  real step_low_ns;

  initial begin
    step_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    step_high_ns = $floor(period_ns * 500.0) / 1000.0;
    step_low_ns = period_ns - step_high_ns;
    forever begin
      #(step_low_ns) step_clk = 1'b1;
      #(step_high_ns) step_clk = 1'b0;
    end
  end

  // The odd start offset lets the ring edges drift across the step edges.
  initial begin
    ring_clk = 1'b0;
    #3.217;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  always @(posedge step_clk)
    edges <= edges + 1;

  always @(posedge ring_clk)
    ring_edges <= ring_edges + 1;

  // Inputs change just after an edge, so the next edge samples them.
  task automatic step_sync(input int count);
    repeat (count) @(posedge step_clk);
    #0.1;
  endtask

  task automatic ring_sync(input int count);
    repeat (count) @(posedge ring_clk);
    #1.0;
  endtask

  // UNIQUE DATA
  // Odd multiplication is a bijection modulo 2^32, so no two words repeat.
  int unsigned serial = 0;

  function automatic logic [31:0] fresh_word();
    logic [31:0] value;
    do begin
      serial++;
      value = (serial * 32'h9e37_79b1) ^ 32'h5a5a_0f0f;
    end while (value == 32'h0);
    return value;
  endfunction

  // STEP-DOMAIN MONITOR
  bit monitor_on = 0;
  bit must_stay_stopped = 0;
  bit hold_expected = 0;                       // a hold may freeze the run and split its words
  logic [3:0] overflow_allowed = '0;
  int schedule_steps = 1;
  int program_set = 0;                         // 0: every tile executes nop
  int next_step = 0;
  int unsigned done_total = 0;                 // sts_cycle_done pulses since the last step reset
  int unsigned word_events = 0;
  int unsigned run_count = 0;
  int unsigned rise_edge = 0;
  int unsigned fall_edge = 0;
  int unsigned run_words = 0;
  int unsigned run_dones = 0;
  int unsigned first_word_edge = 0;
  int unsigned last_word_edge = 0;
  int unsigned last_done_edge = 0;
  bit was_running = 0;
  bit have_word [4] = '{0, 0, 0, 0};
  logic [31:0] last_word [4];

  // One step word per program set: tiles 0, 7 and 15 send immediate-derived words on lanes 0, 2 and 3.
  function automatic logic [7:0] step_byte(input int tile, input int step);
    return 8'(16 * program_set + 64 * (tile % 3) + step + 1);
  endfunction

  function automatic logic [39:0] instruction(input logic [3:0] op, input logic [6:0] dst, input logic [6:0] a,
                                              input logic [6:0] b, input logic [6:0] c, input logic [7:0] imm);
    return {op, dst, a, b, c, imm};
  endfunction

  function automatic logic [639:0] step_word(input int step);
    logic [639:0] word;
    word = '0;
    if (program_set != 0) begin
      word[0 +: 40] = instruction(OP_INC, DST_LANE + 7'd0, SRC_IMM + 7'd0, 7'd0, 7'd0, step_byte(0, step));
      word[280 +: 40] = instruction(OP_INC, DST_LANE + 7'd2, SRC_IMM + 7'd1, 7'd0, 7'd0, step_byte(7, step));
      word[600 +: 40] = instruction(OP_ADD, DST_LANE + 7'd3, SRC_IMM + 7'd3, SRC_IMM + 7'd0, 7'd0,
                                    step_byte(15, step));
    end
    return word;
  endfunction

  function automatic logic [127:0] expected_words(input int step);
    logic [7:0] lane3;
    lane3 = step_byte(15, step);
    return {{lane3, 16'h0, lane3},
            {16'h0, step_byte(7, step), 8'h01},
            32'h0,
            {24'h0, step_byte(0, step)} + 32'h1};
  endfunction

  always @(negedge step_clk) begin
    if (monitor_on) begin
      if ($isunknown({sts_running, sts_stalled, sts_cycle_done, sts_overflow, ic_out_valid}))
        fail($sformatf("unknown control output: running=%b stalled=%b cycle_done=%b overflow=%b out_valid=%b",
                       sts_running, sts_stalled, sts_cycle_done, sts_overflow, ic_out_valid));
      if (sts_stalled !== 1'b0 && !hold_expected)
        fail("sts_stalled rose with no hold and no input lane in the schedule");
      if ((sts_overflow & ~overflow_allowed) != 0)
        fail($sformatf("sts_overflow=%b, allowed %b", sts_overflow, overflow_allowed));
      if (must_stay_stopped && sts_running !== 1'b0)
        fail("sts_running rose where the cluster must stay stopped");
      if ((ic_out_valid != 0 || sts_cycle_done) && sts_running !== 1'b1)
        fail($sformatf("out_valid=%b cycle_done=%b while sts_running is low", ic_out_valid, sts_cycle_done));

      // runs
      if (sts_running === 1'b1 && !was_running) begin
        run_count++;
        rise_edge = edges;
        run_words = 0;
        run_dones = 0;
      end
      if (sts_running === 1'b0 && was_running)
        fall_edge = edges;
      was_running = sts_running === 1'b1;

      // words and cycle ends
      if (ic_out_valid != 0) begin
        logic [127:0] expected;
        expected = expected_words(next_step);
        if (program_set == 0)
          fail($sformatf("out_valid=%b from a schedule of nops", ic_out_valid));
        else if (ic_out_valid !== 4'b1101)
          fail($sformatf("step %0d: out_valid=%b, expected 1101", next_step, ic_out_valid));
        for (int lane = 0; lane < 4; lane++)
          if (ic_out_valid[lane] && ic_out_data[32 * lane +: 32] !== expected[32 * lane +: 32])
            fail($sformatf("step %0d lane %0d: word %h, expected %h",
                           next_step, lane, ic_out_data[32 * lane +: 32], expected[32 * lane +: 32]));
        if (sts_cycle_done !== (next_step == schedule_steps - 1))
          fail($sformatf("step %0d of %0d: sts_cycle_done=%b", next_step, schedule_steps, sts_cycle_done));
        if (run_words == 0)
          first_word_edge = edges;
        else if (edges != last_word_edge + 1 && !hold_expected)
          fail($sformatf("gap in the run: words after edges %0d and %0d", last_word_edge, edges));
        last_word_edge = edges;
        run_words++;
        word_events++;
        next_step = (next_step + 1) % schedule_steps;
      end else if (sts_cycle_done === 1'b1 && program_set != 0)
        fail("sts_cycle_done without the words of the last step");
      if (sts_cycle_done === 1'b1) begin
        if (run_dones > 0 && edges != last_done_edge + schedule_steps && !hold_expected)
          fail($sformatf("cycle ends after edges %0d and %0d, expected %0d apart",
                         last_done_edge, edges, schedule_steps));
        last_done_edge = edges;
        run_dones++;
        done_total++;
      end

      // ic_out_data of a lane holds its last word
      for (int lane = 0; lane < 4; lane++)
        if (rst_step_n !== 1'b1)
          have_word[lane] = 0;
        else if (ic_out_valid[lane]) begin
          have_word[lane] = 1;
          last_word[lane] = ic_out_data[32 * lane +: 32];
        end else if (have_word[lane] && ic_out_data[32 * lane +: 32] !== last_word[lane]) begin
          fail($sformatf("ic_out_data lane %0d changed to %h with valid low (last word %h)",
                         lane, ic_out_data[32 * lane +: 32], last_word[lane]));
          last_word[lane] = ic_out_data[32 * lane +: 32];
        end
    end
  end

  // RING MONITOR
  typedef struct packed {
    logic [1:0]  kind;
    logic [5:0]  hop;
    logic [15:0] addr;
    logic [31:0] data;
  } frame_t;

  bit ring_monitor_on = 0;
  frame_t received [$];
  int unsigned received_edge [$];

  always @(negedge ring_clk) begin
    if (ring_monitor_on) begin
      if ($isunknown(ring_out_valid))
        fail("ring_out_valid is unknown");
      else if (ring_out_valid) begin
        received.push_back({ring_out_kind, ring_out_hop, ring_out_addr, ring_out_data});
        received_edge.push_back(ring_edges);
      end
    end
  end

  // RING DRIVER
  // Idle slots carry random fields with valid low.
  task automatic ring_put(input logic [1:0] kind, input logic [15:0] addr, input logic [31:0] data,
                          output int unsigned sample_edge);
    ring_sync(1);
    ring_in_valid = 1'b1;
    ring_in_kind = kind;
    ring_in_hop = 6'd0;
    ring_in_addr = addr;
    ring_in_data = data;
    sample_edge = ring_edges + 1;
  endtask

  task automatic ring_idle();
    ring_sync(1);
    ring_in_valid = 1'b0;
    ring_in_kind = 2'($urandom);
    ring_in_hop = 6'($urandom);
    ring_in_addr = 16'($urandom);
    ring_in_data = $urandom;
  endtask

  task automatic ring_expect_empty(input string where);
    while (received.size() != 0) begin
      frame_t frame;
      frame = received.pop_front();
      void'(received_edge.pop_front());
      fail($sformatf("%s: unexpected ring frame kind %0d hop %0d addr %h data %h",
                     where, frame.kind, frame.hop, frame.addr, frame.data));
    end
  endtask

  task automatic ring_receive(output bit got, output frame_t frame, output int unsigned edge_seen);
    int waited;
    waited = 0;
    got = 0;
    while (received.size() == 0 && waited < RING_TIMEOUT) begin
      @(negedge ring_clk);
      #1.0;
      waited++;
    end
    if (received.size() != 0) begin
      got = 1;
      frame = received.pop_front();
      edge_seen = received_edge.pop_front();
    end
  endtask

  function automatic string kind_name(input logic [1:0] kind);
    return kind == KIND_WRITE ? "write" : "read";
  endfunction

  // One request with hop 0 and its answer; a missing or misaddressed answer comes back as kind x.
  task automatic ring_access(input logic [1:0] kind, input logic [15:0] addr, input logic [31:0] data,
                             output logic [1:0] answer_kind, output logic [31:0] answer_data);
    int unsigned sample_edge;
    int unsigned edge_seen;
    bit got;
    frame_t frame;
    ring_expect_empty("before a ring access");
    ring_put(kind, addr, data, sample_edge);
    ring_idle();
    ring_receive(got, frame, edge_seen);
    answer_kind = 2'bxx;
    answer_data = 'x;
    if (!got)
      fail($sformatf("no answer to the ring %s of %h", kind_name(kind), addr));
    else if (frame.hop !== 6'd0 || frame.addr !== addr || edge_seen <= sample_edge
             || (frame.kind !== KIND_RESPONSE && frame.kind !== KIND_ERROR))
      fail($sformatf("answer to the ring %s of %h: kind %0d hop %0d addr %h at ring edge %0d (request at %0d)",
                     kind_name(kind), addr, frame.kind, frame.hop, frame.addr, edge_seen, sample_edge));
    else begin
      answer_kind = frame.kind;
      answer_data = frame.data;
    end
  endtask

  task automatic reg_write(input logic [15:0] addr, input logic [31:0] data, input logic [31:0] stored,
                           input string what);
    logic [1:0] kind;
    logic [31:0] answer;
    ring_access(KIND_WRITE, addr, data, kind, answer);
    if (kind !== KIND_RESPONSE || (answer !== data && answer !== stored))
      fail($sformatf("%s: write %h <= %h answered kind %0d data %h", what, addr, data, kind, answer));
  endtask

  task automatic reg_read_expect(input logic [15:0] addr, input logic [31:0] expected, input string what);
    logic [1:0] kind;
    logic [31:0] answer;
    ring_access(KIND_READ, addr, fresh_word(), kind, answer);
    if (kind !== KIND_RESPONSE || answer !== expected)
      fail($sformatf("%s: read of %h answered kind %0d data %h, expected %h", what, addr, kind, answer, expected));
  endtask

  task automatic expect_error(input logic [1:0] kind, input logic [15:0] addr, input logic [31:0] data,
                              input logic [31:0] code, input string what);
    logic [1:0] answer_kind;
    logic [31:0] answer;
    ring_access(kind, addr, data, answer_kind, answer);
    if (answer_kind !== KIND_ERROR || answer !== code)
      fail($sformatf("%s: %s of %h answered kind %0d data %h, expected error %0d",
                     what, kind_name(kind), addr, answer_kind, answer, code));
  endtask

  // SRAM MODEL
  logic [127:0] row_model [int];
  logic [31:0] buffer_model [3] = '{32'h0, 32'h0, 32'h0};

  function automatic logic [15:0] sram_addr(input int sram, input int row, input int word);
    return ADDR_SRAM + 16'(1024 * sram + 4 * row + word);
  endfunction

  task automatic sram_write(input int sram, input int row, input int word, input logic [31:0] data,
                            input string what);
    logic [1:0] kind;
    logic [31:0] answer;
    ring_access(KIND_WRITE, sram_addr(sram, row, word), data, kind, answer);
    if (kind !== KIND_RESPONSE || answer !== data)
      fail($sformatf("%s: write of SRAM %0d row %0d word %0d <= %h answered kind %0d data %h",
                     what, sram, row, word, data, kind, answer));
    if (word < 3)
      buffer_model[word] = data;
    else
      row_model[256 * sram + row] = {data, buffer_model[2], buffer_model[1], buffer_model[0]};
  endtask

  task automatic check_row(input int sram, input int row, input string what);
    logic [1:0] kind;
    logic [31:0] answer;
    logic [127:0] expected;
    if (!row_model.exists(256 * sram + row)) begin
      fail($sformatf("bench: %s: SRAM %0d row %0d was never written", what, sram, row));
      return;
    end
    expected = row_model[256 * sram + row];
    for (int word = 0; word < 4; word++) begin
      ring_access(KIND_READ, sram_addr(sram, row, word), fresh_word(), kind, answer);
      if (kind !== KIND_RESPONSE || answer !== expected[32 * word +: 32])
        fail($sformatf("%s: SRAM %0d row %0d word %0d answered kind %0d data %h, expected %h",
                       what, sram, row, word, kind, answer, expected[32 * word +: 32]));
    end
  endtask

  task automatic write_row(input int sram, input int row, input logic [127:0] value, input string what);
    for (int word = 0; word < 4; word++)
      sram_write(sram, row, word, value[32 * word +: 32], what);
  endtask

  // Word 3 to the next SRAM and row of a rotation, then all four words back.
  int target_index = 0;

  task automatic check_buffer(input string what);
    int sram;
    int row;
    sram = target_index % 5;
    row = (97 * target_index + 13) % 256;
    target_index++;
    sram_write(sram, row, 3, fresh_word(), what);
    check_row(sram, row, what);
  endtask

  // REGISTER MODEL
  logic [31:0] ctrl_model = '0;
  logic [31:0] length_model = '0;
  logic [31:0] status_model = '0;

  task automatic check_registers(input string what);
    reg_read_expect(ADDR_CTRL, ctrl_model, {what, ", CTRL"});
    reg_read_expect(ADDR_LENGTH, length_model, {what, ", LENGTH"});
    reg_read_expect(ADDR_STATUS, status_model, {what, ", STATUS"});
    reg_read_expect(ADDR_CYCLES, 32'(done_total), {what, ", CYCLES"});
    reg_read_expect(ADDR_STARVED, 32'h0, {what, ", STARVED"});
  endtask

  // RESETS
  task automatic idle_inputs();
    ctl_last_cycle = '0;
    ctl_hold = 1'b0;
    ic_in_valid = '0;
    ic_in_data = '0;
    ring_in_valid = 1'b0;
    ring_in_kind = '0;
    ring_in_hop = '0;
    ring_in_addr = '0;
    ring_in_data = '0;
    scan_en = 1'b0;
    scan_in = '0;
  endtask

  // Power-up reset of both domains; the first access may meet the step-reset flag.
  task automatic reset_both();
    logic [1:0] kind;
    logic [31:0] data;
    rst_step_n = 1'b0;
    rst_ring_n = 1'b0;
    idle_inputs();
    ring_sync(4);
    monitor_on = 1;
    ring_monitor_on = 1;
    rst_step_n = 1'b1;
    rst_ring_n = 1'b1;
    ring_sync(4);
    ring_access(KIND_READ, ADDR_CTRL, 32'h0, kind, data);
    if (!(kind === KIND_RESPONSE && data === 32'h0) && !(kind === KIND_ERROR && data === ERROR_AFTER_RESET))
      fail($sformatf("first access after power-up: kind %0d data %h", kind, data));
    check_registers("after power-up");
  endtask

  task automatic clear_step_models();
    buffer_model = '{32'h0, 32'h0, 32'h0};
    ctrl_model = '0;
    length_model = '0;
    status_model = '0;
    overflow_allowed = '0;
    done_total = 0;
    next_step = 0;
  endtask

  // The pin stays low until a request has been refused with error 5.
  task automatic step_reset_held(input string what);
    step_sync(1);
    rst_step_n = 1'b0;
    ring_sync(5);
    expect_error(KIND_WRITE, sram_addr(3, 40, 1), fresh_word(), ERROR_IN_RESET, {what, ", write of word 1"});
    expect_error(KIND_READ, ADDR_STATUS, fresh_word(), ERROR_IN_RESET, {what, ", read of STATUS"});
    step_sync(1);
    rst_step_n = 1'b1;
    clear_step_models();
    ring_sync(6);
  endtask

  // A pulse far shorter than a step, just after a step edge.
  task automatic step_reset_pulse();
    step_sync(1);
    rst_step_n = 1'b0;
    #0.3;
    rst_step_n = 1'b1;
    clear_step_models();
    ring_sync(8);
  endtask

  // FIFO OVERFLOW
  task automatic overflow_lanes(input logic [3:0] lanes);
    overflow_allowed |= lanes;
    for (int i = 0; i < 9; i++) begin
      step_sync(1);
      ic_in_valid = lanes;
      ic_in_data = {fresh_word(), fresh_word(), fresh_word(), fresh_word()};
    end
    step_sync(1);
    ic_in_valid = '0;
    step_sync(4);
    if (sts_overflow !== lanes)
      fail($sformatf("sts_overflow=%b after nine words on lanes %b", sts_overflow, lanes));
    status_model[7:4] = lanes;
  endtask

  // ROW BUFFER TEST
  task automatic test_row_buffer();
    logic [127:0] row_a;
    logic [1:0] kind;
    logic [31:0] answer;
    int unsigned sample_edge;
    int unsigned edge_seen;
    bit got;
    frame_t frame;
    int sram_list [5] = '{1, 3, 0, 4, 2};
    int row_list [5] = '{0, 128, 255, 1, 64};
    logic [15:0] refused_addr [10] = '{ADDR_CYCLES, ADDR_STARVED, 16'h0005, 16'h0006, 16'h00fc,
                                       16'h7ffd, 16'h9400, 16'h9401, 16'h9402, 16'hfffe};
    logic [15:0] read_addr [5] = '{ADDR_CTRL, ADDR_LENGTH, ADDR_STATUS, ADDR_CYCLES, ADDR_STARVED};

    must_stay_stopped = 1;

    // known rows
    for (int sram = 0; sram < 5; sram++) begin
      write_row(sram, 0, {fresh_word(), fresh_word(), fresh_word(), fresh_word()}, "row 0 of every SRAM");
      write_row(sram, 255, {fresh_word(), fresh_word(), fresh_word(), fresh_word()}, "row 255 of every SRAM");
    end
    write_row(3, 128, {fresh_word(), fresh_word(), fresh_word(), fresh_word()}, "SRAM 3 row 128");
    for (int sram = 0; sram < 5; sram++) begin
      check_row(sram, 0, "full row write");
      check_row(sram, 255, "full row write");
    end

    // registers that an SRAM access must leave alone
    ctl_last_cycle = 16'h0000;
    ctrl_model = 32'h1;
    reg_write(ADDR_CTRL, 32'h1, 32'h1, "CTRL.RUN with no cycle allowed");
    length_model = 32'h5a;
    reg_write(ADDR_LENGTH, 32'h5a, 32'h5a, "LENGTH");

    // words 0 to 2 alone change no row
    for (int word = 0; word < 3; word++)
      sram_write(1, 0, word, fresh_word(), "buffer word");
    for (int sram = 0; sram < 5; sram++)
      check_row(sram, 0, "buffer written, no word 3 yet");
    check_registers("after buffer writes");

    // one buffer, every SRAM
    for (int i = 0; i < 5; i++) begin
      sram_write(sram_list[i], row_list[i], 3, fresh_word(), "word 3 from the shared buffer");
      check_row(sram_list[i], row_list[i], "word 3 from the shared buffer");
    end
    for (int i = 0; i < 5; i++)
      check_row(sram_list[i], row_list[i], "shared buffer, second read-back");
    check_registers("after word 3 writes");

    // register writes at low address bits 0, 1 and 2
    ctrl_model = 32'h0;
    reg_write(ADDR_CTRL, 32'h5a5a_a5a4, 32'h0, "CTRL write with RUN clear");
    check_buffer("after a CTRL write");
    reg_read_expect(ADDR_CTRL, 32'h0, "CTRL after a write with RUN clear");
    length_model = 32'hc7;
    reg_write(ADDR_LENGTH, 32'h3c3c_c3c7, 32'hc7, "LENGTH write with ignored bits");
    check_buffer("after a LENGTH write");
    reg_read_expect(ADDR_LENGTH, 32'hc7, "LENGTH after a write with ignored bits");
    overflow_lanes(4'b0110);
    reg_read_expect(ADDR_STATUS, 32'h60, "STATUS with lanes 1 and 2 overflowed");
    status_model = 32'h0;
    reg_write(ADDR_STATUS, 32'h6c6c_c6f0, 32'h0, "STATUS write of 1 to clear");
    check_buffer("after a STATUS write");
    if (sts_overflow !== 4'b0000)
      fail($sformatf("sts_overflow=%b after the STATUS write of 1 to clear", sts_overflow));
    overflow_allowed = '0;

    // register reads with a data field
    foreach (read_addr[i]) begin
      logic [31:0] expected;
      expected = i == 1 ? length_model : 32'h0;
      reg_read_expect(read_addr[i], expected, "register read with a data field");
      check_buffer($sformatf("after a read of %h", read_addr[i]));
    end

    // SRAM reads with a data field
    for (int word = 0; word < 4; word++) begin
      ring_access(KIND_READ, sram_addr(3, 128, word), fresh_word(), kind, answer);
      if (kind !== KIND_RESPONSE || answer !== row_model[256 * 3 + 128][32 * word +: 32])
        fail($sformatf("SRAM 3 row 128 word %0d answered kind %0d data %h", word, kind, answer));
      check_buffer($sformatf("after an SRAM read of word %0d", word));
    end

    // refused accesses
    foreach (refused_addr[i]) begin
      expect_error(KIND_WRITE, refused_addr[i], fresh_word(), ERROR_ADDRESS, "refused write");
      check_buffer($sformatf("after a refused write of %h", refused_addr[i]));
    end
    for (int word = 0; word < 3; word++) begin
      expect_error(KIND_READ, 16'h9400 + 16'(word), fresh_word(), ERROR_ADDRESS, "read past the last SRAM");
      check_buffer($sformatf("after a refused read of %h", 16'h9400 + 16'(word)));
    end
    expect_error(KIND_WRITE, 16'h9403, fresh_word(), ERROR_ADDRESS, "word 3 past the last SRAM");
    for (int sram = 0; sram < 5; sram++)
      check_row(sram, 0, "after a refused word 3 past the last SRAM");
    check_buffer("after a refused word 3");

    // a request while one is served: error 1 in its own slot
    ring_expect_empty("before the busy request");
    ring_put(KIND_READ, ADDR_LENGTH, fresh_word(), sample_edge);
    ring_put(KIND_WRITE, sram_addr(2, 5, 1), fresh_word(), sample_edge);
    ring_idle();
    ring_receive(got, frame, edge_seen);
    if (!got || frame.kind !== KIND_ERROR || frame.data !== ERROR_BUSY || frame.addr !== sram_addr(2, 5, 1)
        || edge_seen != sample_edge + 1)
      fail($sformatf("write of word 1 while busy: got=%0d kind %0d addr %h data %h at ring edge %0d (sampled %0d)",
                     got, frame.kind, frame.addr, frame.data, edge_seen, sample_edge));
    ring_receive(got, frame, edge_seen);
    if (!got || frame.kind !== KIND_RESPONSE || frame.addr !== ADDR_LENGTH || frame.data !== length_model)
      fail("the read served before the busy write did not answer");
    check_buffer("after a write of word 1 refused as busy");

    // word 3 elsewhere keeps the buffer
    sram_write(4, 200, 3, fresh_word(), "word 3 of another SRAM");
    check_buffer("after a word 3 of another SRAM");

    // words 0 to 2 of other rows replace only their own word
    sram_write(4, 255, 0, fresh_word(), "word 0 of SRAM 4 row 255");
    check_row(4, 255, "row before its word 3");
    check_buffer("after word 0 of another row");
    sram_write(0, 0, 1, fresh_word(), "word 1 of SRAM 0 row 0");
    check_row(0, 0, "row before its word 3");
    check_buffer("after word 1 of another row");
    sram_write(3, 128, 2, fresh_word(), "word 2 of SRAM 3 row 128");
    check_row(3, 128, "row before its word 3");
    check_buffer("after word 2 of another row");
    sram_write(3, 128, 3, fresh_word(), "word 3 of SRAM 3 row 128");
    check_row(3, 128, "word 3 after the buffer was rewritten");
    check_registers("after the buffer checks");

    // step reset after a write of word 2
    for (int word = 0; word < 3; word++)
      sram_write(2, 77, word, fresh_word(), "buffer before a held step reset");
    step_reset_held("held step reset");
    expect_error(KIND_WRITE, sram_addr(2, 77, 0), fresh_word(), ERROR_AFTER_RESET,
                 "first access after the reset, a write of word 0");
    sram_write(2, 77, 3, fresh_word(), "word 3 alone after a step reset");
    check_row(2, 77, "buffer after a step reset");
    check_registers("after a held step reset");

    // step reset after an SRAM read with a data field
    for (int word = 0; word < 3; word++)
      sram_write(0, 9, word, fresh_word(), "buffer before a step reset pulse");
    sram_write(4, 9, 3, fresh_word(), "word 3 before a step reset pulse");
    ring_access(KIND_READ, sram_addr(4, 9, 1), fresh_word(), kind, answer);
    if (kind !== KIND_RESPONSE || answer !== row_model[256 * 4 + 9][63:32])
      fail($sformatf("SRAM read before a step reset pulse answered kind %0d data %h", kind, answer));
    step_reset_pulse();
    expect_error(KIND_READ, sram_addr(4, 9, 2), fresh_word(), ERROR_AFTER_RESET,
                 "first access after a reset pulse, a read of word 2");
    sram_write(1, 9, 3, fresh_word(), "word 3 alone after a step reset pulse");
    check_row(1, 9, "buffer after a step reset pulse");
    check_row(4, 9, "row written before a step reset pulse");

    // step reset after a refused write of word 1
    for (int word = 0; word < 3; word++)
      sram_write(3, 10, word, fresh_word(), "buffer before a step reset after error 3");
    expect_error(KIND_WRITE, 16'h9401, fresh_word(), ERROR_ADDRESS, "write of word 1 past the last SRAM");
    step_reset_pulse();
    expect_error(KIND_WRITE, ADDR_CTRL, 32'h7e7e_7e7e, ERROR_AFTER_RESET, "first access after a reset, CTRL write");
    reg_read_expect(ADDR_CTRL, 32'h0, "CTRL after its refused write");
    sram_write(3, 10, 3, fresh_word(), "word 3 alone after a step reset after error 3");
    check_row(3, 10, "buffer after a step reset after error 3");

    // step reset after a CTRL write with data
    for (int word = 0; word < 3; word++)
      sram_write(0, 11, word, fresh_word(), "buffer before a step reset after a CTRL write");
    reg_write(ADDR_CTRL, 32'hf0f0_f0f0, 32'h0, "CTRL write before a step reset");
    step_reset_held("held step reset after a CTRL write");
    expect_error(KIND_WRITE, sram_addr(0, 11, 2), fresh_word(), ERROR_AFTER_RESET,
                 "first access after a reset, a write of word 2");
    sram_write(0, 11, 3, fresh_word(), "word 3 alone after a step reset after a CTRL write");
    check_row(0, 11, "buffer after a step reset after a CTRL write");

    // overlapping rows
    // The buffer is clear here, so row A takes a zero word 1.
    sram_write(1, 100, 0, fresh_word(), "partial buffer, word 0");
    sram_write(4, 3, 2, fresh_word(), "partial buffer, word 2");
    sram_write(1, 100, 3, fresh_word(), "row A");
    row_a = row_model[256 * 1 + 100];
    if (row_a[63:32] !== 32'h0)
      fail("bench: row A must take a clear word 1");
    sram_write(2, 0, 1, fresh_word(), "buffer word 1 between rows");
    sram_write(3, 200, 3, fresh_word(), "row B");
    check_row(1, 100, "row A after row B");
    check_row(3, 200, "row B");
    sram_write(0, 50, 0, fresh_word(), "buffer word 0 between rows");
    sram_write(1, 100, 3, fresh_word(), "row A again");
    check_row(1, 100, "row A rewritten");
    check_row(3, 200, "row B after row A was rewritten");

    // every row written, and the registers
    foreach (row_model[key])
      check_row(key / 256, key % 256, "final read-back");
    check_registers("at the end");
  endtask

  // STEP CONTROL
  int granted = 0;                             // the cluster's count of begun cycles when stopped

  task automatic set_last_cycle(input int number);
    step_sync(1);
    ctl_last_cycle = 16'(number);
  endtask

  task automatic load_program(input int length, input int set, input string what);
    logic [639:0] word;
    program_set = set;
    for (int step = 0; step <= length; step++) begin
      word = step_word(step);
      for (int sram = 0; sram < 5; sram++)
        write_row(sram, step, word[128 * sram +: 128], what);
    end
    length_model = 32'(length);
    reg_write(ADDR_LENGTH, 32'(length), 32'(length), what);
    schedule_steps = length + 1;
    next_step = 0;
  endtask

  task automatic expect_stopped(input int count, input string what);
    int unsigned runs;
    runs = run_count;
    repeat (count) begin
      step_sync(1);
      if (sts_running !== 1'b0 || run_count != runs) begin
        fail($sformatf("%s: the cluster started", what));
        break;
      end
    end
  endtask

  // The monitor records run edges at the falling edge, so both waits end just after one.
  // drive_edge is the last edge before the number changed; a start by CTRL.RUN passes none.
  task automatic wait_start(input int unsigned runs_before, input int unsigned drive_edge, input bit timed,
                            input string what);
    int waited;
    waited = 0;
    while (run_count == runs_before && waited < 100) begin
      @(negedge step_clk);
      #0.1;
      waited++;
    end
    if (run_count == runs_before)
      fail($sformatf("%s: sts_running stayed low", what));
    else if (timed && rise_edge != drive_edge + START_EDGES)
      fail($sformatf("%s: sts_running rose %0d edges after ctl_last_cycle changed, expected %0d",
                     what, int'(rise_edge) - int'(drive_edge), START_EDGES));
  endtask

  task automatic wait_stop(input int limit, input string what);
    int waited;
    waited = 0;
    while (sts_running !== 1'b0 && waited < limit) begin
      step_sync(1);
      waited++;
    end
    @(negedge step_clk);
    #0.1;
    if (sts_running !== 1'b0)
      fail($sformatf("%s: sts_running still high %0d edges on", what, limit));
  endtask

  // A stop must follow the last cycle's words within FALL_EDGES, and
  // nothing may move until the number is raised again.
  task automatic check_stop(input int unsigned runs_before, input int unsigned done_before,
                            input int unsigned words_before, input int cycles, input string what);
    int unsigned words;
    if (run_count != runs_before + 1)
      fail($sformatf("%s: %0d runs, expected one", what, run_count - runs_before));
    if (done_total - done_before != cycles)
      fail($sformatf("%s: %0d sts_cycle_done pulses, expected %0d", what, done_total - done_before, cycles));
    words = program_set == 0 ? 0 : cycles * schedule_steps;
    if (word_events - words_before != words)
      fail($sformatf("%s: %0d output steps, expected %0d", what, word_events - words_before, words));
    if (next_step != 0)
      fail($sformatf("%s: the run ended after step %0d of a cycle", what, next_step - 1));
    if (run_dones > 0 && (fall_edge <= last_done_edge || fall_edge - last_done_edge > FALL_EDGES))
      fail($sformatf("%s: sts_running fell %0d edges after the last cycle ended, 1 to %0d allowed",
                     what, int'(fall_edge) - int'(last_done_edge), FALL_EDGES));
    if (run_words > 0 && first_word_edge != rise_edge + FIRST_WORD_EDGES)
      fail($sformatf("%s: first word %0d edges after sts_running rose, expected %0d",
                     what, int'(first_word_edge) - int'(rise_edge), FIRST_WORD_EDGES));
    $display("%s: %0d cycles, sts_running high after edges %0d to %0d", what, done_total - done_before,
             rise_edge, fall_edge - 1);
    expect_stopped(QUIET_EDGES, {what, ", limit not raised"});
    if (done_total != done_before + cycles || word_events != words_before + words)
      fail($sformatf("%s: words or cycle ends after the stop", what));
    reg_read_expect(ADDR_CYCLES, 32'(done_total), {what, ", CYCLES"});
    reg_read_expect(ADDR_STATUS, 32'h0, {what, ", STATUS"});
  endtask

  task automatic run_cycles(input int cycles, input string what);
    int unsigned runs_before;
    int unsigned done_before;
    int unsigned words_before;
    int unsigned drive_edge;
    runs_before = run_count;
    done_before = done_total;
    words_before = word_events;
    granted += cycles;
    set_last_cycle(granted);
    drive_edge = edges;
    wait_start(runs_before, drive_edge, 1, what);
    wait_stop(cycles * schedule_steps + 64, what);
    check_stop(runs_before, done_before, words_before, cycles, what);
  endtask

  // The number is raised three times while the run is far from it, so the cluster runs on through each.
  task automatic run_on_through_limits(input string what);
    int unsigned runs_before;
    int unsigned done_before;
    int unsigned words_before;
    int unsigned drive_edge;
    runs_before = run_count;
    done_before = done_total;
    words_before = word_events;
    granted += 40;
    set_last_cycle(granted);
    drive_edge = edges;
    wait_start(runs_before, drive_edge, 1, what);
    for (int raise = 0; raise < 3; raise++) begin
      while (done_total < done_before + 5 + 10 * raise && sts_running === 1'b1)
        step_sync(1);
      if (sts_running !== 1'b1)
        fail($sformatf("%s: stopped before raise %0d", what, raise));
      granted += 10;
      ctl_last_cycle = 16'(granted);
    end
    wait_stop(70 * schedule_steps + 64, what);
    check_stop(runs_before, done_before, words_before, 70, what);
  endtask

  // No cycle is allowed at the count, below it, or 32768 ahead. 32767
  // ahead starts the cluster, and a number behind the count then stops it
  // after its current cycle.
  task automatic check_window(input string what);
    int unsigned runs_before;
    int unsigned done_before;
    int unsigned words_before;
    int unsigned drive_edge;
    int ran;
    int outside [3];
    outside = '{granted, granted - 1, granted + 32768};
    foreach (outside[i]) begin
      set_last_cycle(outside[i]);
      expect_stopped(QUIET_EDGES, $sformatf("%s, ctl_last_cycle %0d at count %0d", what, outside[i] % 65536,
                                            granted));
    end
    runs_before = run_count;
    done_before = done_total;
    words_before = word_events;
    set_last_cycle(granted + 32767);
    drive_edge = edges;
    wait_start(runs_before, drive_edge, 1, {what, ", 32767 ahead"});
    step_sync(3);
    ctl_last_cycle = 16'(granted + 1);
    wait_stop(64 * schedule_steps, {what, ", number behind the count"});
    ran = int'(done_total - done_before);
    if (ran < 2)
      fail($sformatf("%s: %0d cycles ran, expected the run to pass the lowered number", what, ran));
    granted += ran;
    ctl_last_cycle = 16'(granted);
    check_stop(runs_before, done_before, words_before, ran, {what, ", 32767 ahead then lowered"});
  endtask

  // With CTRL.RUN clear a raised number waits, and setting RUN starts the cluster.
  task automatic check_run_bit(input string what);
    int unsigned runs_before;
    int unsigned done_before;
    int unsigned words_before;
    ctrl_model = 32'h0;
    reg_write(ADDR_CTRL, 32'h0, 32'h0, what);
    runs_before = run_count;
    done_before = done_total;
    words_before = word_events;
    granted += 2;
    set_last_cycle(granted);
    expect_stopped(QUIET_EDGES, {what, ", CTRL.RUN clear"});
    ctrl_model = 32'h1;
    reg_write(ADDR_CTRL, 32'h1, 32'h1, what);
    wait_start(runs_before, 0, 0, {what, ", CTRL.RUN set"});
    wait_stop(2 * schedule_steps + 64, what);
    check_stop(runs_before, done_before, words_before, 2, what);
  endtask

  task automatic run_schedule(input string what);
    run_cycles(3, $sformatf("%s, 3 cycles", what));
    run_cycles(5, $sformatf("%s, 5 more", what));
    run_cycles(1, $sformatf("%s, 1 more", what));
  endtask

  // SHORT SCHEDULE TEST
  task automatic test_short_schedule();
    logic [1:0] kind;
    logic [31:0] answer;
    logic [639:0] word;
    int unsigned runs_before;

    // one step
    load_program(0, 1, "one-step program");
    ctrl_model = 32'h1;
    reg_write(ADDR_CTRL, 32'h1, 32'h1, "CTRL.RUN");
    expect_stopped(QUIET_EDGES, "CTRL.RUN set at count 0");
    run_schedule("one step");
    run_on_through_limits("one step, raised while running");
    check_window("one step");
    check_run_bit("one step");
    check_registers("after the one-step runs");

    // step reset between lengths
    // The number stays where it was, so only the cleared CTRL.RUN keeps the cluster stopped.
    step_sync(1);
    rst_step_n = 1'b0;
    step_sync(8);
    rst_step_n = 1'b1;
    clear_step_models();
    granted = 0;
    step_sync(8);
    if (ic_out_data !== '0)
      fail($sformatf("ic_out_data=%h after a step reset", ic_out_data));
    ring_sync(6);
    expect_error(KIND_READ, ADDR_CYCLES, fresh_word(), ERROR_AFTER_RESET, "first access after the step reset");
    check_registers("after the step reset");
    expect_stopped(QUIET_EDGES, "after the step reset with the old number");

    // two steps
    load_program(1, 2, "two-step program");
    set_last_cycle(0);
    ctrl_model = 32'h1;
    reg_write(ADDR_CTRL, 32'h1, 32'h1, "CTRL.RUN");
    expect_stopped(QUIET_EDGES, "CTRL.RUN set at count 0 after the step reset");
    run_schedule("two steps");

    // three steps, counting on
    load_program(2, 3, "three-step program");
    run_schedule("three steps");

    // SRAM and LENGTH while running
    // A hold keeps the short run going while the ring accesses are refused.
    sram_write(0, 3, 0, fresh_word(), "buffer word 0 before a run");
    granted += 1;
    hold_expected = 1;
    runs_before = run_count;
    set_last_cycle(granted);
    wait_start(runs_before, edges, 1, "run for refused accesses");
    step_sync(1);
    ctl_hold = 1'b1;
    expect_error(KIND_WRITE, sram_addr(2, 1, 1), fresh_word(), ERROR_RUNNING, "write of word 1 while running");
    expect_error(KIND_WRITE, sram_addr(2, 1, 3), fresh_word(), ERROR_RUNNING, "write of word 3 while running");
    expect_error(KIND_READ, sram_addr(0, 0, 0), fresh_word(), ERROR_RUNNING, "SRAM read while running");
    expect_error(KIND_WRITE, ADDR_LENGTH, 32'h0, ERROR_RUNNING, "LENGTH write while running");
    ring_access(KIND_READ, ADDR_STATUS, fresh_word(), kind, answer);
    if (kind !== KIND_RESPONSE || answer[0] !== 1'b1)
      fail($sformatf("STATUS read while running answered kind %0d data %h", kind, answer));
    step_sync(1);
    ctl_hold = 1'b0;
    wait_stop(64, "run for refused accesses");
    step_sync(QUIET_EDGES);
    hold_expected = 0;
    if (done_total != granted || next_step != 0)
      fail($sformatf("run for refused accesses: %0d cycles since the reset, expected %0d", done_total, granted));
    reg_read_expect(ADDR_LENGTH, 32'h2, "LENGTH after a refused write");
    for (int step = 0; step < 3; step++)
      check_row(2, step, "rows after refused writes");
    sram_write(4, 2, 3, fresh_word(), "word 3 after a refused write of word 1");
    check_row(4, 2, "buffer after a refused write of word 1");
    word = step_word(2);
    write_row(4, 2, word[512 +: 128], "restore the three-step program");
    run_cycles(2, "three steps after the refused accesses");

    // nops count cycles
    load_program(2, 0, "three nops");
    run_cycles(4, "three nops");
    check_registers("at the end");
  endtask

  // WATCHDOG
  initial begin
    #(150_000.0);
    fail("watchdog: the test did not finish within 150 us of simulated time");
    finish_test();
  end

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "row_buffer";
    $display("test %s, step period %0.3f ns", test_name, period_ns);
    reset_both();

    case (test_name)
      "row_buffer": test_row_buffer();
      "short_schedule": test_short_schedule();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    ring_expect_empty("at the end");
    $display("%0d step edges, %0d ring edges", edges, ring_edges);
    finish_test();
  end

endmodule
