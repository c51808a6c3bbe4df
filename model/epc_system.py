"""Check and run schedules of clusters that exchange words over their lanes."""

import argparse
import json
import random
import sys
from dataclasses import dataclass, field
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from epc_model import (DST_LANE, LANES, NOP, STACK_DEPTH, TILES, Cluster,  # noqa: E402
                       Program)

FIFO_WORDS = 8
SEND_DELAY = 5                       # the word of position p leaves ic_out at edge p+5

# The stall decision is taken while a step leaves the SRAM and counts every
# read of the three steps in flight. A cluster held with a read at position
# r at the SRAM output cannot pass edge r-2 until that word has arrived,
# while a cluster that runs into the missing word goes on to edge r-1. The
# deadlock check therefore takes the need at r-2, since a hold can always
# put a cluster there, and the lane bounds take the pop at r, since a
# cluster that was not held runs on up to it.
LOOKAHEAD = 2


class SystemFileError(ValueError):
    """A system file that does not describe a system."""


class SystemDeadlock(RuntimeError):
    """No cluster of a simulated system can take its next step."""


# SYSTEM

@dataclass
class System:
    programs: dict                                   # name -> Program
    links: dict = field(default_factory=dict)        # (name, out lane) -> (name, in lane)
    external: set = field(default_factory=set)       # (name, in lane) fed from outside
    sinks: set = field(default_factory=set)          # (name, out lane) read outside
    cycles: int = 0
    expect: str = ""

    def sends(self, name, lane):
        """Steps that send on an output lane, in order."""
        program = self.programs[name]
        return [step for step, row in enumerate(program.instrs)
                if any(i.op != NOP and i.dst == DST_LANE + lane for i in row)]

    def reads(self, name, lane):
        """Steps that pop an input lane, in order."""
        program = self.programs[name]
        return [step for step in range(program.length + 1) if lane in program.pops(step)]

    def length(self, name):
        return self.programs[name].length + 1


def read_program(path, depth=STACK_DEPTH):
    """A program from a hex file of 640-bit step words, one a line."""
    rows = []
    for line in Path(path).read_text().splitlines():
        line = line.strip()
        if not line or line.startswith("//"):
            continue
        word = int(line, 16)
        rows.append([(word >> (40 * tile)) & ((1 << 40) - 1) for tile in range(TILES)])
    return Program(rows, depth)


def lane_name(end):
    return f"{end[0]}.{end[1]}"


def load_system(path, depth=STACK_DEPTH):
    path = Path(path)
    data = json.loads(path.read_text())
    programs = {name: read_program(path.parent / file, depth) for name, file in data["clusters"].items()}

    def end(pair):
        name, lane = pair
        if name not in programs:
            raise SystemFileError(f"{path}: no cluster named {name}")
        if not 0 <= lane < LANES:
            raise SystemFileError(f"{path}: {name} has no lane {lane}")
        return (name, lane)

    system = System(programs, cycles=data.get("cycles", 0), expect=data.get("expect", ""))
    for link in data.get("links", []):
        sender, reader = end(link["from"]), end(link["to"])
        if sender in system.links:
            raise SystemFileError(f"{path}: output lane {lane_name(sender)} has two links")
        system.links[sender] = reader
    system.external = {end(pair) for pair in data.get("external", [])}
    system.sinks = {end(pair) for pair in data.get("sinks", [])}
    return system


# VERDICT

@dataclass
class LaneReport:
    sender: tuple                    # None for an external lane
    reader: tuple                    # None for a sink
    words: int                       # words per emulated cycle
    bound: object = None             # most words stored, "unbounded", or None if not worked out

    def line(self):
        left = lane_name(self.sender) if self.sender else "outside"
        right = lane_name(self.reader) if self.reader else "outside"
        text = f"{left:>7} -> {right:<7} {self.words:3d} words/cycle  "
        if self.sender is None:
            return text + "unchecked"
        if self.reader is None:
            return text + "sink"
        if self.bound is None:
            return text + "-"
        return text + (f"bound {self.bound}" if isinstance(self.bound, int) else self.bound)


