import argparse
import json
import re
import sys
from pathlib import Path

TILE_INSTANCE = re.compile(r"^\(INSTANCE g_tile\\\[(\d+)\\\]\\\.u_tile\s*$")

# The analysis keeps a bus index escaped but matches no other escaped
# character, so the dots and dollars of flattened names lose their escape.
NEEDLESS_ESCAPE = re.compile(r"\\([^\[\]])")


def fail(message):
    print(f"STALL-POWER FAIL {message}")
    sys.exit(1)


# ACTIVITY SPLIT
# The simulator writes one activity file for the whole cluster. Each tile goes
# into a file of its own, rooted at the tile, and the top keeps the rest, so
# that every analysis session reads a small file whose root is its own design.
def split(options):
    scope = options.scope.split(".")
    header = []
    above = []
    top = []
    tiles = {}
    tile = None
    depth = 0
    duration = None

    with open(options.activity) as handle:
        for number, line in enumerate(handle, 1):
            stripped = line.strip()
            opens = stripped.startswith("(INSTANCE") or stripped == "(NET"

            if len(above) < len(scope):
                if stripped.startswith("(INSTANCE"):
                    above.append(stripped.split(None, 1)[1])
                    if above != scope[:len(above)]:
                        fail(f"{options.activity}:{number}: {'.'.join(above)} is outside {options.scope}")
                elif stripped == ")" and above:
                    above.pop()
                elif not top and not tiles:
                    header.append(line)
                    match = re.match(r"\(DURATION\s+(\d+)\)", stripped)
                    if match:
                        duration = int(match.group(1))
                elif stripped != ")":
                    fail(f"{options.activity}:{number}: unexpected line outside the cluster: {stripped}")
                continue

            if tile is not None:
                if opens:
                    depth += 1
                elif stripped == ")":
                    depth -= 1
                    if depth == 0:
                        tile = None
                        continue
                tiles[tile].append(NEEDLESS_ESCAPE.sub(r"\1", line))
                continue

            match = TILE_INSTANCE.match(stripped)
            if match and depth == 0:
                tile = int(match.group(1))
                if tile in tiles:
                    fail(f"{options.activity}:{number}: tile {tile} appears twice")
                tiles[tile] = []
                depth = 1
                continue
            if opens:
                depth += 1
            elif stripped == ")":
                if depth == 0:
                    above.pop()
                    continue
                depth -= 1
            top.append(NEEDLESS_ESCAPE.sub(r"\1", line))

    if duration is None or duration <= 0:
        fail(f"{options.activity}: no duration")
    if duration != options.window_ps:
        fail(f"{options.activity}: {duration} ps long, the window is {options.window_ps} ps")
    if above or tile is not None:
        fail(f"{options.activity}: the file ends inside an instance")
    if sorted(tiles) != list(range(options.tiles)):
        fail(f"{options.activity}: tiles {sorted(tiles)} found, {options.tiles} expected")

    output = Path(options.output)
    output.mkdir(parents=True, exist_ok=True)
    parts = {"top": ("epc_cluster", top)}
    parts.update({f"tile{index}": ("epc_tile", lines) for index, lines in tiles.items()})
    for name, (root, lines) in parts.items():
        with open(output / f"{name}.saif", "w") as handle:
            handle.writelines(header)
            handle.write(f"(INSTANCE {root}\n")
            handle.writelines(lines)
            handle.write(")\n)\n")

    # Registers that are never written stay unknown in the simulation. They do
    # not toggle, but their state is guessed, which touches only leakage.
    entries = [line for lines in [top] + list(tiles.values()) for line in lines if "(T0 " in line]
    unknown = sum(f"(TX {duration})" in line for line in entries)
    print(f"{options.activity}: {len(tiles)} tiles and the top over {duration} ps, "
          f"{unknown / len(entries):.1%} of {len(entries)} signals unknown throughout")


