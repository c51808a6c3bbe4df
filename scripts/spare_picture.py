"""Draw a level's spare cells over its placement.

Logic cells are drawn grey, macros dark and the spare cells red, a little
larger than they are so that an island shows at this scale. Runs in
KLayout's Python (klayout.db and klayout.lay).
"""

import argparse
import re
import sys
from pathlib import Path

import klayout.db as db
import klayout.lay as lay

COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s.*?\+\s+(?:PLACED|FIXED|FIRM|LOCKED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
NOT_LOGIC = ("FILLER", "DECAP", "TAPCELL")


def fail(message):
    print(f"SPARE-PICTURE FAIL {message}")
    sys.exit(1)


def lef_sizes(paths):
    sizes = {}
    for path in paths:
        if not Path(path).is_file():
            fail(f"{path} is missing")
        macro = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif macro and words[:1] == ["SIZE"]:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def components(path):
    if not Path(path).is_file():
        fail(f"{path} is missing")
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
    if not cells:
        fail(f"{path}: no placed components")
    return cells, [value / units for value in die]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", help="placed or routed DEF of the level")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--width", type=int, default=1400)
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    sizes = lef_sizes(args.lef)
    cells, die = components(args.def_file)

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("spares")
    layers = {kind: layout.layer(index, 0) for index, kind in enumerate(["logic", "macro", "spare"], 1)}

    def box(master, x, y, orient):
        if master not in sizes:
            fail(f"no size for {master}")
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        return db.DBox(x, y, x + width, y + height)

    spares = 0
    for name, (master, x, y, orient) in cells.items():
        if master.startswith(NOT_LOGIC):
            continue
        if name.startswith("spare_"):
            top.shapes(layers["spare"]).insert(box(master, x, y, orient).enlarged(0.4, 0.4))
            spares += 1
        elif master.endswith(("_L", "_R", "_SL")):
            top.shapes(layers["logic"]).insert(box(master, x, y, orient))
        else:
            top.shapes(layers["macro"]).insert(box(master, x, y, orient))
    if spares == 0:
        fail(f"{args.def_file}: no spare cells")

    view = lay.LayoutView()
    view.set_config("background-color", "#ffffff")
    view.set_config("grid-visible", "false")
    view.set_config("text-visible", "false")
    index = view.create_layout(False)
    view.cellview(index).layout().assign(layout)
    view.cellview(index).cell_name = "spares"
    colours = {"logic": 0xc8c8c8, "macro": 0x606060, "spare": 0xe02020}
    for kind in ("macro", "logic", "spare"):
        properties = lay.LayerPropertiesNode()
        properties.source = f"{layout.get_info(layers[kind]).layer}/0@1"
        properties.fill_color = colours[kind]
        properties.frame_color = colours[kind]
        properties.dither_pattern = 1 if kind == "macro" else 0
        view.insert_layer(view.end_layers(), properties)
    view.max_hier()
    view.zoom_box(db.DBox(die[0], die[1], die[2], die[3]))
    height = int(args.width * (die[3] - die[1]) / (die[2] - die[0]))
    view.save_image(args.output, args.width, height)
    print(f"{args.output}: {spares} spare cells (red)")
    return 0


if __name__ == "__main__":
    sys.exit(main())
