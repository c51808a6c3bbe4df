#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

KINDS = ("nand2", "nor2", "inv", "ao21", "oa21", "xor2", "buf", "dff")
TIE_KIND = "tie"
TIE_MASTER = "TIELOx1_ASAP7_75t_R"
CLOCK_PIN = "CLK"
SPARE_NAME = re.compile(r"^spare_(i\d+)_(?:(tie)|([a-z0-9]+)_(\d+))$")
# The flavour of each kind is the mix's: RVT, apart from the XOR.
FLAVOURED = re.compile(r"_ASAP7_75t_(R|L|SL)$")
STANDARD = re.compile(r"_ASAP7_75t_(R|L|SL)$")
PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
SCAN_FLOP = re.compile(r"^SDF")
SCAN_PINS = ("SI", "SE")
SCAN_PORT = re.compile(r"^scan_")
ROTATED = ("E", "W", "FE", "FW")
SUPPLY_USES = ("POWER", "GROUND")
INDEX = re.compile(r"\[\d+\]")
CLOCK_CHAIN = re.compile(r"^(BUF|INV|CKINV|HB)")
PLACED = ("PLACED", "FIXED", "COVER")

# The place stage writes the database's orientation names, the DEF its own.
ORIENTATIONS = {"R0": "N", "R90": "W", "R180": "S", "R270": "E", "MY": "FN", "MYR90": "FE", "MX": "FS", "MXR90": "FW"}

# Area limit of the spares
SPARE_AREA_MAX_PCT = 2.0


class ParseError(Exception):
    pass


def tie_net(island):
    return f"spare_{island}_low"


def spare_name(name):
    """Island and kind of a spare cell's name, or None."""
    match = SPARE_NAME.match(name)
    if not match:
        return None
    return match.group(1), match.group(2) or match.group(3)


# LEF
def read_lef(paths):
    cells = {}
    for path in paths:
        if not Path(path).is_file():
            raise ParseError(f"LEF {path} is missing")
        master = None
        pin = None
        with open(path) as lef:
            for line in lef:
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                if words[0] == "MACRO" and len(words) >= 2:
                    master = words[1]
                    cells[master] = {"size": None, "pins": {}}
                elif master is None:
                    continue
                elif words[0] == "PIN" and len(words) >= 2:
                    pin = words[1]
                    cells[master]["pins"][pin] = {"direction": None, "use": "SIGNAL"}
                elif pin and words[0] == "DIRECTION":
                    cells[master]["pins"][pin]["direction"] = words[1]
                elif pin and words[0] == "USE":
                    cells[master]["pins"][pin]["use"] = words[1]
                elif pin and words[0] == "END" and words[1:2] == [pin]:
                    pin = None
                elif pin is None and words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                    cells[master]["size"] = (float(words[1]), float(words[3]))
                elif pin is None and words[0] == "END" and words[1:2] == [master]:
                    master = None
    if not cells:
        raise ParseError("no MACRO in the LEF files")
    return cells


def signal_pins(cells, master):
    return {pin: entry["direction"] for pin, entry in cells[master]["pins"].items()
            if entry["use"] not in SUPPLY_USES}


