"""Reference model of the Camrose-EPC cluster at the level of executed steps."""

from collections import deque
from dataclasses import dataclass, field

TILES = 16
LANES = 4
MAX_STEPS = 256
STACK_DEPTH = 56
MASK32 = 0xFFFFFFFF

# OPCODES
NOP, ADD, ADDC, SUB, RSUB, INC, DEC, NEG = range(8)
EQ, LTU, LTS, LOGIC3, SEL, FSH, MULU, MULS = range(8, 16)

OP_NAMES = ["nop", "add", "addc", "sub", "rsub", "inc", "dec", "neg",
            "eq", "ltu", "lts", "logic3", "sel", "fsh", "mulu", "muls"]

# operands read, as a string of field names
OP_READS = {
    NOP: "", ADD: "ab", ADDC: "abc", SUB: "ab", RSUB: "ab",
    INC: "a", DEC: "a", NEG: "a", EQ: "ab", LTU: "ab", LTS: "ab",
    LOGIC3: "abc", SEL: "abc", FSH: "abc", MULU: "ab", MULS: "ab",
}

PRODUCTS = (MULU, MULS)

# SOURCE AND DESTINATION CODES
SRC_TILE = 64
SRC_INPUT = 80
SRC_IMM = 96
DST_LANE = 64
DST_NONE = 127


class EncodingError(ValueError):
    """An instruction uses an encoding that the specification leaves unused."""


class ScheduleError(ValueError):
    """A legal encoding used in a way that the schedule does not allow."""


class InputExhausted(RuntimeError):
    """A step popped a lane whose stream holds no more words."""


@dataclass
class Instr:
    op: int = 0
    dst: int = 0
    src_a: int = 0
    src_b: int = 0
    src_c: int = 0
    imm: int = 0

    @staticmethod
    def decode(word):
        return Instr(op=(word >> 36) & 0xF, dst=(word >> 29) & 0x7F,
                     src_a=(word >> 22) & 0x7F, src_b=(word >> 15) & 0x7F,
                     src_c=(word >> 8) & 0x7F, imm=word & 0xFF)

    def encode(self):
        for name, width in (("op", 4), ("dst", 7), ("src_a", 7), ("src_b", 7),
                            ("src_c", 7), ("imm", 8)):
            value = getattr(self, name)
            if not 0 <= value < (1 << width):
                raise EncodingError(f"field {name}={value} does not fit {width} bits")
        return ((self.op << 36) | (self.dst << 29) | (self.src_a << 22)
                | (self.src_b << 15) | (self.src_c << 8) | self.imm)

    def sources(self):
        """Source codes that the opcode reads, as (field, code) pairs."""
        return [(f, getattr(self, "src_" + f)) for f in OP_READS[self.op]]

    def __str__(self):
        if self.op == NOP:
            return "nop"
        args = ", ".join(f"{f}={code}" for f, code in self.sources())
        return f"{OP_NAMES[self.op]} dst={self.dst} {args} imm=0x{self.imm:02x}"


def nop():
    return Instr()


def op(name, dst, a=0, b=0, c=0, imm=0):
    return Instr(OP_NAMES.index(name), dst, a, b, c, imm)


def is_stack(code, depth):
    return 0 <= code < depth


def source_valid(code, depth):
    return (is_stack(code, depth) or SRC_TILE <= code < SRC_TILE + TILES
            or SRC_INPUT <= code < SRC_INPUT + LANES
            or SRC_IMM <= code < SRC_IMM + 4)


def dest_valid(code, depth):
    return is_stack(code, depth) or DST_LANE <= code < DST_LANE + LANES or code == DST_NONE


