#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

PHYSICAL = re.compile(r"^(TAPCELL|FILLER|DECAP)")
BUFFER = re.compile(r"^(BUF|HB|TIEHI|TIELO)")
REGISTER = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
STANDARD = re.compile(r"_ASAP7_75t_(L|SL|R)$")


def read_cells(path):
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\(")
    cells = Counter()
    with open(path) as netlist:
        for line in netlist:
            match = instance.match(line)
            if match and match.group(1) not in ("module", "input", "output", "wire", "assign"):
                cells[match.group(1)] += 1
    return cells


def main():
    parser = argparse.ArgumentParser(description="Cell counts and SLVT share of a netlist.")
    parser.add_argument("netlist")
    parser.add_argument("--max-slvt-share", type=float, default=None, help="percent of cells")
    args = parser.parse_args()

    cells = read_cells(args.netlist)
    macros = sum(count for name, count in cells.items() if not STANDARD.search(name))
    logic = Counter({name: count for name, count in cells.items()
                     if STANDARD.search(name) and not PHYSICAL.match(name)})
    total = sum(logic.values())
    if total == 0:
        sys.exit(f"cell_counts.py: no cells in {args.netlist}")
    registers = sum(count for name, count in logic.items() if REGISTER.match(name))
    buffers = sum(count for name, count in logic.items() if BUFFER.match(name))
    gates = sum(count for name, count in logic.items() if name.startswith("ICG"))
    slvt = sum(count for name, count in logic.items() if name.endswith("_SL"))
    share = 100.0 * slvt / total

    print(f"cells            {total}")
    print(f"logic_cells      {total - buffers}   (without buffers and ties)")
    print(f"registers        {registers}")
    print(f"clock_gates      {gates}")
    print(f"slvt_cells       {slvt}")
    print(f"slvt_share_pct   {share:.1f}")
    print(f"macros           {macros}")

    if args.max_slvt_share is not None and share > args.max_slvt_share:
        sys.exit(f"cell_counts.py: SLVT share {share:.1f}% is over {args.max_slvt_share}%")


if __name__ == "__main__":
    main()