# DEF
def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    if not Path(path).is_file():
        raise ParseError(f"DEF {path} is missing")
    layout = {"units": None, "components": {}, "ports": {}, "nets": {}}
    declared = {}
    section = None
    statement = []
    net = None
    wiring = False
    finished = False
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS" and len(words) >= 4:
                    layout["units"] = int(words[3])
                elif words[0] in ("COMPONENTS", "PINS", "NETS"):
                    section = words[0]
                    declared[section] = int(words[1])
                elif words[0] == "END" and words[1:2] == ["DESIGN"]:
                    finished = True
                continue
            if words[0] == "END" and words[1:2] == [section]:
                if statement or net is not None:
                    raise ParseError(f"{path}:{number}: {section} ends inside a statement")
                section = None
                continue

            # Only the connections of a net are kept, so its wiring is skipped
            # line by line up to the closing semicolon.
            if section == "NETS":
                if net is None:
                    if words[0] != "-" or len(words) < 2:
                        raise ParseError(f"{path}:{number}: cannot read net statement {line.strip()}")
                    net = unescape(words[1])
                    if net in layout["nets"]:
                        raise ParseError(f"{path}:{number}: net {net} is defined twice")
                    layout["nets"][net] = []
                    wiring = False
                    words = words[2:]
                index = 0
                while index < len(words) and not wiring:
                    word = words[index]
                    if word == "(":
                        close = index + 3
                        if close >= len(words) or words[close] != ")":
                            raise ParseError(f"{path}:{number}: cannot read a connection of net {net}")
                        owner, pin = words[index + 1], words[index + 2]
                        if owner == "PIN":
                            layout["nets"][net].append((None, unescape(pin)))
                        else:
                            layout["nets"][net].append((unescape(owner), pin))
                        index = close + 1
                    elif word in ("+", ";"):
                        wiring = True
                    else:
                        raise ParseError(f"{path}:{number}: unexpected {word} in the connections of net {net}")
                if line.rstrip().endswith(";"):
                    net = None
                continue

            statement.extend(words)
            if statement[-1] != ";":
                continue
            if section == "COMPONENTS":
                parse_component(path, statement, layout)
            else:
                parse_port(path, statement, layout)
            statement = []
    if section is not None or not finished:
        raise ParseError(f"{path}: ends before END DESIGN")
    if layout["units"] is None:
        raise ParseError(f"{path}: no UNITS")
    for section, key in (("COMPONENTS", "components"), ("PINS", "ports"), ("NETS", "nets")):
        if section not in declared:
            raise ParseError(f"{path}: no {section} section")
        if len(layout[key]) != declared[section]:
            raise ParseError(f"{path}: {len(layout[key])} {section.lower()} of {declared[section]} declared")
    return layout


def parse_component(path, words, layout):
    if words[0] != "-" or len(words) < 3:
        raise ParseError(f"{path}: cannot read component {' '.join(words[:6])}")
    name, master = unescape(words[1]), words[2]
    place = None
    for index, word in enumerate(words[:-5]):
        if word in PLACED and words[index + 1] == "(" and words[index + 4] == ")":
            place = (word, int(words[index + 2]), int(words[index + 3]), words[index + 5])
    if place is None:
        raise ParseError(f"{path}: component {name} is not placed")
    if name in layout["components"]:
        raise ParseError(f"{path}: component {name} is defined twice")
    layout["components"][name] = {"master": master, "status": place[0], "x": place[1], "y": place[2],
                                  "orient": place[3]}


def parse_port(path, words, layout):
    if words[0] != "-" or len(words) < 2:
        raise ParseError(f"{path}: cannot read pin {' '.join(words[:6])}")
    direction = None
    for index, word in enumerate(words[:-1]):
        if word == "DIRECTION":
            direction = words[index + 1]
    layout["ports"][unescape(words[1])] = direction


def pin_nets(layout):
    nets = defaultdict(dict)
    for net, connections in layout["nets"].items():
        for owner, pin in connections:
            if owner is not None:
                nets[owner][pin] = net
    return nets


def centre(component, cells, units):
    width, height = cells[component["master"]]["size"]
    if component["orient"] in ROTATED:
        width, height = height, width
    return component["x"] / units + width / 2, component["y"] / units + height / 2


def area(master, cells):
    if master not in cells or cells[master]["size"] is None:
        raise ParseError(f"no LEF size for master {master}")
    width, height = cells[master]["size"]
    return width * height


def micron(value, units):
    places = len(str(units)) - 1 if str(units).rstrip("0") == "1" else 6
    return f"{value / units:.{places}f}"


# INPUTS OF THE CHECK
def read_mix(text):
    words = text.split()
    if not words:
        raise ParseError("no spare mix given, spare_mix is missing from the settings")
    if len(words) % 3:
        raise ParseError(f"spare mix '{text}' is not a list of kind, master and count")
    mix = {}
    for kind, master, count in zip(words[0::3], words[1::3], words[2::3]):
        if kind not in KINDS:
            raise ParseError(f"spare mix names unknown kind {kind}")
        if kind in mix:
            raise ParseError(f"spare mix names kind {kind} twice")
        if not FLAVOURED.search(master) or (kind == "dff" and SCAN_FLOP.match(master)):
            raise ParseError(f"spare mix gives {kind} the master {master}, which is not a non-scan standard cell")
        if not count.isdigit() or int(count) < 1:
            raise ParseError(f"spare mix gives {kind} the count {count}")
        mix[kind] = (master, int(count))
    return mix


