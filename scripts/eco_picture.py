"""Draw an ECO's cells over the layout that it started from.

Every cell of the start DEF is drawn grey, the macros outlined, the cells
that the ECO removed blue and the cells that it added red. Runs in
KLayout's Python (klayout.db and klayout.lay).
"""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def components(path):
    text = Path(path).read_text()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [int(value) for value in re.search(r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)", text).groups()]
    section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = {}
    for line in section.split(";"):
        match = COMPONENT.match(line.replace("\n", " "))
        if match:
            name, master, x, y, orient = match.groups()
            cells[name] = (master, int(x) / units, int(y) / units, orient)
    return cells, [value / units for value in die]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="DEF that the ECO started from")
    parser.add_argument("eco", help="DEF that the ECO wrote")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--width", type=int, default=1400)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    start, die = components(args.start)
    eco, _ = components(args.eco)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("eco")
    layers = {kind: layout.layer(index, 0) for index, kind in enumerate(["kept", "macro", "removed", "added"], 1)}

    def box(master, x, y, orient):
        width, height = sizes.get(master, (0.2, 0.27))
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return db.DBox(x, y, x + width, y + height)

    for name, (master, x, y, orient) in start.items():
        if master.startswith(("FILLER", "DECAP", "TAPCELL")):
            continue
        kind = "macro" if not master.endswith(("_L", "_R", "_SL")) else "kept"
        if name not in eco:
            kind = "removed"
        top.shapes(layers[kind]).insert(box(master, x, y, orient))
    for name, (master, x, y, orient) in eco.items():
        if name not in start and not master.startswith(("FILLER", "DECAP", "TAPCELL")):
            # Drawn a little larger, so that single cells show at this scale.
            top.shapes(layers["added"]).insert(box(master, x, y, orient).enlarged(0.6, 0.6))

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.create_layout(False)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = "eco"
    colours = {"kept": 0xc8c8c8, "macro": 0x606060, "removed": 0x1f5fd0, "added": 0xe02020}
    for kind, layer in layers.items():
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layer).layer}/0@1"
        properties.fill_color = colours[kind]
        properties.frame_color = colours[kind]
        properties.dither_pattern = 0 if kind != "macro" else 1
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(db.DBox(die[0], die[1], die[2], die[3]))
    height = int(args.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(args.output, args.width, height)
    logic = ("FILLER", "DECAP", "TAPCELL")
    added = sum(1 for name, cell in eco.items() if name not in start and not cell[0].startswith(logic))
    removed = sum(1 for name, cell in start.items() if name not in eco and not cell[0].startswith(logic))
    print(f"{args.output}: {added} cells added (red), {removed} removed (blue)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
