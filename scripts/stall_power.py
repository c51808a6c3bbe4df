import argparse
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
    for key in ("cells", "clock_gates", "clock_buffers", "blackbox_pins", "parasitics"):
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


def part_power(directory, part, corner, windows):
    stem = directory / f"{part}.{corner}"
    facts = read_facts(Path(f"{stem}.facts"))
    log = read_lines(Path(f"{stem}.log"))
    errors = [line for line in log if line.startswith("Error")]
    if errors:
        fail(f"{stem}.log: {errors[0]}")
    status = read_lines(Path(f"{stem}.status"))
    if status != ["0"]:
        fail(f"{stem}: the analysis ended with status {' '.join(status)}")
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
        pins = read_pin_count(Path(f"{stem}.{window}.annotation")) - int(facts["blackbox_pins"])
        power = {
            "total": groups["Total"]["total"] - groups["Macro"]["total"],
            "clock_tree": gates + buffers,
            "registers": groups["Sequential"]["dynamic"] - gates,
            "logic": groups["Combinational"]["dynamic"] - buffers,
            "leakage": groups["Total"]["leakage"] - groups["Macro"]["leakage"],
            "annotated": count,
            "pins": pins,
        }
        if min(power["registers"], power["logic"]) < -1e-9:
            fail(f"{stem}.{window}: the clock tree is not inside the register and logic groups")
        if power["total"] <= 0:
            fail(f"{stem}.{window}: no standard-cell power")
        results[window] = power
    return facts, results


def netlist_note(name, netlist, spef):
    stage = STAGES.get(Path(netlist).parent.name, Path(netlist).parent.name)
    parasitics = f"with parasitics from {spef}" if spef else "without parasitics (pin loads only)"
    return f"{name}: {stage} netlist {netlist}, {parasitics}"


def summary(options):
    directory = Path(options.reports)
    parts = ["top"] + [f"tile{index}" for index in range(options.tiles)]
    windows = ["running", "stalled"]
    columns = ["total", "clock_tree", "registers", "logic", "leakage"]

    print("STALL-POWER " + netlist_note("tile", options.tile_netlist, options.tile_spef))
    print("STALL-POWER " + netlist_note("top", options.top_netlist, options.top_spef))
    print("STALL-POWER standard cells only: the SRAM macros are left out")
    print(f"{'corner':<7}{'window':<9}" + "".join(f"{name + ' mW':>15}" for name in columns) + f"{'annotated':>12}")

    failures = []
    ratios = {}
    details = []
    for corner in options.corners:
        sums = {window: dict.fromkeys(columns + ["annotated", "pins"], 0) for window in windows}
        for part in parts:
            facts, results = part_power(directory, part, corner, windows)
            expected = "spef" if (options.top_spef if part == "top" else options.tile_spef) else "none"
            if facts["parasitics"] != expected:
                fail(f"{part}.{corner}: parasitics {facts['parasitics']}, {expected} expected")
            for window in windows:
                for key in sums[window]:
                    sums[window][key] += results[window][key]
                share = results[window]["annotated"] / results[window]["pins"]
                details.append(f"{corner} {window} {part} " + " ".join(
                    f"{key}={results[window][key] * 1e3:.4f}" for key in columns) + f" annotated={share:.4%}")
                if results[window]["annotated"] < results[window]["pins"]:
                    failures.append(f"{corner.upper()} {window} {part}: {share:.2%} of pins annotated")
        for window in windows:
            share = sums[window]["annotated"] / sums[window]["pins"]
            print(f"{corner.upper():<7}{window:<9}" + "".join(f"{sums[window][key] * 1e3:>15.3f}" for key in columns)
                  + f"{share:>12.2%}")
        ratios[corner] = sums["stalled"]["total"] / sums["running"]["total"]
        print(f"{corner.upper():<7}{'ratio':<9}{ratios[corner]:>15.2%}")
        if ratios[corner] > options.limit_pct / 100:
            failures.append(f"{corner.upper()}: stalled power is {ratios[corner]:.2%} of running power")

    (directory / "parts.txt").write_text("\n".join(details) + "\n")
    verdict = "FAIL" if failures else "PASS"
    for failure in failures:
        print(f"STALL-POWER {failure}")
    print(f"STALL-POWER {verdict} " + " ".join(f"{corner.upper()} {ratio:.2%}" for corner, ratio in ratios.items())
          + f" (limit {options.limit_pct:g}%)")
    sys.exit(1 if failures else 0)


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

    summary_command = commands.add_parser("summary")
    summary_command.add_argument("--reports", required=True)
    summary_command.add_argument("--tiles", type=int, default=16)
    summary_command.add_argument("--corners", nargs="+", required=True)
    summary_command.add_argument("--limit-pct", type=float, required=True)
    summary_command.add_argument("--tile-netlist", required=True)
    summary_command.add_argument("--tile-spef", default="")
    summary_command.add_argument("--top-netlist", required=True)
    summary_command.add_argument("--top-spef", default="")
    summary_command.set_defaults(run=summary)

    options = parser.parse_args()
    options.run(options)


if __name__ == "__main__":
    main()
