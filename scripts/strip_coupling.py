#!/usr/bin/env python3
"""Copy a SPEF without its coupling capacitors.

Each coupling capacitor is dropped from the net that lists it, and the
net's total capacitance loses its value, so the copy times as if every
neighbour switched the same way (coupling factor 0) under any factor.
"""

import argparse
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("spef")
    parser.add_argument("output")
    args = parser.parse_args()

    dropped = 0
    nets = 0
    with open(args.spef) as source:
        lines = source.read().split("\n")
    result = []
    net_start = None
    removed = 0.0
    section = None
    for line in lines:
        fields = line.split()
        if line.startswith("*D_NET"):
            if len(fields) != 3:
                raise SystemExit(f"{args.spef}: net header not understood: {line}")
            net_start = len(result)
            removed = 0.0
            section = None
            nets += 1
        elif line.startswith("*CAP"):
            section = "cap"
        elif line.startswith("*RES") or line.startswith("*CONN"):
            section = None
        elif line.startswith("*END"):
            if net_start is None:
                raise SystemExit(f"{args.spef}: *END outside a net")
            name, total = result[net_start].split()[1:3]
            result[net_start] = f"*D_NET {name} {float(total) - removed:.6g}"
            net_start = None
            section = None
        elif section == "cap" and fields:
            if len(fields) == 4:
                removed += float(fields[3])
                dropped += 1
                continue
            if len(fields) != 3:
                raise SystemExit(f"{args.spef}: capacitor not understood: {line}")
        result.append(line)
    if nets == 0:
        raise SystemExit(f"{args.spef}: no net found")
    if net_start is not None:
        raise SystemExit(f"{args.spef}: the last net has no *END")
    with open(args.output, "w") as output:
        output.write("\n".join(result))
    print(f"STRIP-COUPLING {args.spef}: {nets} nets, {dropped} coupling capacitors dropped")
    return 0


if __name__ == "__main__":
    sys.exit(main())
