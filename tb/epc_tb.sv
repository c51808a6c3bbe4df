// Self-checking testbench of the cluster, driven and observed at its ports.
module epc_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int MAX_STEPS = 256;
  localparam int MAX_EVENTS = 8192;
  localparam int MAX_WORDS = 2048;
  localparam int HISTORY = 4096;
  localparam int RING_QUEUE = 64;
  localparam int FIFO_WORDS = 8;
  localparam int STALL_EDGES = 2;              // stall_q set to the first edge the gated registers miss
  localparam int HOLD_PIN_EDGES = 1;           // ctl_hold sampled to stall_q set
  localparam real RING_PERIOD_NS = 10.0;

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
  string case_root;
  string case_dir;
  int errors = 0;
  int unsigned edges = 0;                      // rising edges of step_clk
  int unsigned ring_edges = 0;                 // rising edges of ring_clk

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
  real edge_time [HISTORY];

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

  // The ring clock starts at an odd offset, so its edges drift across the step clock.
  initial begin
    ring_clk = 1'b0;
    #3.217;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // The bench drives ctl_hold after an edge, so its value at the edge is what the pin register takes.
  bit hold_sampled [HISTORY];
  int unsigned step_edges_at_ring [HISTORY];   // last step edge before each ring edge

  always @(posedge step_clk) begin
    edges <= edges + 1;
    edge_time[(edges + 1) % HISTORY] = $realtime;
    hold_sampled[(edges + 1) % HISTORY] = ctl_hold;
  end

  always @(posedge ring_clk) begin
    ring_edges <= ring_edges + 1;
    step_edges_at_ring[(ring_edges + 1) % HISTORY] = edges;
  end

  // The bench drives a step-domain input just after a rising edge, so the next edge samples it.
  task automatic step_sync(input int count);
    repeat (count) @(posedge step_clk);
    #0.1;
  endtask

  task automatic ring_sync(input int count);
    repeat (count) @(posedge ring_clk);
    #1.0;
  endtask

  // CASE DATA
  logic [639:0] program_words [MAX_STEPS];
  logic [255:0] events [MAX_EVENTS];
  logic [31:0]  input_words [4 * MAX_WORDS];
  logic [31:0]  meta [16];

  int length_value;                            // LENGTH: index of the last step
  int phase_cycles;
  int event_count;
  int input_count [4];
  int ops_per_cycle;
  int sram_mask;
  int expected_cycles;
  int first_position;
  int position_count;
  int candidate_count;                         // read-back blocks, one for each possible reset boundary
  int candidate_events;
  bit cut_by_reset;
  int cut_position;

  task automatic read_phase(input int phase);
    string prefix;
    prefix = $sformatf("%s/p%0d_", case_dir, phase);
    for (int i = 0; i < 16; i++)
      meta[i] = '0;
    $readmemh({prefix, "meta.hex"}, meta);
    $readmemh({prefix, "prog.hex"}, program_words);
    $readmemh({prefix, "events.hex"}, events);
    for (int lane = 0; lane < 4; lane++)
      $readmemh({prefix, $sformatf("in%0d.hex", lane)}, input_words, lane * MAX_WORDS);
    length_value = int'(meta[0]);
    phase_cycles = int'(meta[1]);
    event_count = int'(meta[2]);
    for (int lane = 0; lane < 4; lane++)
      input_count[lane] = int'(meta[3 + lane]);
    ops_per_cycle = int'(meta[7]);
    sram_mask = int'(meta[8]);
    expected_cycles = int'(meta[9]);
    first_position = int'(meta[10]);
    position_count = int'(meta[11]);
    candidate_count = meta[12] == 0 ? 1 : int'(meta[12]);
    candidate_events = int'(meta[13]);
    cut_by_reset = meta[14][0];
    cut_position = int'(meta[15]);
    if (phase_cycles == 0 || event_count == 0 || event_count > MAX_EVENTS || length_value > 255
        || candidate_count > 3)
      fail($sformatf("case file %smeta.hex is missing or out of range", prefix));
    event_count -= (candidate_count - 1) * candidate_events;
    for (int lane = 0; lane < 4; lane++)
      if (input_count[lane] > MAX_WORDS)
        fail($sformatf("case %s lane %0d has more words than the bench holds", prefix, lane));
  endtask

  // STEP-DOMAIN MONITOR AND FEEDER
  bit monitor_on = 0;                          // outputs are judged
  bit check_on = 0;                            // outputs are compared with the events
  bit expect_quiet = 0;                        // no output word may appear
  bit feed_on = 0;
  bit running_must_hold = 0;
  bit stalled_must_be_low = 0;
  int event_index;
  int observed_position;
  int unsigned observed_edge;                  // edge of the last judged output event
  int consumed [4];                            // words popped by the steps seen at the outputs
  int sent [4];
  int junk_left [4];
  bit starve [4];
  bit refill_pending [4];
  int unsigned refill_edge [4];
  bit any_out [HISTORY];
  bit stalled_seen [HISTORY];
  bit running_seen [HISTORY];
  logic [3:0] overflow_seen [HISTORY];
  bit have_word [4] = '{0, 0, 0, 0};
  logic [31:0] last_word [4];
  logic [3:0] overflow_allowed = '0;
  int cycles_seen;
  int unsigned done_edge [64];
  int done_pulses;                             // every sts_cycle_done pulse of the phase, judged or not
  int unsigned reset_edge = '1;                // outputs hold their reset values from this edge on

  bit trace_on;
  initial trace_on = $test$plusargs("trace");

  // STARVED BY THE PIN RULE
  // A stalled edge with the hold sampled low one edge before counts two
  // edges later. Under a hold the pins do not show whether a lane is short,
  // so such an edge counts only where the test has arranged the cause.
  typedef enum {HOLD_UNKNOWN, HOLD_WITH_EMPTY_LANE, HOLD_ALONE} hold_cause_t;
  hold_cause_t hold_cause = HOLD_UNKNOWN;
  int unsigned counted_total = 0;              // stalled edges that count, since power-up
  int unsigned unknown_total = 0;              // held stalled edges of unknown cause
  int unsigned counted_by_edge [HISTORY];
  int unsigned unknown_by_edge [HISTORY];
  int unsigned counted_base = 0;               // counted_total when STARVED last cleared
  int unsigned unknown_base = 0;
  int unsigned count_reset_edge = 0;           // the step reset's clearing edge

  function automatic int unsigned starved_after(input int unsigned step_edge);
    if (step_edge <= count_reset_edge + 1)
      return 0;
    return counted_by_edge[(step_edge - 2) % HISTORY] - counted_base;
  endfunction

  function automatic int unsigned unknown_after(input int unsigned step_edge);
    if (step_edge <= count_reset_edge + 1)
      return 0;
    return unknown_by_edge[(step_edge - 2) % HISTORY] - unknown_base;
  endfunction

  always @(negedge step_clk) begin
    if (trace_on)
      $display("edge %0d: running=%b stalled=%b done=%b overflow=%b out=%b in=%b hold=%b last=%0d position=%0d",
               edges, sts_running, sts_stalled, sts_cycle_done, sts_overflow, ic_out_valid, ic_in_valid,
               ctl_hold, ctl_last_cycle, observed_position);
    any_out[edges % HISTORY] = 1'b0;
    stalled_seen[edges % HISTORY] = 1'b0;
    running_seen[edges % HISTORY] = 1'b0;
    overflow_seen[edges % HISTORY] = '0;
    if (monitor_on) begin
      if ($isunknown({sts_running, sts_stalled, sts_cycle_done, sts_overflow, ic_out_valid}))
        fail($sformatf("unknown control output: running=%b stalled=%b cycle_done=%b overflow=%b out_valid=%b",
                       sts_running, sts_stalled, sts_cycle_done, sts_overflow, ic_out_valid));
      if (edges == count_reset_edge) begin
        counted_base = counted_total;
        unknown_base = unknown_total;
      end
      if (sts_stalled === 1'b1) begin
        if (!hold_sampled[(edges - 1) % HISTORY] || hold_cause == HOLD_WITH_EMPTY_LANE)
          counted_total++;
        else if (hold_cause == HOLD_UNKNOWN)
          unknown_total++;
      end
      any_out[edges % HISTORY] = |ic_out_valid;
      stalled_seen[edges % HISTORY] = sts_stalled;
      running_seen[edges % HISTORY] = sts_running;
      overflow_seen[edges % HISTORY] = sts_overflow;
      if (sts_cycle_done === 1'b1)
        done_pulses++;

      if (edges >= reset_edge && {ic_out_valid, sts_running, sts_stalled, sts_cycle_done, sts_overflow} !== '0)
        fail($sformatf("outputs after the reset edge %0d: out_valid=%b running=%b stalled=%b cycle_done=%b overflow=%b",
                       reset_edge, ic_out_valid, sts_running, sts_stalled, sts_cycle_done, sts_overflow));

      if ((sts_overflow & ~overflow_allowed) != 0)
        fail($sformatf("sts_overflow=%b although no word was dropped", sts_overflow));
      if (running_must_hold && sts_running !== 1'b1)
        fail("sts_running fell while the cluster had to keep running");
      if (stalled_must_be_low && sts_stalled !== 1'b0)
        fail("sts_stalled rose in a window with no hold and every lane fed");

      if ((ic_out_valid != 0 || sts_cycle_done) && edges < reset_edge) begin
        if (sts_running !== 1'b1)
          fail($sformatf("output valid=%b cycle_done=%b while sts_running is low",
                         ic_out_valid, sts_cycle_done));
        if (expect_quiet)
          fail($sformatf("output valid=%b cycle_done=%b where none may appear", ic_out_valid, sts_cycle_done));
        else if (check_on)
          compare_event();
      end

      // The reset table leaves ic_out_data open, so its hold is judged only between resets.
      for (int lane = 0; lane < 4; lane++) begin
        if (!rst_step_n || edges >= reset_edge)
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
    counted_by_edge[edges % HISTORY] = counted_total;
    unknown_by_edge[edges % HISTORY] = unknown_total;
    drive_inputs();
  end

  // The first candidate_events events come in one block per candidate; a
  // candidate drops out at its first mismatch, and the last one standing is
  // judged in full.
  logic [2:0] candidates_live;

  function automatic bit event_matches(input logic [255:0] expected);
    if (ic_out_valid !== expected[163:160] || sts_cycle_done !== expected[164])
      return 0;
    for (int lane = 0; lane < 4; lane++)
      if (expected[160 + lane] && !expected[165] && ic_out_data[32 * lane +: 32] !== expected[32 * lane +: 32])
        return 0;
    return 1;
  endfunction

  task automatic compare_event();
    logic [255:0] expected;
    logic [3:0] mask;
    int slot;
    if (event_index >= event_count) begin
      fail($sformatf("output valid=%b cycle_done=%b after the last expected word",
                     ic_out_valid, sts_cycle_done));
      return;
    end
    slot = event_index + (candidate_count - 1) * candidate_events;
    if (event_index < candidate_events) begin
      logic [2:0] live;
      live = '0;
      for (int candidate = 0; candidate < candidate_count; candidate++)
        if (candidates_live[candidate] && event_matches(events[candidate * candidate_events + event_index]))
          live[candidate] = 1'b1;
      if (live != 0)
        candidates_live = live;
      for (int candidate = candidate_count - 1; candidate >= 0; candidate--)
        if (candidates_live[candidate])
          slot = candidate * candidate_events + event_index;
    end
    expected = events[slot];
    mask = expected[163:160];
    if (ic_out_valid !== mask || sts_cycle_done !== expected[164])
      fail($sformatf("position %0d: valid=%b cycle_done=%b, expected valid=%b cycle_done=%b",
                     expected[159:128], ic_out_valid, sts_cycle_done, mask, expected[164]));
    for (int lane = 0; lane < 4; lane++)
      if (mask[lane] && !expected[165] && ic_out_data[32 * lane +: 32] !== expected[32 * lane +: 32])
        fail($sformatf("position %0d lane %0d: word %h, expected %h",
                       expected[159:128], lane, ic_out_data[32 * lane +: 32], expected[32 * lane +: 32]));
    observed_position = int'(expected[159:128]);
    observed_edge = edges;
    for (int lane = 0; lane < 4; lane++)
      consumed[lane] = int'(expected[168 + 16 * lane +: 16]);
    if (expected[164]) begin
      if (cycles_seen < 64)
        done_edge[cycles_seen] = edges;
      cycles_seen++;
    end
    event_index++;
  endtask

  // Words go out only while the FIFO surely has room: the steps seen at the outputs have popped theirs.
  task automatic drive_inputs();
    for (int lane = 0; lane < 4; lane++) begin
      ic_in_valid[lane] = 1'b0;
      ic_in_data[32 * lane +: 32] = $urandom;
      if (junk_left[lane] > 0) begin
        ic_in_valid[lane] = 1'b1;
        ic_in_data[32 * lane +: 32] = 32'hdead_0000 | (lane << 8) | junk_left[lane];
        junk_left[lane]--;
      end else if (feed_on && !starve[lane] && sent[lane] < input_count[lane]
                   && sent[lane] < consumed[lane] + FIFO_WORDS) begin
        ic_in_valid[lane] = 1'b1;
        ic_in_data[32 * lane +: 32] = input_words[lane * MAX_WORDS + sent[lane]];
        sent[lane]++;
        if (refill_pending[lane]) begin
          refill_pending[lane] = 0;
          refill_edge[lane] = edges + 1;
        end
      end
    end
  endtask

  // RING MONITOR
  bit ring_monitor_on = 0;
  bit ring_quiet = 0;
  logic [1:0]  rx_kind [RING_QUEUE];
  logic [5:0]  rx_hop [RING_QUEUE];
  logic [15:0] rx_addr [RING_QUEUE];
  logic [31:0] rx_data [RING_QUEUE];
  int unsigned rx_edge [RING_QUEUE];
  int rx_head = 0;
  int rx_tail = 0;

  always @(negedge ring_clk) begin
    if (ring_monitor_on) begin
      if ($isunknown(ring_out_valid))
        fail("ring_out_valid is unknown");
      else if (ring_out_valid) begin
        if (ring_quiet)
          fail($sformatf("ring frame kind %0d addr %h left a node in ring reset", ring_out_kind, ring_out_addr));
        if (rx_tail - rx_head >= RING_QUEUE)
          fail("ring frames pile up unread");
        else begin
          rx_kind[rx_tail % RING_QUEUE] = ring_out_kind;
          rx_hop[rx_tail % RING_QUEUE] = ring_out_hop;
          rx_addr[rx_tail % RING_QUEUE] = ring_out_addr;
          rx_data[rx_tail % RING_QUEUE] = ring_out_data;
          rx_edge[rx_tail % RING_QUEUE] = ring_edges;
          rx_tail++;
        end
      end
    end
  end

  // RING DRIVER
  task automatic ring_put(input logic [1:0] kind, input logic [5:0] hop, input logic [15:0] addr,
                          input logic [31:0] data, output int unsigned sample_edge);
    ring_sync(1);
    ring_in_valid = 1'b1;
    ring_in_kind = kind;
    ring_in_hop = hop;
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
    if (rx_tail != rx_head) begin
      fail($sformatf("%s: unexpected ring frame kind %0d hop %0d addr %h data %h at ring edge %0d", where,
                     rx_kind[rx_head % RING_QUEUE], rx_hop[rx_head % RING_QUEUE],
                     rx_addr[rx_head % RING_QUEUE], rx_data[rx_head % RING_QUEUE],
                     rx_edge[rx_head % RING_QUEUE]));
      rx_head = rx_tail;
    end
  endtask

  task automatic ring_receive(input int limit, output bit got, output logic [1:0] kind, output logic [5:0] hop,
                              output logic [15:0] addr, output logic [31:0] data,
                              output int unsigned edge_seen);
    int waited;
    waited = 0;
    got = 0;
    // Wake just after the monitor has taken a frame, so the next request goes out one ring edge sooner.
    while (rx_tail == rx_head && waited < limit) begin
      @(negedge ring_clk);
      #1.0;
      waited++;
    end
    if (rx_tail != rx_head) begin
      got = 1;
      kind = rx_kind[rx_head % RING_QUEUE];
      hop = rx_hop[rx_head % RING_QUEUE];
      addr = rx_addr[rx_head % RING_QUEUE];
      data = rx_data[rx_head % RING_QUEUE];
      edge_seen = rx_edge[rx_head % RING_QUEUE];
      rx_head++;
    end
  endtask

  // One request with hop 0, and its answer, with the ring edges that sampled the request and sent the answer.
  task automatic ring_access_timed(input logic [1:0] kind, input logic [15:0] addr, input logic [31:0] data,
                                   output logic [1:0] answer_kind, output logic [31:0] answer_data,
                                   output int unsigned sample_edge, output int unsigned edge_seen);
    bit got;
    logic [5:0] hop;
    logic [15:0] answer_addr;
    ring_expect_empty("before a ring access");
    ring_put(kind, 6'd0, addr, data, sample_edge);
    ring_idle();
    ring_receive(200, got, answer_kind, hop, answer_addr, answer_data, edge_seen);
    if (!got) begin
      fail($sformatf("no answer to ring %s of %h", kind == KIND_WRITE ? "write" : "read", addr));
      answer_kind = 2'bxx;
      return;
    end
    if ((answer_kind != KIND_RESPONSE && answer_kind != KIND_ERROR) || hop != 0 || answer_addr != addr
        || edge_seen <= sample_edge)
      fail($sformatf("answer to ring access of %h: kind %0d hop %0d addr %h at ring edge %0d (request at %0d)",
                     addr, answer_kind, hop, answer_addr, edge_seen, sample_edge));
  endtask

  task automatic ring_access(input logic [1:0] kind, input logic [15:0] addr, input logic [31:0] data,
                             output logic [1:0] answer_kind, output logic [31:0] answer_data);
    int unsigned sample_edge;
    int unsigned edge_seen;
    ring_access_timed(kind, addr, data, answer_kind, answer_data, sample_edge, edge_seen);
  endtask

  // STARVED READS
  // A read must lie between the counts at the last step edges before the
  // ring edges that sampled the request and sent the answer. Some reads
  // also need the count to stand still, or to move, for the check to mean
  // what it says.
  localparam int COUNT_ANY = 0;
  localparam int COUNT_STABLE = 1;
  localparam int COUNT_MOVING = 2;

  task automatic check_starved(input string what, input int motion, output logic [31:0] value);
    logic [1:0] kind;
    int unsigned sample_edge;
    int unsigned edge_seen;
    int unsigned first_edge;
    int unsigned last_edge;
    int unsigned low;
    int unsigned high;
    ring_access_timed(KIND_READ, ADDR_STARVED, 32'h0, kind, value, sample_edge, edge_seen);
    first_edge = step_edges_at_ring[sample_edge % HISTORY];
    last_edge = step_edges_at_ring[edge_seen % HISTORY];
    low = starved_after(first_edge);
    high = starved_after(last_edge) + unknown_after(last_edge);
    if (kind !== KIND_RESPONSE)
      fail($sformatf("%s: read of STARVED answered kind %0d data %h", what, kind, value));
    else if (value < low || value > high)
      fail($sformatf("%s: STARVED read %0d, expected %0d to %0d (step edges %0d to %0d)",
                     what, value, low, high, first_edge, last_edge));
    else
      $display("%s: STARVED %0d, expected %0d to %0d (step edges %0d to %0d)",
               what, value, low, high, first_edge, last_edge);
    if (motion == COUNT_STABLE && low != high)
      fail($sformatf("bench: %s: the count may move from %0d to %0d during a read that needs it still",
                     what, low, high));
    if (motion == COUNT_MOVING && low == high)
      fail($sformatf("bench: %s: the count stood at %0d during a read that needs it moving", what, low));
  endtask

  task automatic ring_write(input logic [15:0] addr, input logic [31:0] data);
    logic [1:0] kind;
    logic [31:0] answer;
    ring_access(KIND_WRITE, addr, data, kind, answer);
    if (kind !== KIND_RESPONSE || answer !== data)
      fail($sformatf("ring write %h <= %h answered kind %0d data %h", addr, data, kind, answer));
  endtask

  task automatic ring_read(input logic [15:0] addr, output logic [31:0] data);
    logic [1:0] kind;
    ring_access(KIND_READ, addr, 32'h0, kind, data);
    if (kind !== KIND_RESPONSE)
      fail($sformatf("ring read %h answered kind %0d data %h", addr, kind, data));
  endtask

  task automatic ring_read_expect(input logic [15:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] data;
    ring_read(addr, data);
    if (data !== expected)
      fail($sformatf("%s: ring read of %h gave %h, expected %h", what, addr, data, expected));
  endtask

  task automatic ring_expect_error(input logic [1:0] kind, input logic [15:0] addr, input logic [31:0] data,
                                   input logic [31:0] code, input string what);
    logic [1:0] answer_kind;
    logic [31:0] answer;
    ring_access(kind, addr, data, answer_kind, answer);
    if (answer_kind !== KIND_ERROR || answer !== code)
      fail($sformatf("%s: answered kind %0d data %h, expected error %0d", what, answer_kind, answer, code));
  endtask

  // PROGRAM LOADING
  function automatic logic [15:0] sram_addr(input int sram, input int row, input int word);
    return ADDR_SRAM + 16'(1024 * sram + 4 * row + word);
  endfunction

  // The row buffer keeps words 0 to 2 after a row write, so a word that
  // repeats the row above is not sent again.
  task automatic load_program();
    logic [127:0] bits;
    logic [127:0] above;
    for (int sram = 0; sram < 5; sram++)
      if (sram_mask[sram])
        for (int row = 0; row <= length_value; row++) begin
          bits = program_words[row][128 * sram +: 128];
          above = row == 0 ? ~bits : program_words[row - 1][128 * sram +: 128];
          for (int word = 0; word < 4; word++)
            if (word == 3 || bits[32 * word +: 32] !== above[32 * word +: 32])
              ring_write(sram_addr(sram, row, word), bits[32 * word +: 32]);
        end
    ring_write(ADDR_LENGTH, 32'(length_value));
  endtask

  task automatic read_back(input int mask, input int first_row, input int last_row);
    for (int sram = 0; sram < 5; sram++)
      if (mask[sram])
        for (int row = first_row; row <= last_row; row++)
          for (int word = 0; word < 4; word++)
            ring_read_expect(sram_addr(sram, row, word), program_words[row][128 * sram + 32 * word +: 32],
                             $sformatf("read-back of SRAM %0d row %0d word %0d", sram, row, word));
  endtask

  // RESET AND PHASES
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

  // Power-up reset of both domains; the first ring access may meet the step-reset flag.
  task automatic reset_both();
    logic [1:0] kind;
    logic [31:0] data;
    rst_step_n = 1'b0;
    rst_ring_n = 1'b0;
    idle_inputs();
    ring_sync(4);
    monitor_on = 1;
    expect_quiet = 1;
    ring_monitor_on = 1;
    ring_expect_empty("in reset");
    rst_step_n = 1'b1;
    rst_ring_n = 1'b1;
    ring_sync(4);
    ring_access(KIND_READ, ADDR_CTRL, 32'h0, kind, data);
    if (!(kind === KIND_RESPONSE && data === 32'h0) && !(kind === KIND_ERROR && data === ERROR_AFTER_RESET))
      fail($sformatf("first access after power-up: kind %0d data %h", kind, data));
    $display("first ring access after power-up: kind %0d data %0h", kind, data);
    ring_read_expect(ADDR_CTRL, 32'h0, "CTRL after reset");
    ring_read_expect(ADDR_LENGTH, 32'h0, "LENGTH after reset");
    ring_read_expect(ADDR_STATUS, 32'h0, "STATUS after reset");
    ring_read_expect(ADDR_CYCLES, 32'h0, "CYCLES after reset");
    ring_read_expect(ADDR_STARVED, 32'h0, "STARVED after reset");
  endtask

  task automatic prepare_phase(input int phase);
    read_phase(phase);
    event_index = 0;
    candidates_live = '1;
    observed_position = first_position - 1;
    for (int lane = 0; lane < 4; lane++) begin
      consumed[lane] = 0;
      sent[lane] = 0;
      starve[lane] = 0;
      refill_pending[lane] = 0;
    end
    cycles_seen = 0;
    done_pulses = 0;
    expect_quiet = 0;
    check_on = 1;
    feed_on = 1;
  endtask

  // STEP CONTROL
  // granted_cycles follows the cluster's count of begun cycles, which a step
  // reset clears, so a phase of N cycles sets ctl_last_cycle to it plus N.
  int granted_cycles = 0;
  int phase_base;                              // granted_cycles before the phase

  task automatic set_last_cycle(input int number);
    step_sync(1);
    ctl_last_cycle = 16'(number);
  endtask

  task automatic wait_running(input logic value, input int limit, input string what);
    int waited;
    waited = 0;
    while (sts_running !== value && waited < limit) begin
      step_sync(1);
      waited++;
    end
    if (sts_running !== value)
      fail($sformatf("%s: sts_running stayed %b for %0d edges", what, sts_running, limit));
  endtask

  // Either CTRL.RUN or the raised number starts the cluster, whichever comes last.
  task automatic start_run(input bit ring_last, input int cycles = 0);
    phase_base = granted_cycles;
    granted_cycles += cycles == 0 ? phase_cycles : cycles;
    reset_edge = '1;
    if (ring_last) begin
      set_last_cycle(granted_cycles);
      ring_write(ADDR_CTRL, 32'h1);
    end else begin
      ring_write(ADDR_CTRL, 32'h1);
      set_last_cycle(granted_cycles);
    end
    wait_running(1'b1, 200, "start");
  endtask

  task automatic wait_position(input int position);
    int waited;
    int last;
    waited = 0;
    last = observed_position;
    while (observed_position < position && waited < 2000) begin
      step_sync(1);
      waited = observed_position == last ? waited + 1 : 0;
      last = observed_position;
    end
    if (observed_position < position)
      fail($sformatf("outputs stopped at position %0d while waiting for %0d", observed_position, position));
  endtask

  // The cluster must stop by itself after the last cycle of the phase. With
  // clear_run, CTRL.RUN is cleared early in the phase and must not stop it.
  task automatic finish_phase(input bit clear_run);
    logic [31:0] starved_value;
    // a hold keeps the run from ending before the ring write is done
    if (clear_run) begin
      wait_position(first_position + 3);
      hold_on();
      ring_write(ADDR_CTRL, 32'h0);
      hold_off();
      if (sts_running !== 1'b1 || observed_position >= first_position + position_count - 1)
        fail("bench: CTRL.RUN was not cleared before the last step");
    end
    wait_position(first_position + position_count - 1);
    wait_running(1'b0, 100, "end of the phase");
    if (event_index < event_count)
      fail($sformatf("%0d of %0d output events seen when the run ended", event_index, event_count));
    check_on = 0;
    expect_quiet = 1;
    step_sync(20);
    if (cycles_seen != phase_cycles)
      fail($sformatf("%0d cycle_done pulses matched, expected %0d", cycles_seen, phase_cycles));
    if (done_pulses != phase_cycles)
      fail($sformatf("%0d sts_cycle_done pulses in the phase, expected %0d", done_pulses, phase_cycles));
    for (int lane = 0; lane < 4; lane++)
      if (sent[lane] != input_count[lane])
        fail($sformatf("lane %0d: %0d of %0d input words sent", lane, sent[lane], input_count[lane]));
    ring_read_expect(ADDR_CYCLES, 32'(expected_cycles), "CYCLES after the run");
    ring_read_expect(ADDR_STATUS, {24'h0, overflow_allowed, 4'h0}, "STATUS after the run");
    check_starved("STARVED after the run", COUNT_ANY, starved_value);

    // with CTRL.RUN clear, a raised number must not start the cluster
    if (clear_run) begin
      ring_read_expect(ADDR_CTRL, 32'h0, "CTRL after clearing RUN in the run");
      set_last_cycle(granted_cycles + 1);
      step_sync(40);
      if (sts_running !== 1'b0)
        fail("the cluster started with CTRL.RUN clear");
      set_last_cycle(granted_cycles);
    end
  endtask

  // HOLDS AND STALLS
  int unsigned hold_edge;
  int unsigned release_edge;

  task automatic hold_on();
    step_sync(1);
    ctl_hold = 1'b1;
    hold_edge = edges + 1;
  endtask

  task automatic hold_off();
    step_sync(1);
    ctl_hold = 1'b0;
    release_edge = edges + 1;
  endtask

  task automatic hold_for(input int length);
    step_sync(1);
    ctl_hold = 1'b1;
    hold_edge = edges + 1;
    step_sync(length);
    ctl_hold = 1'b0;
    release_edge = edges + 1;
  endtask

  // With a word sent in every step, the output gap shows exactly which edges the gated registers missed.
  task automatic check_hold_gap(input string what);
    int unsigned frozen_first;
    int unsigned frozen_last;
    frozen_first = hold_edge + 3;
    frozen_last = release_edge + 2;
    while (edges < release_edge + 6)
      step_sync(1);
    if (!any_out[(hold_edge + 1) % HISTORY] || !any_out[(hold_edge + 2) % HISTORY])
      fail($sformatf("%s: no output word after edges h+1 and h+2 (hold sampled at edge %0d)", what, hold_edge));
    for (int unsigned e = frozen_first; e <= frozen_last; e++)
      if (any_out[e % HISTORY])
        fail($sformatf("%s: output word after edge %0d, inside the hold (h=%0d, r=%0d)",
                       what, e, hold_edge, release_edge));
    if (!any_out[(release_edge + 3) % HISTORY])
      fail($sformatf("%s: no output word after edge r+3=%0d (h=%0d, r=%0d)",
                     what, release_edge + 3, hold_edge, release_edge));
    if (release_edge - hold_edge >= 6)
      for (int unsigned e = hold_edge + 5; e <= release_edge; e++)
        if (!stalled_seen[e % HISTORY])
          fail($sformatf("%s: sts_stalled low after edge %0d during the hold", what, e));
  endtask

  // Stop feeding one lane until the cluster has sat frozen for a while.
  task automatic starve_lane(input int lane);
    int quiet;
    int waited;
    starve[lane] = 1;
    quiet = 0;
    waited = 0;
    while (quiet < 16 && waited < 400) begin
      step_sync(1);
      quiet = any_out[(edges - 1) % HISTORY] ? 0 : quiet + 1;
      waited++;
    end
    if (quiet < 16)
      fail($sformatf("the cluster kept running with lane %0d unfed", lane));
    if (sts_stalled !== 1'b1)
      fail($sformatf("sts_stalled is low during the empty-lane stall on lane %0d", lane));
    if (sts_running !== 1'b1)
      fail("sts_running is low during an empty-lane stall");
  endtask

  task automatic refill_lane(input int lane);
    step_sync(1);
    refill_pending[lane] = 1;
    starve[lane] = 0;
  endtask

  task automatic check_refill(input int lane, input string what);
    int unsigned arrival;
    int unsigned resumed;
    while (refill_pending[lane])
      step_sync(1);
    arrival = refill_edge[lane];
    while (edges < arrival + 8)
      step_sync(1);
    resumed = 0;
    for (int unsigned e = arrival + 1; e <= arrival + 5 && resumed == 0; e++)
      if (any_out[e % HISTORY])
        resumed = e;
    if (resumed == 0)
      fail($sformatf("%s: no output within five edges of the word sampled at edge %0d", what, arrival));
    else
      $display("%s: word on lane %0d sampled at edge %0d, first output after edge %0d",
               what, lane, arrival, resumed);
  endtask

  task automatic inject_junk(input int lane, input int count);
    step_sync(1);
    junk_left[lane] = count;
    while (junk_left[lane] > 0)
      step_sync(1);
  endtask

  task automatic expect_overflow(input logic [3:0] flags, input string what);
    step_sync(8);
    if (sts_overflow !== flags)
      fail($sformatf("%s: sts_overflow=%b, expected %b", what, sts_overflow, flags));
  endtask

  task automatic clear_overflow(input logic [3:0] flags);
    ring_write(ADDR_STATUS, {24'h0, flags, 4'h0});
    step_sync(4);
    overflow_allowed = overflow_allowed & ~flags;
    if ((sts_overflow & flags) != 0)
      fail($sformatf("sts_overflow=%b after clearing %b", sts_overflow, flags));
  endtask

  // TESTS
  task automatic test_workload();
    int unsigned window_first;
    int unsigned window_last;
    int unsigned stall_first;
    int unsigned stall_last;
    int unsigned frozen_edge;
    int unsigned resumed_edge;
    int hold_to_frozen;
    int release_to_resumed;
    int stall_to_frozen;
    int clear_to_resumed;
    int cycle_steps;
    real ops_per_step;
    frozen_edge = 0;
    resumed_edge = 0;
    prepare_phase(0);
    load_program();
    read_back('h1f, 0, 0);
    read_back('h1f, length_value, length_value);
    start_run(0);
    cycle_steps = length_value + 1;

    // running window: cycles 1 to 4 end to end
    wait_position(first_position + cycle_steps);
    stalled_must_be_low = 1;
    wait_position(first_position + 5 * cycle_steps);
    stalled_must_be_low = 0;
    window_first = done_edge[0];
    window_last = done_edge[4];
    for (int unsigned e = window_first + 1; e <= window_last; e++)
      if (!any_out[e % HISTORY])
        fail($sformatf("workload: no output word after edge %0d inside the running window", e));
    ops_per_step = real'(4 * ops_per_cycle) / real'(window_last - window_first);
    $display("FIGURE ops_per_step %0.3f", ops_per_step);
    $display("FIGURE run_start_ns %0.3f", edge_time[window_first % HISTORY]);
    $display("FIGURE run_end_ns %0.3f", edge_time[window_last % HISTORY]);
    if (window_last - window_first != 4 * cycle_steps)
      fail($sformatf("workload: four cycles took %0d edges, expected %0d",
                     window_last - window_first, 4 * cycle_steps));

    // stalled window: a long hold in cycle 5
    wait_position(first_position + 5 * cycle_steps + 5);
    hold_for(300);
    check_hold_gap("workload hold");
    stall_first = hold_edge + 4;
    stall_last = release_edge;
    $display("FIGURE stall_start_ns %0.3f", edge_time[stall_first % HISTORY]);
    $display("FIGURE stall_end_ns %0.3f", edge_time[stall_last % HISTORY]);

    // stall and resume latency
    for (int unsigned e = hold_edge + 1; e <= release_edge && frozen_edge == 0; e++)
      if (!any_out[e % HISTORY])
        frozen_edge = e;
    for (int unsigned e = release_edge + 1; e <= release_edge + 20 && resumed_edge == 0; e++)
      if (any_out[e % HISTORY])
        resumed_edge = e;
    if (frozen_edge == 0 || resumed_edge == 0)
      fail($sformatf("workload: no frozen or no resumed edge for the hold (h=%0d, r=%0d)", hold_edge, release_edge));
    else begin
      hold_to_frozen = int'(frozen_edge - hold_edge);
      release_to_resumed = int'(resumed_edge - release_edge);
      $display("FIGURE hold_pin_to_frozen_edges %0d", hold_to_frozen);
      $display("FIGURE release_pin_to_resumed_edges %0d", release_to_resumed);

      // No port shows the edge that sets or clears stall_q, so both figures
      // from it are the pin figures less the hold pin register's edge.
      stall_to_frozen = hold_to_frozen - HOLD_PIN_EDGES;
      clear_to_resumed = release_to_resumed - HOLD_PIN_EDGES;
      $display("FIGURE stall_q_to_frozen_edges %0d", stall_to_frozen);
      $display("FIGURE stall_q_clear_to_resumed_edges %0d", clear_to_resumed);
      if (stall_to_frozen > STALL_EDGES)
        fail($sformatf("workload: the gated registers froze %0d edges after stall_q was set, at most %0d allowed",
                       stall_to_frozen, STALL_EDGES));
      if (clear_to_resumed > STALL_EDGES)
        fail($sformatf("workload: the gated registers resumed %0d edges after stall_q cleared, at most %0d allowed",
                       clear_to_resumed, STALL_EDGES));
    end

    // empty-lane stall in cycle 6
    wait_position(first_position + 6 * cycle_steps + 2);
    starve_lane(1);
    step_sync(40);
    refill_lane(1);
    check_refill(1, "workload empty lane");

    finish_phase(0);
  endtask

  task automatic test_dr1();
    int cycle_steps;
    int outside [3] = '{0, 65535, 32768};
    prepare_phase(0);
    feed_on = 0;
    load_program();
    read_back('h01, 0, length_value);

    // eight words fill a stopped FIFO, the ninth is dropped
    feed_on = 1;
    while (sent[0] < FIFO_WORDS || sent[1] < FIFO_WORDS || sent[2] < FIFO_WORDS)
      step_sync(1);
    expect_overflow(4'b0000, "eight words in a stopped FIFO");
    overflow_allowed = 4'b0001;
    inject_junk(0, 1);
    expect_overflow(4'b0001, "ninth word in a stopped FIFO");
    ring_read_expect(ADDR_STATUS, 32'h10, "STATUS with lane 0 overflowed while stopped");
    clear_overflow(4'b0001);
    ring_read_expect(ADDR_STATUS, 32'h0, "STATUS after clearing the overflow");
    ring_read_expect(ADDR_CTRL, 32'h0, "CTRL while stopped");

    // with CTRL.RUN set, no cycle is allowed at the count (0), below it, or
    // 32768 ahead; 32767 ahead is the far end of the window and starts
    ring_write(ADDR_CTRL, 32'h1);
    foreach (outside[i]) begin
      set_last_cycle(outside[i]);
      step_sync(30);
      if (sts_running !== 1'b0)
        fail($sformatf("the cluster started at count 0 with ctl_last_cycle %0d", outside[i]));
    end
    phase_base = 0;
    granted_cycles = phase_cycles;
    set_last_cycle(32767);
    wait_running(1'b1, 20, "start at the far end of the window");
    set_last_cycle(granted_cycles);
    cycle_steps = length_value + 1;

    // holds of one, two and three edges
    wait_position(first_position + 3);
    hold_for(1);
    check_hold_gap("hold of one edge");
    hold_for(2);
    check_hold_gap("hold of two edges");
    hold_for(3);
    check_hold_gap("hold of three edges");

    // long hold: overflow of lane 3 and ring accesses while frozen
    wait_position(first_position + cycle_steps + 7);
    hold_on();
    step_sync(12);
    overflow_allowed = 4'b1000;
    inject_junk(3, 12);
    expect_overflow(4'b1000, "overflow during a hold");
    ring_read_expect(ADDR_STATUS, 32'h83, "STATUS during a hold with lane 3 overflowed");
    ring_read_expect(ADDR_CTRL, 32'h1, "CTRL during a hold");
    ring_read_expect(ADDR_LENGTH, 32'(length_value), "LENGTH during a hold");
    ring_expect_error(KIND_READ, sram_addr(1, 0, 0), 32'h0, ERROR_RUNNING, "SRAM read during a hold");
    hold_off();
    check_hold_gap("long hold");

    // empty lane refilled during the stall
    wait_position(first_position + 2 * cycle_steps + 3);
    starve_lane(0);
    refill_lane(0);
    check_refill(0, "empty lane");

    // hold and empty lane together: frozen until both clear
    wait_position(first_position + 3 * cycle_steps + 3);
    starve_lane(2);
    hold_on();
    step_sync(6);
    refill_lane(2);
    step_sync(30);
    hold_off();
    while (edges < release_edge + 6)
      step_sync(1);
    for (int unsigned e = hold_edge; e <= release_edge + 2; e++)
      if (any_out[e % HISTORY])
        fail($sformatf("hold with empty lane: output after edge %0d before the release took effect", e));
    if (!any_out[(release_edge + 3) % HISTORY])
      fail($sformatf("hold with empty lane: no output after edge r+3=%0d", release_edge + 3));

    finish_phase(0);
    clear_overflow(4'b1000);
    ring_read_expect(ADDR_STATUS, 32'h0, "STATUS after clearing lane 3");
  endtask

  task automatic test_reload();
    logic [639:0] first_words [MAX_STEPS];
    logic [639:0] sram2_bits;
    prepare_phase(0);
    load_program();
    read_back('h1f, 0, 0);
    start_run(0);
    finish_phase(1);
    for (int row = 0; row < MAX_STEPS; row++)
      first_words[row] = program_words[row];

    prepare_phase(1);
    if (sram_mask != 'h04)
      fail("reload case must rewrite SRAM 2 alone");
    load_program();
    read_back('h04, 0, length_value);
    read_back('h1b, length_value, length_value);
    sram2_bits = '0;
    sram2_bits[383:256] = '1;
    for (int row = 0; row <= length_value; row++)
      if (((first_words[row] ^ program_words[row]) & ~sram2_bits) != '0)
        fail($sformatf("reload case changes row %0d outside SRAM 2", row));
    start_run(0);

    // a number below the count stops the running cluster after its current cycle
    wait_position(first_position + 5);
    set_last_cycle(phase_base - 1);
    wait_position(first_position + length_value);
    expect_quiet = 1;
    wait_running(1'b0, 40, "number below the count");
    step_sync(30);
    if (sts_running !== 1'b0 || done_pulses != 1)
      fail($sformatf("number below the count: running=%b after %0d cycles, expected a stop after 1",
                     sts_running, done_pulses));
    expect_quiet = 0;
    set_last_cycle(granted_cycles);
    wait_running(1'b1, 20, "start after the stop below the count");
    finish_phase(0);
  endtask

  // The number is raised while the cluster drains after the first cycle:
  // the drain must end, and a new start follow it.
  task automatic test_bypass();
    int last;
    int unsigned done;
    prepare_phase(0);
    if (event_count != position_count)
      fail("bench: the case must send a word in every step for the drain check");
    load_program();
    start_run(0, 1);
    last = first_position + length_value;
    wait_position(last - 5);
    ctl_last_cycle = 16'(phase_base + 2);
    wait_position(last);
    done = observed_edge;
    wait_position(last + 1);
    if (observed_edge <= done + 1)
      fail($sformatf("number raised in the drain: the next cycle ran on (last word at edge %0d, next at %0d)",
                     done, observed_edge));
    $display("number raised in the drain: last word at edge %0d, sts_running low after edge %0d %s, next word at edge %0d",
             done, done + 1, running_seen[(done + 1) % HISTORY] ? "no" : "yes", observed_edge);
    granted_cycles = phase_base + phase_cycles;
    finish_phase(0);
  endtask

  // LIMIT AT THE CYCLE BOUNDARY
  // The number is raised from the count to one more at edge o-7+d, where o
  // is the edge of the cycle's last word and o-7 the fetch of the next step
  // 0. Well before the fetch (d <= -4) the cluster must run on, and well
  // after it (d >= 4) it must drain and start again. Between, the order is
  // free, but a later change must never run on where an earlier one stopped.
  task automatic sweep_last_cycle(input int first_offset, input int last_offset);
    int cycle;
    int last;
    int unsigned change_edge;
    int unsigned done;
    bit restarted [int];
    bit restarted_before;
    if (event_count != position_count)
      fail("bench: the case must send a word in every step for the boundary sweep");
    cycle = granted_cycles - phase_base;
    for (int offset = first_offset; offset <= last_offset; offset++) begin
      last = first_position + cycle * (length_value + 1) - 1;
      wait_position(last - 16);
      if (observed_position != last - 16)
        fail($sformatf("bench: the sweep missed position %0d", last - 16));
      change_edge = observed_edge + 16 - 7 + offset;
      while (edges + 1 < change_edge)
        step_sync(1);
      if (edges + 1 != change_edge)
        fail($sformatf("bench: the change for offset %0d comes late", offset));
      granted_cycles++;
      ctl_last_cycle = 16'(granted_cycles);
      wait_position(last);
      done = observed_edge;
      wait_position(last + 1);
      for (int unsigned e = change_edge - 12; e <= done; e++)
        if (stalled_seen[e % HISTORY])
          fail($sformatf("bench: the cluster stalled near the boundary at edge %0d", e));
      if (int'(change_edge) - int'(done - 7) != offset)
        fail($sformatf("bench: change at edge %0d for offset %0d, last word at edge %0d",
                       change_edge, offset, done));
      restarted[offset] = observed_edge != done + 1;
      $display("number raised at offset %0d: %s", offset, restarted[offset] ? "drain and new start" : "ran on");
      cycle++;
    end
    restarted_before = 0;
    for (int offset = first_offset; offset <= last_offset; offset++) begin
      if ((offset <= -4 && restarted[offset]) || (offset >= 4 && !restarted[offset]))
        fail($sformatf("number raised at offset %0d: %s", offset,
                       restarted[offset] ? "the cluster stopped" : "the cluster ran on"));
      if (restarted_before && !restarted[offset])
        fail($sformatf("number raised at offset %0d ran on after an earlier change stopped", offset));
      restarted_before |= restarted[offset];
    end
  endtask

  task automatic test_coverage();
    prepare_phase(0);
    load_program();
    start_run(0, 2);
    sweep_last_cycle(-5, 5);
    granted_cycles = phase_base + phase_cycles;
    set_last_cycle(granted_cycles);
    finish_phase(0);
  endtask

  task automatic test_random();
    prepare_phase(0);
    load_program();
    read_back('h1f, 0, 1);
    start_run(1'($urandom_range(0, 1)));
    finish_phase(0);
  endtask

  // STEP RESET IN TRAFFIC
  // The pin falls 0.1 ns before or after a step edge, and just before the
  // ring edge that samples a write, so the write is in flight when the
  // reset is asserted. The edge after the fall is the first; the cluster
  // runs on through the second, where the reset is asserted, and every
  // output shows its reset value from the third.
  task automatic step_reset_in_traffic(input bit before_edge, input bit pulse, input logic [15:0] addr,
                                       input logic [31:0] data, input string what);
    int unsigned sample_edge;
    int unsigned edge_seen;
    real sample_time;
    bit got;
    logic [1:0] kind;
    logic [5:0] hop;
    logic [15:0] answer_addr;
    logic [31:0] answer;
    logic [3:0] flags;

    if (event_count != position_count)
      fail("bench: the case must send a word in every step for the reset check");
    flags = overflow_allowed;
    ring_expect_empty("before the step reset");
    ring_put(KIND_WRITE, 6'd0, addr, data, sample_edge);
    sample_time = $realtime - 1.0 + RING_PERIOD_NS;
    fork
      ring_idle();
    join_none

    // the last step edge at least 0.15 ns before the ring sample
    @(posedge step_clk);
    while ($realtime + 2.0 * period_ns <= sample_time - 0.15)
      @(posedge step_clk);
    #(before_edge ? period_ns - 0.1 : period_ns + 0.1);
    rst_step_n = 1'b0;
    reset_edge = edges + 3;
    count_reset_edge = reset_edge;
    granted_cycles = 0;
    feed_on = 0;
    junk_left = pulse ? '{3, 3, 3, 3} : '{1000, 1000, 1000, 1000};
    if (pulse) begin
      #0.3;
      rst_step_n = 1'b1;
    end
    $display("%s: rst_step_n fell %s step edge %0d, reset edge %0d", what,
             before_edge ? "0.1 ns before" : "0.1 ns after", before_edge ? edges + 1 : edges, reset_edge);

    while (edges < reset_edge + 2)
      step_sync(1);
    for (int unsigned e = reset_edge - 2; e < reset_edge; e++)
      if (!running_seen[e % HISTORY] || !any_out[e % HISTORY] || overflow_seen[e % HISTORY] !== flags)
        fail($sformatf("%s: after edge %0d, before the reset edge %0d: running=%b word=%b overflow=%b (expected %b)",
                       what, e, reset_edge, running_seen[e % HISTORY], any_out[e % HISTORY],
                       overflow_seen[e % HISTORY], flags));
    check_on = 0;
    expect_quiet = 1;
    overflow_allowed = 4'b0000;

    ring_receive(200, got, kind, hop, answer_addr, answer, edge_seen);
    if (!got || kind !== KIND_ERROR || answer !== ERROR_IN_RESET || answer_addr !== addr)
      fail($sformatf("%s: write in flight at the step reset answered got=%0d kind %0d addr %h data %h, expected error 5",
                     what, got, kind, answer_addr, answer));
  endtask

  task automatic test_step_reset();
    int unsigned sample_edge;
    int unsigned edge_seen;
    bit got;
    logic [1:0] kind;
    logic [5:0] hop;
    logic [15:0] addr;
    logic [31:0] data;
    int waited;
    int phase;
    int previous_cut;

    prepare_phase(0);
    load_program();
    overflow_allowed = 4'b1000;
    inject_junk(3, 9);
    expect_overflow(4'b1000, "lane 3 overflowed before the step reset");
    start_run(0);
    wait_position(first_position + length_value + 8);

    // held step reset just before an edge, with an SRAM write in flight
    step_reset_in_traffic(1, 0, sram_addr(2, 3, 3), ~program_words[3][256 + 96 +: 32], "reset before an edge");
    ring_expect_error(KIND_READ, ADDR_STATUS, 32'h0, ERROR_IN_RESET, "ring read during step reset");
    ring_expect_error(KIND_WRITE, ADDR_CTRL, 32'h1, ERROR_IN_RESET, "ring write during step reset");

    // the ring keeps forwarding during a step reset
    ring_put(KIND_READ, 6'd4, 16'h1234, 32'h5678, sample_edge);
    ring_idle();
    ring_receive(4, got, kind, hop, addr, data, edge_seen);
    if (!got || kind !== KIND_READ || hop !== 6'd3 || addr !== 16'h1234 || edge_seen != sample_edge + 1)
      fail("a request for a later node was not forwarded during the step reset");

    // release: the words sampled at the first three edges are dropped, the
    // fourth edge keeps its word, and the ring request sampled at the fourth
    // ring edge is the first access after the reset
    prepare_phase(1);
    check_on = 0;
    expect_quiet = 1;
    feed_on = 0;
    step_sync(1);
    rst_step_n = 1'b1;
    junk_left = '{3, 3, 3, 3};
    feed_on = 1;
    fork
      begin
        repeat (2) @(posedge ring_clk);
        ring_expect_error(KIND_WRITE, ADDR_LENGTH, 32'h55, ERROR_AFTER_RESET,
                          "first ring access after the step reset");
      end
      step_sync(30);
    join
    ring_read_expect(ADDR_LENGTH, 32'h0, "LENGTH after the refused write");
    ring_read_expect(ADDR_CTRL, 32'h0, "CTRL after the step reset");
    ring_read_expect(ADDR_CYCLES, 32'h0, "CYCLES after the step reset");
    ring_read_expect(ADDR_STATUS, 32'h0, "STATUS after the step reset");

    // the old number still allows a cycle, and the cleared CTRL.RUN must keep the cluster stopped
    waited = 0;
    while (waited < 50) begin
      if (sts_running !== 1'b0)
        fail("the cluster started after the step reset without a new CTRL.RUN");
      step_sync(1);
      waited++;
    end

    // the SRAMs kept the program; rerun it from reset state
    read_back('h1f, 0, length_value);
    expect_quiet = 0;
    check_on = 1;
    ring_write(ADDR_LENGTH, 32'(length_value));
    start_run(0);
    finish_phase(0);

    // a reset pulse shorter than a step, just after an edge, with an SRAM write in flight
    prepare_phase(2);
    overflow_allowed = 4'b1000;
    inject_junk(3, 9);
    expect_overflow(4'b1000, "lane 3 overflowed before the short step reset");
    start_run(0);
    wait_position(first_position + 5);
    step_reset_in_traffic(0, 1, sram_addr(0, 0, 3), ~program_words[0][96 +: 32], "short reset after an edge");
    for (int i = 0; i < 40; i++) begin
      if (sts_running !== 1'b0)
        fail($sformatf("sts_running is %b %0d edges after a short step reset", sts_running, i));
      step_sync(1);
    end
    ring_expect_error(KIND_READ, ADDR_CTRL, 32'h0, ERROR_AFTER_RESET, "first ring access after a short step reset");
    ring_read_expect(ADDR_CTRL, 32'h0, "CTRL after a short step reset");
    ring_read_expect(ADDR_CYCLES, 32'h0, "CYCLES after a short step reset");
    read_back('h01, 0, length_value);

    // stacks across short resets
    // Each run sends every stack entry of tiles 0 and 1 and then writes the
    // entries in turn until a short reset cuts it. The next run starts at
    // step 0 again, so its read-back shows which writes the reset dropped.
    prepare_phase(3);
    load_program();
    start_run(0);
    finish_phase(0);
    phase = 4;
    previous_cut = -1;
    do begin
      prepare_phase(phase);
      start_run(0);
      if (cut_by_reset)
        cut_with_short_reset();
      else
        finish_phase(0);
      if (candidate_count > 1)
        $display("read-back after the cut at position %0d matches boundaries %b (bit c: steps up to p+c wrote)",
                 previous_cut, candidates_live);
      previous_cut = cut_position;
      phase++;
    end while (cut_by_reset);
  endtask

  // The reset pulse falls between two edges, right after the word of step
  // cut_position - 2 has been seen, so the word of cut_position leaves on
  // the edge where the reset is asserted and the next edge resets the
  // cluster. ctl_last_cycle drops to 0 with the pulse, so the next start
  // waits for the number and the cut is not missed behind a slow ring answer.
  task automatic cut_with_short_reset();
    int waited;
    int unsigned release_ring_edge;
    waited = 0;
    while (observed_position < cut_position - 2 && waited < 2000) begin
      @(negedge step_clk);
      #0.1;
      waited++;
    end
    if (observed_position != cut_position - 2)
      fail($sformatf("outputs reached position %0d, the cut was due after %0d", observed_position, cut_position - 2));
    rst_step_n = 1'b0;
    #0.3;
    rst_step_n = 1'b1;
    release_ring_edge = ring_edges;
    reset_edge = edges + 3;
    count_reset_edge = reset_edge;
    $display("cut after position %0d, reset edge %0d", cut_position, reset_edge);
    ctl_last_cycle = '0;
    granted_cycles = 0;
    feed_on = 0;
    while (edges < reset_edge + 1)
      step_sync(1);
    if (observed_position != cut_position || event_index != event_count)
      fail($sformatf("position %0d and %0d of %0d output events seen at the cut after position %0d",
                     observed_position, event_index, event_count, cut_position));
    check_on = 0;
    expect_quiet = 1;

    // the ring domain sees the pulse too; its first request after it is sampled at the fourth ring edge
    while (ring_edges < release_ring_edge + 2)
      ring_sync(1);
    ring_expect_error(KIND_READ, ADDR_LENGTH, 32'h0, ERROR_AFTER_RESET, "first ring access after a cut");
    ring_write(ADDR_LENGTH, 32'(length_value));
  endtask

  task automatic test_ring_reset();
    int unsigned sample_edge;
    int unsigned forward_edge;
    int unsigned edge_seen;
    bit got;
    logic [1:0] kind;
    logic [5:0] hop;
    logic [15:0] addr;
    logic [31:0] data;

    prepare_phase(0);
    load_program();
    start_run(0);
    wait_position(first_position + length_value + 5);

    // ring reset while a read is in flight and the cluster runs
    // The pin falls 3 ns after the edge that samples the read. A frame
    // sampled at the first edge after the fall still leaves at the second,
    // and the third edge resets the node, so later frames are dropped.
    running_must_hold = 1;
    ring_expect_empty("before the ring reset");
    ring_put(KIND_READ, 6'd0, ADDR_CYCLES, 32'h0, sample_edge);
    ring_put(KIND_READ, 6'd3, 16'h0777, 32'h77, forward_edge);
    #2.0;
    rst_ring_n = 1'b0;
    ring_put(KIND_READ, 6'd0, ADDR_CTRL, 32'h0, sample_edge);
    ring_put(KIND_RESPONSE, 6'd2, 16'h00aa, 32'h1, sample_edge);
    ring_idle();
    ring_quiet = 1;
    ring_receive(4, got, kind, hop, addr, data, edge_seen);
    if (!got || kind !== KIND_READ || hop !== 6'd2 || addr !== 16'h0777 || edge_seen != forward_edge + 1)
      fail($sformatf("frame sampled at the first edge after the ring reset fell: got=%0d kind %0d hop %0d addr %h at ring edge %0d (sampled %0d)",
                     got, kind, hop, addr, edge_seen, forward_edge));
    ring_sync(3);

    // release: frames at the first three edges are dropped, the fourth is handled
    rst_ring_n = 1'b1;
    ring_in_valid = 1'b1;
    ring_in_kind = KIND_RESPONSE;
    ring_in_hop = 6'd3;
    ring_in_addr = 16'h00bb;
    ring_in_data = 32'h2;
    ring_put(KIND_READ, 6'd5, 16'h00cc, 32'h3, sample_edge);
    ring_put(KIND_READ, 6'd0, ADDR_LENGTH, 32'h0, sample_edge);
    ring_put(KIND_READ, 6'd0, ADDR_CTRL, 32'h0, sample_edge);
    ring_idle();
    ring_sync(1);
    ring_quiet = 0;
    ring_receive(200, got, kind, hop, addr, data, edge_seen);
    if (!got || kind !== KIND_RESPONSE || addr !== ADDR_CTRL || data !== 32'h1 || hop !== 6'd0)
      fail($sformatf("first frame after the ring reset: got=%0d kind %0d hop %0d addr %h data %h",
                     got, kind, hop, addr, data));
    ring_sync(5);
    ring_expect_empty("after the ring reset");
    ring_read_expect(ADDR_CTRL, 32'h1, "CTRL after the ring reset");

    // a reset pulse shorter than a ring cycle, with a read in flight; the
    // third edge resets the node, and a request at the fourth is handled
    ring_put(KIND_READ, 6'd0, ADDR_LENGTH, 32'h0, sample_edge);
    ring_idle();
    #2.0;
    rst_ring_n = 1'b0;
    #0.3;
    rst_ring_n = 1'b1;
    ring_quiet = 1;
    ring_sync(2);
    fork
      ring_read_expect(ADDR_CTRL, 32'h1, "request at the fourth edge after a short ring reset");
      begin
        ring_sync(2);
        ring_quiet = 0;
      end
    join
    ring_sync(8);
    ring_expect_empty("after a short ring reset in mid-access");
    ring_read_expect(ADDR_LENGTH, 32'(length_value), "second access after a short ring reset");
    running_must_hold = 0;

    finish_phase(0);
  endtask

  task automatic test_ring();
    int unsigned sample_edge;
    int unsigned first_edge;
    int unsigned edge_seen;
    bit got;
    logic [1:0] kind;
    logic [5:0] hop;
    logic [15:0] addr;
    logic [31:0] data;
    logic [127:0] row_value;

    prepare_phase(0);
    feed_on = 0;

    // unused addresses and read-only registers
    ring_expect_error(KIND_READ, 16'h0005, 32'h0, ERROR_ADDRESS, "read of 0x0005");
    ring_expect_error(KIND_READ, 16'h7fff, 32'h0, ERROR_ADDRESS, "read of 0x7fff");
    ring_expect_error(KIND_WRITE, 16'h0100, 32'h1, ERROR_ADDRESS, "write of 0x0100");
    ring_expect_error(KIND_READ, 16'h9400, 32'h0, ERROR_ADDRESS, "read of 0x9400");
    ring_expect_error(KIND_WRITE, 16'hffff, 32'h1, ERROR_ADDRESS, "write of 0xffff");
    ring_expect_error(KIND_WRITE, ADDR_CYCLES, 32'h7, ERROR_ADDRESS, "write of CYCLES");
    ring_expect_error(KIND_WRITE, ADDR_STARVED, 32'h7, ERROR_ADDRESS, "write of STARVED");

    // registers
    ring_write(ADDR_LENGTH, 32'h0000_00a5);
    ring_read_expect(ADDR_LENGTH, 32'h0000_00a5, "LENGTH read-back");
    begin
      logic [1:0] answer_kind;
      logic [31:0] answer;
      ring_access(KIND_WRITE, ADDR_CTRL, 32'hffff_fffe, answer_kind, answer);
      if (answer_kind !== KIND_RESPONSE)
        fail("write of CTRL with RUN clear was refused");
    end
    ring_read_expect(ADDR_CTRL, 32'h0, "CTRL bits other than RUN");
    ring_write(ADDR_CTRL, 32'h1);
    ring_read_expect(ADDR_CTRL, 32'h1, "CTRL.RUN with no cycle allowed");
    step_sync(20);
    if (sts_running !== 1'b0)
      fail("the cluster started with ctl_last_cycle at 0");
    ring_write(ADDR_CTRL, 32'h0);

    // forwarding: hop counts down, answers pass unchanged
    ring_expect_empty("before forwarding");
    ring_put(KIND_WRITE, 6'd1, 16'h1111, 32'ha1, first_edge);
    ring_put(KIND_READ, 6'd63, 16'h2222, 32'ha2, sample_edge);
    ring_put(KIND_RESPONSE, 6'd0, 16'h3333, 32'ha3, sample_edge);
    ring_put(KIND_ERROR, 6'd9, 16'h4444, 32'h3, sample_edge);
    ring_idle();
    for (int i = 0; i < 4; i++) begin
      ring_receive(8, got, kind, hop, addr, data, edge_seen);
      if (!got || edge_seen != first_edge + 1 + i)
        fail($sformatf("forwarded frame %0d missing or late (ring edge %0d)", i, edge_seen));
      else case (i)
        0: if (kind !== KIND_WRITE || hop !== 6'd0 || addr !== 16'h1111 || data !== 32'ha1)
             fail("forwarded write with hop 1 is wrong");
        1: if (kind !== KIND_READ || hop !== 6'd62 || addr !== 16'h2222 || data !== 32'ha2)
             fail("forwarded read with hop 63 is wrong");
        2: if (kind !== KIND_RESPONSE || hop !== 6'd0 || addr !== 16'h3333 || data !== 32'ha3)
             fail("forwarded response is wrong");
        default: if (kind !== KIND_ERROR || hop !== 6'd9 || addr !== 16'h4444 || data !== 32'h3)
             fail("forwarded error is wrong");
      endcase
    end

    // a request while one is served: error 1 in its own slot
    ring_put(KIND_READ, 6'd0, ADDR_LENGTH, 32'h0, first_edge);
    ring_put(KIND_READ, 6'd0, ADDR_STATUS, 32'h0, sample_edge);
    ring_idle();
    ring_receive(4, got, kind, hop, addr, data, edge_seen);
    if (!got || kind !== KIND_ERROR || data !== ERROR_BUSY || addr !== ADDR_STATUS || hop !== 6'd0
        || edge_seen != sample_edge + 1)
      fail($sformatf("second request while busy: got=%0d kind %0d hop %0d addr %h data %h at %0d (sampled %0d)",
                     got, kind, hop, addr, data, edge_seen, sample_edge));
    ring_receive(200, got, kind, hop, addr, data, edge_seen);
    if (!got || kind !== KIND_RESPONSE || addr !== ADDR_LENGTH || data !== 32'h0000_00a5)
      fail("the first request was not served after the busy error");

    // the answer waits for the first empty slot
    ring_put(KIND_READ, 6'd0, ADDR_LENGTH, 32'h0, first_edge);
    for (int i = 0; i < 30; i++)
      ring_put(KIND_WRITE, 6'd2, 16'(16'h0200 + i), 32'(i), sample_edge);
    ring_idle();
    for (int i = 0; i < 31; i++) begin
      ring_receive(8, got, kind, hop, addr, data, edge_seen);
      if (!got)
        fail("a frame of the forwarding burst is missing");
      else if (i < 30 && (kind !== KIND_WRITE || hop !== 6'd1 || addr !== 16'(16'h0200 + i)
                          || edge_seen != first_edge + 2 + i))
        fail($sformatf("burst frame %0d: kind %0d hop %0d addr %h at ring edge %0d", i, kind, hop, addr, edge_seen));
      else if (i == 30 && (kind !== KIND_RESPONSE || addr !== ADDR_LENGTH || edge_seen != first_edge + 32))
        fail($sformatf("answer after the burst: kind %0d addr %h at ring edge %0d, expected edge %0d",
                       kind, addr, edge_seen, first_edge + 32));
    end
    ring_expect_empty("after the burst");

    // row buffer: words 0 to 2 wait for word 3, whichever row that names
    row_value = {32'h4444_0003, 32'h3333_0002, 32'h2222_0001, 32'h1111_0000};
    ring_write(sram_addr(4, 199, 0), row_value[31:0]);
    ring_write(sram_addr(4, 199, 1), row_value[63:32]);
    ring_write(sram_addr(4, 199, 2), row_value[95:64]);
    ring_write(sram_addr(4, 200, 3), row_value[127:96]);
    for (int word = 0; word < 4; word++)
      ring_read_expect(sram_addr(4, 200, word), row_value[32 * word +: 32],
                       $sformatf("row buffer written by word 3, word %0d", word));

    // program and read-back
    load_program();
    read_back('h1f, 0, length_value);

    // while running
    feed_on = 1;
    start_run(1);
    hold_on();
    ring_expect_error(KIND_WRITE, sram_addr(0, 0, 3), 32'hffff_ffff, ERROR_RUNNING, "SRAM write while running");
    ring_expect_error(KIND_READ, sram_addr(3, 1, 2), 32'h0, ERROR_RUNNING, "SRAM read while running");
    ring_expect_error(KIND_WRITE, ADDR_LENGTH, 32'h3, ERROR_RUNNING, "LENGTH write while running");
    ring_read_expect(ADDR_LENGTH, 32'(length_value), "LENGTH read while running");
    ring_read_expect(ADDR_CTRL, 32'h1, "CTRL while running");
    ring_write(ADDR_CTRL, 32'h1);
    begin
      logic [31:0] status;
      ring_read(ADDR_STATUS, status);
      if (status[0] !== 1'b1)
        fail($sformatf("STATUS.RUNNING clear while running (STATUS=%h)", status));
    end
    hold_off();
    finish_phase(0);
    read_back('h01, 0, 0);
    for (int word = 0; word < 4; word++)
      ring_read_expect(sram_addr(4, 200, word), row_value[32 * word +: 32], "row 200 after the run");
  endtask

  // EMPTY-LANE COUNT
  task automatic starve_until_stalled(input int lane, input string what);
    int waited;
    starve[lane] = 1;
    waited = 0;
    while (sts_stalled !== 1'b1 && waited < 800) begin
      step_sync(1);
      waited++;
    end
    if (sts_stalled !== 1'b1)
      fail($sformatf("%s: the cluster kept running with lane %0d unfed", what, lane));
  endtask

  task automatic starve_for(input int lane, input int extra, input string what);
    starve_until_stalled(lane, what);
    step_sync(extra);
    refill_lane(lane);
    check_refill(lane, what);
  endtask

  // The feeder has caught up when every lane holds eight words beyond the
  // steps seen at the outputs. A hold then meets no short lane, because
  // nothing pops while it lasts.
  task automatic expect_lanes_full(input string what);
    for (int lane = 0; lane < 4; lane++)
      if (sent[lane] != consumed[lane] + FIFO_WORDS && sent[lane] != input_count[lane])
        fail($sformatf("bench: %s: lane %0d has %0d words sent and %0d consumed",
                       what, lane, sent[lane], consumed[lane]));
    for (int unsigned e = edges - 16; e <= edges; e++)
      if (stalled_seen[e % HISTORY])
        fail($sformatf("bench: %s: sts_stalled high after edge %0d", what, e));
  endtask

  task automatic test_starved();
    logic [31:0] value;
    int cycle_steps;

    prepare_phase(0);
    if (event_count != position_count)
      fail("bench: the case must send a word in every step for the refill checks");
    ring_expect_error(KIND_WRITE, ADDR_STARVED, 32'h0000_1234, ERROR_ADDRESS, "write of STARVED while stopped");
    check_starved("STARVED after a refused write while stopped", COUNT_STABLE, value);
    load_program();
    start_run(0);
    cycle_steps = length_value + 1;
    wait_position(first_position + 2 * cycle_steps);

    // stalls of one edge to tens of edges on every lane
    starve_for(0, 0, "stall on lane 0");
    starve_for(1, 2, "stall on lane 1");
    starve_for(2, 9, "stall on lane 2");
    starve_for(3, 30, "stall on lane 3");
    check_starved("read while running after four stalls", COUNT_ANY, value);

    // read and write while the count runs
    starve_until_stalled(1, "reads while counting");
    step_sync(6);
    check_starved("read while the count runs", COUNT_MOVING, value);
    ring_expect_error(KIND_WRITE, ADDR_STARVED, 32'h0, ERROR_ADDRESS, "write of STARVED while the count runs");
    check_starved("read after a refused write while the count runs", COUNT_MOVING, value);
    refill_lane(1);
    check_refill(1, "refill after the reads");

    // hold with an empty lane
    // The lane stays empty from before the hold until after its release, so
    // every held edge counts.
    starve_until_stalled(2, "hold with an empty lane");
    step_sync(4);
    hold_cause = HOLD_WITH_EMPTY_LANE;
    hold_for(40);
    step_sync(10);
    if (sts_stalled !== 1'b1)
      fail("hold with an empty lane: sts_stalled fell before the refill");
    hold_cause = HOLD_UNKNOWN;
    refill_lane(2);
    check_refill(2, "refill after the hold with an empty lane");
    check_starved("read after the hold with an empty lane", COUNT_ANY, value);

    // hold alone
    wait_position(observed_position + 3 * cycle_steps);
    expect_lanes_full("hold alone");
    hold_cause = HOLD_ALONE;
    hold_on();
    step_sync(6);
    check_starved("read during a hold alone", COUNT_STABLE, value);
    ring_expect_error(KIND_WRITE, ADDR_STARVED, 32'hffff_ffff, ERROR_ADDRESS, "write of STARVED during a hold");
    check_starved("read after a refused write during a hold", COUNT_STABLE, value);
    hold_off();
    check_hold_gap("hold alone");
    hold_cause = HOLD_UNKNOWN;

    // ring reset while the count runs
    // A pulse shorter than a ring cycle, 3 ns after a ring edge. The request
    // sampled at the fourth ring edge after it is the first handled.
    starve_until_stalled(3, "ring reset while counting");
    step_sync(20);
    ring_expect_empty("before the ring reset");
    ring_sync(1);
    #2.0;
    rst_ring_n = 1'b0;
    #0.3;
    rst_ring_n = 1'b1;
    ring_quiet = 1;
    ring_sync(2);
    fork
      check_starved("first read after a ring reset", COUNT_MOVING, value);
      begin
        ring_sync(2);
        ring_quiet = 0;
      end
    join
    refill_lane(3);
    check_refill(3, "refill after the ring reset");
    finish_phase(0);

    // step reset in mid-count
    // The pin falls just after an edge and stays low for six edges. The
    // first access after it is refused, and the next finds the count cleared.
    prepare_phase(1);
    load_program();
    start_run(0);
    wait_position(first_position + cycle_steps);
    starve_until_stalled(0, "step reset in mid-count");
    step_sync(12);
    check_starved("read before the step reset", COUNT_MOVING, value);
    step_sync(1);
    rst_step_n = 1'b0;
    reset_edge = edges + 3;
    count_reset_edge = reset_edge;
    granted_cycles = 0;
    ctl_last_cycle = '0;
    feed_on = 0;
    starve = '{0, 0, 0, 0};
    check_on = 0;
    expect_quiet = 1;
    step_sync(6);
    rst_step_n = 1'b1;
    fork
      begin
        repeat (2) @(posedge ring_clk);
        ring_expect_error(KIND_READ, ADDR_STARVED, 32'h0, ERROR_AFTER_RESET,
                          "first access after the step reset, a read of STARVED");
      end
      step_sync(30);
    join
    check_starved("STARVED after the step reset", COUNT_STABLE, value);

    // the count starts again from 0
    // Lane 1 is held back from the start, so the cluster stalls before its
    // pipeline has filled, and the resume is not timed from the outputs.
    prepare_phase(2);
    starve[1] = 1;
    load_program();
    start_run(0);
    starve_until_stalled(1, "stall after the step reset");
    step_sync(5);
    starve[1] = 0;
    finish_phase(0);

    // step reset pulse in mid-count
    // The pin is low for 0.3 ns just after an edge, so the cluster is reset
    // at one edge only, and the lane is still empty at that edge. The stall
    // decisions taken up to it must not show in the count afterwards.
    prepare_phase(3);
    start_run(0);
    wait_position(first_position + cycle_steps);
    starve_until_stalled(3, "step reset pulse in mid-count");
    step_sync(12);
    check_starved("read before the step reset pulse", COUNT_MOVING, value);
    step_sync(1);
    rst_step_n = 1'b0;
    reset_edge = edges + 3;
    count_reset_edge = reset_edge;
    granted_cycles = 0;
    ctl_last_cycle = '0;
    feed_on = 0;
    starve = '{0, 0, 0, 0};
    check_on = 0;
    expect_quiet = 1;
    #0.3;
    rst_step_n = 1'b1;
    $display("step reset pulse during the stall on lane 3, reset edge %0d", reset_edge);
    fork
      begin
        repeat (2) @(posedge ring_clk);
        ring_expect_error(KIND_READ, ADDR_STARVED, 32'h0, ERROR_AFTER_RESET,
                          "first access after the step reset pulse, a read of STARVED");
      end
      step_sync(30);
    join
    if (!stalled_seen[(reset_edge - 1) % HISTORY])
      fail("bench: sts_stalled was low just before the reset edge of the pulse");
    check_starved("STARVED after the step reset pulse", COUNT_STABLE, value);
  endtask


  // RING ANSWERS ACROSS A STEP RESET
  // One access at a time, with a step reset pulse that falls after each step
  // edge from the ring edge that samples the request until well after the
  // answer has left. Each answer must be error 5 or the access's own answer:
  // the SRAM word, which no reset clears, the written data, or its refusal.
  task automatic test_reset_in_flight();
    logic [1:0]  access_kind [3];
    logic [15:0] access_addr [3];
    logic [31:0] access_data [3];
    logic [1:0]  own_kind [3];
    logic [31:0] own_data [3];
    int unsigned sample_edge;
    int unsigned edge_seen;
    bit got;
    logic [1:0] kind;
    logic [5:0] hop;
    logic [15:0] addr;
    logic [31:0] data;
    int own;
    int in_reset;

    for (int word = 0; word < 4; word++)
      ring_write(sram_addr(3, 5, word), 32'h1234_5678 + 32'h1111_1111 * word);
    access_kind = '{KIND_READ, KIND_WRITE, KIND_WRITE};
    access_addr = '{sram_addr(3, 5, 1), ADDR_CTRL, ADDR_CYCLES};
    access_data = '{32'h0, 32'h1, 32'h7};
    own_kind = '{KIND_RESPONSE, KIND_RESPONSE, KIND_ERROR};
    own_data = '{32'h2345_6789, 32'h1, ERROR_ADDRESS};
    own = 0;
    in_reset = 0;

    for (int access = 0; access < 3; access++) begin
      for (int offset = 0; offset < 48; offset++) begin
        ring_expect_empty("before the access");
        ring_put(access_kind[access], 6'd0, access_addr[access], access_data[access], sample_edge);
        fork
          ring_idle();
        join_none
        wait (ring_edges >= sample_edge);
        step_sync(offset + 1);
        rst_step_n = 1'b0;
        reset_edge = edges + 3;
        count_reset_edge = reset_edge;
        step_sync(3);
        rst_step_n = 1'b1;

        ring_receive(200, got, kind, hop, addr, data, edge_seen);
        if (!got || hop !== 6'd0 || addr !== access_addr[access])
          fail($sformatf("access %h, reset %0d step edges after its sample: got=%0d hop %0d addr %h",
                         access_addr[access], offset, got, hop, addr));
        else if (kind === KIND_ERROR && data === ERROR_IN_RESET)
          in_reset++;
        else if (kind === own_kind[access] && data === own_data[access])
          own++;
        else
          fail($sformatf("access %h, reset %0d step edges after its sample at ring edge %0d: answered kind %0d data %h at ring edge %0d, expected error 5 or kind %0d data %h",
                         access_addr[access], offset, sample_edge, kind, data, edge_seen,
                         own_kind[access], own_data[access]));

        // the ring side leaves its view of the reset, and the next access is refused once
        ring_sync(4);
        do
          ring_access(KIND_READ, ADDR_STATUS, 32'h0, kind, data);
        while (kind === KIND_ERROR && data === ERROR_IN_RESET);
        if (kind !== KIND_ERROR || data !== ERROR_AFTER_RESET)
          fail($sformatf("first access after the step reset answered kind %0d data %h, expected error 4",
                         kind, data));
        ring_read_expect(ADDR_CTRL, 32'h0, "CTRL after the step reset");
      end
    end
    $display("answers across a step reset: %0d error 5, %0d their own", in_reset, own);
    if (in_reset == 0 || own == 0)
      fail("bench: the sweep did not reach both sides of the reset");
  endtask

  // WATCHDOG
  initial begin
    #(2_000_000.0);
    fail("watchdog: the test did not finish within 2 ms of simulated time");
    finish_test();
  end

  // MAIN
  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("cases=%s", case_root))
      case_root = "tests/cases";
    case_dir = test_name == "random" ? $sformatf("%s/random_%0d", case_root, seed) : {case_root, "/", test_name};
    junk_left = '{0, 0, 0, 0};
    $display("test %s, cases in %s, step period %0.3f ns", test_name, case_dir, period_ns);
    reset_both();

    case (test_name)
      "workload": test_workload();
      "dr1": test_dr1();
      "reload": test_reload();
      "bypass": test_bypass();
      "coverage": test_coverage();
      "step_reset": test_step_reset();
      "ring_reset": test_ring_reset();
      "ring": test_ring();
      "starved": test_starved();
      "reset_in_flight": test_reset_in_flight();
      "random": test_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    ring_expect_empty("at the end");
    finish_test();
  end

endmodule
