"""Compare the layout that a metal-only ECO wrote with the one it started from.

Reads both DEF files and reports the cells that were added, removed, moved
or resized (fill included), the nets whose pins changed and the nets whose
wiring differs, by layer. A net whose wiring differs while its pins are
unchanged was taken up by the router. The comparison fails when any cell
changed, when a net outside the change lost or gained a pin, or when more
nets were rerouted than the ceiling allows.
"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

VIA_LAYERS = re.compile(r"^VIA(\d)(\d)")


def sections(path):
    """The COMPONENTS, NETS and SPECIALNETS sections as lists of statements."""
    wanted = {"COMPONENTS", "NETS", "SPECIALNETS"}
    found = {}
    current = None
    statement = []
    with open(path) as source:
        for line in source:
            stripped = line.strip()
            if current is None:
                word = stripped.split()[:1]
                if word and word[0] in wanted:
                    current = word[0]
                    found[current] = []
                continue
            if stripped == f"END {current}":
                current = None
                continue
            if stripped.startswith("- ") and statement:
                found[current].append(" ".join(statement))
                statement = []
            if stripped:
                statement.append(stripped)
            if stripped.endswith(";") and statement:
                found[current].append(" ".join(statement))
                statement = []
    for name in wanted:
        if name not in found:
            raise SystemExit(f"{path}: no {name} section")
    return found


def components(statements):
    """Instance name -> (master, location and orientation)."""
    cells = {}
    for text in statements:
        words = text.split()
        place = re.search(r"\+ (?:PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\S+)", text)
        cells[words[1]] = (words[2], place.groups() if place else None)
    return cells


def nets(statements):
    """Net name -> (sorted pins, Counter of wiring segments by layer)."""
    result = {}
    for text in statements:
        words = text.split()
        name = words[1]
        position = text.find("+ ROUTED")
        head = text if position < 0 else text[:position]
        pins = tuple(sorted(re.findall(r"\( (\S+) (\S+) \)", head)))
        segments = Counter()
        if position >= 0:
            body = text[position:].rstrip(" ;")
            body = re.split(r"\+ (?:SHAPE|SOURCE|USE|WEIGHT|PROPERTY)\b", body)[0]
            body = body.replace("+ ROUTED", "", 1)
            for part in re.split(r"\bNEW\b", body):
                part = " ".join(part.split())
                if part:
                    segments[part] += 1
        result[name] = (pins, segments)
    return result


def segment_layers(segment):
    """The routing layer of a segment, and the cut layer of a via that ends it."""
    words = segment.split()
    layers = {words[0]}
    for word in words[1:]:
        match = VIA_LAYERS.match(word)
        if match:
            layers.add(f"V{match.group(1)}")
    return layers


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="DEF of the layout that the ECO started from")
    parser.add_argument("final", help="DEF that the ECO wrote")
    parser.add_argument("--changed", required=True, help="file of the nets whose pins the change moves")
    parser.add_argument("--ceiling", type=int, required=True, help="most nets whose wiring may differ")
    parser.add_argument("--rerouted", help="file that gets the nets whose wiring differs")
    args = parser.parse_args()

    changed = {line.strip() for line in Path(args.changed).read_text().splitlines() if line.strip()}
    start = sections(args.start)
    final = sections(args.final)
    faults = []

    # CELLS
    start_cells = components(start["COMPONENTS"])
    final_cells = components(final["COMPONENTS"])
    added = sorted(set(final_cells) - set(start_cells))
    removed = sorted(set(start_cells) - set(final_cells))
    resized = sorted(name for name in set(start_cells) & set(final_cells)
                     if start_cells[name][0] != final_cells[name][0])
    moved = sorted(name for name in set(start_cells) & set(final_cells)
                   if start_cells[name][1] != final_cells[name][1])
    for label, names in (("added", added), ("removed", removed), ("resized", resized), ("moved", moved)):
        print(f"cells {label}: {len(names)}{'  ' + ' '.join(names[:10]) if names else ''}")
        if names:
            faults.append(f"{len(names)} cells {label}")

    # PINS
    start_nets = nets(start["NETS"])
    final_nets = nets(final["NETS"])
    new_nets = sorted(set(final_nets) - set(start_nets))
    lost_nets = sorted(set(start_nets) - set(final_nets))
    repinned = sorted(name for name in set(start_nets) & set(final_nets)
                      if start_nets[name][0] != final_nets[name][0])
    print(f"nets new: {len(new_nets)}, removed: {len(lost_nets)}, with other pins: {len(repinned)}")
    outside = sorted(set(new_nets + lost_nets + repinned) - changed)
    if outside:
        faults.append(f"{len(outside)} nets outside the change have other pins: {' '.join(outside[:10])}")

    # WIRING
    rerouted = []
    layer_nets = Counter()
    layer_segments = Counter()
    for name in sorted(set(start_nets) | set(final_nets)):
        before = start_nets.get(name, ((), Counter()))[1]
        after = final_nets.get(name, ((), Counter()))[1]
        if before == after:
            continue
        rerouted.append(name)
        difference = (before - after) + (after - before)
        layers = set()
        for segment, count in difference.items():
            for layer in segment_layers(segment):
                layers.add(layer)
                layer_segments[layer] += count
        for layer in layers:
            layer_nets[layer] += 1
    taken_up = [name for name in rerouted if name not in changed]
    print(f"nets rerouted: {len(rerouted)} (ceiling {args.ceiling}), "
          f"{len(rerouted) - len(taken_up)} of the change and {len(taken_up)} taken up by the router")
    if taken_up:
        print(f"taken up: {' '.join(taken_up[:20])}")
    for layer in sorted(layer_nets):
        print(f"layer {layer}: {layer_nets[layer]} nets, {layer_segments[layer]} segments differ")
    if len(rerouted) > args.ceiling:
        faults.append(f"{len(rerouted)} nets rerouted against a ceiling of {args.ceiling}")
    if args.rerouted:
        Path(args.rerouted).write_text("".join(f"{name}\n" for name in rerouted))

    # SUPPLY
    if sorted(start["SPECIALNETS"]) != sorted(final["SPECIALNETS"]):
        faults.append("the supply wiring differs")
    print(f"supply wiring: {'unchanged' if sorted(start['SPECIALNETS']) == sorted(final['SPECIALNETS']) else 'changed'}")

    for fault in faults:
        print(f"FAIL {fault}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
