import argparse
import hashlib
import json
import sys
from pathlib import Path


def fail(message):
    print(f"BASELINE FAIL {message}")
    sys.exit(1)


def load(path):
    if not Path(path).is_file():
        fail(f"{path} is missing")
    try:
        return json.loads(Path(path).read_text())
    except json.JSONDecodeError as error:
        fail(f"{path}: {error}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--power", required=True)
    parser.add_argument("--flavours", required=True)
    parser.add_argument("--hold", required=True)
    parser.add_argument("--scan", required=True)
    parser.add_argument("--netlist", action="append", default=[], help="NAME=PATH, stamped by content")
    parser.add_argument("--output", required=True)
    options = parser.parse_args()

    netlists = {}
    for entry in options.netlist:
        name, _, path = entry.partition("=")
        if not Path(path).is_file():
            fail(f"netlist {path} is missing")
        netlists[name] = {"path": path, "sha256": hashlib.sha256(Path(path).read_bytes()).hexdigest()}

    figures = {
        "netlists": netlists,
        "standard_cell_power": load(options.power),
        "cells_by_flavour": load(options.flavours),
        "top_hold_buffers": load(options.hold),
        "scan_links": load(options.scan),
    }
    Path(options.output).write_text(json.dumps(figures, indent=2) + "\n")
    print(f"BASELINE written to {options.output}")


if __name__ == "__main__":
    main()