@dataclass
class Verdict:
    reason: str                      # "" when accepted
    message: str
    lanes: list

    @property
    def accepted(self):
        return not self.reason

    def text(self):
        lines = [lane.line() for lane in self.lanes]
        lines.append("ACCEPT" if self.accepted else f"REJECT {self.reason}: {self.message}")
        return "\n".join(lines)


def check(system, lookahead=LOOKAHEAD):
    """Pairing, deadlock and lane bounds of a system, in that order."""
    lanes = lane_reports(system)

    # links and word counts
    problems = link_problems(system)
    if problems:
        return Verdict("link", "; ".join(problems), lanes)
    problems = [f"{lane_name(lane.sender)} sends {lane.words} and "
                f"{lane_name(lane.reader)} pops {len(system.reads(*lane.reader))} words a cycle"
                for lane in lanes if lane.sender and lane.reader
                and lane.words != len(system.reads(*lane.reader))]
    if problems:
        return Verdict("count", "; ".join(problems), lanes)

    graph = EventGraph(system, lookahead)
    loop = graph.deadlock()
    if loop:
        return Verdict("deadlock", loop, lanes)

    for lane in lanes:
        if lane.sender and lane.reader and lane.words:
            lane.bound = lane_bound(system, lane.sender)
    unbounded = [lane for lane in lanes if lane.bound == "unbounded"]
    if unbounded:
        return Verdict("unbounded", ", ".join(
            f"{lane.sender[0]} waits for no word from {lane.reader[0]} and can run ahead of "
            f"{lane_name(lane.reader)} without limit" for lane in unbounded), lanes)
    over = [lane for lane in lanes if isinstance(lane.bound, int) and lane.bound > FIFO_WORDS]
    if over:
        return Verdict("bound", ", ".join(
            f"{lane_name(lane.sender)} -> {lane_name(lane.reader)} can hold {lane.bound} words or more"
            for lane in over) + f", more than the FIFO's {FIFO_WORDS}", lanes)
    return Verdict("", "", lanes)


def lane_reports(system):
    lanes = []
    for sender, reader in sorted(system.links.items()):
        lanes.append(LaneReport(sender, reader, len(system.sends(*sender))))
    for reader in sorted(system.external):
        lanes.append(LaneReport(None, reader, len(system.reads(*reader))))
    for sender in sorted(system.sinks):
        lanes.append(LaneReport(sender, None, len(system.sends(*sender))))
    return lanes


def link_problems(system):
    problems = []
    fed = {}
    for sender, reader in system.links.items():
        if reader in fed:
            problems.append(f"input lane {lane_name(reader)} is fed by {lane_name(fed[reader])} "
                            f"and {lane_name(sender)}")
        fed[reader] = sender
        if reader in system.external:
            problems.append(f"input lane {lane_name(reader)} is linked and also external")
        if sender in system.sinks:
            problems.append(f"output lane {lane_name(sender)} is linked and also a sink")
    for name in sorted(system.programs):
        for lane in range(LANES):
            if system.reads(name, lane) and (name, lane) not in fed and (name, lane) not in system.external:
                problems.append(f"{name} reads input lane {lane}, which has no link")
            if system.sends(name, lane) and (name, lane) not in system.links \
                    and (name, lane) not in system.sinks:
                problems.append(f"{name} sends on output lane {lane}, which has no link")
    return problems


# DEADLOCK

