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


# TOP WIRING INSIDE THE TILES
METAL = re.compile(r"^M(\d+)$")
TILE_LAYERS = tuple(f"M{level}" for level in range(1, 7))
SUPPLY_NETS = ("VDD", "VSS")


def read_lef_vias_and_pins(paths, master):
    """Metal layers of every LEF via, and the pin rectangles of one macro."""
    vias = {}
    pins = {}
    for path in paths:
        via = None
        macro = None
        pin = None
        layer = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "VIA" and len(words) >= 2 and macro is None:
                    via = words[1]
                    vias[via] = set()
                elif via and words[0] == "LAYER" and METAL.match(words[1].rstrip(";")):
                    vias[via].add(words[1].rstrip(";"))
                elif via and words[0] == "END" and words[1:2] == [via]:
                    via = None
                elif words[0] == "MACRO" and len(words) >= 2:
                    macro = words[1]
                elif macro == master and words[0] == "PIN":
                    pin = words[1]
                    pins[pin] = []
                elif pin and words[0] == "LAYER":
                    layer = words[1].rstrip(";")
                elif pin and words[0] == "RECT":
                    numbers = [float(word) for word in words[1:5]]
                    pins[pin].append((layer, *numbers))
                elif pin and words[0] == "END" and words[1:2] == [pin]:
                    pin = None
                elif macro and words[0] == "END" and words[1:2] == [macro]:
                    macro = None
    return vias, pins


def read_def_wiring(path):
    """Wires, vias and patches of the regular and special nets of a DEF."""
    via_layers = {}
    shapes = []
    section = None
    statement = []
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] in ("VIAS", "NETS", "SPECIALNETS"):
                    section = words[0]
                continue
            if words[0] == "END" and words[1:2] == [section]:
                section = None
                statement = []
                continue
            statement.extend(words)
            if statement[-1] != ";":
                continue
            if section == "VIAS":
                name = statement[1]
                layers = set()
                for index, word in enumerate(statement):
                    if word == "+LAYERS" or (word == "LAYERS" and statement[index - 1] == "+"):
                        layers.update(statement[index + 1:index + 4])
                    if word == "RECT" and statement[index - 1] == "+":
                        layers.add(statement[index + 1])
                via_layers[name] = {layer for layer in layers if METAL.match(layer)}
            else:
                shapes.extend(parse_net_wiring(path, statement, section == "SPECIALNETS"))
            statement = []
    if section is not None:
        raise LayoutError(f"{path}: ends inside {section}")
    return via_layers, shapes


def parse_net_wiring(path, words, special):
    net = words[1].replace("\\", "")
    found = []
    index = 0
    while index < len(words):
        if words[index] not in ("ROUTED", "NEW", "FIXED", "COVER") or words[index] in ("FIXED", "COVER") and words[index - 1] != "+":
            index += 1
            continue
        layer = words[index + 1]
        index += 2
        if special:
            index += 1
        while index < len(words) and words[index] in ("TAPER", "TAPERRULE", "STYLE"):
            index += 1 if words[index] == "TAPER" else 2
        while index < len(words) and words[index] == "+":
            index += 3 if words[index + 1] in ("SHAPE", "STYLE", "MASK") else 2
        previous = None
        while index < len(words) and words[index] not in ("NEW", ";", "+"):
            word = words[index]
            if word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                x = previous[0] if values[0] == "*" else int(values[0])
                y = previous[1] if values[1] == "*" else int(values[1])
                if previous is not None:
                    found.append(("wire", net, layer, previous, (x, y)))
                previous = (x, y)
                index = close + 1
            elif word == "RECT":
                close = words.index(")", index)
                found.append(("patch", net, layer, previous, previous))
                index = close + 1
            elif word == "VIRTUAL":
                close = words.index(")", index)
                previous = None
                index = close + 1
            elif word in ("MASK", "TAPERRULE", "STYLE"):
                index += 2
            elif word == "TAPER":
                index += 1
            else:
                if previous is None:
                    raise LayoutError(f"{path}: net {net}: via {word} without a point")
                found.append(("via", net, word, previous, previous))
                index += 1
    return found


def clip_length(start, end, box):
    (x0, y0), (x1, y1) = start, end
    left, bottom, right, top = box
    if y0 == y1:
        if not bottom < y0 < top:
            return 0
        low, high = sorted((x0, x1))
        return max(0, min(high, right) - max(low, left))
    if x0 == x1:
        if not left < x0 < right:
            return 0
        low, high = sorted((y0, y1))
        return max(0, min(high, top) - max(low, bottom))
    raise LayoutError(f"diagonal wire from {start} to {end}")


def clip_point(start, end, box):
    x = min(max(start[0], box[0]), box[2]) if start[1] == end[1] else start[0]
    y = min(max(start[1], box[1]), box[3]) if start[0] == end[0] else start[1]
    return (x, y)


def inside(point, box):
    return box[0] < point[0] < box[2] and box[1] < point[1] < box[3]


