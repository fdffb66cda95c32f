#!/usr/bin/env python3
"""Stops the flow before detailed routing unless global route left no overflow and setup is near."""
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layers", required=True, help="layer table of the global route reports")
    parser.add_argument("--log", required=True, help="log of the global route step")
    parser.add_argument("--setup-limit", type=float, required=True, help="least setup WNS to go on with (ps)")
    args = parser.parse_args()

    try:
        table = open(args.layers).read().splitlines()
        log = open(args.log).read()
    except OSError as failure:
        print(f"route ready: FAIL, {failure}")
        return 1

    over = {}
    for line in table[2:]:
        words = line.split()
        if len(words) != 8 or not words[0].startswith("M"):
            print(f"route ready: FAIL, cannot read the line '{line}' of {args.layers}")
            return 1
        over[words[0]] = int(words[6])
    # The final congestion report's total row ends with the overflow: horizontal, vertical, total.
    overflow = re.findall(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+ /\s*\d+ /\s*(\d+)\s*$", log, re.M)
    setup = re.findall(r"^wns max (-?[\d.]+)", log, re.M)
    hold = re.findall(r"^worst slack min (-?[\d.]+)", log, re.M)
    if not over or not overflow or not setup or not hold:
        print("route ready: FAIL, the global route reports lack the layer table, overflow or slack")
        return 1

    tracks = int(overflow[-1])
    wns = float(setup[-1])
    failures = []
    if tracks or any(over.values()):
        failures.append(f"overflow of {tracks} tracks, gcells over capacity "
                        + ", ".join(f"{layer} {count}" for layer, count in over.items()))
    if wns < -args.setup_limit:
        failures.append(f"setup WNS {wns:.1f} ps, beyond -{args.setup_limit:.1f} ps")
    print(f"route ready: global route overflow {tracks} tracks, setup WNS {wns:.1f} ps, hold worst slack "
          f"{float(hold[-1]):.1f} ps")
    for failure in failures:
        print(f"route ready: FAIL, {failure}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
