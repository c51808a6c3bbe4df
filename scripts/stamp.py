#!/usr/bin/env python3
import hashlib
import sys
from pathlib import Path


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: stamp.py STAMP INPUT...")
    stamp = Path(sys.argv[1])
    lines = []
    for name in sorted(set(sys.argv[2:])):
        path = Path(name)
        if path.is_dir():
            digest = hashlib.sha256()
            for member in sorted(p for p in path.rglob("*") if p.is_file()):
                digest.update(str(member.relative_to(path)).encode())
                digest.update(member.read_bytes())
        elif path.is_file():
            digest = hashlib.sha256(path.read_bytes())
        else:
            sys.exit(f"stamp.py: missing input {name}")
        lines.append(f"{digest.hexdigest()}  {name}\n")
    text = "".join(lines)

    # Leave the date alone when nothing changed, so make skips the stage.
    if stamp.is_file() and stamp.read_text() == text:
        return
    stamp.parent.mkdir(parents=True, exist_ok=True)
    stamp.write_text(text)


if __name__ == "__main__":
    main()
