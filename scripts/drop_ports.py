#!/usr/bin/env python3
import re
import sys


def drop_ports(text, ports):
    # Port list of the module header
    header = re.search(r"module\s+\S+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit("drop_ports.py: no module header")
    names = [name.strip() for name in header.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"drop_ports.py: no port {' '.join(missing)}")
    kept = ",\n    ".join(name for name in names if name not in ports)
    text = text[: header.start(1)] + kept + text[header.end(1):]

    # Declarations become plain wires, so the cells behind them stay connected.
    for port in ports:
        declaration = re.compile(r"^(\s*)(output|input)(\s+(?:\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;", re.M)
        text, count = declaration.subn(r"\1wire\3" + port + ";", text)
        if count != 1:
            sys.exit(f"drop_ports.py: {count} declarations of {port}")
    return text


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: drop_ports.py NETLIST PORT...")
    with open(sys.argv[1]) as netlist:
        text = netlist.read()
    sys.stdout.write(drop_ports(text, sys.argv[2:]))


if __name__ == "__main__":
    main()
