// Testbench of two clusters that exchange words on lanes 0 to 2, driven and observed at their ports.
module epc_pair_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_STEPS = 256;
  localparam int MAX_WORDS = 4096;
  localparam int MAX_LINK_STAGES = 8;
  localparam int LINKED_LANES = 3;
  localparam int FIFO_WORDS = 8;
  localparam int QUIET_EDGES = 2000;           // edges without a word that count as a deadlock
  localparam int STOPPED_EDGES = 400;          // edges watched after the common stop
  localparam int LANE3_DELAY = 40;             // edges that B's lane 3 words are held back
  localparam real RING_PERIOD_NS = 10.0;
  localparam logic [31:0] MISSING = 32'hdead_beef; // meta.hex entries that the file did not give

  localparam logic [1:0] KIND_WRITE = 2'd0;
  localparam logic [1:0] KIND_READ = 2'd1;
  localparam logic [1:0] KIND_RESPONSE = 2'd2;
  localparam logic [1:0] KIND_ERROR = 2'd3;

  localparam logic [15:0] ADDR_CTRL = 16'h0000;
  localparam logic [15:0] ADDR_LENGTH = 16'h0001;
  localparam logic [15:0] ADDR_STATUS = 16'h0002;
  localparam logic [15:0] ADDR_CYCLES = 16'h0003;
  localparam logic [15:0] ADDR_SRAM = 16'h8000;

  localparam int COMPLETES = 0;
  localparam int DEADLOCK = 1;
  localparam int OVERFLOW = 2;

  // PORTS
  // Index 0 is cluster A and index 1 cluster B. Both share the clocks, the
  // resets and ctl_last_cycle, and each has a ring of its own.
  logic         step_clk;
  logic         ring_clk;
  logic         rst_step_n;
  logic         rst_ring_n;
  logic [15:0]  ctl_last_cycle;
  logic         ctl_hold [2];
  logic         sts_running [2];
  logic         sts_stalled [2];
  logic         sts_cycle_done [2];
  logic [3:0]   sts_overflow [2];
  logic [127:0] ic_in_data [2];
  logic [3:0]   ic_in_valid [2];
  logic [127:0] ic_out_data [2];
  logic [3:0]   ic_out_valid [2];
  logic         ring_in_valid [2];
  logic [1:0]   ring_in_kind [2];
  logic [5:0]   ring_in_hop [2];
  logic [15:0]  ring_in_addr [2];
  logic [31:0]  ring_in_data [2];
  logic         ring_out_valid [2];
  logic [1:0]   ring_out_kind [2];
  logic [5:0]   ring_out_hop [2];
  logic [15:0]  ring_out_addr [2];
  logic [31:0]  ring_out_data [2];
  logic         scan_en;
  logic [9:0]   scan_in;
  logic [9:0]   scan_out [2];

  for (genvar side = 0; side < 2; side++) begin : g_cluster
    epc_cluster dut (
      .step_clk(step_clk),
      .rst_step_n(rst_step_n),
      .ctl_last_cycle(ctl_last_cycle),
      .ctl_hold(ctl_hold[side]),
      .sts_running(sts_running[side]),
      .sts_stalled(sts_stalled[side]),
      .sts_cycle_done(sts_cycle_done[side]),
      .sts_overflow(sts_overflow[side]),
      .ic_in_data(ic_in_data[side]),
      .ic_in_valid(ic_in_valid[side]),
      .ic_out_data(ic_out_data[side]),
      .ic_out_valid(ic_out_valid[side]),
      .ring_clk(ring_clk),
      .rst_ring_n(rst_ring_n),
      .ring_in_valid(ring_in_valid[side]),
      .ring_in_kind(ring_in_kind[side]),
      .ring_in_hop(ring_in_hop[side]),
      .ring_in_addr(ring_in_addr[side]),
      .ring_in_data(ring_in_data[side]),
      .ring_out_valid(ring_out_valid[side]),
      .ring_out_kind(ring_out_kind[side]),
      .ring_out_hop(ring_out_hop[side]),
      .ring_out_addr(ring_out_addr[side]),
      .ring_out_data(ring_out_data[side]),
      .scan_en(scan_en),
      .scan_in(scan_in),
      .scan_out(scan_out[side])
    );
  end

  // FAILURE REPORTING
  string case_name;
  string run_name;                               // case, seed and link of the run under way
  int errors = 0;
  int unsigned edges = 0;
  bit stream_check_on = 1;                       // a rejected schedule comes with no streams

  function automatic string cluster_name(input int side);
    return side == 0 ? "A" : "B";
  endfunction

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL %s: %s (time %0t ps, step edge %0d)", run_name, message, $time, edges);
    $error("%s", message);
  endfunction

  task automatic finish_test();
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %s: %0d errors", run_name, errors);
    $finish(0);
  endtask

  // CLOCKS
  real period_ns;

  initial begin
    real high_ns;
    step_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.111;
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns) step_clk = 1'b1;
      #(high_ns) step_clk = 1'b0;
    end
  end

  initial begin
    ring_clk = 1'b0;
    #3.217;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  always @(posedge step_clk)
    edges <= edges + 1;

  task automatic step_sync(input int count);
    repeat (count) @(posedge step_clk);
    #0.1;
  endtask

  // SEEDED CHOICES
  // Each user has its own xorshift state, so a seed gives the same run in any simulator.
  localparam int HOLDS_A = 0;
  localparam int HOLDS_B = 1;
  localparam int FEED_A = 2;
  localparam int FEED_B = 3;
  localparam int DELAY_B = 4;
  localparam int RESTART = 5;
  int unsigned random_state [6];

  function automatic int unsigned next_random(input int user, input int unsigned range);
    int unsigned x;
    x = random_state[user];
    x ^= x << 13;
    x ^= x >> 17;
    x ^= x << 5;
    random_state[user] = x;
    return x % range;
  endfunction

  // LINKS
  // Lane k of one cluster's ic_out reaches lane k of the other's ic_in
  // through link_stages registers, or directly when it is 0.
  int link_stages;
  logic [32:0] link_pipe [2][LINKED_LANES][MAX_LINK_STAGES];   // {valid, data} by sender, lane, stage
  logic        feed_valid [2];                                  // lane 3, driven by the bench
  logic [31:0] feed_data [2];

  always_ff @(posedge step_clk) begin
    for (int side = 0; side < 2; side++) begin
      for (int lane = 0; lane < LINKED_LANES; lane++) begin
        link_pipe[side][lane][0] <= {ic_out_valid[side][lane] & rst_step_n, ic_out_data[side][32 * lane +: 32]};
        for (int stage = 1; stage < MAX_LINK_STAGES; stage++)
          link_pipe[side][lane][stage] <= {link_pipe[side][lane][stage - 1][32] & rst_step_n,
                                           link_pipe[side][lane][stage - 1][31:0]};
      end
    end
  end

  always_comb begin
    for (int side = 0; side < 2; side++) begin
      for (int lane = 0; lane < LINKED_LANES; lane++) begin
        if (link_stages == 0) begin
          ic_in_valid[side][lane] = ic_out_valid[1 - side][lane];
          ic_in_data[side][32 * lane +: 32] = ic_out_data[1 - side][32 * lane +: 32];
        end else begin
          ic_in_valid[side][lane] = link_pipe[1 - side][lane][link_stages - 1][32];
          ic_in_data[side][32 * lane +: 32] = link_pipe[1 - side][lane][link_stages - 1][31:0];
        end
      end
      ic_in_valid[side][3] = feed_valid[side];
      ic_in_data[side][127:96] = feed_data[side];
    end
  end

  // CASE DATA
  // Programs and streams of both sides share one array each, B after A.
  logic [639:0] program_words [2 * MAX_STEPS];
  logic [31:0]  lane3_words [2 * MAX_WORDS];
  logic [31:0]  expected_words [8 * MAX_WORDS];  // by side and lane
  logic [31:0]  meta [24];

  int length_value [2];                          // LENGTH: index of the last step
  int cycles;
  int outcome;
  int lane3_count [2];
  int expected_count [2][4];
  int restart_cycles;                            // limit raised to after the common stop
  int restart_count [2][4];
  int lane3_restart [2];
  int word_limit [2][4];                         // words allowed on each lane in this run
  int lane3_limit [2];
  int sends_per_cycle [2][4];
  int send_steps [2][4][MAX_STEPS];
  int lane3_before [2][MAX_STEPS + 1];           // lane 3 pops in the steps before a step

  task automatic read_case();
    string folder;
    string prefix [2] = '{"a_", "b_"};
    folder = {"tests/cases/", case_name, "/"};
    for (int i = 0; i < 24; i++)
      meta[i] = MISSING;
    $readmemh({folder, "meta.hex"}, meta);
    for (int side = 0; side < 2; side++) begin
      $readmemh({folder, prefix[side], "prog.hex"}, program_words, side * MAX_STEPS);
      $readmemh({folder, prefix[side], "in3.hex"}, lane3_words, side * MAX_WORDS);
      for (int lane = 0; lane < 4; lane++)
        $readmemh({folder, prefix[side], $sformatf("out%0d.hex", lane)}, expected_words,
                  (4 * side + lane) * MAX_WORDS);
    end
    length_value[0] = int'(meta[0]);
    length_value[1] = int'(meta[1]);
    cycles = int'(meta[2]);
    outcome = int'(meta[3]);
    lane3_count[0] = int'(meta[4]);
    lane3_count[1] = int'(meta[5]);
    restart_cycles = int'(meta[15]);
    for (int lane = 0; lane < 4; lane++) begin
      expected_count[0][lane] = int'(meta[6 + lane]);
      expected_count[1][lane] = int'(meta[10 + lane]);
      restart_count[0][lane] = int'(meta[16 + lane]);
      restart_count[1][lane] = int'(meta[20 + lane]);
    end
    if ($isunknown(meta[23]) || meta[23] == MISSING || length_value[0] > 255 || length_value[1] > 255
        || cycles < 1 || cycles > 32767 || outcome > OVERFLOW)
      fail($sformatf("case file %smeta.hex is missing or out of range", folder));
    if (outcome == COMPLETES ? restart_cycles <= cycles || restart_cycles > 32767 : restart_cycles != 0)
      fail($sformatf("case %s: raised limit %0d after %0d cycles", case_name, restart_cycles, cycles));
    for (int side = 0; side < 2; side++) begin
      for (int lane = 0; lane < 4; lane++) begin
        if (expected_count[side][lane] > MAX_WORDS || restart_count[side][lane] > MAX_WORDS)
          fail($sformatf("case %s: a longer stream than the bench holds", case_name));
        if (outcome == COMPLETES && restart_count[side][lane] < expected_count[side][lane])
          fail($sformatf("case %s: fewer words after the restart than before it", case_name));
      end
    end
    stream_check_on = outcome == COMPLETES;
    $display("case %s: LENGTH %0d and %0d, %0d cycles then %0d, outcome %0d, lane bound %0d",
             case_name, length_value[0], length_value[1], cycles, restart_cycles, outcome, meta[14]);
  endtask

  // Which steps send on each lane, and which pop lane 3. A field that the
  // opcode does not read is 0 and a nop word is all zeros, so a code of 83
  // in any source field is a read of lane 3.
  task automatic decode_program(input int side);
    logic [639:0] word;
    logic [39:0] instr;
    bit reads3;
    logic [3:0] sends;
    for (int lane = 0; lane < 4; lane++)
      sends_per_cycle[side][lane] = 0;
    lane3_before[side][0] = 0;
    for (int step = 0; step <= length_value[side]; step++) begin
      word = program_words[side * MAX_STEPS + step];
      reads3 = 0;
      sends = '0;
      for (int tile = 0; tile < 16; tile++) begin
        instr = word[40 * tile +: 40];
        if (instr[39:36] != 4'd0 && instr[35:29] >= 7'd64 && instr[35:29] < 7'd68)
          sends[instr[30:29]] = 1'b1;
        if (instr[28:22] == 7'd83 || instr[21:15] == 7'd83 || instr[14:8] == 7'd83)
          reads3 = 1;
      end
      lane3_before[side][step + 1] = lane3_before[side][step] + int'(reads3);
      for (int lane = 0; lane < 4; lane++)
        if (sends[lane]) begin
          send_steps[side][lane][sends_per_cycle[side][lane]] = step;
          sends_per_cycle[side][lane]++;
        end
    end

    // lane 3 words of the raised limit follow those of the first run in the file
    if (lane3_count[side] != cycles * lane3_before[side][length_value[side] + 1])
      fail($sformatf("case %s: %0d lane 3 words for %0d cycles of cluster %s, which pops %0d a cycle", case_name,
                     lane3_count[side], cycles, cluster_name(side), lane3_before[side][length_value[side] + 1]));
    lane3_restart[side] = restart_cycles * lane3_before[side][length_value[side] + 1];
    if (lane3_restart[side] > MAX_WORDS)
      fail($sformatf("case %s: more lane 3 words than the bench holds", case_name));
  endtask

  // MONITOR AND LANE 3 FEEDER
  // steps_known counts the steps that have surely popped their words: all
  // steps up to the one that sent the latest word seen, or that ended the
  // latest cycle. Lane 3 gets a word only while the FIFO surely has room.
  bit monitor_on = 0;
  bit feed_on = 0;
  int steps_known [2];
  int words_seen [2][4];
  int done_pulses [2];
  int lane3_sent [2];
  int lane3_held_from = MAX_WORDS;             // B's lane 3 words from this one on wait
  int unsigned last_word_edge = 0;
  logic [3:0] overflow_first [2];
  int unsigned overflow_edge = 0;

  function automatic int lane3_popped(input int side);
    int steps;
    steps = length_value[side] + 1;
    return (steps_known[side] / steps) * lane3_before[side][steps]
           + lane3_before[side][steps_known[side] % steps];
  endfunction

  always @(negedge step_clk) begin
    for (int side = 0; side < 2; side++) begin
      feed_valid[side] = 1'b0;
      feed_data[side] = 32'hdead_0000 | side;
      if (monitor_on) begin
        if ($isunknown({sts_running[side], sts_stalled[side], sts_cycle_done[side], sts_overflow[side],
                        ic_out_valid[side]}))
          fail($sformatf("cluster %s: unknown control output", cluster_name(side)));
        for (int lane = 0; lane < 4; lane++)
          if (ic_out_valid[side][lane])
            take_word(side, lane);
        if (sts_cycle_done[side]) begin
          done_pulses[side]++;
          if (steps_known[side] < done_pulses[side] * (length_value[side] + 1))
            steps_known[side] = done_pulses[side] * (length_value[side] + 1);
        end
        if (sts_overflow[side] != 0 && overflow_first[side] == 0) begin
          overflow_first[side] = sts_overflow[side];
          if (overflow_edge == 0)
            overflow_edge = edges;
          $display("cluster %s: sts_overflow=%b at edge %0d", cluster_name(side), sts_overflow[side], edges);
          if (outcome != OVERFLOW)
            fail($sformatf("cluster %s: sts_overflow=%b in a case that must not overflow",
                           cluster_name(side), sts_overflow[side]));
        end
      end
      if (feed_on && lane3_sent[side] < lane3_limit[side] && (side == 0 || lane3_sent[side] < lane3_held_from)
          && lane3_sent[side] < lane3_popped(side) + FIFO_WORDS
          && next_random(side == 0 ? FEED_A : FEED_B, 4) != 0) begin
        feed_valid[side] = 1'b1;
        feed_data[side] = lane3_words[side * MAX_WORDS + lane3_sent[side]];
        lane3_sent[side]++;
      end
    end
  end

  task automatic take_word(input int side, input int lane);
    int index;
    int per_cycle;
    int position;
    logic [31:0] word;
    index = words_seen[side][lane];
    word = ic_out_data[side][32 * lane +: 32];
    last_word_edge = edges;
    if (sts_running[side] !== 1'b1)
      fail($sformatf("cluster %s lane %0d: a word while sts_running is low", cluster_name(side), lane));
    if (stream_check_on && overflow_edge == 0) begin
      if (index >= word_limit[side][lane])
        fail($sformatf("cluster %s lane %0d: word %0d (%h) beyond the %0d expected",
                       cluster_name(side), lane, index, word, word_limit[side][lane]));
      else if (word !== expected_words[(4 * side + lane) * MAX_WORDS + index])
        fail($sformatf("cluster %s lane %0d: word %0d is %h, expected %h", cluster_name(side), lane, index,
                       word, expected_words[(4 * side + lane) * MAX_WORDS + index]));
    end
    per_cycle = sends_per_cycle[side][lane];
    if (per_cycle == 0)
      fail($sformatf("cluster %s lane %0d: a word on a lane that the program never sends on",
                     cluster_name(side), lane));
    else begin
      position = (index / per_cycle) * (length_value[side] + 1) + send_steps[side][lane][index % per_cycle] + 1;
      if (position > steps_known[side])
        steps_known[side] = position;
    end
    words_seen[side][lane]++;
  endtask

  // RING
  // Each cluster has its own ring with the bench as its only other node, so
  // every frame that leaves is the answer to the bench's own request.
  bit          ring_monitor_on = 0;
  bit          answer_ready [2];
  logic [1:0]  answer_kind [2];
  logic [15:0] answer_addr [2];
  logic [31:0] answer_data [2];

  always @(negedge ring_clk) begin
    for (int side = 0; side < 2; side++) begin
      if (ring_monitor_on && ring_out_valid[side] !== 1'b0) begin
        if (answer_ready[side] || $isunknown(ring_out_valid[side]))
          fail($sformatf("ring of cluster %s: unexpected frame kind %0d addr %h", cluster_name(side),
                         ring_out_kind[side], ring_out_addr[side]));
        answer_ready[side] = 1;
        answer_kind[side] = ring_out_kind[side];
        answer_addr[side] = ring_out_addr[side];
        answer_data[side] = ring_out_data[side];
      end
    end
  end

  task automatic ring_access(input int side, input logic [1:0] kind, input logic [15:0] addr,
                             input logic [31:0] data, output logic [1:0] kind_back,
                             output logic [31:0] data_back);
    int waited;
    @(posedge ring_clk);
    #1.0;
    ring_in_valid[side] = 1'b1;
    ring_in_kind[side] = kind;
    ring_in_hop[side] = 6'd0;
    ring_in_addr[side] = addr;
    ring_in_data[side] = data;
    @(posedge ring_clk);
    #1.0;
    ring_in_valid[side] = 1'b0;
    waited = 0;
    while (!answer_ready[side] && waited < 200) begin
      @(negedge ring_clk);
      #1.0;
      waited++;
    end
    kind_back = 2'bxx;
    data_back = 'x;
    if (!answer_ready[side])
      fail($sformatf("ring of cluster %s: no answer to the access of %h", cluster_name(side), addr));
    else begin
      if (answer_addr[side] !== addr)
        fail($sformatf("ring of cluster %s: answer for %h to the access of %h", cluster_name(side),
                       answer_addr[side], addr));
      kind_back = answer_kind[side];
      data_back = answer_data[side];
      answer_ready[side] = 0;
    end
  endtask

  task automatic ring_write(input int side, input logic [15:0] addr, input logic [31:0] data);
    logic [1:0] kind;
    logic [31:0] answer;
    ring_access(side, KIND_WRITE, addr, data, kind, answer);
    if (kind !== KIND_RESPONSE || answer !== data)
      fail($sformatf("ring of cluster %s: write %h <= %h answered kind %0d data %h", cluster_name(side),
                     addr, data, kind, answer));
  endtask

  task automatic ring_read_expect(input int side, input logic [15:0] addr, input logic [31:0] expected,
                                  input string what);
    logic [1:0] kind;
    logic [31:0] answer;
    ring_access(side, KIND_READ, addr, 32'h0, kind, answer);
    if (kind !== KIND_RESPONSE || answer !== expected)
      fail($sformatf("cluster %s, %s: ring read of %h answered kind %0d data %h, expected %h",
                     cluster_name(side), what, addr, kind, answer, expected));
  endtask

  // The row buffer keeps words 0 to 2 after a row write, so a word that
  // repeats the row above is not sent again.
  task automatic load_program(input int side);
    logic [127:0] bits;
    logic [127:0] above;
    for (int sram = 0; sram < 5; sram++)
      for (int row = 0; row <= length_value[side]; row++) begin
        bits = program_words[side * MAX_STEPS + row][128 * sram +: 128];
        above = row == 0 ? ~bits : program_words[side * MAX_STEPS + row - 1][128 * sram +: 128];
        for (int word = 0; word < 4; word++)
          if (word == 3 || bits[32 * word +: 32] !== above[32 * word +: 32])
            ring_write(side, ADDR_SRAM + 16'(1024 * sram + 4 * row + word), bits[32 * word +: 32]);
      end
  endtask

  task automatic permit_run(input int side);
    ring_write(side, ADDR_LENGTH, 32'(length_value[side]));
    ring_write(side, ADDR_CTRL, 32'h1);
  endtask

  // RESET
  // The first run starts from a reset of both domains. Later runs start
  // from a step reset alone, which keeps the programs in the SRAMs.
  task automatic reset_clusters(input bit power_up);
    logic [1:0] kind;
    logic [31:0] answer;
    rst_step_n = 1'b0;
    if (power_up)
      rst_ring_n = 1'b0;
    ctl_last_cycle = '0;
    scan_en = 1'b0;
    scan_in = '0;
    feed_on = 0;
    lane3_held_from = MAX_WORDS;
    overflow_edge = 0;
    for (int side = 0; side < 2; side++) begin
      ctl_hold[side] = 1'b0;
      ring_in_valid[side] = 1'b0;
      ring_in_kind[side] = '0;
      ring_in_hop[side] = '0;
      ring_in_addr[side] = '0;
      ring_in_data[side] = '0;
      answer_ready[side] = 0;
      steps_known[side] = 0;
      done_pulses[side] = 0;
      lane3_sent[side] = 0;
      overflow_first[side] = '0;
      for (int lane = 0; lane < 4; lane++)
        words_seen[side][lane] = 0;
    end
    repeat (4) @(posedge ring_clk);
    monitor_on = 1;
    ring_monitor_on = 1;
    rst_step_n = 1'b1;
    rst_ring_n = 1'b1;
    repeat (4) @(posedge ring_clk);

    // the first access after a step reset is refused
    for (int side = 0; side < 2; side++) begin
      ring_access(side, KIND_READ, ADDR_CTRL, 32'h0, kind, answer);
      if (!(kind === KIND_ERROR && answer === 32'd4) && !(kind === KIND_RESPONSE && answer === 32'h0))
        fail($sformatf("cluster %s: first access after reset answered kind %0d data %h",
                       cluster_name(side), kind, answer));
    end
  endtask

  // HOLDS
  // Each cluster is held at seeded times for seeded lengths, so the two
  // drift apart. B is also held near the end of its first cycle for longer
  // than a cycle, so A can pass the boundary ahead of it.
  bit holds_on = 0;
  bit a_free = 0;                                // no new hold on A
  int lead_most = 0;                             // steps that A ran ahead of B, at the most

  // A process that outlives its run leaves the signals alone.
  task automatic random_holds(input int side, input int number);
    while (holds_on && number == hold_round) begin
      step_sync(20 + next_random(side == 0 ? HOLDS_A : HOLDS_B, 300));
      if (holds_on && number == hold_round && !(side == 0 && a_free)) begin
        ctl_hold[side] = 1'b1;
        step_sync(1 + next_random(side == 0 ? HOLDS_A : HOLDS_B, 60));
        if (number == hold_round)
          ctl_hold[side] = 1'b0;
      end
    end
  endtask

  task automatic boundary_hold(input int number);
    int steps;
    steps = length_value[1] + 1;
    if (cycles < 2)
      return;
    while (holds_on && number == hold_round && steps_known[1] < steps - 8 && done_pulses[1] == 0)
      step_sync(1);
    if (!holds_on || number != hold_round)
      return;
    ctl_hold[1] = 1'b1;
    step_sync(2 * (length_value[0] + 1) + 40);
    if (number == hold_round)
      ctl_hold[1] = 1'b0;
  endtask

  always @(negedge step_clk)
    if (holds_on && steps_known[0] - steps_known[1] > lead_most)
      lead_most = steps_known[0] - steps_known[1];

  // LANE 3 DELAY
  // B's lane 3 words from a seeded index in its first two cycles on are
  // held back. Once the words before it are known to be popped and B has
  // been seen stalled with no hold, they stay back for LANE3_DELAY more
  // edges, while A, which gets no new hold then, runs on as far as its
  // schedule lets it.
  function automatic int lane3_hold_index();
    int per_cycle;
    per_cycle = lane3_before[1][length_value[1] + 1];
    if (lane3_count[1] < 2 || per_cycle == 0)
      return MAX_WORDS;
    return 1 + next_random(DELAY_B, per_cycle < lane3_count[1] - 1 ? per_cycle : lane3_count[1] - 1);
  endfunction

  task automatic delay_lane3(input int number);
    int held_from;
    int unsigned stalled;
    int waited;
    int words_before;
    if (!holds_on || number != hold_round)
      return;
    held_from = lane3_held_from;
    if (held_from == MAX_WORDS) begin
      $display("note: B reads lane 3 too seldom for the delay");
      return;
    end
    waited = 0;
    while (lane3_popped(1) < held_from && waited < 8 * (length_value[1] + 1) + 400) begin
      step_sync(1);
      waited++;
    end
    while (!(sts_stalled[1] === 1'b1 && !ctl_hold[1]) && waited < 8 * (length_value[1] + 1) + 400) begin
      step_sync(1);
      waited++;
    end
    if (number != hold_round)
      return;
    a_free = 1;
    while (ctl_hold[0])
      step_sync(1);
    stalled = edges;
    words_before = words_seen[0][0] + words_seen[0][1] + words_seen[0][2];
    step_sync(LANE3_DELAY);
    if (number != hold_round)
      return;
    lane3_held_from = MAX_WORDS;
    a_free = 0;
    $display("lane 3 words of B held back from word %0d, B stalled at edge %0d, released at edge %0d; A sent %0d words on lanes 0 to 2 meanwhile",
             held_from, stalled, edges, words_seen[0][0] + words_seen[0][1] + words_seen[0][2] - words_before);
  endtask

  // RUNS
  int hold_round = 0;

  task automatic run_case(input int seed);
    int waited;
    int unsigned first_edge;
    real first_time;
    int errors_before;
    bit stopped;
    hold_round++;
    errors_before = errors;
    first_edge = edges;
    first_time = $realtime;
    run_name = $sformatf("%s,seed=%0d,link=%0d", case_name, seed, link_stages);
    for (int user = 0; user < 6; user++)
      random_state[user] = 32'h9e37_79b9 ^ (32'(seed) * 32'h0101_0101) ^ (32'(user) << 24) | 32'h1;
    lead_most = 0;
    a_free = 0;
    word_limit = expected_count;
    lane3_limit = lane3_count;
    fork
      permit_run(0);
      permit_run(1);
    join
    step_sync(1);
    ctl_last_cycle = 16'(cycles);
    lane3_held_from = lane3_hold_index();
    feed_on = 1;
    waited = 0;
    while (!(sts_running[0] === 1'b1 && sts_running[1] === 1'b1) && waited < 50) begin
      step_sync(1);
      waited++;
    end
    if (waited >= 50)
      fail("the clusters did not start");
    last_word_edge = edges;
    holds_on = 1;
    fork
      random_holds(0, hold_round);
      random_holds(1, hold_round);
      boundary_hold(hold_round);
      delay_lane3(hold_round);
    join_none
    run_until_stop();

    case (outcome)
      COMPLETES: begin
        check_stop(cycles, "the first stop", stopped);
        if (stopped)
          restart();
      end
      DEADLOCK: check_deadlock();
      default: check_overflow();
    endcase
    $display("run %s: %s in %0d edges, %0.1f us", run_name, errors == errors_before ? "PASS" : "FAIL",
             edges - first_edge, ($realtime - first_time) / 1000.0);
  endtask

  // run until both have stopped, B has overflowed, or no word has left for a long time
  task automatic run_until_stop();
    while ((sts_running[0] === 1'b1 || sts_running[1] === 1'b1)
           && edges < last_word_edge + QUIET_EDGES
           && !(outcome == OVERFLOW && overflow_first[1] != 0))
      step_sync(1);
    holds_on = 0;
    ctl_hold[0] = 1'b0;
    ctl_hold[1] = 1'b0;
    $display("done pulses A %0d, B %0d; A ran up to %0d steps ahead of B", done_pulses[0], done_pulses[1],
             lead_most);
  endtask

  // STOP AND RESTART
  // A word left in a FIFO at the stop, or a cluster that stopped after
  // another cycle, would shift every word after the restart, so the whole
  // streams of the raised limit check that both stop after the same cycle
  // with empty FIFOs.
  task automatic check_stop(input int limit, input string what, output bit stopped);
    int unsigned stop_edge;
    stop_edge = edges;
    stopped = !(sts_running[0] === 1'b1 || sts_running[1] === 1'b1);
    if (!stopped) begin
      fail($sformatf("before %s, no word for %0d edges with running A=%b B=%b, stalled A=%b B=%b; lane 3 sent A %0d of %0d, B %0d of %0d",
                     what, QUIET_EDGES, sts_running[0], sts_running[1], sts_stalled[0], sts_stalled[1],
                     lane3_sent[0], lane3_limit[0], lane3_sent[1], lane3_limit[1]));
      return;
    end
    step_sync(20);
    for (int side = 0; side < 2; side++) begin
      if (done_pulses[side] != limit)
        fail($sformatf("cluster %s at %s: %0d sts_cycle_done pulses, expected %0d", cluster_name(side), what,
                       done_pulses[side], limit));
      for (int lane = 0; lane < 4; lane++)
        if (words_seen[side][lane] != word_limit[side][lane])
          fail($sformatf("cluster %s lane %0d at %s: %0d words, expected %0d", cluster_name(side), lane, what,
                         words_seen[side][lane], word_limit[side][lane]));
      if (lane3_sent[side] != lane3_limit[side])
        fail($sformatf("cluster %s at %s: %0d of %0d lane 3 words sent", cluster_name(side), what,
                       lane3_sent[side], lane3_limit[side]));
    end
    fork
      begin
        ring_read_expect(0, ADDR_CYCLES, 32'(limit), {"CYCLES at ", what});
        ring_read_expect(0, ADDR_STATUS, 32'h0, {"STATUS at ", what});
      end
      begin
        ring_read_expect(1, ADDR_CYCLES, 32'(limit), {"CYCLES at ", what});
        ring_read_expect(1, ADDR_STATUS, 32'h0, {"STATUS at ", what});
      end
      watch_stopped(stop_edge, what);
    join
  endtask

  // Lane 3 words of the next cycles are fed while stopped, and the FIFOs
  // must keep them for the restart.
  task automatic watch_stopped(input int unsigned stop_edge, input string what);
    int words_before [2][4];
    int pulses_before [2];
    words_before = words_seen;
    pulses_before = done_pulses;
    if (restart_cycles > done_pulses[0])
      lane3_limit = lane3_restart;
    while (edges < stop_edge + STOPPED_EDGES) begin
      for (int side = 0; side < 2; side++)
        if (sts_running[side] !== 1'b0 || sts_stalled[side] !== 1'b0) begin
          fail($sformatf("cluster %s after %s: sts_running=%b sts_stalled=%b while the limit stays", cluster_name(side),
                         what, sts_running[side], sts_stalled[side]));
          return;
        end
      step_sync(1);
    end
    if (words_seen != words_before || done_pulses != pulses_before)
      fail($sformatf("after %s: words or sts_cycle_done pulses while stopped", what));
    $display("both stopped at %s for %0d edges; lane 3 words sent A %0d, B %0d", what, STOPPED_EDGES,
             lane3_sent[0], lane3_sent[1]);
  endtask

  // One cluster is held through the start for a seeded number of edges, so
  // the other runs ahead from the first step.
  task automatic restart();
    int waited;
    int held;
    int hold_edges;
    int words_before;
    int unsigned raised_edge;
    bit stopped;
    hold_round++;
    a_free = 0;
    lane3_held_from = MAX_WORDS;
    word_limit = restart_count;
    held = int'(next_random(RESTART, 2));
    hold_edges = length_value[held] + 1 + int'(next_random(RESTART, 2 * (length_value[held] + 1)));
    ctl_hold[held] = 1'b1;
    step_sync(4);

    ctl_last_cycle = 16'(restart_cycles);
    raised_edge = edges;
    waited = 0;
    while (!(sts_running[0] === 1'b1 && sts_running[1] === 1'b1) && waited < 50) begin
      step_sync(1);
      waited++;
    end
    if (waited >= 50) begin
      fail($sformatf("limit raised to %0d, and running A=%b B=%b", restart_cycles, sts_running[0], sts_running[1]));
      return;
    end
    words_before = words_seen[held][0] + words_seen[held][1] + words_seen[held][2] + words_seen[held][3];
    step_sync(hold_edges);
    if (sts_stalled[held] !== 1'b1
        || words_seen[held][0] + words_seen[held][1] + words_seen[held][2] + words_seen[held][3] != words_before)
      fail($sformatf("cluster %s, held through the start: sts_stalled=%b, %0d words sent", cluster_name(held),
                     sts_stalled[held],
                     words_seen[held][0] + words_seen[held][1] + words_seen[held][2] + words_seen[held][3] - words_before));
    ctl_hold[held] = 1'b0;
    $display("limit raised to %0d at edge %0d, both running %0d edges later; %s held for %0d edges",
             restart_cycles, raised_edge, waited, cluster_name(held), hold_edges);

    last_word_edge = edges;
    lead_most = 0;
    holds_on = 1;
    fork
      random_holds(0, hold_round);
      random_holds(1, hold_round);
    join_none
    run_until_stop();
    check_stop(restart_cycles, "the second stop", stopped);
  endtask

  task automatic check_deadlock();
    if (sts_running[0] !== 1'b1 || sts_running[1] !== 1'b1) begin
      fail($sformatf("a deadlock was expected, and the run ended (running A=%b B=%b, done pulses %0d and %0d)",
                     sts_running[0], sts_running[1], done_pulses[0], done_pulses[1]));
      return;
    end
    if (sts_stalled[0] !== 1'b1 || sts_stalled[1] !== 1'b1)
      fail($sformatf("no word for %0d edges, but stalled A=%b B=%b", QUIET_EDGES, sts_stalled[0],
                     sts_stalled[1]));
    $display("expected deadlock: no word for %0d edges since edge %0d, both clusters running and stalled",
             QUIET_EDGES, last_word_edge);
  endtask

  task automatic check_overflow();
    if (overflow_first[1][0] !== 1'b1) begin
      fail($sformatf("an overflow of B's lane 0 was expected, and sts_overflow of B is %b (A %b)",
                     sts_overflow[1], sts_overflow[0]));
      return;
    end
    $display("expected overflow: B's lane 0 overflowed at edge %0d", overflow_edge);
  endtask

  // WATCHDOG
  initial begin
    #(5_000_000.0);
    fail("watchdog: the case did not finish within 5 ms of simulated time");
    finish_test();
  end

  // MAIN
  // +seeds=N runs seeds 1 to N, else +seed gives one; +links=025 runs each
  // digit as a link delay, else +link gives one.
  initial begin
    int seed;
    int seeds;
    string links;
    if (!$value$plusargs("case=%s", case_name))
      case_name = "pair_exchange";
    run_name = case_name;
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if ($value$plusargs("seeds=%d", seeds))
      seed = 1;
    else
      seeds = 1;
    if (!$value$plusargs("links=%s", links)) begin
      if (!$value$plusargs("link=%d", link_stages))
        link_stages = 2;
      if (link_stages < 0 || link_stages > MAX_LINK_STAGES)
        fail($sformatf("link of %0d stages, the bench takes 0 to %0d", link_stages, MAX_LINK_STAGES));
      links = $sformatf("%0d", link_stages);
    end
    for (int i = 0; i < links.len(); i++)
      if (int'(links.getc(i)) < "0" || int'(links.getc(i)) > "0" + MAX_LINK_STAGES)
        fail($sformatf("link delays %s: each is one digit from 0 to %0d", links, MAX_LINK_STAGES));
    feed_valid = '{1'b0, 1'b0};
    feed_data = '{32'h0, 32'h0};
    read_case();
    decode_program(0);
    decode_program(1);
    $display("step period %0.3f ns", period_ns);

    reset_clusters(1);
    fork
      load_program(0);
      load_program(1);
    join
    for (int number = 0; number < seeds; number++)
      for (int i = 0; i < links.len(); i++) begin
        link_stages = int'(links.getc(i)) - "0";
        if (number > 0 || i > 0)
          reset_clusters(0);
        run_case(seed + number);
      end
    finish_test();
  end

endmodule
