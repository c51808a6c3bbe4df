import random
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from epc_model import (Cluster, EncodingError, ERROR_ADDRESS, InputExhausted, Instr, LANES,  # noqa: E402
                       MASK32, Program, ScheduleError, StarvedCounter, TILES, nop, op, outputs,
                       run_program, starved_from_pins)
from gen_cases import random_program  # noqa: E402

started = time.monotonic()

failures = []
print("rejections:")


def check(name, seen, expected):
    if seen != expected:
        failures.append(f"{name}: expected {expected!r}, got {seen!r}")


def expect_error(name, error, build):
    try:
        build()
    except error as caught:
        print(f"  {name}: rejected ({caught})")
        return
    except Exception as caught:  # noqa: BLE001
        failures.append(f"{name}: expected {error.__name__}, got {type(caught).__name__}: {caught}")
        return
    failures.append(f"{name}: expected {error.__name__}, nothing raised")


def row(**tiles):
    """A step with the named tiles (t0=..., t5=...) and nops elsewhere."""
    line = [nop() for _ in range(TILES)]
    for name, instr in tiles.items():
        line[int(name[1:])] = instr
    return line


def const(dst, value):
    return op("sel", dst, 96, 96, 96, imm=value)


def lane(program_steps, inputs=((), (), (), ()), cycles=1, out=0):
    return run_program(program_steps, [list(words) for words in inputs], cycles)[out]


IN0, IN1 = 80, 81
OUT0, OUT1 = 64, 65
NONE = 127

# ARITHMETIC
check("add wraps", lane([row(t0=op("add", OUT0, IN0, IN1))], ([0xFFFFFFFF], [2], [], [])), [1])
check("addc takes c[0]", lane([row(t0=op("addc", OUT0, IN0, IN1, IN0))], ([3], [4], [], [])), [3 + 4 + 1])
check("sub", lane([row(t0=op("sub", OUT0, IN0, IN1))], ([5], [7], [], [])), [0xFFFFFFFE])
check("rsub", lane([row(t0=op("rsub", OUT0, IN0, IN1))], ([5], [7], [], [])), [2])
check("inc", lane([row(t0=op("inc", OUT0, IN0))], ([0xFFFFFFFF], [], [], [])), [0])
check("dec", lane([row(t0=op("dec", OUT0, IN0))], ([0], [], [], [])), [0xFFFFFFFF])
check("neg", lane([row(t0=op("neg", OUT0, IN0))], ([1], [], [], [])), [0xFFFFFFFF])

# COMPARES
check("eq", lane([row(t0=op("eq", OUT0, IN0, IN0))], ([9], [], [], [])), [1])
check("ltu", lane([row(t0=op("ltu", OUT0, IN0, IN1))], ([0xFFFFFFFF], [1], [], [])), [0])
check("lts", lane([row(t0=op("lts", OUT0, IN0, IN1))], ([0xFFFFFFFF], [1], [], [])), [1])

# LOGIC3, SELECT, FUNNEL SHIFT
# truth table 0x96 is a three-input exclusive or
check("logic3 xor3", lane([row(t0=op("logic3", OUT0, IN0, IN1, 98, imm=0x96))],
                          ([0x0000FF00], [0x00FF0F00], [], [])), [0x00FF0F00 ^ 0x0000FF00 ^ 0x00960000])
# truth table 0xE8 is the majority of a, b and c
check("logic3 majority", lane([row(t0=op("logic3", OUT0, IN0, IN1, 97, imm=0xE8))],
                              ([0x0000FFFF], [0x00FF00FF], [], [])), [0x0000E8FF])
check("sel c0=1", lane([row(t0=op("sel", OUT0, IN0, IN1, 96, imm=1))], ([10], [20], [], [])), [20])
check("sel c0=0", lane([row(t0=op("sel", OUT0, IN0, IN1, 97, imm=1))], ([10], [20], [], [])), [10])
check("fsh by 8", lane([row(t0=op("fsh", OUT0, IN0, IN1, 96, imm=8))],
                       ([0x11223344], [0x55667788], [], [])), [0x44556677])
