import subprocess
import sys
import time
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from epc_model import Instr, Program, TILES, op  # noqa: E402
from epc_system import (LOOKAHEAD, SystemDeadlock, System, WordArcs, check, lane_bound,  # noqa: E402
                        load_system, simulate, steady_bound)

ROOT = Path(__file__).resolve().parent.parent
CASES = ROOT / "tests" / "cases"

started = time.monotonic()
failures = []


def expect(name, seen, wanted):
    if seen != wanted:
        failures.append(f"{name}: expected {wanted!r}, got {seen!r}")


def verdict(name, system, reason, bounds=None, lookahead=LOOKAHEAD):
    """Check a system and compare the reason (empty when accepted) and the linked lanes' bounds."""
    result = check(system, lookahead)
    print(f"  {name}: {'ACCEPT' if result.accepted else 'REJECT ' + result.reason}"
          f"{'' if result.accepted else ' (' + result.message + ')'}")
    expect(f"{name} verdict", result.reason, reason)
    if bounds is not None:
        expect(f"{name} bounds", [lane.bound for lane in result.lanes if lane.sender and lane.reader], bounds)
    return result


def row(**tiles):
    line = [Instr() for _ in range(TILES)]
    for name, instr in tiles.items():
        line[int(name[1:])] = instr
    return line


def const(dst, value):
    return op("sel", dst, 96, 96, 96, imm=value)


def exchange(distance, reads=1, length=16):
    """Both clusters send at step 1 and read the other's word `distance` steps later."""
    rows = [row() for _ in range(length)]
    for offset in range(reads):
        rows[1 + offset][0] = const(64, 0x11 + offset)
        rows[1 + distance + offset][1] = op("add", 67, 80, 96, imm=1)
    program = Program(rows)
    return System({"A": program, "B": program}, links={("A", 0): ("B", 0), ("B", 0): ("A", 0)},
                  sinks={("A", 3), ("B", 3)})


def feed(back_sends=(), back_reads=(), length=24, pop_every=1, sends=()):
    """A sends to B on lane 0, which B pops every step or every few steps.

    B returns words on lane 1 that A reads.
    """
    a_rows = [row(t0=const(64, step + 1)) for step in range(length)]
    b_rows = [row(t0=op("add", 67, 80, 83)) if step % pop_every == 0 else row(t0=op("add", 67, 83, 96))
              for step in range(length)]
    if pop_every > 1:
        a_rows = [row(t0=const(64, step + 1)) if step in sends else row() for step in range(length)]
    for step in back_sends:
        b_rows[step][1] = const(65, 0x22)
    for step in back_reads:
        a_rows[step][1] = op("add", 127, 81, 96, imm=1)
    links = {("A", 0): ("B", 0)}
    if back_sends:
        links[("B", 1)] = ("A", 1)
    return System({"A": Program(a_rows), "B": Program(b_rows)}, links=links, external={("B", 3)},
                  sinks={("B", 3)})


THIRD_RATE_SENDS = (0, 2, 3, 10, 12, 13, 14, 15)

# DEADLOCK
print("system checks:")
verdict("exchange at distance 6, stated timing", exchange(6), "", [2, 2], lookahead=0)
verdict("exchange at distance 5, stated timing", exchange(5), "deadlock", lookahead=0)
verdict("exchange at distance 8", exchange(8), "", [2, 2])
verdict("exchange at distance 7", exchange(7), "deadlock")
verdict("two exchanges at distance 6", exchange(6, reads=2), "deadlock")
verdict("two exchanges at distance 8", exchange(8, reads=2), "", [4, 4])

# RUN-AHEAD
verdict("one-way feed", feed(), "unbounded")
verdict("feed with one word back at distance 15", feed([0], [15]), "bound", [28, 1])
verdict("feed with one word back at distance 14", feed([0], [14]), "deadlock")
# With a pop every step no place for the returned words holds the lane to 8:
# a word that B sends in a cycle reaches A at least 15 steps later in the
# same cycle, so A runs free for 31 steps around each cycle boundary.
verdict("feed at a third of the rate with three words back",
        feed([1, 7, 16], [11, 20, 23], pop_every=3, sends=THIRD_RATE_SENDS), "", [4, 1])