class EventGraph:
    """One emulated cycle of every cluster as a marked graph.

    A node (c, q) stands for cluster c passing its edge nL+q, where L is its
    number of steps and n the count of its firings. The nodes of one cluster
    form a ring in the order of q: the arcs inside a cycle carry no token, and
    the arc from the last node back to the first carries one, because edge
    (n+1)L+q0 follows nL+qlast.

    A word sent at step s leaves at edge s+5, and its reader at step r needs
    it before edge r-2 (LOOKAHEAD). Both edges may fall outside the cycle, so
    the word is an arc from (A, (s+5) mod LA) to (B, (r-2) mod LB) whose
    tokens are floor((r-2)/LB) - floor((s+5)/LA). Firing f of the reader's
    node waits for firing f - tokens of the sender's node, and the count is often -1:
    a send at s+5 >= LA leaves in the sender's next firing. Negative counts
    would not do for firing, but only the sums round a loop matter below.

    A loop whose arcs hold no more than 0 tokens in all is an event that
    waits for itself, and the system deadlocks. With every loop at 1 or
    more, every event waits only for earlier ones.
    """

    def __init__(self, system, lookahead):
        self.arcs = []                                   # (from, to, tokens, word or None)
        phases = {name: set() for name in system.programs}
        words = []
        for sender, reader in system.links.items():
            sends = system.sends(*sender)
            reads = system.reads(*reader)
            for index, (send, read) in enumerate(zip(sends, reads)):
                length_a = system.length(sender[0])
                length_b = system.length(reader[0])
                leave = send + SEND_DELAY
                need = read - lookahead
                source = (sender[0], leave % length_a)
                target = (reader[0], need % length_b)
                tokens = need // length_b - leave // length_a
                phases[sender[0]].add(source[1])
                phases[reader[0]].update((target[1], read))
                words.append((source, target, tokens, (sender, reader, index, send, read)))

        # rings
        for name, used in phases.items():
            ring = sorted(used)
            for here, there in zip(ring, ring[1:] + ring[:1]):
                self.arcs.append(((name, here), (name, there), 1 if there <= here else 0, None))
        self.arcs += words
        self.nodes = sorted({arc[0] for arc in self.arcs} | {arc[1] for arc in self.arcs})

    def deadlock(self):
        """A description of a loop with no more than 0 tokens, or ""."""
        # Weights of tokens x (V+1) - 1 turn every loop of 0 or fewer tokens
        # into a negative one and keep every loop of 1 or more positive,
        # because a simple loop has at most V arcs.
        if not self.arcs:
            return ""
        scale = len(self.nodes) + 1
        distance = {node: 0 for node in self.nodes}
        previous = {}
        changed = None
        for _ in range(len(self.nodes)):
            changed = None
            for arc in self.arcs:
                source, target, tokens, _ = arc
                weight = distance[source] + tokens * scale - 1
                if weight < distance[target]:
                    distance[target] = weight
                    previous[target] = arc
                    changed = target
            if changed is None:
                return ""

        # a node changed in round V lies behind a negative loop
        node = changed
        for _ in range(len(self.nodes)):
            node = previous[node][0]
        loop = []
        here = node
        while True:
            arc = previous[here]
            loop.append(arc)
            here = arc[0]
            if here == node:
                break
        loop.reverse()
        tokens = sum(arc[2] for arc in loop)
        words = [arc[3] for arc in loop if arc[3]]
        text = ", ".join(f"{sender[0]} step {send} sends on lane {sender[1]} to {reader[0]} step {read}"
                         for sender, reader, _, send, read in words)
        return f"{text}; this loop spans {tokens} cycles"

    def fewest_tokens(self, source):
        """Fewest tokens on a path from source to every node, for a graph without deadlock."""
        tokens = {source: 0}
        for _ in range(len(self.nodes)):
            changed = False
            for start, end, count, _ in self.arcs:
                if start in tokens and tokens[start] + count < tokens.get(end, INFINITE):
                    tokens[end] = tokens[start] + count
                    changed = True
            if not changed:
                break
        return tokens


# LANE BOUNDS

