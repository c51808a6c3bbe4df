"""Plan a functional ECO: the fan-in cones of changed and new registers.

The changed registers are named by patterns. Their cones are taken from the
patched design's synthesized netlist, back to registers, macros and ports,
and written as a Tcl file of cells and connections that the layout's ECO
script applies to the routed database. Registers keep their names, so a
cone's inputs are found in the database by instance and pin.
"""

import argparse
import fnmatch
import gzip
import random
import subprocess
import re
import sys
from pathlib import Path

INSTANCE = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.([A-Za-z_][A-Za-z0-9_]*)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
CONSTANT = re.compile(r"^\d+'[bh]([0-9a-fA-F]+)$")


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        text = text[1:]
    return text.strip()


def split_concat(expression):
    expression = expression.strip()
    if not expression.startswith("{"):
        return [expression]
    body = expression[1:-1]
    return [part.strip() for part in body.split(",") if part.strip()]


# LIBERTY
def read_liberty(paths):
    """Pin directions and output functions of every cell, and which cells hold state."""
    directions = {}
    functions = {}
    sequential = set()
    for path in paths:
        opener = gzip.open if str(path).endswith(".gz") else open
        cell = None
        pin = None
        with opener(path, "rt") as text:
            for line in text:
                stripped = line.strip()
                match = re.match(r"cell\s*\(\s*\"?([^\"\)]+)\"?\s*\)", stripped)
                if match:
                    cell = match.group(1)
                    directions.setdefault(cell, {})
                    continue
                match = re.match(r"(pin|bus)\s*\(\s*\"?([^\"\)]+)\"?\s*\)", stripped)
                if match and cell:
                    pin = re.sub(r"\[\d+\]$", "", match.group(2))
                    continue
                match = re.match(r"direction\s*:\s*\"?(\w+)\"?", stripped)
                if match and cell and pin:
                    directions[cell][pin] = match.group(1)
                    continue
                match = re.match(r"function\s*:\s*\"([^\"]*)\"", stripped)
                if match and cell and pin:
                    functions.setdefault(cell, {})[pin] = match.group(1)
                    continue
                if cell and re.match(r"(ff|latch|ff_bank|statetable)\s*\(", stripped):
                    sequential.add(cell)
    return directions, functions, sequential


# SIGNATURES
# Every net gets its values under the same random patterns on registers,
# macro outputs and ports in both netlists. A net of the patched cone whose
# values equal a net of the routed design is taken from the routed design,
# so logic that the change leaves alone is not copied. The final
# equivalence check proves the result.
PATTERNS = 1024
BIASES = [(0, 0), (1, 0), (0, 1), (2, 0), (0, 2), (4, 0), (0, 4), (0, 0)]   # ANDs and ORs of random words


def python_function(function):
    text = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
    return compile(text.strip(), "<function>", "eval")


class Simulator:
    def __init__(self, netlist, functions, sequential, seed_values):
        self.netlist = netlist
        self.functions = functions
        self.sequential = sequential
        self.values = {}
        self.seed_values = seed_values
        self.compiled = {}

    def functions_inputs(self, master, pin):
        return set(re.findall(r"[A-Za-z_][A-Za-z0-9_]*", self.functions[master][pin]))

    def leaf_key(self, net):
        if CONSTANT.match(net):
            return None
        if net in self.netlist.inputs:
            return f"port:{net}"
        driver = self.netlist.drivers.get(net)
        if driver is None:
            return f"undriven:{net}"
        name, pin = driver
        master = self.netlist.instances[name][0]
        if master in self.sequential or master not in self.functions or pin not in self.functions[master]:
            return f"pin:{name}/{pin}"
        return None

    def value(self, net):
        mask = (1 << PATTERNS) - 1
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            constant = CONSTANT.match(current)
            if constant:
                self.values[current] = mask if int(constant.group(1), 16) else 0
                stack.pop()
                continue
            key = self.leaf_key(current)
            if key is not None:
                self.values[current] = self.seed_values(key)
                stack.pop()
                continue
            name, pin = self.netlist.drivers[current]
            master, pins = self.netlist.instances[name]
            inputs = {p: n for p, n in pins.items() if p in self.functions_inputs(master, pin)}
            missing = [n for n in inputs.values() if n not in self.values]
            if missing:
                stack.extend(missing)
                continue
            code = self.compiled.get((master, pin))
            if code is None:
                code = python_function(self.functions[master][pin])
                self.compiled[(master, pin)] = code
            result = eval(code, {}, {p: self.values[n] for p, n in inputs.items()})
            self.values[current] = result & mask
            stack.pop()
        return self.values[net]


