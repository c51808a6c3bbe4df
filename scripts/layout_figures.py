#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

# The specification's limits
CHANNEL_MAX_UM = 12.0
ASPECT_MAX = 1.25
SLVT_MAX_PCT = 28.0
START_UTILIZATION = 0.56
START_TOLERANCE = 0.01

FILL = re.compile(r"^(FILLER|DECAP)")
TAP = re.compile(r"^TAPCELL")
STANDARD = re.compile(r"_ASAP7_75t_(L|SL|R)$")
PLACED = ("PLACED", "FIXED", "COVER")


class LayoutError(Exception):
    pass


def read_lef_sizes(paths):
    sizes = {}
    for path in paths:
        master = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if len(words) >= 2 and words[0] == "MACRO":
                    master = words[1]
                elif master and len(words) >= 4 and words[0] == "SIZE" and words[2] == "BY":
                    sizes[master] = (float(words[1]), float(words[3].rstrip(";")))
                elif master and len(words) == 2 and words[0] == "END" and words[1] == master:
                    master = None
    if not sizes:
        raise LayoutError("no MACRO sizes in the LEF files")
    return sizes


def read_def(path):
    layout = {"die": None, "units": None, "rows": [], "components": []}
    statement = []
    section = None
    declared = None
    finished = False
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "UNITS":
                    layout["units"] = int(words[3])
                elif words[0] == "DIEAREA":
                    numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
                    if len(numbers) != 4:
                        raise LayoutError(f"{path}: DIEAREA is not a rectangle")
                    layout["die"] = numbers
                elif words[0] == "ROW":
                    origin_x, origin_y = int(words[3]), int(words[4])
                    count_x, count_y = int(words[7]), int(words[9])
                    step_x = int(words[11])
                    layout["rows"].append((origin_x, origin_y, origin_x + count_x * step_x, count_y))
                elif words[0] == "COMPONENTS":
                    section = "components"
                    declared = int(words[1])
                elif words[0] == "END" and words[1:2] == ["DESIGN"]:
                    finished = True
                continue
            if words[0] == "END" and words[1:2] == ["COMPONENTS"]:
                if len(layout["components"]) != declared:
                    raise LayoutError(f"{path}: {len(layout['components'])} components of {declared} declared")
                section = None
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            layout["components"].append(parse_component(path, statement))
            statement = []
    if not finished or section is not None:
        raise LayoutError(f"{path}: ends before END DESIGN")
    if layout["units"] is None or layout["die"] is None or not layout["components"]:
        raise LayoutError(f"{path}: no UNITS, DIEAREA or COMPONENTS")
    if not layout["rows"]:
        raise LayoutError(f"{path}: no ROW statements")
    return layout


def parse_component(path, words):
    if words[0] != "-" or len(words) < 3:
        raise LayoutError(f"{path}: cannot read component {' '.join(words[:6])}")
    name, master = words[1].replace("\\", ""), words[2]
    location = None
    for index, word in enumerate(words):
        if word in PLACED and words[index + 1] == "(":
            location = (int(words[index + 2]), int(words[index + 3]), words[index + 5])
    if location is None:
        raise LayoutError(f"{path}: component {name} is not placed")
    return {"name": name, "master": master, "x": location[0], "y": location[1], "orient": location[2]}