verdict("feed at a third of the rate with one word back late",
        feed([1], [20], pop_every=3, sends=THIRD_RATE_SENDS), "bound", [12, 1])
result = check(feed([0], [15]))
expect("feed bound message", "can hold 28 words or more" in result.message, True)

# LINKS AND COUNTS
exchange_program = exchange(8).programs["A"]
verdict("read lane without a link", System({"A": exchange_program, "B": exchange_program},
                                           links={("A", 0): ("B", 0)}, sinks={("A", 3), ("B", 3)}), "link")
verdict("sent lane without a link", System({"A": exchange_program, "B": exchange_program},
                                           links={("A", 0): ("B", 0)}, external={("A", 0)},
                                           sinks={("A", 3)}), "link")
verdict("lane fed twice", System({"A": exchange_program, "B": exchange_program},
                                 links={("A", 0): ("B", 0), ("B", 0): ("B", 0)}, sinks={("A", 3), ("B", 3)}),
        "link")
two_reads = Program([row(), row(t0=const(64, 1))] + [row()] * 8 + [row(t1=op("add", 67, 80, 96)),
                                                                   row(t1=op("add", 67, 80, 96))] + [row()] * 4)
verdict("one word sent, two popped", System({"A": exchange_program, "B": two_reads},
                                            links={("A", 0): ("B", 0), ("B", 0): ("A", 0)},
                                            sinks={("A", 3), ("B", 3)}), "count")
outside = verdict("external lane", System({"A": exchange_program},
                                          external={("A", 0)}, sinks={("A", 0), ("A", 3)}), "")
expect("external lane line", outside.lanes[0].line().split()[-1], "unchecked")

# STEADY STATE
# Far from both ends of a run, the unrolled count must agree with the
# marked graph's path sums.
for name, system, lookahead in (("exchange 6", exchange(6), 0), ("exchange 8", exchange(8), LOOKAHEAD),
                                ("exchange 8 twice", exchange(8, reads=2), LOOKAHEAD),
                                ("exchange 10 twice", exchange(10, reads=2), LOOKAHEAD),
                                ("feed back 15", feed([0], [15]), LOOKAHEAD),
                                ("feed third rate", feed([1, 7, 16], [11, 20, 23], pop_every=3,
                                                         sends=THIRD_RATE_SENDS), LOOKAHEAD)):
    arcs = WordArcs(system)
    for sender, reader in system.links.items():
        cycles = 40
        sends = system.sends(*sender)
        reads = system.reads(*reader)
        leaves = [cycle * system.length(sender[0]) + send + 5 for cycle in range(cycles) for send in sends]
        middle = 0
        for index, read in enumerate(reads):
            word = cycles // 2 * len(reads) + index
            pop = cycles // 2 * system.length(reader[0]) + read
            first = arcs.first_edges(reader[0], pop, cycles)[sender[0]]
            middle = max(middle, sum(1 for leave in leaves[word:] if leave < first))
        expect(f"{name} {sender}: steady bound", steady_bound(system, sender), middle)
        expect(f"{name} {sender}: whole bound covers the steady one",
               lane_bound(system, sender) >= middle, True)

# The pop in the last cycle of a run causes nothing in the other cluster,
# because the words that would carry it belong to the cycle after the run.
arcs = WordArcs(exchange(8))
expect("causes of a pop in cycle 4 of 6", arcs.first_edges("B", 4 * 16 + 9, 6)["A"], 5 * 16 + 9)
expect("causes of a pop in cycle 5 of 6", arcs.first_edges("B", 5 * 16 + 9, 6)["A"], float("inf"))
expect("causes of a pop in a run of one cycle", arcs.first_edges("B", 9, 1)["A"], float("inf"))
expect("causes of a pop in cycle 0 of 2", arcs.first_edges("B", 9, 2)["A"], 16 + 9)