def check_instr(instr, depth=STACK_DEPTH, where=""):
    if instr.op == NOP:
        if instr.encode() != 0:
            raise EncodingError(f"{where}: nop word is not all zeros")
        return
    if not dest_valid(instr.dst, depth):
        raise EncodingError(f"{where}: unused destination code {instr.dst}")
    reads = OP_READS[instr.op]
    for name in "abc":
        code = getattr(instr, "src_" + name)
        if name in reads:
            if not source_valid(code, depth):
                raise EncodingError(f"{where}: unused source code {code} in src_{name}")
        elif code != 0:
            raise EncodingError(f"{where}: src_{name}={code} is not read by "
                                f"{OP_NAMES[instr.op]} and must be 0")
    names_imm = any(SRC_IMM <= code < SRC_IMM + 4 for _, code in instr.sources())
    if instr.imm != 0 and instr.op != LOGIC3 and not names_imm:
        raise EncodingError(f"{where}: imm=0x{instr.imm:02x} is unused by this instruction")


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def execute(instr, a, b, c):
    code = instr.op
    if code == ADD:
        return (a + b) & MASK32
    if code == ADDC:
        return (a + b + (c & 1)) & MASK32
    if code == SUB:
        return (a - b) & MASK32
    if code == RSUB:
        return (b - a) & MASK32
    if code == INC:
        return (a + 1) & MASK32
    if code == DEC:
        return (a - 1) & MASK32
    if code == NEG:
        return (-a) & MASK32
    if code == EQ:
        return int(a == b)
    if code == LTU:
        return int(a < b)
    if code == LTS:
        return int(to_signed(a, 32) < to_signed(b, 32))
    if code == LOGIC3:
        result = 0
        for i in range(32):
            index = 4 * ((a >> i) & 1) + 2 * ((b >> i) & 1) + ((c >> i) & 1)
            result |= ((instr.imm >> index) & 1) << i
        return result
    if code == SEL:
        return b if c & 1 else a
    if code == FSH:
        return (((a << 32) | b) >> (c & 31)) & MASK32
    if code == MULU:
        return ((a & 0xFFFF) * (b & 0xFFFF)) & MASK32
    if code == MULS:
        return (to_signed(a, 16) * to_signed(b, 16)) & MASK32
    raise EncodingError(f"opcode {code} has no result")


@dataclass
class RestartHazard:
    step: int
    tile: int
    field: str
    code: int
    message: str


def restart_hazards(instrs, depth=STACK_DEPTH):
    """Reads that get another value after a stop and restart than when running on.

    Running on, a read of source 64+t at step s sees tile t up to position
    s-4, that is, up to the step 4-s before step 0 of its cycle. After a stop
    the drain has passed every result through W, so it sees tile t's last
    non-nop of the previous cycle. A product of the last step is likewise in
    the stack after a stop, but not yet at step 0 when running on.
    """
    length = len(instrs)
    hazards = []

    # tile results in steps 0 to 2
    for step in range(min(3, length)):
        for tile, instr in enumerate(instrs[step]):
            for name, code in instr.sources():
                if not SRC_TILE <= code < SRC_TILE + TILES:
                    continue
                producer = code - SRC_TILE
                for back in range(1, 4 - step):
                    late = (length - back) % length
                    if instrs[late][producer].op != NOP:
                        hazards.append(RestartHazard(
                            step, tile, name, code,
                            f"step {step} tile {tile}: src_{name} reads tile {producer}'s result, "
                            f"which tile {producer} changes in step {late}, {back} before step 0; "
                            f"running on and restarting after a stop give different values"))
                        break

    # product of the last step read at step 0
    for tile, last in enumerate(instrs[-1]):
        if last.op not in PRODUCTS or not is_stack(last.dst, depth):
            continue
        for name, code in instrs[0][tile].sources():
            if code == last.dst:
                hazards.append(RestartHazard(
                    0, tile, name, code,
                    f"step 0 tile {tile}: src_{name} reads stack entry {code}, the product "
                    f"of step {length - 1}; running on it reads the old value, after a stop the product"))
    return hazards