def read_netlist_cells(path):
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\(")
    cells = Counter()
    with open(path) as netlist:
        for line in netlist:
            match = instance.match(line)
            if match and match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
                cells[match.group(1)] += 1
    if not cells:
        raise LayoutError(f"{path}: no cell instances")
    return cells


def read_setting(path, name):
    with open(path) as settings:
        for line in settings:
            match = re.match(rf"^\s*set\s+{name}\s+(\S+)", line)
            if match:
                return float(match.group(1))
    raise LayoutError(f"{path}: no setting {name}")


def core_area(layout):
    units = layout["units"]
    rows = layout["rows"]
    left = min(row[0] for row in rows)
    right = max(row[2] for row in rows)
    bottom = min(row[1] for row in rows)
    row_height = sorted({row[1] for row in rows})
    pitch = min(b - a for a, b in zip(row_height, row_height[1:])) if len(row_height) > 1 else 0
    top = max(row[1] for row in rows) + pitch
    return (right - left) * (top - bottom) / units ** 2


def area_of(master, sizes):
    if master not in sizes:
        raise LayoutError(f"no LEF size for master {master}")
    width, height = sizes[master]
    return width * height


def classify(layout, sizes):
    figures = Counter()
    for component in layout["components"]:
        master = component["master"]
        area = area_of(master, sizes)
        if not STANDARD.search(master):
            figures["macros"] += 1
            figures["macro_area"] += area
        elif FILL.match(master):
            figures["fill"] += 1
        elif TAP.match(master):
            figures["taps"] += 1
            figures["tap_area"] += area
        else:
            figures["cells"] += 1
            figures["cell_area"] += area
            if master.endswith("_SL"):
                figures["slvt"] += 1
    return figures


def main():
    parser = argparse.ArgumentParser(description="Layout figures of the tile and the cluster.")
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--cluster-def", required=True)
    parser.add_argument("--tile-synthesis", required=True, help="netlist that the tile floorplan started from")
    parser.add_argument("--tile-settings", required=True)
    parser.add_argument("--tile-master", default="epc_tile")
    parser.add_argument("--lef", action="append", required=True)
    args = parser.parse_args()

    faults = []
    sizes = read_lef_sizes(args.lef)
    tile = read_def(args.tile_def)
    cluster = read_def(args.cluster_def)

    # OUTLINES
    units = tile["units"]
    x0, y0, x1, y1 = tile["die"]
    tile_width, tile_height = (x1 - x0) / units, (y1 - y0) / units
    print(f"tile die         {tile_width:.3f} x {tile_height:.3f} um")
    if x1 - x0 != y1 - y0:
        faults.append(f"tile outline {tile_width:.3f} x {tile_height:.3f} um is not square")
    if args.tile_master not in sizes:
        raise LayoutError(f"no LEF for {args.tile_master}")
    if sizes[args.tile_master] != (tile_width, tile_height):
        faults.append(f"tile LEF size {sizes[args.tile_master]} differs from its DEF outline")

    units = cluster["units"]
    x0, y0, x1, y1 = cluster["die"]
    width, height = (x1 - x0) / units, (y1 - y0) / units
    aspect = max(width, height) / min(width, height)
    print(f"cluster die      {width:.3f} x {height:.3f} um, aspect {aspect:.3f} (limit {ASPECT_MAX})")
    if aspect > ASPECT_MAX:
        faults.append(f"cluster aspect {aspect:.3f} is over {ASPECT_MAX}")

    # UTILIZATION
    tile_figures = classify(tile, sizes)
    cluster_figures = classify(cluster, sizes)
    for level, layout, figures in (("tile", tile, tile_figures), ("cluster", cluster, cluster_figures)):
        core = core_area(layout)
        used = figures["cell_area"] + figures["tap_area"] + figures["macro_area"]
        print(f"{level:<8} core     {core:.1f} um2, cells {figures['cell_area']:.1f}, taps {figures['tap_area']:.1f}, "
              f"macros {figures['macro_area']:.1f} ({figures['macros']}), utilization {100 * used / core:.1f}%"
              f", {figures['fill']} fill and decap cells left out")

    start_setting = read_setting(args.tile_settings, "start_utilization")
    synthesized = read_netlist_cells(args.tile_synthesis)
    start_area = sum(area_of(master, sizes) * count for master, count in synthesized.items())
    start = start_area / core_area(tile)
    print(f"tile start       {100 * start:.1f}% of the core from {start_area:.1f} um2 synthesized, "
          f"setting {100 * start_setting:.0f}%, target {100 * START_UTILIZATION:.0f}%")
    if abs(start_setting - START_UTILIZATION) > 1e-9:
        faults.append(f"tile start_utilization setting {start_setting} is not {START_UTILIZATION}")
    if abs(start - START_UTILIZATION) > START_TOLERANCE:
        faults.append(f"tile start utilization {100 * start:.1f}% is off the {100 * START_UTILIZATION:.0f}% target")

    # CHANNELS
    tiles = [component for component in cluster["components"] if component["master"] == args.tile_master]
    if not tiles:
        raise LayoutError(f"no {args.tile_master} in {args.cluster_def}")
    tile_size = sizes[args.tile_master]
    columns = sorted({component["x"] for component in tiles})
    rows = sorted({component["y"] for component in tiles})
    if len(columns) * len(rows) != len(tiles):
        faults.append(f"{len(tiles)} tiles do not fill a grid of {len(columns)} columns and {len(rows)} rows")
    vertical = [(b - a) / units - tile_size[0] for a, b in zip(columns, columns[1:])]
    horizontal = [(b - a) / units - tile_size[1] for a, b in zip(rows, rows[1:])]
    print(f"tiles            {len(tiles)} in {len(columns)} columns x {len(rows)} rows")
    print(f"channels         vertical {' '.join(f'{gap:.3f}' for gap in vertical)} um, "
          f"horizontal {' '.join(f'{gap:.3f}' for gap in horizontal)} um (limit {CHANNEL_MAX_UM})")
    for gap in vertical + horizontal:
        if gap > CHANNEL_MAX_UM or gap < 0:
            faults.append(f"channel of {gap:.3f} um is outside 0 to {CHANNEL_MAX_UM} um")

    # SLVT SHARE
    copies = len(tiles)
    overall_cells = cluster_figures["cells"] + copies * tile_figures["cells"]
    overall_slvt = cluster_figures["slvt"] + copies * tile_figures["slvt"]
    for level, cells, slvt in (("tile", tile_figures["cells"], tile_figures["slvt"]),
                               ("top", cluster_figures["cells"], cluster_figures["slvt"]),
                               ("overall", overall_cells, overall_slvt)):
        if cells == 0:
            raise LayoutError(f"no standard cells at level {level}")
        share = 100.0 * slvt / cells
        print(f"slvt {level:<11} {slvt} of {cells} cells, {share:.1f}% (limit {SLVT_MAX_PCT:.0f}%)")
        if share > SLVT_MAX_PCT:
            faults.append(f"SLVT share of the {level} {share:.1f}% is over {SLVT_MAX_PCT:.0f}%")

    if faults:
        print("LAYOUT-FIGURES FAIL " + "; ".join(faults))
        return 1
    print("LAYOUT-FIGURES PASS")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (LayoutError, OSError, ValueError, IndexError) as error:
        print(f"LAYOUT-FIGURES FAIL {error}")
        sys.exit(1)
