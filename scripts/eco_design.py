"""Write the design description of an ECO's patched copy.

Paths in the copy's design.json count from the copy; the sign-off command
reads them from the project's root, so each one gets the copy's folder in
front, and every bench run is pointed at the copy's cases.
"""

import argparse
import json
import sys
from pathlib import Path


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("tree", help="the patched copy, as a path from the project's root")
    args = parser.parse_args()

    tree = Path(args.tree)
    design = json.loads((tree / "design.json").read_text())
    design["files"] = [str(tree / name) for name in design["files"]]
    design["inc"] = [str(tree / name) for name in design["inc"]]
    design["model"] = str(tree / design["model"])
    bench = design["bench"]
    bench["files"] = [str(tree / name) for name in bench["files"]]
    bench["inc"] = [str(tree / name) for name in bench["inc"]]
    bench["data"] = [str(tree / name) for name in bench["data"]]
    cases = tree / "tests" / "cases"
    bench["plusargs"] = [f"{entry} +cases={cases}" for entry in bench["plusargs"]]
    json.dump(design, sys.stdout, indent=2)
    sys.stdout.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
