import argparse
import gzip
import json
import re
import sys
from collections import Counter
from pathlib import Path

FLAVOUR = re.compile(r"_ASAP7_75t_(R|L|SL)$")
FLAVOURS = {"R": "RVT", "L": "LVT", "SL": "SLVT"}
INSTANCE = re.compile(r"^\s*([A-Za-z_]\w*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(")
NOT_CELLS = {"module", "input", "output", "inout", "wire", "assign", "endmodule"}
LEAKAGE_UNITS = {"1pW": 1e-6, "1nW": 1e-3, "1uW": 1.0, "1mW": 1e3}


def fail(message):
    print(f"CELL-FLAVOURS FAIL {message}")
    sys.exit(1)


# LIBERTY
# A cell's leakage is its state-independent leakage_power group, the one
# without a when condition, summed over its supply pins. The conditional
# groups are left to the power analysis, which knows the states.
def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        try:
            with opener(path, "rt") as handle:
                text = handle.read()
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        unit = re.search(r'leakage_power_unit\s*:\s*"?(\w+)"?\s*;', text)
        if not unit or unit.group(1) not in LEAKAGE_UNITS:
            fail(f"{path}: leakage unit {unit.group(1) if unit else 'missing'} not known")
        scale = LEAKAGE_UNITS[unit.group(1)]
        blocks = re.split(r"\n\s*cell\s*\(\s*\"?", text)[1:]
        if not blocks:
            fail(f"{path}: no cells")
        for block in blocks:
            name = re.match(r"([\w]+)", block).group(1)
            area = re.search(r"\n\s*area\s*:\s*([0-9.eE+-]+)", block)
            groups = re.findall(r"leakage_power\s*\(\s*\)\s*\{(.*?)\}", block, re.S)
            values = [re.search(r"value\s*:\s*([0-9.eE+-]+)", group) for group in groups if "when" not in group]
            if not area or not values or None in values:
                fail(f"{path}: cell {name} has no area or no unconditional leakage")
            cells[name] = (float(area.group(1)), sum(float(value.group(1)) for value in values) * scale)
    return cells


# Spare cells are counted apart, so the figures of the logic are those of
# a layout without spares.
def module_cells(path, module):
    counts = Counter()
    spares = Counter()
    inside = False
    found = False
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["module"]:
                inside = words[1].split("(")[0] == module
                found = found or inside
                continue
            if words[:1] == ["endmodule"]:
                inside = False
                continue
            match = INSTANCE.match(line) if inside else None
            if match and match.group(1) not in NOT_CELLS:
                if match.group(2).startswith("spare_"):
                    spares[match.group(1)] += 1
                else:
                    counts[match.group(1)] += 1
    if not found:
        fail(f"{path}: no module {module}")
    if not counts:
        fail(f"{path}: module {module} has no cell instances")
    return counts, spares


def level_figures(counts, library):
    figures = {name: {"cells": 0, "area_um2": 0.0, "leakage_uw": 0.0} for name in FLAVOURS.values()}
    other = Counter()
    for cell, count in counts.items():
        match = FLAVOUR.search(cell)
        if not match:
            other[cell] += count
            continue
        if cell not in library:
            fail(f"standard cell {cell} is not in the Liberty files")
        area, leakage = library[cell]
        entry = figures[FLAVOURS[match.group(1)]]
        entry["cells"] += count
        entry["area_um2"] += count * area
        entry["leakage_uw"] += count * leakage
    return figures, other


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", action="append", required=True, help="NAME=NETLIST:MODULE")
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--json", required=True)
    options = parser.parse_args()

    library = read_liberty(options.liberty)
    missing = [name for name in FLAVOURS.values()
               if not any(FLAVOURS[FLAVOUR.search(cell).group(1)] == name for cell in library if FLAVOUR.search(cell))]
    if missing:
        fail(f"no {' or '.join(missing)} cells in the Liberty files")

    lines = [f"{'level':<7}{'flavour':<9}{'cells':>9}{'share':>9}{'area um2':>12}{'SS leakage uW':>16}"]
    result = {}
    for level in options.level:
        name, _, location = level.partition("=")
        netlist, _, module = location.rpartition(":")
        if not name or not netlist or not module:
            fail(f"cannot read level {level}, NAME=NETLIST:MODULE expected")
        if not Path(netlist).is_file():
            fail(f"{name}: netlist {netlist} is missing")
        counts, spare_counts = module_cells(netlist, module)
        figures, other = level_figures(counts, library)
        spare_figures, spare_other = level_figures(spare_counts, library)
        if spare_other:
            fail(f"{name}: spares that are not standard cells: {dict(spare_other)}")
        spares = {key: sum(entry[key] for entry in spare_figures.values()) for key in ("cells", "area_um2", "leakage_uw")}
        cells = sum(entry["cells"] for entry in figures.values())
        if cells == 0:
            fail(f"{name}: no standard cells in {netlist}")
        for flavour, entry in figures.items():
            lines.append(f"{name:<7}{flavour:<9}{entry['cells']:>9}{entry['cells'] / cells:>9.1%}"
                         f"{entry['area_um2']:>12.1f}{entry['leakage_uw']:>16.2f}")
        lines.append(f"{name:<7}{'all':<9}{cells:>9}{1:>9.1%}"
                     f"{sum(entry['area_um2'] for entry in figures.values()):>12.1f}"
                     f"{sum(entry['leakage_uw'] for entry in figures.values()):>16.2f}")
        lines.append(f"{name:<7}{'spares':<9}{spares['cells']:>9}{'':>9}"
                     f"{spares['area_um2']:>12.1f}{spares['leakage_uw']:>16.2f}")
        if other:
            lines.append(f"{name:<7}not standard cells, left out: "
                         + ", ".join(f"{count} {cell}" for cell, count in sorted(other.items())))
        result[name] = {"netlist": netlist, "flavours": figures, "spares": spares, "left_out": dict(other)}

    text = "\n".join(lines) + "\n"
    Path(options.output).parent.mkdir(parents=True, exist_ok=True)
    Path(options.output).write_text(text)
    Path(options.json).write_text(json.dumps(result, indent=2) + "\n")
    print(text, end="")
    print("CELL-FLAVOURS PASS")


if __name__ == "__main__":
    main()