def lane_bound(system, sender, runs=None):
    """Most words that a lane can hold, over runs of 1 to `runs` cycles.

    The FIFO holds the words sent and not yet popped. It can hold k words
    from word g on, exactly when some order of events sends word g+k-1
    before the pop of word g, which is when that pop is no cause of that
    send. The causes are worked out on the unrolled run. Every event is a
    cluster passing one of its edges, and the events caused by a pop at edge
    P of cluster B are, in each cluster X, all edges from a first edge R[X]
    on (see first_edges). The pop of g is thus no cause of the sends that
    leave cluster A before R[A], and the lane can hold every word from g on
    that leaves before R[A].

    Runs end after the same cycle in every cluster, and the last cycles lack
    the words that would hold a cluster back in the next one, so a lane
    holds more near the end of a run. Runs of every length up to `runs` are
    tried, which covers longer runs as well (see default_runs). Above the
    FIFO's 8 words the figure is only a lower bound.
    """
    reader = system.links[sender]
    if not reaches(system, reader[0], sender[0]):
        return "unbounded"
    runs = runs or default_runs(system)
    arcs = WordArcs(system)
    length_a = system.length(sender[0])
    length_b = system.length(reader[0])
    sends = system.sends(*sender)
    reads = system.reads(*reader)
    most = 0
    for cycles in range(1, runs + 1):
        leaves = [cycle * length_a + send + SEND_DELAY for cycle in range(cycles) for send in sends]
        pops = [cycle * length_b + read for cycle in range(cycles) for read in reads]
        for index, pop in enumerate(pops):
            first = arcs.first_edges(reader[0], pop, cycles)[sender[0]]
            held = sum(1 for leave in leaves[index:] if leave < first)
            most = max(most, held)
    return most


