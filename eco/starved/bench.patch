diff --git a/design.json b/design.json
index 13705bd..fa80af9 100644
--- a/design.json
+++ b/design.json
@@ -62,7 +62,8 @@
       "+test=ring_reset",
       "+test=ring",
       "+test=random +seed=1",
-      "+test=random +seed=2"
+      "+test=random +seed=2",
+      "+test=starved"
     ]
   },
   "spec": "doc/spec.rst",
diff --git a/proof/starved_count.sh b/proof/starved_count.sh
new file mode 100755
index 0000000..a40e608
--- /dev/null
+++ b/proof/starved_count.sh
@@ -0,0 +1,40 @@
+#!/bin/sh
+set -u
+proof=$(cd "$(dirname "$0")" && pwd)
+root=$(dirname "$proof")
+log=${1:-${TMPDIR:-/tmp}/starved_count.log}
+sources="$root/rtl/epc_pkg.sv $root/rtl/common/epc_sync.sv $root/rtl/top/epc_ring_node.sv $proof/starved_count.sv"
+
+# The first run takes the count through the wrap, from 2^32-2 with three
+# counts in a row, the second prints that trace into the log, and the
+# induction then covers every count from reset.
+wrap_start="-set-init reference_q 32'hfffffffe -set-init u_node.starved_high_q 16'hffff -set-init u_node.starved_low_q 16'hfffe"
+wrap_counts="-set-at 1 starved 1 -set-at 2 starved 1 -set-at 3 starved 1"
+wrap_running="-set-at 1 step_rst_n 1 -set-at 2 step_rst_n 1 -set-at 3 step_rst_n 1 -set-at 4 step_rst_n 1"
+wrap_show="-show reference_q,u_node.starved_high_q,u_node.starved_low_q"
+
+# Both clocks advance together in the solver. The counter, its carry flag
+# and the read multiplexer sit on step_clk alone, so the proof covers them.
+yosys -q -l "$log" -p "
+  read_slang $sources --top starved_count
+  hierarchy -top starved_count
+  proc
+  flatten
+  opt_clean
+  async2sync
+  dffunmap
+  sat -seq 4 -prove-asserts -set-init-zero $wrap_start $wrap_counts $wrap_running -verify
+  sat -seq 4 -set-init-zero $wrap_start $wrap_counts $wrap_running $wrap_show
+  sat -tempinduct -prove-asserts -set-init-zero -maxsteps 8 -verify
+" > /dev/null 2>&1
+status=$?
+
+# An induction that runs out of steps is a failure, like a counterexample.
+if [ $status -eq 0 ] && grep -q "Induction step proven: SUCCESS" "$log" \
+    && grep -q "SAT proof finished - no model found: SUCCESS" "$log"; then
+  echo "PROOF PASS: STARVED equals a 32-bit reference counter from reset, wrap included ($log)"
+  exit 0
+fi
+echo "PROOF FAIL: STARVED against the reference counter, yosys status $status ($log)"
+grep -e "failed" -e "FAIL" -e "ERROR" "$log" | head -5
+exit 1
diff --git a/proof/starved_count.sv b/proof/starved_count.sv
new file mode 100644
index 0000000..248622d
--- /dev/null
+++ b/proof/starved_count.sv
@@ -0,0 +1,77 @@
+// Proof harness that holds STARVED to a plain 32-bit counter.
+module starved_count (
+  input  logic         ring_clk,
+  input  logic         step_clk,
+  input  logic         ring_rst_n,
+  input  logic         step_rst_ring_n,
+  input  logic         step_rst_n,
+  input  logic         ring_rst_step_n,
+  input  logic         ring_in_valid,
+  input  logic [1:0]   ring_in_kind,
+  input  logic [5:0]   ring_in_hop,
+  input  logic [15:0]  ring_in_addr,
+  input  logic [31:0]  ring_in_data,
+  input  logic         cluster_idle,
+  input  logic         running,
+  input  logic         stalled,
+  input  logic         starved,
+  input  logic [3:0]   overflow,
+  input  logic         cycle_done,
+  input  logic [639:0] step_word
+);
+
+  epc_ring_node u_node (
+    .ring_clk(ring_clk),
+    .step_clk(step_clk),
+    .ring_rst_n(ring_rst_n),
+    .step_rst_ring_n(step_rst_ring_n),
+    .step_rst_n(step_rst_n),
+    .ring_rst_step_n(ring_rst_step_n),
+    .ring_in_valid(ring_in_valid),
+    .ring_in_kind(ring_in_kind),
+    .ring_in_hop(ring_in_hop),
+    .ring_in_addr(ring_in_addr),
+    .ring_in_data(ring_in_data),
+    .ring_out_valid(),
+    .ring_out_kind(),
+    .ring_out_hop(),
+    .ring_out_addr(),
+    .ring_out_data(),
+    .cluster_idle(cluster_idle),
+    .running(running),
+    .stalled(stalled),
+    .starved(starved),
+    .overflow(overflow),
+    .cycle_done(cycle_done),
+    .step_word(step_word),
+    .ctrl_run(),
+    .length(),
+    .clear_overflow(),
+    .sram_access(),
+    .sram_select(),
+    .sram_write(),
+    .sram_row(),
+    .sram_data()
+  );
+
+  // REFERENCE
+  logic [31:0] reference_q;
+
+  always_ff @(posedge step_clk) begin
+    if (!step_rst_n)
+      reference_q <= '0;
+    else if (starved)
+      reference_q <= reference_q + 32'd1;
+  end
+
+  // PROPERTIES
+  // The carry flag must match the low half, or the induction could start
+  // from a state that no reset reaches.
+  always_comb begin
+    assert (u_node.starved_low_full_q == (u_node.starved_low_q == 16'hffff));
+    assert ({u_node.starved_high_q, u_node.starved_low_q} == reference_q);
+    if (u_node.is_starved)
+      assert (u_node.read_value == reference_q);
+  end
+
+endmodule
diff --git a/tb/bench.mk b/tb/bench.mk
index b50d2c9..4d9d28f 100644
--- a/tb/bench.mk
+++ b/tb/bench.mk
@@ -7,7 +7,7 @@ BENCH_CASES := $(shell find tests/cases -name '*.hex' 2>/dev/null)
 # RUNS
 # One entry per run; a comma separates the plusargs of one run.
 BENCH_RUNS := test=workload test=dr1 test=reload test=bypass test=coverage test=step_reset \
-	test=ring_reset test=ring test=random,seed=1 test=random,seed=2
+	test=ring_reset test=ring test=random,seed=1 test=random,seed=2 test=starved
 
 
 # CASES
diff --git a/tb/epc_tb.sv b/tb/epc_tb.sv
index 17aa612..ad4c242 100644
--- a/tb/epc_tb.sv
+++ b/tb/epc_tb.sv
@@ -23,6 +23,7 @@ module epc_tb;
   localparam logic [15:0] ADDR_LENGTH = 16'h0001;
   localparam logic [15:0] ADDR_STATUS = 16'h0002;
   localparam logic [15:0] ADDR_CYCLES = 16'h0003;
+  localparam logic [15:0] ADDR_STARVED = 16'h0004;
   localparam logic [15:0] ADDR_SRAM = 16'h8000;
 
   localparam logic [31:0] ERROR_BUSY = 32'd1;
@@ -92,6 +93,7 @@ module epc_tb;
 
   // FAILURE REPORTING
   string test_name;
+  string case_root;
   string case_dir;
   int errors = 0;
   int unsigned edges = 0;                      // rising edges of step_clk
@@ -137,13 +139,20 @@ module epc_tb;
     forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
   end
 
+  // The bench drives ctl_hold after an edge, so its value at the edge is what the pin register takes.
+  bit hold_sampled [HISTORY];
+  int unsigned step_edges_at_ring [HISTORY];   // last step edge before each ring edge
+
   always @(posedge step_clk) begin
     edges <= edges + 1;
     edge_time[(edges + 1) % HISTORY] = $realtime;
+    hold_sampled[(edges + 1) % HISTORY] = ctl_hold;
   end
 
-  always @(posedge ring_clk)
+  always @(posedge ring_clk) begin
     ring_edges <= ring_edges + 1;
+    step_edges_at_ring[(ring_edges + 1) % HISTORY] = edges;
+  end
 
   // The bench drives a step-domain input just after a rising edge, so the next edge samples it.
   task automatic step_sync(input int count);
@@ -240,6 +249,32 @@ module epc_tb;
   bit trace_on;
   initial trace_on = $test$plusargs("trace");
 
+  // STARVED BY THE PIN RULE
+  // A stalled edge with the hold sampled low one edge before counts two
+  // edges later. Under a hold the pins do not show whether a lane is short,
+  // so such an edge counts only where the test has arranged the cause.
+  typedef enum {HOLD_UNKNOWN, HOLD_WITH_EMPTY_LANE, HOLD_ALONE} hold_cause_t;
+  hold_cause_t hold_cause = HOLD_UNKNOWN;
+  int unsigned counted_total = 0;              // stalled edges that count, since power-up
+  int unsigned unknown_total = 0;              // held stalled edges of unknown cause
+  int unsigned counted_by_edge [HISTORY];
+  int unsigned unknown_by_edge [HISTORY];
+  int unsigned counted_base = 0;               // counted_total when STARVED last cleared
+  int unsigned unknown_base = 0;
+  int unsigned count_reset_edge = 0;           // the step reset's clearing edge
+
+  function automatic int unsigned starved_after(input int unsigned step_edge);
+    if (step_edge <= count_reset_edge + 1)
+      return 0;
+    return counted_by_edge[(step_edge - 2) % HISTORY] - counted_base;
+  endfunction
+
+  function automatic int unsigned unknown_after(input int unsigned step_edge);
+    if (step_edge <= count_reset_edge + 1)
+      return 0;
+    return unknown_by_edge[(step_edge - 2) % HISTORY] - unknown_base;
+  endfunction
+
   always @(negedge step_clk) begin
     if (trace_on)
       $display("edge %0d: running=%b stalled=%b done=%b overflow=%b out=%b in=%b hold=%b last=%0d position=%0d",
@@ -253,6 +288,16 @@ module epc_tb;
       if ($isunknown({sts_running, sts_stalled, sts_cycle_done, sts_overflow, ic_out_valid}))
         fail($sformatf("unknown control output: running=%b stalled=%b cycle_done=%b overflow=%b out_valid=%b",
                        sts_running, sts_stalled, sts_cycle_done, sts_overflow, ic_out_valid));
+      if (edges == count_reset_edge) begin
+        counted_base = counted_total;
+        unknown_base = unknown_total;
+      end
+      if (sts_stalled === 1'b1) begin
+        if (!hold_sampled[(edges - 1) % HISTORY] || hold_cause == HOLD_WITH_EMPTY_LANE)
+          counted_total++;
+        else if (hold_cause == HOLD_UNKNOWN)
+          unknown_total++;
+      end
       any_out[edges % HISTORY] = |ic_out_valid;
       stalled_seen[edges % HISTORY] = sts_stalled;
       running_seen[edges % HISTORY] = sts_running;
@@ -295,6 +340,8 @@ module epc_tb;
         end
       end
     end
+    counted_by_edge[edges % HISTORY] = counted_total;
+    unknown_by_edge[edges % HISTORY] = unknown_total;
     drive_inputs();
   end
 
@@ -463,11 +510,10 @@ module epc_tb;
     end
   endtask
 
-  // One request with hop 0, and its answer.
-  task automatic ring_access(input logic [1:0] kind, input logic [15:0] addr, input logic [31:0] data,
-                             output logic [1:0] answer_kind, output logic [31:0] answer_data);
-    int unsigned sample_edge;
-    int unsigned edge_seen;
+  // One request with hop 0, and its answer, with the ring edges that sampled the request and sent the answer.
+  task automatic ring_access_timed(input logic [1:0] kind, input logic [15:0] addr, input logic [31:0] data,
+                                   output logic [1:0] answer_kind, output logic [31:0] answer_data,
+                                   output int unsigned sample_edge, output int unsigned edge_seen);
     bit got;
     logic [5:0] hop;
     logic [15:0] answer_addr;
@@ -486,6 +532,50 @@ module epc_tb;
                      addr, answer_kind, hop, answer_addr, edge_seen, sample_edge));
   endtask
 
+  task automatic ring_access(input logic [1:0] kind, input logic [15:0] addr, input logic [31:0] data,
+                             output logic [1:0] answer_kind, output logic [31:0] answer_data);
+    int unsigned sample_edge;
+    int unsigned edge_seen;
+    ring_access_timed(kind, addr, data, answer_kind, answer_data, sample_edge, edge_seen);
+  endtask
+
+  // STARVED READS
+  // A read must lie between the counts at the last step edges before the
+  // ring edges that sampled the request and sent the answer. Some reads
+  // also need the count to stand still, or to move, for the check to mean
+  // what it says.
+  localparam int COUNT_ANY = 0;
+  localparam int COUNT_STABLE = 1;
+  localparam int COUNT_MOVING = 2;
+
+  task automatic check_starved(input string what, input int motion, output logic [31:0] value);
+    logic [1:0] kind;
+    int unsigned sample_edge;
+    int unsigned edge_seen;
+    int unsigned first_edge;
+    int unsigned last_edge;
+    int unsigned low;
+    int unsigned high;
+    ring_access_timed(KIND_READ, ADDR_STARVED, 32'h0, kind, value, sample_edge, edge_seen);
+    first_edge = step_edges_at_ring[sample_edge % HISTORY];
+    last_edge = step_edges_at_ring[edge_seen % HISTORY];
+    low = starved_after(first_edge);
+    high = starved_after(last_edge) + unknown_after(last_edge);
+    if (kind !== KIND_RESPONSE)
+      fail($sformatf("%s: read of STARVED answered kind %0d data %h", what, kind, value));
+    else if (value < low || value > high)
+      fail($sformatf("%s: STARVED read %0d, expected %0d to %0d (step edges %0d to %0d)",
+                     what, value, low, high, first_edge, last_edge));
+    else
+      $display("%s: STARVED %0d, expected %0d to %0d (step edges %0d to %0d)",
+               what, value, low, high, first_edge, last_edge);
+    if (motion == COUNT_STABLE && low != high)
+      fail($sformatf("bench: %s: the count may move from %0d to %0d during a read that needs it still",
+                     what, low, high));
+    if (motion == COUNT_MOVING && low == high)
+      fail($sformatf("bench: %s: the count stood at %0d during a read that needs it moving", what, low));
+  endtask
+
   task automatic ring_write(input logic [15:0] addr, input logic [31:0] data);
     logic [1:0] kind;
     logic [31:0] answer;
@@ -586,6 +676,7 @@ module epc_tb;
     ring_read_expect(ADDR_LENGTH, 32'h0, "LENGTH after reset");
     ring_read_expect(ADDR_STATUS, 32'h0, "STATUS after reset");
     ring_read_expect(ADDR_CYCLES, 32'h0, "CYCLES after reset");
+    ring_read_expect(ADDR_STARVED, 32'h0, "STARVED after reset");
   endtask
 
   task automatic prepare_phase(input int phase);
@@ -660,6 +751,7 @@ module epc_tb;
   // The cluster must stop by itself after the last cycle of the phase. With
   // clear_run, CTRL.RUN is cleared early in the phase and must not stop it.
   task automatic finish_phase(input bit clear_run);
+    logic [31:0] starved_value;
     // a hold keeps the run from ending before the ring write is done
     if (clear_run) begin
       wait_position(first_position + 3);
@@ -685,6 +777,7 @@ module epc_tb;
         fail($sformatf("lane %0d: %0d of %0d input words sent", lane, sent[lane], input_count[lane]));
     ring_read_expect(ADDR_CYCLES, 32'(expected_cycles), "CYCLES after the run");
     ring_read_expect(ADDR_STATUS, {24'h0, overflow_allowed, 4'h0}, "STATUS after the run");
+    check_starved("STARVED after the run", COUNT_ANY, starved_value);
 
     // with CTRL.RUN clear, a raised number must not start the cluster
     if (clear_run) begin
@@ -1157,6 +1250,7 @@ module epc_tb;
     #(before_edge ? period_ns - 0.1 : period_ns + 0.1);
     rst_step_n = 1'b0;
     reset_edge = edges + 3;
+    count_reset_edge = reset_edge;
     granted_cycles = 0;
     feed_on = 0;
     junk_left = pulse ? '{3, 3, 3, 3} : '{1000, 1000, 1000, 1000};
@@ -1321,6 +1415,7 @@ module epc_tb;
     rst_step_n = 1'b1;
     release_ring_edge = ring_edges;
     reset_edge = edges + 3;
+    count_reset_edge = reset_edge;
     $display("cut after position %0d, reset edge %0d", cut_position, reset_edge);
     ctl_last_cycle = '0;
     granted_cycles = 0;
@@ -1436,12 +1531,13 @@ module epc_tb;
     feed_on = 0;
 
     // unused addresses and read-only registers
-    ring_expect_error(KIND_READ, 16'h0004, 32'h0, ERROR_ADDRESS, "read of 0x0004");
+    ring_expect_error(KIND_READ, 16'h0005, 32'h0, ERROR_ADDRESS, "read of 0x0005");
     ring_expect_error(KIND_READ, 16'h7fff, 32'h0, ERROR_ADDRESS, "read of 0x7fff");
     ring_expect_error(KIND_WRITE, 16'h0100, 32'h1, ERROR_ADDRESS, "write of 0x0100");
     ring_expect_error(KIND_READ, 16'h9400, 32'h0, ERROR_ADDRESS, "read of 0x9400");
     ring_expect_error(KIND_WRITE, 16'hffff, 32'h1, ERROR_ADDRESS, "write of 0xffff");
     ring_expect_error(KIND_WRITE, ADDR_CYCLES, 32'h7, ERROR_ADDRESS, "write of CYCLES");
+    ring_expect_error(KIND_WRITE, ADDR_STARVED, 32'h7, ERROR_ADDRESS, "write of STARVED");
 
     // registers
     ring_write(ADDR_LENGTH, 32'h0000_00a5);
@@ -1552,6 +1648,201 @@ module epc_tb;
       ring_read_expect(sram_addr(4, 200, word), row_value[32 * word +: 32], "row 200 after the run");
   endtask
 
+  // EMPTY-LANE COUNT
+  task automatic starve_until_stalled(input int lane, input string what);
+    int waited;
+    starve[lane] = 1;
+    waited = 0;
+    while (sts_stalled !== 1'b1 && waited < 800) begin
+      step_sync(1);
+      waited++;
+    end
+    if (sts_stalled !== 1'b1)
+      fail($sformatf("%s: the cluster kept running with lane %0d unfed", what, lane));
+  endtask
+
+  task automatic starve_for(input int lane, input int extra, input string what);
+    starve_until_stalled(lane, what);
+    step_sync(extra);
+    refill_lane(lane);
+    check_refill(lane, what);
+  endtask
+
+  // The feeder has caught up when every lane holds eight words beyond the
+  // steps seen at the outputs. A hold then meets no short lane, because
+  // nothing pops while it lasts.
+  task automatic expect_lanes_full(input string what);
+    for (int lane = 0; lane < 4; lane++)
+      if (sent[lane] != consumed[lane] + FIFO_WORDS && sent[lane] != input_count[lane])
+        fail($sformatf("bench: %s: lane %0d has %0d words sent and %0d consumed",
+                       what, lane, sent[lane], consumed[lane]));
+    for (int unsigned e = edges - 16; e <= edges; e++)
+      if (stalled_seen[e % HISTORY])
+        fail($sformatf("bench: %s: sts_stalled high after edge %0d", what, e));
+  endtask
+
+  task automatic test_starved();
+    logic [31:0] value;
+    int cycle_steps;
+
+    prepare_phase(0);
+    if (event_count != position_count)
+      fail("bench: the case must send a word in every step for the refill checks");
+    ring_expect_error(KIND_WRITE, ADDR_STARVED, 32'h0000_1234, ERROR_ADDRESS, "write of STARVED while stopped");
+    check_starved("STARVED after a refused write while stopped", COUNT_STABLE, value);
+    load_program();
+    start_run(0);
+    cycle_steps = length_value + 1;
+    wait_position(first_position + 2 * cycle_steps);
+
+    // stalls of one edge to tens of edges on every lane
+    starve_for(0, 0, "stall on lane 0");
+    starve_for(1, 2, "stall on lane 1");
+    starve_for(2, 9, "stall on lane 2");
+    starve_for(3, 30, "stall on lane 3");
+    check_starved("read while running after four stalls", COUNT_ANY, value);
+
+    // read and write while the count runs
+    starve_until_stalled(1, "reads while counting");
+    step_sync(6);
+    check_starved("read while the count runs", COUNT_MOVING, value);
+    ring_expect_error(KIND_WRITE, ADDR_STARVED, 32'h0, ERROR_ADDRESS, "write of STARVED while the count runs");
+    check_starved("read after a refused write while the count runs", COUNT_MOVING, value);
+    refill_lane(1);
+    check_refill(1, "refill after the reads");
+
+    // hold with an empty lane
+    // The lane stays empty from before the hold until after its release, so
+    // every held edge counts.
+    starve_until_stalled(2, "hold with an empty lane");
+    step_sync(4);
+    hold_cause = HOLD_WITH_EMPTY_LANE;
+    hold_for(40);
+    step_sync(10);
+    if (sts_stalled !== 1'b1)
+      fail("hold with an empty lane: sts_stalled fell before the refill");
+    hold_cause = HOLD_UNKNOWN;
+    refill_lane(2);
+    check_refill(2, "refill after the hold with an empty lane");
+    check_starved("read after the hold with an empty lane", COUNT_ANY, value);
+
+    // hold alone
+    wait_position(observed_position + 3 * cycle_steps);
+    expect_lanes_full("hold alone");
+    hold_cause = HOLD_ALONE;
+    hold_on();
+    step_sync(6);
+    check_starved("read during a hold alone", COUNT_STABLE, value);
+    ring_expect_error(KIND_WRITE, ADDR_STARVED, 32'hffff_ffff, ERROR_ADDRESS, "write of STARVED during a hold");
+    check_starved("read after a refused write during a hold", COUNT_STABLE, value);
+    hold_off();
+    check_hold_gap("hold alone");
+    hold_cause = HOLD_UNKNOWN;
+
+    // ring reset while the count runs
+    // A pulse shorter than a ring cycle, 3 ns after a ring edge. The request
+    // sampled at the fourth ring edge after it is the first handled.
+    starve_until_stalled(3, "ring reset while counting");
+    step_sync(20);
+    ring_expect_empty("before the ring reset");
+    ring_sync(1);
+    #2.0;
+    rst_ring_n = 1'b0;
+    #0.3;
+    rst_ring_n = 1'b1;
+    ring_quiet = 1;
+    ring_sync(2);
+    fork
+      check_starved("first read after a ring reset", COUNT_MOVING, value);
+      begin
+        ring_sync(2);
+        ring_quiet = 0;
+      end
+    join
+    refill_lane(3);
+    check_refill(3, "refill after the ring reset");
+    finish_phase(0);
+
+    // step reset in mid-count
+    // The pin falls just after an edge and stays low for six edges. The
+    // first access after it is refused, and the next finds the count cleared.
+    prepare_phase(1);
+    load_program();
+    start_run(0);
+    wait_position(first_position + cycle_steps);
+    starve_until_stalled(0, "step reset in mid-count");
+    step_sync(12);
+    check_starved("read before the step reset", COUNT_MOVING, value);
+    step_sync(1);
+    rst_step_n = 1'b0;
+    reset_edge = edges + 3;
+    count_reset_edge = reset_edge;
+    granted_cycles = 0;
+    ctl_last_cycle = '0;
+    feed_on = 0;
+    starve = '{0, 0, 0, 0};
+    check_on = 0;
+    expect_quiet = 1;
+    step_sync(6);
+    rst_step_n = 1'b1;
+    fork
+      begin
+        repeat (2) @(posedge ring_clk);
+        ring_expect_error(KIND_READ, ADDR_STARVED, 32'h0, ERROR_AFTER_RESET,
+                          "first access after the step reset, a read of STARVED");
+      end
+      step_sync(30);
+    join
+    check_starved("STARVED after the step reset", COUNT_STABLE, value);
+
+    // the count starts again from 0
+    // Lane 1 is held back from the start, so the cluster stalls before its
+    // pipeline has filled, and the resume is not timed from the outputs.
+    prepare_phase(2);
+    starve[1] = 1;
+    load_program();
+    start_run(0);
+    starve_until_stalled(1, "stall after the step reset");
+    step_sync(5);
+    starve[1] = 0;
+    finish_phase(0);
+
+    // step reset pulse in mid-count
+    // The pin is low for 0.3 ns just after an edge, so the cluster is reset
+    // at one edge only, and the lane is still empty at that edge. The stall
+    // decisions taken up to it must not show in the count afterwards.
+    prepare_phase(3);
+    start_run(0);
+    wait_position(first_position + cycle_steps);
+    starve_until_stalled(3, "step reset pulse in mid-count");
+    step_sync(12);
+    check_starved("read before the step reset pulse", COUNT_MOVING, value);
+    step_sync(1);
+    rst_step_n = 1'b0;
+    reset_edge = edges + 3;
+    count_reset_edge = reset_edge;
+    granted_cycles = 0;
+    ctl_last_cycle = '0;
+    feed_on = 0;
+    starve = '{0, 0, 0, 0};
+    check_on = 0;
+    expect_quiet = 1;
+    #0.3;
+    rst_step_n = 1'b1;
+    $display("step reset pulse during the stall on lane 3, reset edge %0d", reset_edge);
+    fork
+      begin
+        repeat (2) @(posedge ring_clk);
+        ring_expect_error(KIND_READ, ADDR_STARVED, 32'h0, ERROR_AFTER_RESET,
+                          "first access after the step reset pulse, a read of STARVED");
+      end
+      step_sync(30);
+    join
+    if (!stalled_seen[(reset_edge - 1) % HISTORY])
+      fail("bench: sts_stalled was low just before the reset edge of the pulse");
+    check_starved("STARVED after the step reset pulse", COUNT_STABLE, value);
+  endtask
+
   // WATCHDOG
   initial begin
     #(2_000_000.0);
@@ -1566,7 +1857,9 @@ module epc_tb;
       test_name = "workload";
     if (!$value$plusargs("seed=%d", seed))
       seed = 1;
-    case_dir = test_name == "random" ? $sformatf("tests/cases/random_%0d", seed) : {"tests/cases/", test_name};
+    if (!$value$plusargs("cases=%s", case_root))
+      case_root = "tests/cases";
+    case_dir = test_name == "random" ? $sformatf("%s/random_%0d", case_root, seed) : {case_root, "/", test_name};
     junk_left = '{0, 0, 0, 0};
     $display("test %s, cases in %s, step period %0.3f ns", test_name, case_dir, period_ns);
     reset_both();
@@ -1580,6 +1873,7 @@ module epc_tb;
       "step_reset": test_step_reset();
       "ring_reset": test_ring_reset();
       "ring": test_ring();
+      "starved": test_starved();
       "random": test_random();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
