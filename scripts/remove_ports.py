#!/usr/bin/env python3
"""Copies a flat Verilog netlist with some output ports turned into inner wires."""
import re
import sys


def main(source, target, ports):
    with open(source) as handle:
        text = handle.read()
    header = re.search(r"module\s+\w+\s*\((.*?)\);", text, re.S)
    if not header:
        sys.exit(f"no module header in {source}")
    names = [n.strip() for n in header.group(1).split(",")]
    missing = [p for p in ports if p not in names]
    if missing:
        sys.exit(f"{source} has no port {' '.join(missing)}")
    kept = ",\n    ".join(n for n in names if n not in ports)
    text = text[:header.start(1)] + kept + text[header.end(1):]
    for port in ports:
        text, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?%s\s*;)" % re.escape(port), r"\1wire\2", text, flags=re.M)
        if count != 1:
            sys.exit(f"{source}: no single output declaration of {port}")
    with open(target, "w") as handle:
        handle.write(text)


if __name__ == "__main__":
    if len(sys.argv) < 4:
        sys.exit("usage: remove_ports.py NETLIST COPY PORT...")
    main(sys.argv[1], sys.argv[2], sys.argv[3:])
