diff --git a/model/epc_model.py b/model/epc_model.py
index e8f9e03..11be013 100644
--- a/model/epc_model.py
+++ b/model/epc_model.py
@@ -428,3 +428,76 @@ def run_program(steps, inputs, cycles, depth=STACK_DEPTH):
     for lane, words in enumerate(inputs):
         cluster.feed(lane, words)
     return outputs(cluster.run(program, cycles))
+
+
+# STARVED REGISTER
+
+ERROR_ADDRESS = 3                    # unused address, or a write to a read-only register
+COUNT_DELAY = 2                      # a decision at edge s shows in STARVED from edge s+2
+
+
+class StarvedCounter:
+    """STARVED and sts_stalled edge by edge, from the stall decision's inputs at each edge.
+
+    trace[e] is the value after edge e, counted from the last step reset
+    (trace[0] before the first edge), so that a read can be judged against
+    the edges that it spanned.
+    """
+
+    def __init__(self):
+        self.step_reset()
+
+    def step_reset(self):
+        self.value = 0
+        self.hold_q = False
+        self.stalled = False
+        self.decisions = deque([False] * COUNT_DELAY)
+        self.trace = [0]
+
+    def ring_reset(self):
+        """A ring reset alone leaves the step domain, and so the count, as it is."""
+
+    def edge(self, running, short, hold):
+        """One step-clock edge; returns sts_stalled after it.
+
+        running and short are the stall decision's view at this edge (the
+        cluster runs, and a scheduled input lane is short), and hold is the
+        ctl_hold pin that this edge samples. The decision uses the hold
+        sampled one edge earlier, and only the empty lane counts.
+        """
+        if self.decisions.popleft():
+            self.value = (self.value + 1) & MASK32
+        self.decisions.append(running and short)
+        self.stalled = running and (short or self.hold_q)
+        self.hold_q = hold
+        self.trace.append(self.value)
+        return self.stalled
+
+    def read(self):
+        """The value before the edge at which the step side takes the read."""
+        return ("response", self.value)
+
+    def write(self, data):
+        return ("error", ERROR_ADDRESS)
+
+    def read_allowed(self, value, first_edge, last_edge):
+        """A read that spans edges first_edge to last_edge may return any value held between them."""
+        return value in self.trace[first_edge:last_edge + 1]
+
+
+def starved_from_pins(stalled, hold):
+    """STARVED after each edge by the pin rule, which leaves out every stalled edge under a hold.
+
+    stalled[s] is sts_stalled after edge s and hold[s] is ctl_hold as
+    sampled at edge s. An edge s with sts_stalled high and the hold sampled
+    low at edge s-1 adds one from edge s+2 on. A held edge with a short lane
+    also counts in the register, and the pins cannot show it.
+    """
+    values = []
+    count = 0
+    for edge in range(len(stalled)):
+        source = edge - COUNT_DELAY
+        if source >= 0 and stalled[source] and not (source > 0 and hold[source - 1]):
+            count = (count + 1) & MASK32
+        values.append(count)
+    return values
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 6f58bdd..1a04645 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -977,6 +977,19 @@ def main():
         randoms.append(program)
         write_case(f"random_{seed}", [(program, cycles, 0x1F, False)], seed)
 
+    # empty-lane stalls: a short program on tiles 0 to 5, so that most SRAM
+    # words repeat the row above and the load stays short, with every lane
+    # popped twice in each cycle; the second phase is cut by a step reset,
+    # and the fourth by a step reset pulse
+    for seed in range(61, 61 + COVERAGE_SEEDS):
+        starved = random_program(random.Random(seed), 8, 0.3, one_lane, tiles=range(6))
+        if all(sum(lane in starved.pops(step) for step in range(8)) == 2 for lane in range(LANES)):
+            break
+    else:
+        raise SystemExit("no starved program pops every lane twice a cycle")
+    write_case("starved", [(starved, 64, 0x1F, False), (starved, 6, 0x00, False),
+                           (starved, 3, 0x00, True), (starved, 6, 0x00, False)], seed)
+
     # every tile reads every source through every port, each bit as 0 and as 1
     # Some draws leave a few bits unread, so the first seed from 21 whose
     # reads toggle every bit is kept.
diff --git a/model/test_model.py b/model/test_model.py
index de4ca84..7dad764 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -5,8 +5,9 @@ from pathlib import Path
 
 sys.path.insert(0, str(Path(__file__).resolve().parent))
 