def read_spare_list(path):
    if not Path(path).is_file():
        raise ParseError(f"spare list {path} is missing")
    rows = {}
    with open(path) as source:
        for number, line in enumerate(source, 1):
            words = line.split()
            if not words or words[0].startswith("#"):
                continue
            if len(words) != 8:
                raise ParseError(f"{path}:{number}: {len(words)} columns where 8 are expected")
            name, kind, master, island, x, y, orient, net = words
            try:
                x, y = float(x), float(y)
            except ValueError:
                raise ParseError(f"{path}:{number}: cannot read the location {words[4]} {words[5]}")
            if name in rows:
                raise ParseError(f"{path}:{number}: {name} is listed twice")
            orient = ORIENTATIONS.get(orient, orient)
            if orient not in ORIENTATIONS.values():
                raise ParseError(f"{path}:{number}: orientation {words[6]} is not known")
            rows[name] = {"kind": kind, "master": master, "island": island, "x": x, "y": y,
                          "orient": orient, "net": net}
    if not rows:
        raise ParseError(f"{path}: no spare cells listed")
    return rows


def read_reach(text):
    try:
        value = float(text)
    except ValueError:
        raise ParseError(f"reach bound '{text}' is not a number, spare_reach_max is missing from the settings")
    if value <= 0:
        raise ParseError(f"reach bound {value} um is not positive")
    return value