# POWER SUMMARY
GROUP_ROW = re.compile(r"^(Sequential|Combinational|Clock|Macro|Pad|Total)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+\S+%$")
INSTANCE_ROW = re.compile(r"^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)$")
ANNOTATED = re.compile(r"^Annotated (\d+) pin activities\.$")
STAGES = {"final": "routed", "place": "placed"}


def number(text, path):
    try:
        value = float(text)
    except ValueError:
        fail(f"{path}: {text!r} is not a number")
    if value != value or value < 0:
        fail(f"{path}: {text!r} is not a power")
    return value


def read_lines(path):
    if not path.is_file():
        fail(f"{path} is missing")
    return path.read_text().splitlines()


def read_facts(path):
    facts = {}
    for line in read_lines(path):
        words = line.split()
        if len(words) != 2:
            fail(f"{path}: cannot read {line!r}")
        facts[words[0]] = words[1]
    for key in ("cells", "clock_gates", "clock_buffers", "block_pins", "parasitics", "drivers",
                "unannotated_drivers", "unloaded_drivers", "partial_drivers", "standard_pins", "macro_outputs"):
        if key not in facts:
            fail(f"{path}: no {key}")
    return facts


def read_groups(path):
    groups = {}
    for line in read_lines(path):
        match = GROUP_ROW.match(line.strip())
        if match:
            internal, switching, leakage, total = (number(word, path) for word in match.groups()[1:])
            groups[match.group(1)] = {"dynamic": internal + switching, "leakage": leakage, "total": total}
    missing = {"Sequential", "Combinational", "Clock", "Macro", "Pad", "Total"} - set(groups)
    if missing:
        fail(f"{path}: no {', '.join(sorted(missing))} row")
    return groups


def read_instances(path, count):
    rows = []
    for line in read_lines(path)[3:]:
        match = INSTANCE_ROW.match(line)
        if not match:
            fail(f"{path}: cannot read {line!r}")
        internal, switching, leakage, total = (number(word, path) for word in match.groups()[:4])
        rows.append((internal + switching, leakage))
    if len(rows) != count:
        fail(f"{path}: {len(rows)} instances, {count} expected")
    return sum(row[0] for row in rows)


def read_pin_count(path):
    counts = {}
    for line in read_lines(path):
        words = line.split()
        if len(words) == 2 and words[1].isdigit():
            counts[words[0]] = int(words[1])
        elif line.strip():
            fail(f"{path}: cannot read {line!r}")
    if "unannotated" not in counts:
        fail(f"{path}: no count of unannotated pins")
    return sum(counts.values())


# Only a pin whose activity came from the simulation counts as measured.
def read_origins(path, count):
    origins = {}
    for line in read_lines(path):
        words = line.split()
        if len(words) != 2 or not words[1].isdigit():
            fail(f"{path}: cannot read {line!r}")
        origins[words[0]] = int(words[1])
    if sum(origins.values()) != count:
        fail(f"{path}: {sum(origins.values())} pins, {count} expected")
    return origins.get("saif", 0), origins


def part_power(directory, part, corner, windows):
    stem = directory / f"{part}.{corner}"
    log = read_lines(Path(f"{stem}.log"))
    errors = [line for line in log if line.startswith("Error")]
    if errors:
        fail(f"{stem}.log: {errors[0]}")
    status = read_lines(Path(f"{stem}.status"))
    if status != ["0"]:
        fail(f"{stem}: the analysis ended with status {' '.join(status)}")
    facts = read_facts(Path(f"{stem}.facts"))
    annotated = [int(match.group(1)) for match in map(ANNOTATED.match, log) if match]
    if len(annotated) != len(windows):
        fail(f"{stem}.log: {len(annotated)} activity files read, {len(windows)} expected")

    results = {}
    for window, count in zip(windows, annotated):
        groups = read_groups(Path(f"{stem}.{window}.power"))
        if groups["Clock"]["total"] != 0 or groups["Pad"]["total"] != 0:
            fail(f"{stem}.{window}.power: clock or pad power where none is defined")
        gates = read_instances(Path(f"{stem}.{window}.gates"), int(facts["clock_gates"]))
        buffers = read_instances(Path(f"{stem}.{window}.buffers"), int(facts["clock_buffers"]))
        pins = read_pin_count(Path(f"{stem}.{window}.annotation")) - int(facts["block_pins"])
        simulated, origins = read_origins(Path(f"{stem}.{window}.origins"), int(facts["standard_pins"]))
        power = {
            "total": groups["Total"]["total"] - groups["Macro"]["total"],
            "clock_tree": gates + buffers,
            "registers": groups["Sequential"]["dynamic"] - gates,
            "logic": groups["Combinational"]["dynamic"] - buffers,
            "leakage": groups["Total"]["leakage"] - groups["Macro"]["leakage"],
            "annotated": count,
            "pins": pins,
            "simulated": simulated,
            "standard_pins": int(facts["standard_pins"]),
            "origins": origins,
        }
        if min(power["registers"], power["logic"]) < -1e-9:
            fail(f"{stem}.{window}: the clock tree is not inside the register and logic groups")
        if power["total"] <= 0:
            fail(f"{stem}.{window}: no standard-cell power")
        results[window] = power
    return facts, results