check("fsh by 0", lane([row(t0=op("fsh", OUT0, IN0, IN1, 96, imm=0))],
                       ([0x11223344], [0x55667788], [], [])), [0x55667788])
check("fsh uses c[4:0]", lane([row(t0=op("fsh", OUT0, IN0, IN1, 96, imm=0x3F))],
                              ([0x80000001], [0], [], [])), [0x00000002])

# MULTIPLY
check("mulu 16x16", lane([row(t0=op("mulu", OUT0, IN0, IN1))], ([0x1234FFFF], [0xABCDFFFF], [], [])),
      [0xFFFE0001])
check("muls -1 x -1", lane([row(t0=op("muls", OUT0, IN0, IN1))], ([0x0000FFFF], [0x7777FFFF], [], [])), [1])
check("muls -2 x 3", lane([row(t0=op("muls", OUT0, IN0, IN1))], ([0xFFFE], [3], [], [])), [0xFFFFFFFA])
check("muls -32768 squared", lane([row(t0=op("muls", OUT0, IN0, IN0))], ([0x8000], [], [], [])), [0x40000000])

# IMMEDIATE LANES
check("imm lanes", lane([row(t0=op("add", OUT0, 99, 97, imm=0x5A))]), [0x5A005A00])

# STACK AND BYPASS
check("bypass distance 1", lane([row(t0=op("add", 3, IN0, IN1)),
                                 row(t0=op("inc", OUT0, 3))], ([1], [2], [], [])), [4])
check("bypass distance 2", lane([row(t0=op("add", 3, IN0, IN1)),
                                 row(t0=op("inc", 4, 3)),
                                 row(t0=op("add", OUT0, 3, 4))], ([1], [2], [], [])), [7])

# product rule: the next instruction sees the old value, the one after sees the product
product_steps = [row(t0=const(5, 7)),
                 row(t0=op("mulu", 5, 5, 96, imm=3)),
                 row(t0=op("inc", OUT0, 5)),
                 row(t0=op("inc", OUT0, 5))]
check("product rule", lane(product_steps), [8, 22])
# a product followed by another write: the later write wins
check("product then write", lane([row(t0=const(5, 7)),
                                  row(t0=op("mulu", 5, 5, 5)),
                                  row(t0=const(5, 1)),
                                  row(t0=op("inc", OUT0, 5))]), [2])

# p-4 rule: tile 1 reads tile 0 at distances 1 to 4
p4_steps = [row(t0=const(NONE, 0x11)),
            row(t0=const(NONE, 0x22), t1=op("add", OUT0, 64, 96)),
            row(t0=const(NONE, 0x33), t1=op("add", OUT0, 64, 96)),
            row(t0=const(NONE, 0x44), t1=op("add", OUT0, 64, 96)),
            row(t1=op("add", OUT0, 64, 96)),
            row(t1=op("add", OUT0, 64, 96)),
            row(t1=op("add", OUT0, 64, 96)),
            row(t1=op("add", OUT0, 64, 96))]
check("p-4 rule", lane(p4_steps), [0, 0, 0, 0x11, 0x22, 0x33, 0x44])

# a product is also seen by other tiles at p-4
check("p-4 product", lane([row(t0=op("mulu", NONE, 96, 96, imm=5))] + [row()] * 3
                          + [row(t2=op("add", OUT0, 64, 96))]), [25])

# a nop keeps result_q
check("nop keeps result", lane([row(t0=const(NONE, 9))] + [row()] * 5
                               + [row(t3=op("add", OUT0, 64, 96))]), [9])

# DR-4: output lane 1 then source 65 reads tile 1, not the own result
dr4_steps = [row(t1=const(NONE, 0x40)),
             row(), row(), row(),
             row(t5=const(OUT1, 0x05)),
             row(t5=op("add", OUT0, 65, 96))]
check("DR-4", run_program(dr4_steps, [[], [], [], []], 1)[:2], [[0x40], [0x05]])

# INPUT LANES
shared = [row(t0=op("add", OUT0, IN0, IN0), t7=op("inc", OUT1, IN0)),
          row(t0=op("add", OUT0, IN0, 96))]