# INTACT
def check_intact(layout, cells, listed, mix):
    faults = []
    units = layout["units"]
    components = layout["components"]
    nets = pin_nets(layout)

    spares = {name: spare_name(name) for name in components if name.startswith("spare_")}
    for name, parsed in sorted(spares.items()):
        if parsed is None:
            faults.append(f"{name}: name does not follow spare_<island>_<kind>_<n> or spare_<island>_tie")
        elif parsed[1] != TIE_KIND and parsed[1] not in mix:
            faults.append(f"{name}: kind {parsed[1]} is not in the mix")
        if name not in listed:
            faults.append(f"{name}: in the DEF but not in the spare list")
    spares = {name: parsed for name, parsed in spares.items() if parsed and (parsed[1] == TIE_KIND or parsed[1] in mix)}

    # List against layout
    for name, row in sorted(listed.items()):
        parsed = spare_name(name)
        if parsed is None:
            faults.append(f"{name}: listed name does not follow the spare naming")
            continue
        island, kind = parsed
        if (row["island"], row["kind"]) != (island, kind):
            faults.append(f"{name}: listed as island {row['island']} kind {row['kind']}, its name says {island} {kind}")
        if row["net"] != tie_net(island):
            faults.append(f"{name}: listed on net {row['net']}, not {tie_net(island)}")
        component = components.get(name)
        if component is None:
            faults.append(f"{name}: listed but not in the DEF")
            continue
        if component["master"] != row["master"]:
            faults.append(f"{name}: master {component['master']} in the DEF, {row['master']} in the list")
        if abs(component["x"] - row["x"] * units) > 0.5 or abs(component["y"] - row["y"] * units) > 0.5:
            faults.append(f"{name}: at ({micron(component['x'], units)}, {micron(component['y'], units)}) um, "
                          f"listed at ({row['x']:.3f}, {row['y']:.3f})")
        if component["orient"] != row["orient"]:
            faults.append(f"{name}: orientation {component['orient']}, listed {row['orient']}")

    # Masters and the mix of each island
    islands = defaultdict(Counter)
    for name, (island, kind) in spares.items():
        master = components[name]["master"]
        islands[island][(kind, master)] += 1
        if master not in cells:
            faults.append(f"{name}: master {master} has no LEF")
        elif SCAN_FLOP.match(master):
            faults.append(f"{name}: master {master} is a scan flop")
    expected = Counter({(kind, master): count for kind, (master, count) in mix.items()})
    expected[(TIE_KIND, TIE_MASTER)] = 1
    for island, found in sorted(islands.items()):
        if found != expected:
            missing = expected - found
            extra = found - expected
            faults.append(f"island {island}: mix differs, "
                          + ", ".join([f"missing {count} {kind} {master}" for (kind, master), count in sorted(missing.items())]
                                      + [f"extra {count} {kind} {master}" for (kind, master), count in sorted(extra.items())]))
    listed_islands = {row["island"] for row in listed.values()}
    for island in sorted(listed_islands - set(islands)):
        faults.append(f"island {island}: listed but has no cell in the DEF")

    # Scan nets
    scan_nets = set()
    for net, connections in layout["nets"].items():
        for owner, pin in connections:
            if owner is None and SCAN_PORT.match(pin):
                scan_nets.add(net)
            elif owner is not None and pin in SCAN_PINS and owner in components \
                    and SCAN_FLOP.match(components[owner]["master"]):
                scan_nets.add(net)

    # Pins of every spare
    tie_nets = {tie_net(island) for island in islands}
    for name, (island, kind) in sorted(spares.items()):
        master = components[name]["master"]
        if master not in cells:
            continue
        pins = signal_pins(cells, master)
        for pin, direction in sorted(pins.items()):
            net = nets[name].get(pin)
            if net in scan_nets:
                faults.append(f"{name}/{pin}: on scan net {net}")
            if kind == TIE_KIND:
                if direction == "OUTPUT" and net != tie_net(island):
                    faults.append(f"{name}/{pin}: drives {net or 'no net'}, not {tie_net(island)}")
                elif direction != "OUTPUT":
                    faults.append(f"{name}/{pin}: tie cell pin of direction {direction}")
            elif direction == "INPUT" and kind == "dff" and pin == CLOCK_PIN:
                if net is None:
                    faults.append(f"{name}/{pin}: has no clock net")
                elif net in tie_nets:
                    faults.append(f"{name}/{pin}: on tie net {net}")
            elif direction == "INPUT":
                if net != tie_net(island):
                    faults.append(f"{name}/{pin}: on {net or 'no net'}, not {tie_net(island)}")
            elif direction == "OUTPUT":
                if net is not None and len(layout["nets"][net]) > 1:
                    faults.append(f"{name}/{pin}: drives net {net}, which has {len(layout['nets'][net]) - 1} other pins")
            else:
                faults.append(f"{name}/{pin}: pin direction {direction} is not expected on a spare")
        for pin, net in sorted(nets[name].items()):
            if pin not in pins:
                faults.append(f"{name}/{pin}: on net {net} but not a signal pin of {master}")

    # Each tie net has its own tie cell as its one driver and feeds only
    # the inputs of its own island.
    for island in sorted(islands):
        net = tie_net(island)
        if net not in layout["nets"]:
            faults.append(f"island {island}: no net {net}")
            continue
        drivers = []
        for owner, pin in layout["nets"][net]:
            parsed = spares.get(owner)
            if owner is None:
                faults.append(f"{net}: connects to port {pin}")
            elif parsed is None or parsed[0] != island:
                faults.append(f"{net}: connects to {owner}/{pin}, which is not a spare of island {island}")
            elif parsed[1] == TIE_KIND:
                drivers.append(f"{owner}/{pin}")
            elif parsed[1] == "dff" and pin == CLOCK_PIN:
                faults.append(f"{net}: connects to clock pin {owner}/{pin}")
        if len(drivers) != 1:
            faults.append(f"{net}: driven by {', '.join(drivers) or 'nothing'}, not by spare_{island}_tie alone")

    # Clock nets of the spare flops
    # Pins of macros, which have no LEF here, are not counted as drivers.
    for name, (island, kind) in sorted(spares.items()):
        if kind != "dff":
            continue
        net = nets[name].get(CLOCK_PIN)
        if net is None or net in tie_nets:
            continue
        drivers = []
        for owner, pin in layout["nets"][net]:
            if owner is None:
                if layout["ports"].get(pin) == "INPUT":
                    drivers.append(f"port {pin}")
                continue
            master = components.get(owner, {}).get("master")
            if master in cells and cells[master]["pins"].get(pin, {}).get("direction") == "OUTPUT":
                drivers.append(f"{owner}/{pin}")
        if len(drivers) != 1:
            faults.append(f"{name}/{CLOCK_PIN}: clock net {net} has {len(drivers)} drivers ({', '.join(drivers)})")

    return faults, spares, islands


# CLOCK SOURCES
# Each spare flop's clock is traced up through buffers and inverters to the
# clock gate, port or other cell that drives its branch. A flop behind the
# write gate of one register clocks only when that register is written, so
# only the root gate and the clock ports are accepted.
def check_clocks(layout, cells, spares, root_gates):
    components = layout["components"]
    nets = pin_nets(layout)
    drivers = {}
    for net, connections in layout["nets"].items():
        for owner, pin in connections:
            if owner is None:
                if layout["ports"].get(pin) == "INPUT":
                    drivers[net] = (None, pin)
                continue
            master = components.get(owner, {}).get("master")
            if master in cells and cells[master]["pins"].get(pin, {}).get("direction") == "OUTPUT":
                drivers[net] = (owner, pin)

    sources = Counter()
    faults = []
    for name, (island, kind) in sorted(spares.items()):
        if kind != "dff":
            continue
        net = nets[name].get(CLOCK_PIN)
        source = "no clock net"
        instance = None
        accepted = False
        for _ in range(100):
            if net is None:
                break
            if net not in drivers:
                source = f"undriven net {net}"
                break
            owner, pin = drivers[net]
            if owner is None:
                source = f"port {pin}"
                accepted = True
                break
            master = components[owner]["master"]
            inputs = [pin for pin, direction in signal_pins(cells, master).items() if direction == "INPUT"]
            if not CLOCK_CHAIN.match(master) or len(inputs) != 1:
                kind_of = "gate" if master.startswith("ICG") else master
                source = f"{kind_of} {INDEX.sub('[*]', owner)}"
                instance = owner
                accepted = owner in root_gates
                break
            net = nets[owner].get(inputs[0])
        sources[source] += 1
        if not accepted:
            faults.append(f"{name}/{CLOCK_PIN}: clocked behind {instance or source}, not the root gate or a clock port")
    return faults, sources