def stage(netlist):
    return STAGES.get(Path(netlist).parent.name, Path(netlist).parent.name)


def netlist_note(name, netlist, spef):
    parasitics = f"with parasitics from {spef}" if spef else "without parasitics (pin loads only)"
    return f"{name}: {stage(netlist)} netlist {netlist}, {parasitics}"


def tile_views(text):
    views = {}
    for word in text.split():
        corner, _, path = word.partition("=")
        if path:
            views[corner] = path
    return views


# SPEF AGAINST ITS NETLIST
# A SPEF from another build of the same design has the same design name but
# other nets. Every net of the SPEF must be a net of the netlist, and every
# netlist net with two or more connections (a port counts as one) must have
# parasitics in the SPEF. A net with one connection, such as a cell's
# unused output, has no wire to extract.
DECLARATION = re.compile(r"^\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(\\\S+|[A-Za-z_][\w$]*)\s*;")
CONNECTION = re.compile(r"\.[\w$]+\(\s*(\{[^}]*\}|(?:\\\S+\s|[^)\s])*)\s*\)")
SIGNAL = re.compile(r"^(?:\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?)$")
CONSTANT = re.compile(r"^\d*'[bBhHdD][0-9a-fA-FxXzZ_]+$")


def netlist_connections(path):
    connections = {}
    with open(path) as handle:
        text = handle.read()
    for line in text.splitlines():
        match = DECLARATION.match(line)
        if not match:
            continue
        kind, high, low, name = match.groups()
        name = name.lstrip("\\")
        port = 1 if kind != "wire" else 0
        if high is None:
            connections[name] = connections.get(name, 0) + port
        else:
            for index in range(min(int(high), int(low)), max(int(high), int(low)) + 1):
                bit = f"{name}[{index}]"
                connections[bit] = connections.get(bit, 0) + port
    if re.search(r"^\s*assign\s", text, re.M):
        fail(f"{path} has assign statements, which the SPEF comparison does not read")
    for match in CONNECTION.finditer(text):
        for item in match.group(1).strip().strip("{}").split(","):
            item = item.strip()
            if not item or CONSTANT.match(item):
                continue
            if not SIGNAL.match(item):
                fail(f"{path}: unreadable connection {item}")
            name = item.lstrip("\\")
            if name not in connections:
                fail(f"{path}: connection to {name}, which is not declared")
            connections[name] += 1
    return connections


def spef_nets(path):
    names = {}
    nets = set()
    with open(path) as handle:
        for line in handle:
            if line.startswith("*D_NET"):
                fields = line.split()
                if len(fields) < 2:
                    fail(f"{path}: unreadable line {line.strip()}")
                nets.add(names.get(fields[1], fields[1]).replace("\\", ""))
            elif line[:2] != "*D" and re.match(r"^\*\d+\s", line):
                key, value = line.split(None, 1)
                names[key] = value.strip()
    return nets


