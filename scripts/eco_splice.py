"""Give the nets that an ECO left alone their wiring from the start layout.

The detailed router rewrites the pin-access patches on M1 of nets far from
any change. Where a net's pins are unchanged and its new wiring differs
from the start layout's on M1 alone, its start wiring is put back, so that
the ECO's DEF changes only what the ECO routed. Sign-off's routing and DRC
checks judge the result.
"""

import argparse
import re
import sys
from collections import Counter
from pathlib import Path


def net_blocks(lines):
    """Net name -> (first line, last line) of its block in the NETS section."""
    blocks = {}
    inside = False
    start = None
    name = None
    for index, line in enumerate(lines):
        stripped = line.strip()
        if not inside:
            if stripped.split()[:1] == ["NETS"]:
                inside = True
            continue
        if stripped.startswith("END NETS"):
            break
        if stripped.startswith("- "):
            start = index
            name = stripped.split()[1]
        if name is not None and stripped.endswith(";"):
            blocks[name] = (start, index)
            name = None
    return blocks


def split_block(text):
    """A net's connections, and its wiring as a count of shapes by layer."""
    position = text.find("+ ROUTED")
    if position < 0:
        return text, "", Counter()
    head, wiring = text[:position], text[position:]
    body = wiring.rstrip().rstrip(";").replace("+ ROUTED", "", 1)
    shapes = Counter(" ".join(part.split()) for part in re.split(r"\bNEW\b", body) if part.strip())
    return head, wiring, shapes


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("start", help="DEF of the layout that the ECO started from")
    parser.add_argument("eco", help="DEF that the ECO wrote")
    parser.add_argument("--touched", action="append", required=True, help="file of nets that the ECO routed")
    parser.add_argument("--layer", default="M1", help="the only layer on which a restored net may differ")
    parser.add_argument("-o", "--output", required=True)
    args = parser.parse_args()

    touched = set()
    for path in args.touched:
        touched.update(line.strip() for line in Path(path).read_text().splitlines() if line.strip())

    start_lines = Path(args.start).read_text().splitlines(keepends=True)
    eco_lines = Path(args.eco).read_text().splitlines(keepends=True)
    start_blocks = net_blocks(start_lines)
    eco_blocks = net_blocks(eco_lines)
    if not start_blocks or not eco_blocks:
        raise SystemExit("no NETS section in one of the DEF files")

    restored = {}
    kept = Counter()
    for name, (first, last) in eco_blocks.items():
        if name not in start_blocks:
            continue
        eco_head, _, eco_shapes = split_block("".join(eco_lines[first:last + 1]))
        start_first, start_last = start_blocks[name]
        start_head, start_wiring, start_shapes = split_block("".join(start_lines[start_first:start_last + 1]))
        if eco_shapes == start_shapes:
            continue
        if name in touched:
            kept["routed by the ECO"] += 1
            continue
        if " ".join(eco_head.split()) != " ".join(start_head.split()):
            kept["pins changed"] += 1
            continue
        difference = (eco_shapes - start_shapes) + (start_shapes - eco_shapes)
        layers = {shape.split()[0] for shape in difference}
        if layers != {args.layer}:
            kept["rerouted by the router"] += 1
            continue
        restored[name] = eco_head + start_wiring

    output = []
    index = 0
    by_first = {first: (name, last) for name, (first, last) in eco_blocks.items()}
    while index < len(eco_lines):
        if index in by_first and by_first[index][0] in restored:
            name, last = by_first[index]
            text = restored[name]
            output.append(text if text.endswith("\n") else text + "\n")
            index = last + 1
            continue
        output.append(eco_lines[index])
        index += 1
    Path(args.output).write_text("".join(output))

    print(f"nets restored to the start wiring ({args.layer} patches only): {len(restored)}")
    for reason, count in sorted(kept.items()):
        print(f"nets kept as routed, {reason}: {count}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
