import argparse
import gzip
import re
import sys
from pathlib import Path

CELL_NAME = re.compile(r"^\s+([A-Za-z][A-Za-z0-9_]*_ASAP7_75t_[A-Z]+)\s+\S+\s*\(", re.M)
TOKEN = re.compile(r"\s*(!|\*|&|\+|\||\^|\(|\)|[A-Za-z_][A-Za-z0-9_]*|[01])")


def open_text(path):
    if path.suffix == ".gz":
        return gzip.open(path, "rt")
    return open(path)


def cells_used(netlists):
    names = set()
    for netlist in netlists:
        names.update(CELL_NAME.findall(Path(netlist).read_text()))
    return names


# LIBERTY GROUPS
def group_body(text, start):
    depth = 0
    for index in range(start, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[start + 1:index]
    raise ValueError("unbalanced braces")


def subgroups(body, kind):
    found = []
    for match in re.finditer(r"\b" + kind + r"\s*\(([^)]*)\)\s*\{", body):
        found.append((match.group(1).strip(), group_body(body, match.end() - 1)))
    return found


def attribute(body, name):
    match = re.search(r"\b" + name + r"\s*:\s*\"?([^\";]*)\"?\s*;", body)
    return match.group(1).strip() if match else None


def cell_groups(liberty_files, wanted):
    groups = {}
    for path in liberty_files:
        with open_text(path) as handle:
            text = handle.read()
        for match in re.finditer(r"\bcell\s*\(\s*([A-Za-z0-9_]+)\s*\)\s*\{", text):
            if match.group(1) in wanted and match.group(1) not in groups:
                groups[match.group(1)] = group_body(text, match.end() - 1)
    return groups


# EXPRESSIONS
def expression(liberty):
    position = 0
    parts = []
    while position < len(liberty):
        match = TOKEN.match(liberty, position)
        if not match:
            raise ValueError(f"cannot read function {liberty!r}")
        token = match.group(1)
        parts.append({"!": "~", "*": "&", "+": "|"}.get(token, token))
        if token in "01":
            parts[-1] = "1'b" + token
        position = match.end()
        if liberty[position:].strip() == "":
            break
    return " ".join(parts).replace("~ ", "~")


def async_edge(liberty):
    match = re.fullmatch(r"\s*(!?)\s*([A-Za-z_][A-Za-z0-9_]*)\s*", liberty)
    if not match:
        raise ValueError(f"asynchronous control {liberty!r} is not a single pin")
    return ("negedge " if match.group(1) else "posedge ") + match.group(2)


# MODULES
def module_text(name, body):
    pins = subgroups(body, "pin")
    inputs = [pin for pin, pin_body in pins if attribute(pin_body, "direction") == "input"]
    outputs = [(pin, attribute(pin_body, "function")) for pin, pin_body in pins
               if attribute(pin_body, "direction") == "output"]
    if not outputs or any(function is None for _, function in outputs):
        raise ValueError(f"{name}: an output has no function")

    lines = [f"module {name} ("]
    ports = [f"  input  logic {pin}" for pin in inputs] + [f"  output logic {pin}" for pin, _ in outputs]
    lines.append(",\n".join(ports))
    lines.append(");")

    flops = subgroups(body, "ff")
    if len(flops) > 1 or subgroups(body, "latch") or subgroups(body, "statetable"):
        raise ValueError(f"{name}: sequential form not modelled")
    if flops:
        state, inverse = [word.strip() for word in flops[0][0].split(",")]
        flop = flops[0][1]
        clock = attribute(flop, "clocked_on")
        next_state = attribute(flop, "next_state")
        clear = attribute(flop, "clear")
        preset = attribute(flop, "preset")
        events = [f"posedge {clock}"] + [async_edge(control) for control in (clear, preset) if control]
        lines.append(f"  logic {state};")
        lines.append(f"  logic {inverse};")
        lines.append(f"  always @({' or '.join(events)}) begin")
        if clear and preset:
            lines.append(f"    if (({expression(clear)}) && ({expression(preset)}))")
            lines.append(f"      {state} <= 1'bx;")
            lines.append(f"    else if ({expression(clear)})")
        elif clear:
            lines.append(f"    if ({expression(clear)})")
        if clear:
            lines.append(f"      {state} <= 1'b0;")
        if preset:
            lines.append(f"    {'else if' if clear else 'if'} ({expression(preset)})")
            lines.append(f"      {state} <= 1'b1;")
        lines.append(f"    {'else ' if clear or preset else ''}{state} <= {expression(next_state)};")
        lines.append("  end")
        lines.append(f"  assign {inverse} = ~{state};")
    for pin, function in outputs:
        lines.append(f"  assign {pin} = {expression(function)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--skip", action="append", default=[], help="cells with a model of their own")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    wanted = cells_used(options.netlist) - set(options.skip)
    groups = cell_groups([Path(path) for path in options.liberty], wanted)
    missing = sorted(wanted - set(groups))
    if missing:
        sys.exit(f"cell_models: no Liberty cell for {' '.join(missing)}")

    modules = [module_text(name, groups[name]) for name in sorted(wanted)]
    Path(options.output).write_text("`timescale 1ns / 1ps\n\n" + "\n".join(modules))
    print(f"cell_models: {len(modules)} cells written to {options.output}")


if __name__ == "__main__":
    main()