def compare_spef(design, netlist, spef):
    connections = netlist_connections(netlist)
    nets = spef_nets(spef)
    if not connections or not nets:
        fail(f"{design}: no nets read from {netlist if not connections else spef}")
    unknown = sorted(nets - set(connections))
    missing = sorted(name for name, count in connections.items() if count >= 2 and name not in nets)
    single = sum(1 for name, count in connections.items() if count < 2 and name not in nets)
    print(f"STALL-POWER {design}: {len(nets)} SPEF nets, {len(connections)} netlist nets, "
          f"{len(unknown)} SPEF nets not in the netlist, {len(missing)} connected nets without parasitics, "
          f"{single} nets of one connection without parasitics")
    if unknown or missing:
        fail(f"{design}: SPEF {spef} is not of netlist {netlist} "
             f"(not in the netlist: {' '.join(unknown[:5]) or 'none'}; "
             f"without parasitics: {' '.join(missing[:5]) or 'none'})")


# INPUTS
# Checked before the simulations, so that a missing extraction fails at once.
def inputs(options):
    parts = [("epc_tile", options.tile_netlist, options.tile_spef),
             ("epc_cluster", options.top_netlist, options.top_spef)]
    for design, netlist, spef in parts:
        if not Path(netlist).is_file():
            fail(f"{design}: netlist {netlist} is missing")
        if stage(netlist) == "routed" and not spef:
            fail(f"{design}: {netlist} is routed, but no SPEF is named")
        if not spef:
            continue
        if not Path(spef).is_file():
            fail(f"{design}: SPEF {spef} is missing")
        with open(spef) as handle:
            header = [next(handle, "") for _ in range(20)]
        names = [line.split(None, 1)[1].strip().strip('"') for line in header if line.startswith("*DESIGN ")]
        if names != [design]:
            fail(f"{design}: SPEF {spef} is of {' '.join(names) or 'no design'}")
        compare_spef(design, netlist, spef)
        print(f"STALL-POWER {design}: {stage(netlist)} netlist {netlist} with {spef}")

    views = tile_views(options.tile_views)
    if options.top_spef:
        for corner in options.corners:
            if corner not in views:
                fail(f"no tile view at {corner.upper()}, which the top's SPEF needs to reach the tile pins")
    for path in views.values():
        if not Path(path).is_file():
            fail(f"tile view {path} is missing")