# SIMULATION
# A sends its input word plus 2 to B, B returns three times that, and A
# sends the returned word plus 5 on lane 3.
a_program = Program([row(t0=op("add", 0, 83, 96, imm=1)), row(t0=op("inc", 64, 0))] + [row()] * 7
                    + [row(t1=op("add", 67, 80, 96, imm=5))] + [row()] * 6)
b_program = Program([row(), row(), row(t0=op("mulu", 64, 80, 96, imm=3))] + [row()] * 5)
pair = System({"A": a_program, "B": b_program}, links={("A", 0): ("B", 0), ("B", 0): ("A", 0)},
              external={("A", 3)}, sinks={("A", 3)})
verdict("simulated pair", pair, "")
inputs = {("A", 3): [10, 20, 30, 40]}
streams = simulate(pair, 4, inputs)
expect("simulated A lane 3", streams["A"][3], [(word + 2) * 3 + 5 for word in inputs[("A", 3)]])
expect("simulated B lane 0", streams["B"][0], [(word + 2) * 3 for word in inputs[("A", 3)]])
for seed in range(5):
    expect(f"simulation order {seed}", simulate(pair, 4, inputs, seed=seed), streams)
try:
    simulate(pair, 4, {("A", 3): [10, 20]})
    failures.append("simulation with two input words for four cycles: no deadlock raised")
except SystemDeadlock as caught:
    print(f"  simulation out of input words: {caught}")

# PAIR CASES


def hex_words(path):
    return [int(line, 16) for line in path.read_text().split("\n") if line and not line.startswith("//")]


pair_folders = sorted(CASES.glob("pair_*"))
if not pair_folders:
    failures.append(f"no pair cases under {CASES}")
for folder in pair_folders:
    system = load_system(folder / "system.json")
    result = verdict(folder.name, system, "" if system.expect == "accept" else system.expect)
    meta = hex_words(folder / "meta.hex")
    bounds = [lane.bound for lane in result.lanes if isinstance(lane.bound, int)]
    expect(f"{folder.name} meta bound", meta[14], max(bounds) if result.accepted else 0)
    expect(f"{folder.name} meta outcome", meta[3], {"accept": 0, "deadlock": 1}.get(system.expect, 2))

    # outputs of an accepted case
    if result.accepted:
        inputs = {("A", 3): hex_words(folder / "a_in3.hex")[:meta[4]],
                  ("B", 3): hex_words(folder / "b_in3.hex")[:meta[5]]}
        streams = simulate(system, meta[2], inputs)
        for number, (name, lane) in enumerate((name, lane) for name in "AB" for lane in range(4)):
            words = hex_words(folder / f"{name.lower()}_out{lane}.hex")[:meta[6 + number]]
            expect(f"{folder.name} {name} lane {lane}", streams[name][lane], words)

    command = [sys.executable, str(ROOT / "model" / "epc_system.py"), str(folder / "system.json")]
    run = subprocess.run(command, capture_output=True, text=True)
    expect(f"{folder.name} command exit", run.returncode, 0 if result.accepted else 1)
    expect(f"{folder.name} command verdict", run.stdout.splitlines()[-1].split(":")[0],
           "ACCEPT" if result.accepted else f"REJECT {result.reason}")

# the look-ahead case passes the send-to-read distance alone
lookahead_case = CASES / "pair_lookahead" / "system.json"
if lookahead_case.exists():
    verdict("pair_lookahead, stated timing", load_system(lookahead_case), "", lookahead=0)
else:
    failures.append(f"{lookahead_case} is missing")

for failure in failures:
    print("FAIL", failure)
print(f"{'FAIL' if failures else 'PASS'}: system self-test, {len(failures)} failures, "
      f"{time.monotonic() - started:.1f} s")
sys.exit(1 if failures else 0)