-from epc_model import (Cluster, EncodingError, InputExhausted, Instr, LANES, Program,  # noqa: E402
-                       ScheduleError, TILES, nop, op, outputs, run_program)
+from epc_model import (Cluster, EncodingError, ERROR_ADDRESS, InputExhausted, Instr, LANES,  # noqa: E402
+                       MASK32, Program, ScheduleError, StarvedCounter, TILES, nop, op, outputs,
+                       run_program, starved_from_pins)
 from gen_cases import random_program  # noqa: E402
 
 started = time.monotonic()
@@ -263,6 +264,84 @@ expect_error("product read by its own step in a one-step schedule", ScheduleErro
 Program([row(t0=op("inc", OUT0, 5)), row(t0=op("mulu", 5, 96, 96, imm=2)), row()])
 Program([row(t0=const(6, 1)), row(t0=op("inc", OUT0, 6)), row(t0=op("mulu", 6, 96, 96, imm=2))])
 
+# STARVED
+
+def drive(counter, edges):
+    """Run (running, short, hold) edges and return sts_stalled after each."""
+    return [counter.edge(*edge) for edge in edges]
+
+
+RUN, SHORT, HOLD = (True, False, False), (True, True, False), (True, False, True)
+
+# a decision at edge s shows from edge s+2
+counter = StarvedCounter()
+check("empty-lane stall", drive(counter, [RUN, SHORT, SHORT, RUN, RUN, RUN]),
+      [False, True, True, False, False, False])
+check("count two edges after the decision", counter.trace, [0, 0, 0, 0, 1, 2, 2])
+
+# a hold freezes one edge later and never counts alone
+counter = StarvedCounter()
+check("hold alone", drive(counter, [HOLD, HOLD, RUN, RUN, RUN]), [False, True, True, False, False])
+check("hold alone does not count", counter.value, 0)
+
+# hold and empty lane together count once per edge
+counter = StarvedCounter()
+drive(counter, [HOLD, (True, True, True), (True, True, True), SHORT, RUN, RUN, RUN])
+check("hold with an empty lane", counter.value, 3)
+
+# a stopped cluster counts nothing
+counter = StarvedCounter()
+check("stopped", drive(counter, [(False, True, False)] * 3 + [RUN] * 2), [False] * 5)
+check("stopped does not count", counter.value, 0)
+
+# the read gives the value before its edge, a read while running one that the span held
+counter = StarvedCounter()
+drive(counter, [SHORT] * 6 + [RUN] * 3)
+check("read after the stall", counter.read(), ("response", 6))
+check("read inside its span", counter.read_allowed(3, 2, 6), True)
+check("read before its span", counter.read_allowed(0, 3, 6), False)
+check("read after its span", counter.read_allowed(5, 2, 6), False)
+
+# a write is refused and changes nothing
+check("write of STARVED", counter.write(0), ("error", ERROR_ADDRESS))
+check("count after the write", counter.value, 6)
+
+# a step reset clears the count and the decisions in flight, a ring reset keeps both
+counter = StarvedCounter()
+drive(counter, [SHORT] * 5)
+counter.ring_reset()
+drive(counter, [RUN] * 2)
+check("ring reset keeps the count", counter.value, 5)
+drive(counter, [SHORT] * 2)
+counter.step_reset()
+drive(counter, [RUN] * 3)
+check("step reset clears the count and the decisions in flight", counter.value, 0)
+
+# wrap modulo 2^32
+counter = StarvedCounter()
+counter.value = MASK32 - 1
+drive(counter, [SHORT] * 2 + [RUN] * 2)
+check("wrap to 0", counter.value, 0)
+drive(counter, [SHORT] + [RUN] * 2)
+check("count after the wrap", counter.value, 1)
+
+# the count is the pin rule's, plus the held edges with a short lane, which the pins cannot show
+rng = random.Random(7)
+for trial in range(200):
+    counter = StarvedCounter()
+    edges = []
+    for _ in range(rng.randrange(1, 80)):
+        edges.append((rng.random() < 0.9, rng.random() < 0.3, rng.random() < 0.2))
+    stalled = drive(counter, edges)
+    held_short = [0] * len(edges)
+    for edge in range(1, len(edges)):
+        running, short, _ = edges[edge]
+        held_short[edge] = int(running and short and edges[edge - 1][2])
+    expected = [pins + sum(held_short[:max(0, edge - 1)])
+                for edge, pins in enumerate(starved_from_pins(stalled, [hold for _, _, hold in edges]))]
+    check(f"pin rule, random edges {trial}", counter.trace[1:], expected)
+print("STARVED: counting, holds, reads, writes, resets and wrap checked")
+
 for failure in failures:
     print("FAIL", failure)
 print(f"{'FAIL' if failures else 'PASS'}: model self-test, {len(failures)} failures, "