check("shared lane pops once", run_program(shared, [[5, 9], [], [], []], 1)[:2], [[10, 9], [6]])

# CYCLES BACK TO BACK
loop = [row(t0=const(0, 1)), row(t0=op("add", 0, 0, 0)),
        row(t0=op("add", OUT0, 0, IN0))]
check("three cycles", lane(loop, ([100, 200, 300], [], [], []), cycles=3), [102, 202, 302])

# tile result across the cycle boundary follows positions
wrap = [row(t1=op("add", OUT0, 64, 96)), row(t0=op("add", NONE, IN0, 96)), row(), row(), row()]
check("p-4 across cycles", lane(wrap, ([1, 2, 3], [], [], []), cycles=3), [0, 1, 2])

# STOPS BETWEEN CYCLES

def run_on_and_stopped(program, inputs, cycles, setup=None):
    """Output streams running on, and with a stop after every cycle."""
    running, stopped = Cluster(), Cluster()
    for cluster in (running, stopped):
        if setup:
            cluster.run(setup, 1)
            cluster.stop()
        for lane, words in enumerate(inputs):
            cluster.feed(lane, words)
    on = outputs(running.run(program, cycles))
    records = []
    for _ in range(cycles):
        records += stopped.run(program, 1)
        stopped.stop()
    return on, outputs(records)


# the comparison sees both hazards when the static check is bypassed
late_result = Program([row(t1=op("add", OUT0, 64, 96)), row(), row(t0=op("add", NONE, IN0, 96))],
                      restart_check=False)
check("tile result at step 0, running on and stopped",
      run_on_and_stopped(late_result, [[7, 8], [], [], []], 2), ([[0, 0], [], [], []], [[0, 7], [], [], []]))
late_product = Program([row(t0=op("inc", OUT0, 5)), row(t0=op("mulu", 5, 5, 96, imm=3))],
                       restart_check=False)
check("product at step 0, running on and stopped",
      run_on_and_stopped(late_product, [[], [], [], []], 3, Program([row(t0=const(5, 2))])),
      ([[3, 3, 7], [], [], []], [[3, 7, 19], [], [], []]))

# random legal programs give the same streams either way
property_runs = 0
for seed in range(200):
    rng = random.Random(1000 + seed)
    steps = rng.choice([1, 2, 3, 4, 5, 6, 8, 12, 20, 32])
    nop_rate = rng.choice([0.0, 0.3, 0.6, 0.85])
    read_lanes = rng.sample(range(LANES), rng.randrange(LANES + 1))
    program = random_program(rng, steps, nop_rate, lambda step: read_lanes)
    cycles = rng.randrange(2, 6)
    pops = [cycles * sum(lane in program.pops(step) for step in range(steps)) for lane in range(LANES)]
    inputs = [[rng.getrandbits(32) for _ in range(count)] for count in pops]
    running_on, stopped = run_on_and_stopped(program, inputs, cycles)
    check(f"random program {seed} ({steps} steps), running on and stopped", running_on, stopped)
    property_runs += 1
print(f"stops between cycles: {property_runs} random programs compared")

# readiness: a step pops no lane until every lane it reads holds a word
cluster = Cluster()
two_lanes = Program([row(t0=op("add", OUT0, IN0, IN1))])
cluster.feed(0, [5])
check("not ready with lane 1 empty", cluster.ready(two_lanes, 0), False)
expect_error("step with lane 1 empty", InputExhausted, lambda: cluster.step(two_lanes, 0, 0))
check("lane 0 kept its word", list(cluster.fifo[0]), [5])
cluster.feed(1, [6])
check("ready with both lanes", cluster.ready(two_lanes, 0), True)
check("both lanes popped", cluster.step(two_lanes, 0, 0).pops, [1, 1, 0, 0])

# step reset clears result_q and makes the stack unwritten
cluster = Cluster()
writer = Program([row(t0=const(4, 3)), row(), row(), row(t0=op("add", OUT0, 4, 64))])
check("before reset", outputs(cluster.run(writer, 1))[0], [3])
cluster.stop()
check("after a stop", outputs(cluster.run(writer, 1))[0], [6])
cluster.reset()
check("after reset", outputs(cluster.run(writer, 1))[0], [3])
reader = Program([row(t0=op("add", OUT0, 4, 96))])
expect_error("stack unwritten after reset", ScheduleError, lambda: cluster.reset() or cluster.run(reader, 1))

