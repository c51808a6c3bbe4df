import argparse
import json
import re
import sys
from collections import Counter
from pathlib import Path

HOLD = re.compile(r"^\s*(\w+)\s+(hold\d+)\s*\(")
BIN_PS = 10


def fail(message):
    print(f"HOLD-BUFFERS FAIL {message}")
    sys.exit(1)


def read_rows(path, widths):
    if not Path(path).is_file():
        fail(f"{path} is missing")
    rows = []
    for line in Path(path).read_text().splitlines():
        words = line.split()
        if len(words) not in widths:
            fail(f"{path}: cannot read {line!r}")
        rows.append(words)
    return rows


def netlist_buffers(path):
    if not Path(path).is_file():
        fail(f"netlist {path} is missing")
    buffers = {}
    with open(path) as handle:
        for line in handle:
            match = HOLD.match(line)
            if match:
                buffers[match.group(2)] = match.group(1)
    return buffers


# STAGES
# A buffer belongs to the first stage whose database holds its name. A name
# that a stage lost and a later one took again would count at the first, so
# every change between stages is listed.
def stages_of(buffers, stage_files):
    held = []
    for entry in stage_files:
        stage, _, path = entry.partition("=")
        if not path:
            fail(f"cannot read stage {entry}, STAGE=NAMES expected")
        held.append((stage, {words[0]: words[1] for words in read_rows(path, {2})}))
    origin = {}
    for name in buffers:
        stage = next((stage for stage, names in held if name in names), None)
        if stage is None:
            fail(f"{name} is in the netlist but in none of the stage databases")
        origin[name] = stage
    changes = []
    before = {}
    for stage, names in held:
        added = len(set(names) - set(before))
        removed = len(set(before) - set(names))
        changes.append({"stage": stage, "held": len(names), "added": added, "removed": removed,
                        "in_netlist": sum(1 for value in origin.values() if value == stage)})
        before = names
    if set(before) != set(buffers):
        fail(f"the last stage holds {len(before)} hold buffers, the netlist {len(buffers)}")
    return origin, changes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--stage", action="append", default=[], help="STAGE=NAMES, in flow order")
    parser.add_argument("--functional", help="session output of the functional mode")
    parser.add_argument("--shift", help="session output of the shift mode")
    parser.add_argument("--stages-only", action="store_true", help="check the stages against the netlist and stop")
    parser.add_argument("--worst", type=int, default=15)
    parser.add_argument("--output", required=True)
    parser.add_argument("--json", required=True)
    options = parser.parse_args()

    buffers = netlist_buffers(options.netlist)
    lines = [f"hold buffers at the top: {len(buffers)} ({', '.join(f'{count} {cell}' for cell, count in sorted(Counter(buffers.values()).items()))})"]
    result = {"buffers": len(buffers), "cells": dict(Counter(buffers.values()))}

    if options.stage:
        origin, changes = stages_of(buffers, options.stage)
        lines.append(f"{'stage':<10}{'held':>8}{'added':>8}{'removed':>9}{'in netlist':>12}")
        for change in changes:
            lines.append(f"{change['stage']:<10}{change['held']:>8}{change['added']:>8}{change['removed']:>9}"
                         f"{change['in_netlist']:>12}")
        result["stages"] = changes
    if options.stages_only:
        print("\n".join(lines))
        return
    if not options.functional or not options.shift:
        fail("the sessions of both modes are needed")

    # Paths by mode
    classes = {}
    for mode, path in (("functional", options.functional), ("shift", options.shift)):
        rows = read_rows(f"{path}.buffers", {4})
        if sorted(row[0] for row in rows) != sorted(buffers):
            fail(f"{path}.buffers lists {len(rows)} buffers, not the netlist's {len(buffers)}")
        for name, _, scan, functional in rows:
            kinds = {kind for kind, count in (("scan", scan), ("functional", functional)) if int(count) > 0}
            if not kinds:
                fail(f"{path}.buffers: {name} reaches no endpoint")
            classes[name] = classes.get(name, set()) | kinds
    sorts = Counter("both" if len(kinds) == 2 else next(iter(kinds)) for kinds in classes.values())
    lines.append(f"buffers on scan paths only {sorts['scan']}, on functional paths only {sorts['functional']}, "
                 f"on both {sorts['both']}")
    result["paths"] = {"scan_only": sorts["scan"], "functional_only": sorts["functional"], "both": sorts["both"]}

    # Each endpoint is judged in the mode whose paths it ends: scan inputs and
    # enables in shift, all others in the functional mode. Where the shift
    # constraints give a scan endpoint no clock, as below the clock gates, its
    # scan input is timed with the functional constraints instead, which give
    # the same slack wherever both modes time it.
    sessions = {}
    for mode, path in (("func", options.functional), ("shift", options.shift)):
        table = {}
        for words in read_rows(f"{path}.endpoints", {3, 5}):
            if words[1] not in ("scan", "functional") or (len(words) == 3 and words[2] != "none"):
                fail(f"{path}.endpoints: cannot read {' '.join(words)}")
            table[words[0]] = words[1:]
        sessions[mode] = table
    if sessions["func"].keys() != sessions["shift"].keys():
        fail("the two modes list different endpoints")

    endpoints = []
    unmeasured = []
    for name, words in sessions["func"].items():
        order = ["shift", "func"] if words[0] == "scan" else ["func"]
        for mode in order:
            found = sessions[mode][name]
            if len(found) == 4:
                slack, count, delay = float(found[1]), int(found[2]), float(found[3])
                label = "func" if words[0] == "functional" else ("shift" if mode == "shift" else "scan-func")
                endpoints.append({"endpoint": name, "mode": label, "slack_ps": slack, "buffers": count,
                                  "buffer_delay_ps": delay, "without_ps": slack - delay})
                break
        else:
            unmeasured.append((name, words[0]))
    if buffers and not endpoints:
        fail("no hold-buffered path was measured")

    modes = Counter(entry["mode"] for entry in endpoints)
    lines.append(f"endpoints after hold buffers: {len(sessions['func'])}; measured {len(endpoints)} "
                 f"({modes['func']} functional in func, {modes['shift']} scan in shift, "
                 f"{modes['scan-func']} scan with the func constraints), "
                 f"{len(unmeasured)} without a constrained path")
    for name, kind in unmeasured:
        lines.append(f"  not timed: {kind} {name}")
    result["endpoints"] = len(endpoints)
    result["endpoints_by_mode"] = dict(modes)
    result["endpoints_without_path"] = [name for name, _ in unmeasured]

    # Histogram
    histogram = Counter(int(entry["without_ps"] // BIN_PS) * BIN_PS for entry in endpoints)
    lines.append(f"hold slack at the endpoint without its hold buffers (slack minus their delay), {BIN_PS} ps bins")
    lines.append(f"{'from ps':>8}{'to ps':>8}{'func':>8}{'shift':>8}{'scan-func':>11}")
    for low in sorted(histogram):
        counts = Counter(entry["mode"] for entry in endpoints if int(entry["without_ps"] // BIN_PS) * BIN_PS == low)
        lines.append(f"{low:>8}{low + BIN_PS:>8}{counts['func']:>8}{counts['shift']:>8}{counts['scan-func']:>11}")
    result["histogram_ps"] = {str(low): histogram[low] for low in sorted(histogram)}
    positive = sum(1 for entry in endpoints if entry["without_ps"] >= 0)
    lines.append(f"endpoints that would meet hold without their buffers: {positive} of {len(endpoints)}")
    result["endpoints_meeting_without_buffers"] = positive

    worst = sorted(endpoints, key=lambda entry: entry["without_ps"])[:options.worst]
    lines.append(f"{'without ps':>11}{'slack ps':>10}{'buffers':>9}{'delay ps':>10}  {'mode':<10} endpoint")
    for entry in worst:
        lines.append(f"{entry['without_ps']:>11.1f}{entry['slack_ps']:>10.1f}{entry['buffers']:>9}"
                     f"{entry['buffer_delay_ps']:>10.1f}  {entry['mode']:<10} {entry['endpoint']}")
    result["worst"] = worst
    if endpoints:
        result["worst_without_ps"] = worst[0]["without_ps"]

    text = "\n".join(lines) + "\n"
    Path(options.output).parent.mkdir(parents=True, exist_ok=True)
    Path(options.output).write_text(text)
    Path(options.json).write_text(json.dumps(result, indent=2) + "\n")
    print(text, end="")
    print("HOLD-BUFFERS PASS")


if __name__ == "__main__":
    main()