def top_wiring_in_tiles(cluster_def, tiles, tile_size, units, lef_paths, master, depth):
    lef_vias, tile_pins = read_lef_vias_and_pins(lef_paths, master)
    if not tile_pins:
        raise LayoutError(f"no pins of {master} in the LEF files")
    def_vias, shapes = read_def_wiring(cluster_def)
    if not shapes:
        raise LayoutError(f"{cluster_def}: no routed wiring")
    width, height = tile_size

    # Edges that carry signal pins keep an access strip of the given depth.
    edges = set()
    supply_rects = []
    for pin, rects in tile_pins.items():
        for layer, x0, y0, x1, y1 in rects:
            if pin in SUPPLY_NETS:
                if layer == "M6":
                    supply_rects.append((x0, y0, x1, y1))
                continue
            if y1 >= height:
                edges.add("north")
            if y0 <= 0:
                edges.add("south")
            if x0 <= 0:
                edges.add("west")
            if x1 >= width:
                edges.add("east")
    margin = round(depth * units)
    boxes = []
    pin_boxes = []
    for component in tiles:
        if component["orient"] != "N":
            raise LayoutError(f"tile {component['name']} is not in R0 orientation")
        x, y = component["x"], component["y"]
        box = [x, y, x + round(width * units), y + round(height * units)]
        inner = [box[0] + (margin if "west" in edges else 0), box[1] + (margin if "south" in edges else 0),
                 box[2] - (margin if "east" in edges else 0), box[3] - (margin if "north" in edges else 0)]
        boxes.append((component["name"], box, inner))
        pin_boxes.append([(x + round(a * units), y + round(b * units), x + round(c * units), y + round(d * units))
                          for a, b, c, d in supply_rects])

    lengths = Counter()
    vias = Counter()
    patches = Counter()
    supply_vias = 0
    nets = Counter()
    example = {}
    for kind, net, layer, start, end in shapes:
        for (name, box, inner), supplies in zip(boxes, pin_boxes):
            if kind == "wire":
                if layer not in TILE_LAYERS:
                    continue
                length = clip_length(start, end, inner)
                if length > 0:
                    lengths[layer] += length
                    nets[net] += 1
                    example.setdefault(layer, (net, name, clip_point(start, end, inner)))
            elif kind == "patch":
                if layer in TILE_LAYERS and inside(start, inner):
                    patches[layer] += 1
                    nets[net] += 1
                    example.setdefault(layer, (net, name, start))
            else:
                metals = def_vias.get(layer, lef_vias.get(layer))
                if metals is None:
                    raise LayoutError(f"{cluster_def}: via {layer} has no definition")
                touched = sorted(metals & set(TILE_LAYERS))
                if not touched or not inside(start, inner):
                    continue
                on_supply_pin = net in SUPPLY_NETS and touched == ["M6"] and \
                    any(a < start[0] < c and b < start[1] < d for a, b, c, d in supplies)
                if on_supply_pin:
                    supply_vias += 1
                    continue
                for metal in touched:
                    vias[metal] += 1
                nets[net] += 1
                example.setdefault(metal, (net, name, start))
    return lengths, vias, patches, supply_vias, nets, example, sorted(edges)


def main():
    parser = argparse.ArgumentParser(description="Layout figures of the tile and the cluster.")
    parser.add_argument("--tile-def", required=True)
    parser.add_argument("--cluster-def", required=True)
    parser.add_argument("--tile-synthesis", required=True, help="netlist that the tile floorplan started from")
    parser.add_argument("--tile-settings", required=True)
    parser.add_argument("--tile-master", default="epc_tile")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--pin-access-depth", type=float, required=True,
                        help="depth in um from a pin edge within which the top may wire to a tile pin")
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

    # TOP WIRING INSIDE THE TILES
    # M1 to M6 belong to the tiles. The top may only reach a tile's signal
    # pins within the access depth, and land M7 vias on its M6 supply pins.
    lengths, vias, patches, supply_vias, nets, example, edges = top_wiring_in_tiles(
        args.cluster_def, tiles, tile_size, units, args.lef, args.tile_master, args.pin_access_depth)
    print(f"tile pin edges   {' '.join(edges)}, access depth {args.pin_access_depth:.3f} um")
    for layer in TILE_LAYERS:
        print(f"top in tiles {layer} {lengths[layer] / units:10.3f} um of wire, {vias[layer]:6d} vias, "
              f"{patches[layer]:4d} patches")
    print(f"top in tiles     {len(nets)} nets; {supply_vias} M6-M7 vias on the tiles' supply pins, which are allowed")
    for layer, (net, name, point) in sorted(example.items()):
        print(f"  first on {layer}: net {net} in {name} at ({point[0] / units:.3f}, {point[1] / units:.3f})")
    if sum(lengths.values()) or sum(vias.values()) or sum(patches.values()):
        faults.append(f"top wiring inside the tiles on M1 to M6: {sum(lengths.values()) / units:.3f} um, "
                      f"{sum(vias.values())} via landings, {sum(patches.values())} patches, {len(nets)} nets")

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
