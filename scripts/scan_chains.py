import argparse
import re
import sys
from pathlib import Path

MODULE = re.compile(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", re.S)
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][A-Za-z0-9_$]*)"
INSTANCE = re.compile(r"^\s*(" + IDENTIFIER + r")\s+(" + IDENTIFIER + r")\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(" + IDENTIFIER + r")\s*\(")
ASSIGN = re.compile(r"^\s*assign\s+(.+?)\s*=\s*(.+?)\s*;", re.M)
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(" + IDENTIFIER + r")\s*;", re.M)
KEYWORDS = {"input", "output", "inout", "wire", "assign", "module", "endmodule", "reg"}


def net_name(text):
    text = text.strip()
    if text.startswith("\\"):
        return text.split()[0]
    return re.sub(r"\s+", "", text)


def matching_paren(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "(":
            depth += 1
        elif text[index] == ")":
            depth -= 1
            if depth == 0:
                return index
    raise ValueError("unbalanced parentheses")


def expand(expression, widths):
    expression = expression.strip()
    if expression.startswith("{"):
        bits = []
        for part in expression[1:-1].split(","):
            bits.extend(expand(part, widths))
        return bits
    name = net_name(expression)
    if name in widths:
        high, low = widths[name]
        return [f"{name}[{bit}]" for bit in range(high, low - 1, -1)]
    return [name]


# NETLIST
class Module:
    def __init__(self, name, body):
        self.name = name
        self.widths = {}
        self.directions = {}
        for direction, high, low, port in DECLARATION.findall(body):
            if high:
                self.widths[net_name(port)] = (int(high), int(low))
            if direction != "wire":
                self.directions[net_name(port)] = direction
        self.instances = []
        self.sinks = {}
        for match in INSTANCE.finditer(body):
            cell, instance = match.group(1), net_name(match.group(2))
            if cell in KEYWORDS:
                continue
            pins = {}
            text = match.group(3)
            for connection in CONNECTION.finditer(text):
                close = matching_paren(text, connection.end() - 1)
                pins[connection.group(1)] = text[connection.end():close]
            self.instances.append((cell, instance, pins))
        self.aliases = {}
        for left, right in ASSIGN.findall(body):
            for target, source in zip(expand(left, self.widths), expand(right, self.widths)):
                self.aliases.setdefault(source, []).append(target)

    def connect(self, port_widths):
        self.sinks = {}
        self.outputs = {}
        for cell, instance, pins in self.instances:
            for pin, expression in pins.items():
                if expression.strip() == "":
                    continue
                bits = expand(expression, self.widths)
                width = port_widths.get((cell, pin))
                for position, bit in enumerate(bits):
                    index = width[0] - position if width and len(bits) > 1 else None
                    self.sinks.setdefault(bit, []).append((cell, instance, pin, index))
                    if len(bits) == 1:
                        self.outputs[(instance, pin)] = bit
                    else:
                        self.outputs[(instance, pin, index)] = bit


def read_modules(paths):
    modules = {}
    for path in paths:
        text = re.sub(r"//[^\n]*", "", Path(path).read_text())
        for match in MODULE.finditer(text):
            modules[match.group(1)] = Module(match.group(1), match.group(3))
    return modules


# CHAIN TRACING
def scan_sinks(module, net, inverted, seen):
    found = []
    if net in seen:
        return found
    seen.add(net)
    if module.directions.get(net.split("[")[0]) == "output" and net.startswith("scan_out"):
        found.append(("port", net, None, inverted))
    for alias in module.aliases.get(net, []):
        found.extend(scan_sinks(module, alias, inverted, seen))
    for cell, instance, pin, index in module.sinks.get(net, []):
        if cell.startswith(("BUF", "HB")) and pin == "A":
            found.extend(scan_sinks(module, module.outputs[(instance, "Y")], inverted, seen))
        elif cell.startswith(("INV", "CKINV")) and pin == "A":
            found.extend(scan_sinks(module, module.outputs[(instance, "Y")], not inverted, seen))
        elif cell.startswith("SDF") and pin == "SI":
            found.append(("flop", instance, cell, inverted))
        elif pin == "scan_in" and index is not None:
            found.append(("block", instance, (cell, index), inverted))
    return found


def trace(module, chain, blocks):
    net = f"scan_in[{chain}]"
    inverted = False
    flops = []
    path = []
    while True:
        found = scan_sinks(module, net, inverted, set())
        if len(found) != 1:
            names = ", ".join(f"{kind} {name}" for kind, name, _, _ in found) or "nothing"
            raise ValueError(f"{module.name} chain {chain}: net {net} reaches {names}")
        kind, name, detail, inverted = found[0]
        if kind == "port":
            if name != f"scan_out[{chain}]":
                raise ValueError(f"{module.name} chain {chain} ends at {name}")
            return flops, inverted, path
        if kind == "flop":
            flops.append((name, inverted))
            inverted = not inverted
            net = module.outputs[(name, "QN")]
        else:
            cell, index = detail
            block_flops, block_inverted = blocks[(cell, index)]
            flops.extend((f"{name}/{flop}", inverted != parity) for flop, parity in block_flops)
            inverted = inverted != block_inverted
            path.append(f"{name}:{index}")
            net = module.outputs[(name, "scan_out", index)]


# PARKING
# The last bits shifted into a chain leave flop j holding the bit shifted in
# at cycle length-1-j, inverted once for each inversion ahead of its scan
# input. Every register is parked at 0 but those named by --park-high.
def park_bits(flops, park_high):
    bits = [0] * len(flops)
    for position, (name, parity) in enumerate(flops):
        value = 1 if park_high and re.match(park_high, name) else 0
        bits[len(flops) - 1 - position] = value ^ int(parity)
    return bits


def hex_literal(bits):
    value = sum(bit << cycle for cycle, bit in enumerate(bits))
    return f"{len(bits)}'h{value:x}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--block", action="append", default=[], help="NETLIST:MODULE:CHAINS of a hardened block")
    parser.add_argument("--top", required=True, help="NETLIST:MODULE:CHAINS")
    parser.add_argument("--park-high", help="registers of the top parked at 1 before functional mode")
    parser.add_argument("--include", required=True, help="SystemVerilog include with the chain table")
    options = parser.parse_args()

    blocks = {}
    port_widths = {}
    for spec in options.block + [options.top]:
        path, name, chains = spec.split(":")
        modules = read_modules([path])
        if name not in modules:
            sys.exit(f"scan_chains: no module {name} in {path}")
        module = modules[name]
        module.connect(port_widths)
        rows = []
        for chain in range(int(chains)):
            try:
                flops, inverted, path_taken = trace(module, chain, blocks)
            except (ValueError, KeyError) as error:
                sys.exit(f"scan_chains: {error}")
            blocks[(name, chain)] = (flops, inverted)
            rows.append((flops, inverted))
            through = f" through {' '.join(path_taken)}" if path_taken else ""
            print(f"{name} chain {chain}: {len(flops)} flops, {'inverting' if inverted else 'not inverting'}{through}")
        for port, (high, low) in module.widths.items():
            port_widths[(name, port)] = (high, low)

    parked = [park_bits(flops, options.park_high) for flops, _ in rows]
    high = sum(1 for flops, _ in rows for flop, _ in flops if options.park_high and re.match(options.park_high, flop))
    print(f"{name}: {high} registers parked at 1")
    longest = max(len(flops) for flops, _ in rows)
    lengths = ", ".join(str(len(flops)) for flops, _ in rows)
    inversions = "".join("1" if inverted else "0" for _, inverted in reversed(rows))
    park = ",\n  ".join(hex_literal(bits + [0] * (longest - len(bits))) for bits in parked)
    Path(options.include).write_text(
        f"localparam int CHAINS = {len(rows)};\n"
        f"localparam int LONGEST_CHAIN = {longest};\n"
        f"localparam int CHAIN_LENGTH [CHAINS] = '{{{lengths}}};\n"
        f"localparam logic [CHAINS-1:0] CHAIN_INVERTS = {len(rows)}'b{inversions};\n"
        f"localparam logic [LONGEST_CHAIN-1:0] CHAIN_PARK [CHAINS] = '{{\n  {park}}};\n")


if __name__ == "__main__":
    main()