# MATCH PROOFS
# Random patterns rarely hit a wide compare, such as one register address,
# so a net that differs from a routed one in a single address can share its
# values. Every match is therefore proved by SAT on the two cones before it
# is used, and a net whose proof fails is copied.
def verilog_function(function, wires):
    text = function.replace("!", "~").replace("*", "&").replace("+", "|")
    return re.sub(r"[A-Za-z_][A-Za-z0-9_]*", lambda match: wires[match.group(0)], text)


def prove_matches(pairs, simulators, folder):
    """The pairs (patched net, routed net) whose functions are equal."""
    leaf_wires = {}
    lines = []
    outputs = []

    def wire(simulator, side, net, names):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in names:
                stack.pop()
                continue
            constant = CONSTANT.match(current)
            if constant:
                names[current] = "1'b1" if int(constant.group(1), 16) else "1'b0"
                stack.pop()
                continue
            key = simulator.leaf_key(current)
            if key is not None:
                if key not in leaf_wires:
                    leaf_wires[key] = f"leaf_{len(leaf_wires)}"
                names[current] = leaf_wires[key]
                stack.pop()
                continue
            name, pin = simulator.netlist.drivers[current]
            master, pins = simulator.netlist.instances[name]
            inputs = {p: n for p, n in pins.items() if p in simulator.functions_inputs(master, pin)}
            missing = [n for n in inputs.values() if n not in names]
            if missing:
                stack.extend(missing)
                continue
            local = f"{side}_{len(names)}"
            lines.append(f"  wire {local} = {verilog_function(simulator.functions[master][pin], {p: names[n] for p, n in inputs.items()})};")
            names[current] = local
            stack.pop()
        return names[net]

    new_names = {}
    routed_names = {}
    for index, (new_net, routed_net) in enumerate(pairs):
        left = wire(simulators[0], "patched", new_net, new_names)
        right = wire(simulators[1], "routed", routed_net, routed_names)
        outputs.append(f"ok_{index}")
        lines.append(f"  assign ok_{index} = {left} == {right};")
    ports = [f"input {name}" for name in leaf_wires.values()] + [f"output {name}" for name in outputs]
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "miter.v").write_text("module miter(" + ", ".join(ports) + ");\n" + "\n".join(lines) + "\nendmodule\n")
    script = ["read_verilog miter.v", "prep -top miter"] + [f"sat -prove {name} 1" for name in outputs]
    (folder / "miter.ys").write_text("\n".join(script) + "\n")
    result = subprocess.run(["yosys", "-s", "miter.ys"], cwd=folder, capture_output=True, text=True)
    (folder / "miter.log").write_text(result.stdout + result.stderr)
    verdicts = re.findall(r"SAT proof finished - (no model found: SUCCESS|model found: FAIL)!", result.stdout)
    if result.returncode != 0 or len(verdicts) != len(pairs):
        raise SystemExit(f"match proof did not finish: {len(verdicts)} verdicts for {len(pairs)} matches, "
                         f"see {folder / 'miter.log'}")
    return [pair for pair, verdict in zip(pairs, verdicts) if verdict.endswith("SUCCESS")]


# NETLIST
class Netlist:
    def __init__(self, path, directions):
        text = Path(path).read_text()
        self.instances = {}                    # name -> (master, {pin bit: net})
        self.drivers = {}                      # net -> (instance, pin bit)
        self.loads = {}                        # net -> [(instance, pin bit)]
        self.inputs = set()
        header = text.split(";", 1)[0]
        for match in re.finditer(r"^\s*input\s+(\[(\d+):(\d+)\]\s+)?(\S+)\s*;", text, re.M):
            if match.group(1):
                high, low = int(match.group(2)), int(match.group(3))
                for bit in range(low, high + 1):
                    self.inputs.add(f"{match.group(4)}[{bit}]")
            else:
                self.inputs.add(match.group(4))
        del header
        body = text.split(";", 1)[1]
        for match in INSTANCE.finditer(body):
            master, name, connections = match.groups()
            if master in ("input", "output", "wire", "inout", "module", "assign"):
                continue
            name = net_name(name)
            pins = {}
            for pin, expression in CONNECTION.findall(connections):
                parts = split_concat(expression)
                if len(parts) == 1:
                    pins[pin] = net_name(parts[0])
                else:
                    width = len(parts)
                    for index, part in enumerate(parts):
                        pins[f"{pin}[{width - 1 - index}]"] = net_name(part)
            self.instances[name] = (master, pins)
            cell_directions = directions.get(master)
            if cell_directions is None:
                raise SystemExit(f"{path}: no Liberty view of {master} ({name})")
            for pin, net in pins.items():
                base = re.sub(r"\[\d+\]$", "", pin)
                if base not in cell_directions:
                    raise SystemExit(f"{path}: {master} has no pin {base}")
                if cell_directions[base] == "output":
                    self.drivers[net] = (name, pin)
                else:
                    self.loads.setdefault(net, []).append((name, pin))