def summary(options):
    directory = Path(options.reports)
    parts = ["top"] + [f"tile{index}" for index in range(options.tiles)]
    windows = ["running", "stalled"]
    columns = ["total", "clock_tree", "registers", "logic", "leakage"]

    for name, netlist, spef in (("tile", options.tile_netlist, options.tile_spef),
                                ("top", options.top_netlist, options.top_spef)):
        if stage(netlist) == "routed" and not spef:
            fail(f"{name}: {netlist} is routed, but no SPEF is named")
        print("STALL-POWER " + netlist_note(name, netlist, spef))
    views = tile_views(options.tile_views)
    if views:
        print("STALL-POWER top: the tiles are macros of their views "
              + ", ".join(f"{path} ({corner.upper()})" for corner, path in views.items()))
    print("STALL-POWER standard cells only: the SRAMs, and the tiles' views at the top, are left out")

    failures = []
    ratios = {}
    details = []
    parasitics = []
    power_rows = []
    for corner in options.corners:
        sums = {window: dict.fromkeys(columns + ["simulated", "standard_pins"], 0) for window in windows}
        drivers = {"top": dict.fromkeys(["drivers", "unloaded", "unannotated", "partial"], 0),
                   "tiles": dict.fromkeys(["drivers", "unloaded", "unannotated", "partial"], 0)}
        for part in parts:
            facts, results = part_power(directory, part, corner, windows)
            expected = "spef" if (options.top_spef if part == "top" else options.tile_spef) else "none"
            if facts["parasitics"] != expected:
                fail(f"{part}.{corner}: parasitics {facts['parasitics']}, {expected} expected")
            count = {key: int(facts[f"{key}_drivers"]) for key in ("unloaded", "unannotated", "partial")}
            count["drivers"] = int(facts["drivers"])
            for key in count:
                drivers["top" if part == "top" else "tiles"][key] += count[key]
            loaded = count["drivers"] - count["unloaded"]
            wired = (count["drivers"] - count["unannotated"] - count["partial"]) / loaded
            if expected == "spef" and wired < 1:
                failures.append(f"{corner.upper()} {part}: {wired:.2%} of loaded drivers with parasitics")
            for window in windows:
                for key in sums[window]:
                    sums[window][key] += results[window][key]
                share = results[window]["annotated"] / results[window]["pins"]
                simulated = results[window]["simulated"] / results[window]["standard_pins"]
                details.append(f"{corner} {window} {part} " + " ".join(
                    f"{key}={results[window][key] * 1e3:.4f}" for key in columns)
                    + f" annotated={share:.4%} simulated={simulated:.4%} parasitics={wired:.4%}")
                if results[window]["annotated"] < results[window]["pins"]:
                    failures.append(f"{corner.upper()} {window} {part}: {share:.2%} of pins annotated")
                if simulated < 1:
                    other = ", ".join(f"{origin} {pins}" for origin, pins in results[window]["origins"].items()
                                      if origin != "saif")
                    failures.append(f"{corner.upper()} {window} {part}: {simulated:.2%} of cell pins take the "
                                    f"simulated activity ({other})")
        for group, count in drivers.items():
            loaded = count["drivers"] - count["unloaded"]
            wired = (count["drivers"] - count["unannotated"] - count["partial"]) / loaded
            parasitics.append(f"{corner.upper():<7}{group:<9}{count['drivers']:>15}{count['unloaded']:>15}"
                              f"{count['partial']:>15}{wired:>15.2%}")
        for window in windows:
            share = sums[window]["simulated"] / sums[window]["standard_pins"]
            power_rows.append(f"{corner.upper():<7}{window:<9}"
                              + "".join(f"{sums[window][key] * 1e3:>15.3f}" for key in columns) + f"{share:>12.2%}")
        ratios[corner] = sums["stalled"]["total"] / sums["running"]["total"]
        power_rows.append(f"{corner.upper():<7}{'ratio':<9}{ratios[corner]:>15.2%}")
        if ratios[corner] > options.limit_pct / 100:
            failures.append(f"{corner.upper()}: stalled power is {ratios[corner]:.2%} of running power")

    # Tables
    print(f"{'corner':<7}{'part':<9}{'drivers':>15}{'unloaded':>15}{'partial':>15}{'with SPEF':>15}")
    print("\n".join(parasitics))
    print(f"{'corner':<7}{'window':<9}" + "".join(f"{name + ' mW':>15}" for name in columns) + f"{'activity':>12}")
    print("\n".join(power_rows))

    (directory / "parts.txt").write_text("\n".join(details) + "\n")
    verdict = "FAIL" if failures else "PASS"
    for failure in failures:
        print(f"STALL-POWER {failure}")
    print(f"STALL-POWER {verdict} " + " ".join(f"{corner.upper()} {ratio:.2%}" for corner, ratio in ratios.items())
          + f" (limit {options.limit_pct:g}%)")
    sys.exit(1 if failures else 0)


# POWER SPLIT
# The same reports, split by component and by where the power goes. The top's
# clock tree is its clock gates and the buffers and inverters from the clock
# ports to them and to the sinks, each with the switching of the nets that it
# drives. The flavour reports give the leakage of each threshold voltage.
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
COMPONENTS = ("leakage", "internal", "switching")


def instance_totals(path, count):
    totals = dict.fromkeys(COMPONENTS, 0.0)
    rows = 0
    for line in read_lines(path)[3:]:
        match = INSTANCE_ROW.match(line)
        if not match:
            fail(f"{path}: cannot read {line!r}")
        internal, switching, leakage = (number(word, path) for word in match.groups()[:3])
        totals["internal"] += internal
        totals["switching"] += switching
        totals["leakage"] += leakage
        rows += 1
    if rows != count:
        fail(f"{path}: {rows} instances, {count} expected")
    return totals