# REACH
def check_reach(layout, cells, spares, mix, reach_max):
    faults = []
    lines = []
    units = layout["units"]
    logic = []
    for name, component in layout["components"].items():
        master = component["master"]
        if name in spares or name.startswith("spare_") or not STANDARD.search(master) or PHYSICAL.match(master):
            continue
        if master not in cells or cells[master]["size"] is None:
            raise ParseError(f"no LEF size for master {master} of {name}")
        logic.append((name, *centre(component, cells, units)))
    if not logic:
        raise ParseError("no logic cells in the DEF")

    for kind in mix:
        points = sorted({centre(layout["components"][name], cells, units)
                         for name, parsed in spares.items() if parsed[1] == kind})
        if not points:
            faults.append(f"no spare {kind} in the DEF")
            lines.append(f"reach {kind:<6} no spare of this kind")
            continue
        worst = (-1.0, None)
        for name, x, y in logic:
            distance = min(abs(x - px) + abs(y - py) for px, py in points)
            if distance > worst[0]:
                worst = (distance, name)
        lines.append(f"reach {kind:<6} {worst[0]:8.3f} um from {worst[1]} to its nearest of {len(points)} spares")
        if worst[0] > reach_max:
            faults.append(f"{kind} is {worst[0]:.3f} um from {worst[1]}, over {reach_max:.3f} um")
    return faults, lines, len(logic)


# BUDGET
def check_budget(layout, cells, spares):
    spare_area = 0.0
    logic_area = 0.0
    for name, component in layout["components"].items():
        master = component["master"]
        if not STANDARD.search(master) or PHYSICAL.match(master):
            continue
        if name.startswith("spare_"):
            spare_area += area(master, cells)
        else:
            logic_area += area(master, cells)
    if logic_area == 0:
        raise ParseError("no logic cell area in the DEF")
    return spare_area, logic_area, 100.0 * spare_area / logic_area


def show(faults, heading):
    if not faults:
        return
    print(f"{heading}: {len(faults)} fault{'s' * (len(faults) != 1)}")
    for fault in faults:
        print(f"  {fault}")


