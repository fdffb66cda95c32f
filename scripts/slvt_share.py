#!/usr/bin/env python3
"""Share of SLVT standard cells in a netlist, against the specification's limit."""
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*([A-Za-z][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$.\[\]]*)\s*\(")
CELL = re.compile(r"_ASAP7_75t_(R|L|SL|SRAM)$")


def count(path):
    counts = {}
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if not match:
                continue
            cell = CELL.search(match.group(1))
            if cell:
                counts[cell.group(1)] = counts.get(cell.group(1), 0) + 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--limit", type=float, default=35.0, help="largest SLVT share in percent")
    args = parser.parse_args()

    counts = count(args.netlist)
    total = sum(counts.values())
    if total == 0:
        print(f"FAIL no standard cells found in {args.netlist}")
        return 1
    share = 100.0 * counts.get("SL", 0) / total
    flavours = ", ".join(f"{name} {number}" for name, number in sorted(counts.items()))
    verdict = "PASS" if share <= args.limit else "FAIL"
    print(f"{verdict} SLVT share {share:.1f}% of {total} standard cells, limit {args.limit:.1f}% ({flavours})")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