class Program:
    """A schedule of steps, each a list of sixteen 40-bit instruction words."""

    def __init__(self, steps, depth=STACK_DEPTH, restart_check=True):
        if not 1 <= len(steps) <= MAX_STEPS:
            raise ScheduleError(f"a schedule has 1 to {MAX_STEPS} steps, not {len(steps)}")
        self.depth = depth
        self.words = []
        for step, row in enumerate(steps):
            if len(row) != TILES:
                raise ScheduleError(f"step {step} has {len(row)} instructions, not {TILES}")
            self.words.append([w.encode() if isinstance(w, Instr) else int(w) for w in row])
        self.instrs = []
        for step, row in enumerate(self.words):
            decoded = []
            for tile, word in enumerate(row):
                if not 0 <= word < (1 << 40):
                    raise EncodingError(f"step {step} tile {tile}: word does not fit 40 bits")
                instr = Instr.decode(word)
                check_instr(instr, depth, f"step {step} tile {tile}")
                decoded.append(instr)
            self.check_lanes(step, decoded)
            self.instrs.append(decoded)
        hazards = restart_hazards(self.instrs, depth) if restart_check else []
        if hazards:
            raise ScheduleError(hazards[0].message)

    @staticmethod
    def check_lanes(step, row):
        owner = {}
        for tile, instr in enumerate(row):
            if instr.op != NOP and DST_LANE <= instr.dst < DST_LANE + LANES:
                lane = instr.dst - DST_LANE
                if lane in owner:
                    raise ScheduleError(f"step {step}: tiles {owner[lane]} and {tile} "
                                        f"both send on output lane {lane}")
                owner[lane] = tile

    @property
    def length(self):
        """Value of the LENGTH register: index of the last step."""
        return len(self.words) - 1

    def step_word(self, step):
        """The 640-bit step word, tile t in bits 40t+39 to 40t."""
        word = 0
        for tile, instr_word in enumerate(self.words[step]):
            word |= instr_word << (40 * tile)
        return word

    def pops(self, step):
        """Lanes popped by a step, as a set."""
        lanes = set()
        for instr in self.instrs[step]:
            for _, code in instr.sources():
                if SRC_INPUT <= code < SRC_INPUT + LANES:
                    lanes.add(code - SRC_INPUT)
        return lanes

    def ops(self, step):
        return sum(1 for instr in self.instrs[step] if instr.op != NOP)


@dataclass
class StepRecord:
    position: int
    cycle: int
    step: int
    out_mask: int = 0
    out_words: list = field(default_factory=lambda: [0] * LANES)
    pops: list = field(default_factory=lambda: [0] * LANES)
    ops: int = 0
    cycle_done: bool = False


class Cluster:
    """State of the cluster that survives from step to step."""

    def __init__(self, depth=STACK_DEPTH):
        self.depth = depth
        self.stack = [[0] * depth for _ in range(TILES)]
        self.position = 0
        self.cycles = 0
        self.reset()

    def reset(self):
        """Step-domain reset: the stacks keep their values but count as unwritten."""
        self.written = [[False] * self.depth for _ in range(TILES)]
        self.pending = []                  # products from the previous position
        self.result = [0] * TILES
        self.base_result = [0] * TILES
        self.history = deque(maxlen=4)     # result_q after each of the last positions
        self.fifo = [deque() for _ in range(LANES)]
        self.cycles = 0

    def feed(self, lane, words):
        self.fifo[lane].extend(w & MASK32 for w in words)

    def stop(self):
        """The drain after a stop: every result is final before the next start."""
        self.commit_pending()
        self.base_result = list(self.result)
        self.history.clear()

    def commit_pending(self):
        for tile, entry, value in self.pending:
            self.stack[tile][entry] = value
            self.written[tile][entry] = True
        self.pending = []

    def visible_result(self, tile):
        if len(self.history) == 4:
            return self.history[0][tile]
        return self.base_result[tile]

    def ready(self, program, step):
        """Every lane that the step pops holds a word."""
        return all(self.fifo[lane] for lane in program.pops(step))

    def operand(self, tile, code, instr, step, popped):
        if is_stack(code, self.depth):
            if not self.written[tile][code]:
                raise ScheduleError(f"position {self.position} step {step} tile {tile}: "
                                    f"stack entry {code} is read before it is written")
            return self.stack[tile][code]
        if SRC_TILE <= code < SRC_TILE + TILES:
            return self.visible_result(code - SRC_TILE)
        if SRC_INPUT <= code < SRC_INPUT + LANES:
            return popped[code - SRC_INPUT]
        if SRC_IMM <= code < SRC_IMM + 4:
            return instr.imm << (8 * (code - SRC_IMM))
        raise EncodingError(f"unused source code {code}")

    def step(self, program, step, cycle):
        record = StepRecord(self.position, cycle, step)
        row = program.instrs[step]

        lanes = sorted(program.pops(step))
        for lane in lanes:
            if not self.fifo[lane]:
                raise InputExhausted(f"position {self.position} step {step}: "
                                     f"input lane {lane} has no word left")
        popped = {}
        for lane in lanes:
            popped[lane] = self.fifo[lane].popleft()
            record.pops[lane] = 1

        # operands see the state before this position
        results = list(self.result)
        writes = []
        for tile, instr in enumerate(row):
            if instr.op == NOP:
                continue
            operands = {"a": 0, "b": 0, "c": 0}
            for name, code in instr.sources():
                operands[name] = self.operand(tile, code, instr, step, popped)
            value = execute(instr, operands["a"], operands["b"], operands["c"])
            results[tile] = value
            record.ops += 1
            if is_stack(instr.dst, self.depth):
                writes.append((tile, instr.dst, value, instr.op in PRODUCTS))
            elif DST_LANE <= instr.dst < DST_LANE + LANES:
                lane = instr.dst - DST_LANE
                record.out_mask |= 1 << lane
                record.out_words[lane] = value

        # writes land in position order; a product is one position late
        self.commit_pending()
        for tile, entry, value, product in writes:
            if product:
                self.pending.append((tile, entry, value))
            else:
                self.stack[tile][entry] = value
                self.written[tile][entry] = True

        self.result = results
        self.history.append(list(results))
        self.position += 1
        return record

    def run(self, program, cycles):
        """Execute whole emulated cycles back to back and return one record per position."""
        if program.depth != self.depth:
            raise ScheduleError("program and cluster disagree on the stack depth")
        records = []
        for _ in range(cycles):
            for step in range(program.length + 1):
                records.append(self.step(program, step, self.cycles))
            records[-1].cycle_done = True
            self.cycles = (self.cycles + 1) & MASK32
        return records