def trace_cones(new, directions, functions, registers, macros, added, changed, clock_pins,
                simulator, routed_by_value, refused, proved):
    cone = []
    in_cone = set()
    seen = set()
    leaves = {}
    stack = []
    for name in sorted(changed):
        master, pins = new.instances[name]
        for pin, net in pins.items():
            if pin in clock_pins or directions[master].get(re.sub(r"\[\d+\]$", "", pin)) == "output":
                continue
            stack.append(net)
    while stack:
        net = stack.pop()
        if net in leaves or net in seen:
            continue
        constant = CONSTANT.match(net)
        if constant:
            leaves[net] = f"const:{int(constant.group(1), 16)}"
            continue
        if net in new.inputs:
            leaves[net] = f"port:{net}"
            continue
        if net not in new.drivers:
            raise SystemExit(f"net {net} has no driver in the patched netlist")
        driver, pin = new.drivers[net]
        master, pins = new.instances[driver]
        if net in proved:
            leaves[net] = f"dbnet:{proved[net]}"
            continue
        if master in functions and pin in functions[master] and driver not in registers and net not in refused:
            match = routed_by_value.get(simulator.value(net))
            if match is not None:
                leaves[net] = f"match:{match}"
                continue
        if driver in registers or driver in macros:
            if driver in added:
                leaves[net] = f"new:{driver}/{pin}"
            else:
                leaves[net] = f"pin:{driver}/{pin}"
            continue
        seen.add(net)
        if driver not in in_cone:
            in_cone.add(driver)
            cone.append((driver, master))
            for input_pin, input_net in pins.items():
                if directions[master].get(re.sub(r"\[\d+\]$", "", input_pin)) != "output":
                    stack.append(input_net)
    return cone, leaves


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("netlist", help="the patched design's synthesized netlist")
    parser.add_argument("routed", help="the routed netlist of the design being changed")
    parser.add_argument("changes", help="file of changed register patterns, one a line")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--clock-pins", default="CLK", help="pins that a cone never crosses")
    parser.add_argument("--prefix", default="eco_")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    directions, functions, sequential = read_liberty(args.liberty)
    new = Netlist(args.netlist, directions)
    routed = Netlist(args.routed, directions)
    routed_names = set(re.findall(r"^\s*[A-Za-z_][A-Za-z0-9_]*\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\(",
                                  Path(args.routed).read_text(), re.M))
    routed_names = {net_name(name) for name in routed_names}

    patterns = [line.split("#")[0].strip() for line in Path(args.changes).read_text().splitlines()]
    patterns = [pattern for pattern in patterns if pattern]

    registers = {name for name, (master, _) in new.instances.items() if master in sequential}
    macros = {name for name, (master, _) in new.instances.items()
              if master not in sequential and not master.endswith(("_ASAP7_75t_L", "_ASAP7_75t_R", "_ASAP7_75t_SL"))}
    added = sorted(name for name in registers if name not in routed_names)
    changed = set()
    for pattern in patterns:
        matched = [name for name in registers if fnmatch.fnmatchcase(name, pattern)]
        if not matched:
            raise SystemExit(f"change pattern {pattern} matches no register of {args.netlist}")
        changed.update(matched)
    unlisted = [name for name in added if name not in changed]
    if unlisted:
        raise SystemExit(f"new registers not named as changed: {' '.join(unlisted[:5])}")
    for name in changed:
        if name not in added and name not in routed_names:
            raise SystemExit(f"changed register {name} is not in {args.routed}")

    # ROUTED NETS BY SIGNATURE
    generator = random.Random(1)
    seeds = {}

    # Each eighth of the patterns sets the inputs with its own probability
    # of a one, so that wide compares are also met.
    def biased_word(ands, ors, width):
        word = generator.getrandbits(width)
        for _ in range(ands):
            word &= generator.getrandbits(width)
        for _ in range(ors):
            word |= generator.getrandbits(width)
        return word

    def seed_values(key):
        if key not in seeds:
            width = PATTERNS // len(BIASES)
            value = 0
            for index, (ands, ors) in enumerate(BIASES):
                value |= biased_word(ands, ors, width) << (index * width)
            seeds[key] = value
        return seeds[key]

    new_simulator = Simulator(new, functions, sequential, seed_values)
    routed_simulator = Simulator(routed, functions, sequential, seed_values)
    routed_by_value = {}
    for net in sorted(routed.drivers):
        name, pin = routed.drivers[net]
        master = routed.instances[name][0]
        if master in sequential or name in changed:
            continue
        if master in functions and pin in functions[master]:
            routed_by_value.setdefault(routed_simulator.value(net), net)

    # CONES
    # Back from each changed register's data pins through logic, up to
    # registers, macros, ports and proved routed nets.
    clock_pins = set(args.clock_pins.split(","))
    refused = set()
    proved = {}
    for attempt in range(20):
        cone, leaves = trace_cones(new, directions, functions, registers, macros, added, changed, clock_pins,
                                   new_simulator, routed_by_value, refused, proved)
        pending = [(net, key[len("match:"):]) for net, key in leaves.items() if key.startswith("match:")]
        if not pending:
            break
        good = prove_matches(pending, (new_simulator, routed_simulator), Path(args.output).parent / "proof")
        for net, routed_net in pending:
            if (net, routed_net) in good:
                proved[net] = routed_net
            else:
                refused.add(net)
        print(f"match round {attempt}: {len(good)} of {len(pending)} matches proved")
    else:
        raise SystemExit("matches still unproved after 20 rounds")

    # TCL
    cone_names = {cell: f"{args.prefix}{index}" for index, (cell, _) in enumerate(sorted(cone))}
    net_keys = dict(leaves)

    def key(net):
        if net in net_keys:
            return net_keys[net]
        return f"net:{args.prefix}net_{net.strip('_').replace('.', '_').replace('[', '_').replace(']', '')}"

    lines = ["# generated by scripts/eco_cones.py from the patched netlist; do not edit"]
    lines.append(f"set eco_netlist {{{args.netlist}}}")
    lines.append("set eco_cells {")
    for cell, master in sorted(cone):
        pins = new.instances[cell][1]
        connections = " ".join(f"{pin} {{{key(net)}}}" for pin, net in sorted(pins.items()))
        lines.append(f"  {{{cone_names[cell]} {master} {{{connections}}}}}")
    lines.append("}")
    lines.append("set eco_registers {")
    for name in sorted(changed):
        master, pins = new.instances[name]
        state = "new" if name in added else "changed"
        connections = " ".join(f"{pin} {{{key(net)}}}" for pin, net in sorted(pins.items())
                               if pin not in clock_pins)
        clock = " ".join(pins[pin] for pin in sorted(clock_pins) if pin in pins)
        lines.append(f"  {{{{{name}}} {state} {master} {{{clock}}} {{{connections}}}}}")
    lines.append("}")
    lines.append("set eco_clock_peers {")
    for name in added:
        master, pins = new.instances[name]
        clock = [pins[pin] for pin in sorted(clock_pins) if pin in pins]
        peers = sorted(other for other in registers
                       if other not in added and other in routed_names
                       and [new.instances[other][1].get(pin) for pin in sorted(clock_pins)
                            if pin in new.instances[other][1]] == clock)
        if not peers:
            raise SystemExit(f"no register of the routed design shares the clock of {name}")
        lines.append(f"  {{{name}}} {{{' '.join('{' + peer + '}' for peer in peers)}}}")
    lines.append("}")
    Path(args.output).write_text("\n".join(lines) + "\n")

    print(f"registers changed {len(changed) - len(added)}")
    print(f"registers added   {len(added)}")
    print(f"cone cells        {len(cone)}")
    print(f"cone inputs       {len(leaves)}")
    masters = {}
    for _, master in cone:
        masters[master] = masters.get(master, 0) + 1
    for master, count in sorted(masters.items(), key=lambda item: -item[1])[:8]:
        print(f"  {master:28s} {count}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
