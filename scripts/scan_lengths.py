import argparse
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from layout_figures import LayoutError, read_def, read_lef_sizes  # noqa: E402
from scan_chains import read_modules, scan_sinks  # noqa: E402


def fail(message):
    print(f"SCAN-LENGTHS FAIL {message}")
    sys.exit(1)


def plain(name):
    return name.replace("\\", "")


# PIN PLACES
def read_def_pins(path):
    pins = {}
    statement = []
    section = False
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "PINS":
                section = True
                continue
            if not section:
                continue
            if words[:2] == ["END", "PINS"]:
                break
            statement.extend(words)
            if statement[-1] != ";":
                continue
            name = plain(statement[1])
            for index, word in enumerate(statement):
                if word in ("PLACED", "FIXED", "COVER") and statement[index + 1] == "(":
                    pins[name] = (int(statement[index + 2]), int(statement[index + 3]))
            if name not in pins:
                fail(f"{path}: pin {name} is not placed")
            statement = []
    if not pins:
        fail(f"{path}: no placed pins")
    return pins


def read_lef_pin_centres(path, master):
    centres = {}
    macro = None
    pin = None
    with open(path) as lef:
        for line in lef:
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro == master and words[:1] == ["ORIGIN"] and [float(words[1]), float(words[2])] != [0.0, 0.0]:
                fail(f"{path}: {master} has an origin other than 0 0")
            elif macro == master and words[:1] == ["PIN"]:
                pin = words[1]
            elif macro == master and pin and words[:1] == ["RECT"] and pin not in centres:
                x1, y1, x2, y2 = (float(word) for word in words[1:5])
                centres[pin] = ((x1 + x2) / 2, (y1 + y2) / 2)
            elif words[:1] == ["END"] and len(words) == 2 and words[1] == pin:
                pin = None
    if not centres:
        fail(f"{path}: no pins of {master}")
    return centres


# CHAIN ORDER
# Each chain is walked from its scan input to its scan output at this level
# only. A hardened block is one element, entered at its scan_in bit and left
# at the scan_out bit of the same chain.
def walk(module, chain):
    net = f"scan_in[{chain}]"
    elements = [("port", net, None)]
    inverted = False
    while True:
        found = scan_sinks(module, net, inverted, set())
        if len(found) != 1:
            names = ", ".join(f"{kind} {name}" for kind, name, _, _ in found) or "nothing"
            fail(f"{module.name} chain {chain}: net {net} reaches {names}")
        kind, name, detail, inverted = found[0]
        if kind == "port":
            if name != f"scan_out[{chain}]":
                fail(f"{module.name} chain {chain} ends at {name}")
            elements.append(("port", name, None))
            return elements
        if kind == "flop":
            elements.append(("flop", name, None))
            inverted = not inverted
            net = module.outputs[(name, "QN")]
        else:
            cell, index = detail
            elements.append(("block", name, (cell, index)))
            net = module.outputs[(name, "scan_out", index)]
        if len(elements) > 1000000:
            fail(f"{module.name} chain {chain} does not end")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True,
                        help="NAME=NETLIST:DEF:MODULE:CHAINS, blocks before the levels that use them")
    parser.add_argument("--lef", action="append", required=True, help="LEF with the cell and block sizes and pins")
    parser.add_argument("--output", required=True)
    parser.add_argument("--json", required=True)
    options = parser.parse_args()

    try:
        sizes = read_lef_sizes(options.lef)
    except (LayoutError, OSError) as error:
        fail(str(error))

    block_flops = {}
    port_widths = {}
    lines = [f"{'level':<7}{'chain':>6}{'flops':>8}{'links':>8}{'length mm':>11}{'longest um':>12}  longest link"]
    result = {}
    for level in options.level:
        name, _, spec = level.partition("=")
        fields = spec.split(":")
        if len(fields) != 4:
            fail(f"cannot read level {level}, NAME=NETLIST:DEF:MODULE:CHAINS expected")
        netlist, def_path, module_name, chains = fields
        for path in (netlist, def_path):
            if not Path(path).is_file():
                fail(f"{name}: {path} is missing")
        modules = read_modules([netlist])
        if module_name not in modules:
            fail(f"{name}: no module {module_name} in {netlist}")
        module = modules[module_name]
        module.connect(port_widths)

        try:
            layout = read_def(def_path)
        except LayoutError as error:
            fail(str(error))
        scale = layout["units"]
        places = {}
        for component in layout["components"]:
            if component["master"] not in sizes:
                continue
            width, height = sizes[component["master"]]
            if component["orient"] not in ("N", "S", "FN", "FS"):
                width, height = height, width
            places[component["name"]] = (component["x"] / scale, component["y"] / scale,
                                         component["x"] / scale + width / 2, component["y"] / scale + height / 2,
                                         component["master"], component["orient"])
        pins = {pin: (x / scale, y / scale) for pin, (x, y) in read_def_pins(def_path).items()}
        block_pins = {}

        def place(element, side):
            kind, element_name, detail = element
            if kind == "port":
                if element_name not in pins:
                    fail(f"{name}: port {element_name} is not in {def_path}")
                return pins[element_name]
            instance = plain(element_name)
            if instance not in places:
                fail(f"{name}: {instance} of the netlist is not placed in {def_path}")
            x, y, centre_x, centre_y, master, orient = places[instance]
            if kind == "flop":
                return centre_x, centre_y
            if orient != "N":
                fail(f"{name}: block {instance} is placed {orient}, only N is read")
            if master not in block_pins:
                lefs = [path for path in options.lef if f"MACRO {master}" in Path(path).read_text()]
                if not lefs:
                    fail(f"{name}: no LEF with the pins of {master}")
                block_pins[master] = read_lef_pin_centres(lefs[0], master)
            pin = f"{side}[{detail[1]}]"
            if pin not in block_pins[master]:
                fail(f"{name}: {master} has no pin {pin}")
            offset_x, offset_y = block_pins[master][pin]
            return x + offset_x, y + offset_y

        level_result = {}
        for chain in range(int(chains)):
            elements = walk(module, chain)
            flops = 0
            links = []
            for source, sink in zip(elements, elements[1:]):
                start = place(source, "scan_out")
                end = place(sink, "scan_in")
                links.append((abs(start[0] - end[0]) + abs(start[1] - end[1]), plain(source[1]), plain(sink[1])))
            for kind, element_name, detail in elements:
                if kind == "flop":
                    flops += 1
                elif kind == "block":
                    if detail not in block_flops:
                        fail(f"{name}: chain {detail[1]} of {detail[0]} was not measured first")
                    flops += block_flops[detail]
            block_flops[(module_name, chain)] = flops
            total = sum(link[0] for link in links)
            longest = max(links)
            level_result[chain] = {"flops": flops, "links": len(links), "length_mm": total / 1000,
                                   "longest_um": longest[0], "longest_link": [longest[1], longest[2]]}
            lines.append(f"{name:<7}{chain:>6}{flops:>8}{len(links):>8}{total / 1000:>11.3f}{longest[0]:>12.1f}"
                         f"  {longest[1]} to {longest[2]}")
        result[name] = level_result
        for port, (high, low) in module.widths.items():
            port_widths[(module_name, port)] = (high, low)

    lines.append("links from cell centre to cell centre, block pin or port; block chains counted at their own level")
    text = "\n".join(lines) + "\n"
    Path(options.output).parent.mkdir(parents=True, exist_ok=True)
    Path(options.output).write_text(text)
    Path(options.json).write_text(json.dumps(result, indent=2) + "\n")
    print(text, end="")
    print("SCAN-LENGTHS PASS")


if __name__ == "__main__":
    main()