def outputs(records):
    """Per-lane output word streams of a list of step records."""
    lanes = [[] for _ in range(LANES)]
    for record in records:
        for lane in range(LANES):
            if record.out_mask >> lane & 1:
                lanes[lane].append(record.out_words[lane])
    return lanes


def run_program(steps, inputs, cycles, depth=STACK_DEPTH):
    """Run a program from reset over whole emulated cycles and return the output streams."""
    program = Program(steps, depth)
    cluster = Cluster(depth)
    for lane, words in enumerate(inputs):
        cluster.feed(lane, words)
    return outputs(cluster.run(program, cycles))


# STARVED REGISTER

ERROR_ADDRESS = 3                    # unused address, or a write to a read-only register
COUNT_DELAY = 2                      # a decision at edge s shows in STARVED from edge s+2


class StarvedCounter:
    """STARVED and sts_stalled edge by edge, from the stall decision's inputs at each edge.

    trace[e] is the value after edge e, counted from the last step reset
    (trace[0] before the first edge), so that a read can be judged against
    the edges that it spanned.
    """

    def __init__(self):
        self.step_reset()

    def step_reset(self):
        self.value = 0
        self.hold_q = False
        self.stalled = False
        self.decisions = deque([False] * COUNT_DELAY)
        self.trace = [0]

    def ring_reset(self):
        """A ring reset alone leaves the step domain, and so the count, as it is."""

    def edge(self, running, short, hold):
        """One step-clock edge; returns sts_stalled after it.

        running and short are the stall decision's view at this edge (the
        cluster runs, and a scheduled input lane is short), and hold is the
        ctl_hold pin that this edge samples. The decision uses the hold
        sampled one edge earlier, and only the empty lane counts.
        """
        if self.decisions.popleft():
            self.value = (self.value + 1) & MASK32
        self.decisions.append(running and short)
        self.stalled = running and (short or self.hold_q)
        self.hold_q = hold
        self.trace.append(self.value)
        return self.stalled

    def read(self):
        """The value before the edge at which the step side takes the read."""
        return ("response", self.value)

    def write(self, data):
        return ("error", ERROR_ADDRESS)

    def read_allowed(self, value, first_edge, last_edge):
        """A read that spans edges first_edge to last_edge may return any value held between them."""
        return value in self.trace[first_edge:last_edge + 1]


def starved_from_pins(stalled, hold):
    """STARVED after each edge by the pin rule, which leaves out every stalled edge under a hold.

    stalled[s] is sts_stalled after edge s and hold[s] is ctl_hold as
    sampled at edge s. An edge s with sts_stalled high and the hold sampled
    low at edge s-1 adds one from edge s+2 on. A held edge with a short lane
    also counts in the register, and the pins cannot show it.
    """
    values = []
    count = 0
    for edge in range(len(stalled)):
        source = edge - COUNT_DELAY
        if source >= 0 and stalled[source] and not (source > 0 and hold[source - 1]):
            count = (count + 1) & MASK32
        values.append(count)
    return values