def default_runs(system):
    """Run lengths that cover the ends of every longer run.

    A word arc moves the cycle count by at most shift = floor((L+4)/L)
    cycles, and a chain of causes passes each cluster once and
    stays in it for at most one cycle, so it spans at most clusters x
    (shift + 1) cycles. The words that decide a bound of up to 8 leave
    within 9 cycles of the pop. A word farther than span cycles from both
    ends of its run thus has the bound of a word in an endless run, and
    runs of 2 x span + 2 cycles hold such a word and every case nearer an
    end.
    """
    shift = max((length + SEND_DELAY - 1) // length for length in map(system.length, system.programs))
    span = len(system.programs) * (shift + 1) + FIFO_WORDS + 2
    return 2 * span + 2


def reaches(system, start, goal):
    """A path of links that carry words leads from cluster start to cluster goal."""
    seen = {start}
    todo = [start]
    while todo:
        name = todo.pop()
        for sender, reader in system.links.items():
            if sender[0] == name and reader[0] not in seen and system.sends(*sender):
                seen.add(reader[0])
                todo.append(reader[0])
    return goal in seen


class WordArcs:
    """The words of every link, grouped by the pair of clusters that they join.

    Each word joins the edge at which it leaves its sender to the edge at
    which its reader pops it.
    """

    def __init__(self, system):
        self.lengths = {name: system.length(name) for name in system.programs}
        pairs = {}
        for sender, reader in system.links.items():
            for send, read in zip(system.sends(*sender), system.reads(*reader)):
                pairs.setdefault((sender[0], reader[0]), []).append((send + SEND_DELAY, read))
        self.pairs = {}
        for (source, target), words in pairs.items():
            length_x = self.lengths[source]

            # Past the first cycles, the word of least cycle, and within it of
            # least need, comes first for an edge R = q x L + rest. Its cycle
            # is q + ceil((rest - leave) / L), so the pair is kept per rest.
            table = [min((-(-(rest - leave) // length_x), need) for leave, need in words)
                     for rest in range(length_x)]
            early = max(leave for leave, _ in words) // length_x + 2
            self.pairs.setdefault(source, []).append((target, words, table, early))

    def first_edges(self, start, edge, cycles):
        """First edge of every cluster that an event of cluster start at edge causes."""
        first = {name: INFINITE for name in self.lengths}
        first[start] = edge
        todo = [start]
        while todo:
            name = todo.pop()
            length_x = self.lengths[name]
            for target, words, table, early in self.pairs.get(name, []):
                length_y = self.lengths[target]
                quotient, rest = divmod(first[name], length_x)
                if quotient < early:
                    needs = [cycle * length_y + need for leave, need in words
                             for cycle in [max(0, -(-(first[name] - leave) // length_x))]
                             if cycle < cycles]
                    need = min(needs, default=INFINITE)
                else:
                    offset, need = table[rest]
                    cycle = quotient + offset
                    need = cycle * length_y + need if cycle < cycles else INFINITE
                if need < first[target]:
                    first[target] = need
                    todo.append(target)
        return first


def steady_bound(system, sender):
    """The bound of a lane far from both ends of a run, from the marked graph.

    Firing n of the pop node causes firing n + d of every node that a path
    with d tokens at the fewest reaches from it. Word g+k leaves in firing
    (g+k) // W + floor((s+5)/L) of its send node, so the FIFO can hold the
    words up to the first one whose firing is caused that way.
    """
    graph = EventGraph(system, 0)
    reader = system.links[sender]
    length_a = system.length(sender[0])
    sends = system.sends(*sender)
    reads = system.reads(*reader)
    count = len(sends)
    most = 0
    for index, read in enumerate(reads):
        tokens = graph.fewest_tokens((reader[0], read))
        farthest = max(value for node, value in tokens.items() if node[0] == sender[0])
        held = 0
        for later in range(index, index + count * (farthest + 2)):
            send = sends[later % count]
            leave = send + SEND_DELAY
            node = (sender[0], leave % length_a)
            cycle = later // count + leave // length_a
            if cycle >= tokens.get(node, INFINITE):
                break
            held += 1
        most = max(most, held)
    return most


INFINITE = float("inf")


# SIMULATION

def simulate(system, cycles, external=None, depth=STACK_DEPTH, seed=None):
    """Output word streams of every cluster over whole emulated cycles.

    Each cluster runs its own model, and a step runs once every lane it
    pops holds a word. The streams do not depend on the order in which the
    clusters take their steps, which seed shuffles for tests.
    """
    clusters = {name: Cluster(depth) for name in system.programs}
    for (name, lane), words in (external or {}).items():
        if (name, lane) not in system.external:
            raise SystemFileError(f"input lane {lane_name((name, lane))} is not external")
        clusters[name].feed(lane, words)
    streams = {name: [[] for _ in range(LANES)] for name in system.programs}
    step = {name: 0 for name in system.programs}
    done = {name: 0 for name in system.programs}
    order = random.Random(seed) if seed is not None else None

    while any(done[name] < cycles for name in system.programs):
        names = [name for name in system.programs if done[name] < cycles]
        if order:
            order.shuffle(names)
        moved = False
        for name in names:
            budget = order.randrange(1, 8) if order else None
            program = system.programs[name]
            cluster = clusters[name]
            while done[name] < cycles and cluster.ready(program, step[name]) and budget != 0:
                record = cluster.step(program, step[name], done[name])
                for lane in range(LANES):
                    if record.out_mask >> lane & 1:
                        streams[name][lane].append(record.out_words[lane])
                        if (name, lane) in system.links:
                            target, in_lane = system.links[(name, lane)]
                            clusters[target].feed(in_lane, [record.out_words[lane]])
                step[name] += 1
                if step[name] > program.length:
                    step[name] = 0
                    done[name] += 1
                budget = budget - 1 if budget else budget
                moved = True
        if not moved:
            waiting = []
            for name in names:
                empty = [lane for lane in system.programs[name].pops(step[name]) if not clusters[name].fifo[lane]]
                waiting.append(f"{name} step {step[name]} of cycle {done[name]} waits on lanes {sorted(empty)}")
            raise SystemDeadlock("; ".join(waiting))
    return streams


# COMMAND LINE

def main():
    parser = argparse.ArgumentParser(description="Check the schedules of a system of clusters.")
    parser.add_argument("system", type=Path, help="system file (JSON)")
    parser.add_argument("--lookahead", type=int, default=LOOKAHEAD,
                        help=f"steps between the stall decision's read and the pop ({LOOKAHEAD})")
    args = parser.parse_args()
    verdict = check(load_system(args.system), args.lookahead)
    print(verdict.text())
    return 0 if verdict.accepted else 1


if __name__ == "__main__":
    sys.exit(main())