def group_components(path):
    rows = {}
    for line in read_lines(path):
        match = GROUP_ROW.match(line.strip())
        if match:
            rows[match.group(1)] = [number(word, path) for word in match.groups()[1:4]]
    for name in ("Total", "Macro"):
        if name not in rows:
            fail(f"{path}: no {name} row")
    return {key: rows["Total"][index] - rows["Macro"][index]
            for index, key in enumerate(("internal", "switching", "leakage"))}


# Instance rows carry four digits each, so their sum may stray from the
# group total by rounding alone, never by more than this share.
ROUNDING = 0.005


def agree(path, what, part_sum, whole):
    if abs(part_sum - whole) > ROUNDING * abs(whole) + 1e-9:
        fail(f"{path}: {what} sums to {part_sum * 1e3:.4f} mW, the report gives {whole * 1e3:.4f} mW")


def breakdown(options):
    directory = Path(options.reports)
    windows = ["running", "stalled"]
    tiles = [f"tile{index}" for index in range(options.tiles)]
    table = {}
    flavours = {}
    for corner in options.corners:
        for window in windows:
            sums = {"components": dict.fromkeys(COMPONENTS, 0.0), "tiles": 0.0, "top_logic": 0.0,
                    "top_clock_tree": 0.0}
            for part in ["top"] + tiles:
                facts, results = part_power(directory, part, corner, windows)
                stem = directory / f"{part}.{corner}.{window}"
                components = group_components(Path(f"{stem}.power"))
                total = sum(components.values())
                agree(f"{stem}.power", "the standard-cell power", total, results[window]["total"])
                for key in COMPONENTS:
                    sums["components"][key] += components[key]

                level = "top" if part == "top" else "tile"
                flavour_leakage = 0.0
                for suffix, name in FLAVOURS.items():
                    key = f"flavour_{suffix}"
                    if key not in facts:
                        fail(f"{directory / part}.{corner}.facts: no {key}, so the flavour reports are missing")
                    count = int(facts[key])
                    leakage = instance_totals(Path(f"{stem}.{key}"), count)["leakage"]
                    flavour_leakage += leakage
                    entry = flavours.setdefault(level, {}).setdefault(name, {"cells": count, "leakage_mw": {}})
                    if entry["cells"] != count:
                        fail(f"{stem}: {count} {name} cells, another copy has {entry['cells']}")
                    label = f"{corner} {window}"
                    entry["leakage_mw"][label] = entry["leakage_mw"].get(label, 0.0) + leakage * 1e3
                agree(f"{stem}", "the leakage by flavour", flavour_leakage, components["leakage"])

                if part == "top":
                    clock = [instance_totals(Path(f"{stem}.gates"), int(facts["clock_gates"])),
                             instance_totals(Path(f"{stem}.buffers"), int(facts["clock_buffers"]))]
                    clock_tree = sum(cell[key] for cell in clock for key in COMPONENTS)
                    if clock_tree > total:
                        fail(f"{stem}: the clock tree takes {clock_tree * 1e3:.4f} of {total * 1e3:.4f} mW")
                    sums["top_clock_tree"] += clock_tree
                    sums["top_logic"] += total - clock_tree
                else:
                    sums["tiles"] += total
            table[f"{corner} {window}"] = sums

    # The tile figures are those of one copy, the mean of the sixteen.
    for entry in flavours.get("tile", {}).values():
        entry["leakage_mw"] = {label: value / options.tiles for label, value in entry["leakage_mw"].items()}

    lines = [f"{'corner':<7}{'window':<9}" + "".join(f"{key + ' mW':>15}" for key in COMPONENTS + ("total",))]
    for label, sums in table.items():
        corner, window = label.split()
        values = [sums["components"][key] for key in COMPONENTS]
        lines.append(f"{corner.upper():<7}{window:<9}" + "".join(f"{value * 1e3:>15.3f}" for value in values)
                     + f"{sum(values) * 1e3:>15.3f}")
    lines.append("")
    lines.append(f"{'corner':<7}{'window':<9}{'tiles mW':>15}{'top logic mW':>15}{'top clock mW':>15}{'total mW':>15}")
    for label, sums in table.items():
        corner, window = label.split()
        values = [sums["tiles"], sums["top_logic"], sums["top_clock_tree"]]
        lines.append(f"{corner.upper():<7}{window:<9}" + "".join(f"{value * 1e3:>15.3f}" for value in values)
                     + f"{sum(values) * 1e3:>15.3f}")
    lines.append("")
    labels = list(table)
    lines.append(f"{'level':<7}{'flavour':<9}{'cells':>9}" + "".join(f"{label.upper() + ' uW':>18}" for label in labels))
    for level, entries in flavours.items():
        for name in FLAVOURS.values():
            entry = entries[name]
            lines.append(f"{level:<7}{name:<9}{entry['cells']:>9}"
                         + "".join(f"{entry['leakage_mw'][label] * 1e3:>18.3f}" for label in labels))
    lines.append("leakage by flavour from the power reports; tile figures are one copy, the mean of "
                 f"{options.tiles}")
    text = "\n".join(lines) + "\n"
    Path(options.output).write_text(text)
    print(text, end="")

    result = {
        "unit": "mW",
        "power": {label: {"leakage": sums["components"]["leakage"] * 1e3,
                          "internal": sums["components"]["internal"] * 1e3,
                          "switching": sums["components"]["switching"] * 1e3,
                          "tiles": sums["tiles"] * 1e3,
                          "top_logic": sums["top_logic"] * 1e3,
                          "top_clock_tree": sums["top_clock_tree"] * 1e3,
                          "total": sum(sums["components"].values()) * 1e3}
                  for label, sums in table.items()},
        "leakage_by_flavour": flavours,
    }
    Path(options.json).write_text(json.dumps(result, indent=2) + "\n")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    split_command = commands.add_parser("split")
    split_command.add_argument("--activity", required=True)
    split_command.add_argument("--scope", required=True, help="the cluster's instance path, dot-separated")
    split_command.add_argument("--window-ps", type=int, required=True)
    split_command.add_argument("--tiles", type=int, default=16)
    split_command.add_argument("--output", required=True)
    split_command.set_defaults(run=split)

    inputs_command = commands.add_parser("inputs")
    inputs_command.add_argument("--corners", nargs="+", required=True)
    inputs_command.add_argument("--tile-netlist", required=True)
    inputs_command.add_argument("--tile-spef", default="")
    inputs_command.add_argument("--top-netlist", required=True)
    inputs_command.add_argument("--top-spef", default="")
    inputs_command.add_argument("--tile-views", default="", help="CORNER=LIBERTY, space-separated")
    inputs_command.set_defaults(run=inputs)

    summary_command = commands.add_parser("summary")
    summary_command.add_argument("--reports", required=True)
    summary_command.add_argument("--tiles", type=int, default=16)
    summary_command.add_argument("--corners", nargs="+", required=True)
    summary_command.add_argument("--limit-pct", type=float, required=True)
    summary_command.add_argument("--tile-netlist", required=True)
    summary_command.add_argument("--tile-spef", default="")
    summary_command.add_argument("--top-netlist", required=True)
    summary_command.add_argument("--top-spef", default="")
    summary_command.add_argument("--tile-views", default="", help="CORNER=LIBERTY, space-separated")
    summary_command.set_defaults(run=summary)

    breakdown_command = commands.add_parser("breakdown")
    breakdown_command.add_argument("--reports", required=True)
    breakdown_command.add_argument("--tiles", type=int, default=16)
    breakdown_command.add_argument("--corners", nargs="+", required=True)
    breakdown_command.add_argument("--output", required=True)
    breakdown_command.add_argument("--json", required=True)
    breakdown_command.set_defaults(run=breakdown)

    options = parser.parse_args()
    options.run(options)


if __name__ == "__main__":
    main()