# REJECTIONS
expect_error("unused source code 58", EncodingError, lambda: Program([row(t0=op("inc", OUT0, 58))]))
expect_error("unused source code 70+10", EncodingError, lambda: Program([row(t0=op("inc", OUT0, 84))]))
expect_error("unused source code 100", EncodingError, lambda: Program([row(t0=op("inc", OUT0, 100))]))
expect_error("unused destination 56", EncodingError, lambda: Program([row(t0=op("inc", 56, 96))]))
expect_error("unused destination 68", EncodingError, lambda: Program([row(t0=op("inc", 68, 96))]))
expect_error("unread source not 0", EncodingError, lambda: Program([row(t0=op("add", 1, 96, 96, 5))]))
expect_error("unread source of inc", EncodingError, lambda: Program([row(t0=op("inc", 1, 96, 3))]))
expect_error("unused imm", EncodingError, lambda: Program([row(t0=op("add", 1, IN0, IN1, imm=1))]))
expect_error("nop not zero", EncodingError, lambda: Program([row(t0=Instr(0, 0, 0, 0, 0, 1))]))
expect_error("two tiles on one lane", ScheduleError,
             lambda: Program([row(t2=op("inc", OUT0, 96), t9=op("dec", OUT0, 96))]))
expect_error("stack read before write", ScheduleError,
             lambda: run_program([row(t0=op("inc", OUT0, 7))], [[], [], [], []], 1))
expect_error("read right after the only write, a product", ScheduleError,
             lambda: run_program([row(t0=op("mulu", 7, 96, 96, imm=2)), row(t0=op("inc", OUT0, 7))],
                                 [[], [], [], []], 1))
expect_error("input exhausted", InputExhausted,
             lambda: run_program([row(t0=op("inc", OUT0, IN0))], [[], [], [], []], 1))
expect_error("word wider than 40 bits", EncodingError, lambda: Program([[1 << 40] + [0] * 15]))
expect_error("empty schedule", ScheduleError, lambda: Program([]))
expect_error("schedule over 256 steps", ScheduleError, lambda: Program([row()] * 257))

# reads that a stop between cycles would change
expect_error("tile result at step 0, producer 3 steps before", ScheduleError,
             lambda: Program([row(t1=op("inc", OUT0, 64))] + [row()] * 4 + [row(t0=const(NONE, 1))] + [row()] * 2))
Program([row(t1=op("inc", OUT0, 64))] + [row()] * 3 + [row(t0=const(NONE, 1))] + [row()] * 3)
expect_error("tile result at step 2, producer in the last step", ScheduleError,
             lambda: Program([row()] * 2 + [row(t1=op("inc", OUT0, 64))] + [row()] * 4 + [row(t0=const(NONE, 1))]))
Program([row()] * 2 + [row(t1=op("inc", OUT0, 64))] + [row()] * 3 + [row(t0=const(NONE, 1)), row()])
expect_error("own result at step 1", ScheduleError,
             lambda: Program([row(), row(t0=op("inc", OUT0, 64))] + [row()] * 3 + [row(t0=const(NONE, 1)), row()]))
expect_error("tile result in a one-step schedule", ScheduleError,
             lambda: Program([row(t0=op("inc", OUT0, 65), t1=const(NONE, 1))]))
expect_error("tile result at step 1 of a two-step schedule", ScheduleError,
             lambda: Program([row(t0=const(NONE, 1)), row(t1=op("inc", OUT0, 64))]))
Program([row(t1=op("inc", OUT0, 64)), row()] + [row(t0=const(NONE, 1))] + [row()] * 3)
expect_error("product of the last step read at step 0", ScheduleError,
             lambda: Program([row(t0=op("inc", OUT0, 5)), row(t0=const(5, 2)), row(t0=op("muls", 5, 5, 5))]))