def run_check(options):
    mix = read_mix(options.mix)
    if not options.root_gate or not all(options.root_gate):
        raise ParseError("no root clock gate given, root_gate_name is missing from the settings")
    reach_max = read_reach(options.reach_max)
    cells = read_lef(options.lef)
    for kind, (master, _) in mix.items():
        if master not in cells:
            raise ParseError(f"spare master {master} has no LEF")
    listed = read_spare_list(options.spares)
    layout = read_def(options.def_file)
    print(f"level      {options.level}, DEF {options.def_file}, list {options.spares}")
    print("mix        " + ", ".join(f"{count} {kind} {master}" for kind, (master, count) in mix.items())
          + f" and 1 tie {TIE_MASTER} per island")

    # INTACT
    intact, spares, islands = check_intact(layout, cells, listed, mix)
    statuses = Counter(layout["components"][name]["status"] for name in spares)
    print(f"intact     {len(listed)} listed, {len(spares)} spare cells in the DEF in {len(islands)} islands, "
          f"placement " + ", ".join(f"{count} {status}" for status, count in sorted(statuses.items())))
    clocks, sources = check_clocks(layout, cells, spares, options.root_gate)
    for source, count in sorted(sources.items()):
        print(f"clock      {count} spare flops behind {source}")
    intact += clocks
    show(intact, "intact")
    print(f"intact     {'FAIL' if intact else 'PASS'}")

    # REACH
    reach, lines, logic_count = check_reach(layout, cells, spares, mix, reach_max)
    print(f"reach      from the centre of each of {logic_count} logic cells to the nearest spare centre "
          f"of each kind, Manhattan")
    for line in lines:
        print(line)
    show(reach, "reach")
    print(f"reach      {'FAIL' if reach else 'PASS'} (limit {reach_max:.3f} um)")

    # BUDGET
    # The logic area counts each standard cell of the DEF but the spares,
    # taps, fillers and decaps at its LEF size, which in this kit equals its
    # Liberty area. The baseline counts the routed netlist's cells at their
    # Liberty area, and that netlist holds no taps, fillers or decaps.
    spare_area, logic_area, share = check_budget(layout, cells, spares)
    budget = []
    if share > SPARE_AREA_MAX_PCT:
        budget.append(f"spare share {share:.2f}% is over {SPARE_AREA_MAX_PCT:.0f}%")
    print(f"budget     {len(spares)} spare cells in {len(islands)} islands, {spare_area:.3f} um2 against "
          f"{logic_area:.3f} um2 of logic cells, {share:.2f}% (limit {SPARE_AREA_MAX_PCT:.0f}%)")
    print(f"budget     {'FAIL' if budget else 'PASS'}")

    faults = []
    if intact:
        faults.append(f"intact {len(intact)} fault{'s' * (len(intact) != 1)}")
    if reach:
        faults.append(f"reach {len(reach)} kind{'s' * (len(reach) != 1)} missing or over {reach_max:.3f} um")
    faults += budget
    if faults:
        print(f"SPARE-CELLS FAIL {options.level}: " + "; ".join(faults))
        return 1
    print(f"SPARE-CELLS PASS {options.level}")
    return 0


# HAND-OFF LIST
def run_list(options):
    cells = read_lef(options.lef)
    layout = read_def(options.def_file)
    units = layout["units"]
    nets = pin_nets(layout)
    rows = []
    for name, component in layout["components"].items():
        if not name.startswith("spare_"):
            continue
        parsed = spare_name(name)
        if parsed is None or parsed[1] not in KINDS + (TIE_KIND,):
            raise ParseError(f"{name}: not a spare cell name")
        island, kind = parsed
        master = component["master"]
        if master not in cells:
            raise ParseError(f"{name}: master {master} has no LEF")
        pins = signal_pins(cells, master)
        ties = {nets[name].get(pin) for pin, direction in pins.items()
                if (direction == "OUTPUT") == (kind == TIE_KIND) and pin != CLOCK_PIN}
        if ties != {tie_net(island)}:
            raise ParseError(f"{name}: tie pins on {', '.join(sorted(str(net) for net in ties))}, "
                             f"not {tie_net(island)} alone")
        clock = nets[name].get(CLOCK_PIN, "-") if kind == "dff" else "-"
        order = (island, -1, 0) if kind == TIE_KIND else (island, KINDS.index(kind), int(name.rsplit("_", 1)[1]))
        rows.append((order, [name, kind, master, island, micron(component["x"], units),
                             micron(component["y"], units), component["orient"], tie_net(island), clock]))
    if not rows:
        raise ParseError(f"{options.def_file}: no spare cells")
    lines = ["name kind master island x_um y_um orient tie_net clock_net"]
    lines += [" ".join(row) for _, row in sorted(rows)]
    Path(options.output).write_text("\n".join(lines) + "\n")
    print(f"SPARE-LIST {len(rows)} cells of {len({row[3] for _, row in rows})} islands written to {options.output}")
    return 0


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    check = commands.add_parser("check")
    check.add_argument("--level", required=True)
    check.add_argument("--def", dest="def_file", required=True)
    check.add_argument("--spares", required=True, help="spare list of the place stage")
    check.add_argument("--lef", action="append", required=True)
    check.add_argument("--mix", required=True, help="kind, master and count of each spare of an island")
    check.add_argument("--reach-max", required=True, help="um")
    check.add_argument("--root-gate", action="append", default=[], help="clock gate that spare flops may sit behind")
    listing = commands.add_parser("list")
    listing.add_argument("--def", dest="def_file", required=True)
    listing.add_argument("--lef", action="append", required=True)
    listing.add_argument("--output", required=True)
    options = parser.parse_args()

    tag = "SPARE-CELLS" if options.command == "check" else "SPARE-LIST"
    try:
        return run_check(options) if options.command == "check" else run_list(options)
    except (ParseError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"{tag} FAIL {error}")
        return 1


if __name__ == "__main__":
    sys.exit(main())
