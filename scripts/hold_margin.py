#!/usr/bin/env python3
"""Hold slack that the tiles' own coupling is worth at each endpoint.

Compares two listings of the flat hold check at the fast corner, the top's
coupling removed in both: one with the tiles' wires as their views see them
(coupling once) and one with the tiles' coupling removed too, as the
crosstalk hold bound counts it. Paths that cross a tile's edge ("bus") decide the
margin that the top's hold repair needs.
"""

import argparse
import re
import statistics
import sys

HEADER = re.compile(r"^hold endpoints, worst first, coupling factor (\S+);")
ROW = re.compile(r"^\s*(-?\d+\.\d)\s+(tile-internal|bus|SRAM read|other)\s+(\S+)\s+(\S+)\s")


def read_listing(path):
    ends = {}
    factors = None
    listing = False
    with open(path) as log:
        for line in log:
            header = HEADER.match(line)
            if header:
                factors = float(header.group(1))
                listing = True
                continue
            if not listing:
                continue
            if line.strip().startswith("slack ps"):
                continue
            if not line.strip() or not line[0].isspace():
                if ends:
                    listing = False
                continue
            row = ROW.match(line)
            if not row:
                raise SystemExit(f"{path}: line not understood: {line.rstrip()}")
            ends[row.group(3)] = (float(row.group(1)), row.group(2))
    if factors is None or not ends:
        raise SystemExit(f"{path}: no hold listing found")
    return factors, ends


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--once", nargs="+", required=True, help="listings with the tiles' coupling counted once")
    parser.add_argument("--none", nargs="+", required=True, help="listings with the tiles' coupling at zero")
    args = parser.parse_args()

    differences = {}
    for once_path, none_path in zip(args.once, args.none):
        once_factors, once = read_listing(once_path)
        none_factors, none = read_listing(none_path)
        if once_factors != 1.0 or none_factors != 1.0:
            raise SystemExit(f"{once_path}, {none_path}: coupling factors {once_factors} and {none_factors}, not 1")
        for end, (slack_none, kind) in none.items():
            if end in once:
                differences.setdefault(kind, []).append((once[end][0] - slack_none, end, once_path))

    if not differences.get("bus"):
        raise SystemExit("no bus endpoint is listed in both runs")
    print(f"{'class':14s} {'ends':>6s} {'median ps':>10s} {'max ps':>8s}  worst endpoint")
    for kind in sorted(differences):
        values = sorted(differences[kind], reverse=True)
        print(f"{kind:14s} {len(values):6d} {statistics.median(v[0] for v in values):10.1f} "
              f"{values[0][0]:8.1f}  {values[0][1]}")
    need = max(v[0] for v in differences["bus"])
    print(f"HOLD-MARGIN tiles' coupling is worth at most {need:.1f} ps of hold on a bus path")
    return 0


if __name__ == "__main__":
    sys.exit(main())