expect_error("product read by its own step in a one-step schedule", ScheduleError,
             lambda: Program([row(t0=op("mulu", 5, 5, 96, imm=3))]))
Program([row(t0=op("inc", OUT0, 5)), row(t0=op("mulu", 5, 96, 96, imm=2)), row()])
Program([row(t0=const(6, 1)), row(t0=op("inc", OUT0, 6)), row(t0=op("mulu", 6, 96, 96, imm=2))])

# STARVED

def drive(counter, edges):
    """Run (running, short, hold) edges and return sts_stalled after each."""
    return [counter.edge(*edge) for edge in edges]


RUN, SHORT, HOLD = (True, False, False), (True, True, False), (True, False, True)

# a decision at edge s shows from edge s+2
counter = StarvedCounter()
check("empty-lane stall", drive(counter, [RUN, SHORT, SHORT, RUN, RUN, RUN]),
      [False, True, True, False, False, False])
check("count two edges after the decision", counter.trace, [0, 0, 0, 0, 1, 2, 2])

# a hold freezes one edge later and never counts alone
counter = StarvedCounter()
check("hold alone", drive(counter, [HOLD, HOLD, RUN, RUN, RUN]), [False, True, True, False, False])
check("hold alone does not count", counter.value, 0)

# hold and empty lane together count once per edge
counter = StarvedCounter()
drive(counter, [HOLD, (True, True, True), (True, True, True), SHORT, RUN, RUN, RUN])
check("hold with an empty lane", counter.value, 3)

# a stopped cluster counts nothing
counter = StarvedCounter()
check("stopped", drive(counter, [(False, True, False)] * 3 + [RUN] * 2), [False] * 5)
check("stopped does not count", counter.value, 0)

# the read gives the value before its edge, a read while running one that the span held
counter = StarvedCounter()
drive(counter, [SHORT] * 6 + [RUN] * 3)
check("read after the stall", counter.read(), ("response", 6))
check("read inside its span", counter.read_allowed(3, 2, 6), True)
check("read before its span", counter.read_allowed(0, 3, 6), False)
check("read after its span", counter.read_allowed(5, 2, 6), False)

# a write is refused and changes nothing
check("write of STARVED", counter.write(0), ("error", ERROR_ADDRESS))
check("count after the write", counter.value, 6)

# a step reset clears the count and the decisions in flight, a ring reset keeps both
counter = StarvedCounter()
drive(counter, [SHORT] * 5)
counter.ring_reset()
drive(counter, [RUN] * 2)
check("ring reset keeps the count", counter.value, 5)
drive(counter, [SHORT] * 2)
counter.step_reset()
drive(counter, [RUN] * 3)
check("step reset clears the count and the decisions in flight", counter.value, 0)

# wrap modulo 2^32
counter = StarvedCounter()
counter.value = MASK32 - 1
drive(counter, [SHORT] * 2 + [RUN] * 2)
check("wrap to 0", counter.value, 0)
drive(counter, [SHORT] + [RUN] * 2)
check("count after the wrap", counter.value, 1)

# the count is the pin rule's, plus the held edges with a short lane, which the pins cannot show
rng = random.Random(7)
for trial in range(200):
    counter = StarvedCounter()
    edges = []
    for _ in range(rng.randrange(1, 80)):
        edges.append((rng.random() < 0.9, rng.random() < 0.3, rng.random() < 0.2))
    stalled = drive(counter, edges)
    held_short = [0] * len(edges)
    for edge in range(1, len(edges)):
        running, short, _ = edges[edge]
        held_short[edge] = int(running and short and edges[edge - 1][2])
    expected = [pins + sum(held_short[:max(0, edge - 1)])
                for edge, pins in enumerate(starved_from_pins(stalled, [hold for _, _, hold in edges]))]
    check(f"pin rule, random edges {trial}", counter.trace[1:], expected)
print("STARVED: counting, holds, reads, writes, resets and wrap checked")

for failure in failures:
    print("FAIL", failure)
print(f"{'FAIL' if failures else 'PASS'}: model self-test, {len(failures)} failures, "
      f"{time.monotonic() - started:.1f} s")
sys.exit(1 if failures else 0)
