#!/usr/bin/env python3
"""Cell counts of a gate netlist by unit, from the instance names."""
import re
import sys
from collections import Counter

UNITS = ["u_ingress", "u_interp", "u_covar", "u_jacobi", "u_seq", "u_egress"]
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")
KEYWORDS = {"module", "input", "output", "inout", "wire", "assign", "endmodule", "reg"}


def unit_of(name):
    name = name.lstrip("\\")
    for unit in UNITS:
        if name.startswith(unit + ".") or name.startswith(unit + "/"):
            return unit
    return "top"


def main(path):
    cells = Counter()
    flops = Counter()
    slvt = Counter()
    macros = Counter()
    with open(path) as netlist:
        for line in netlist:
            match = INSTANCE.match(line)
            if not match or match.group(1) in KEYWORDS:
                continue
            master, name = match.groups()
            unit = unit_of(name)
            if master.startswith("fake"):
                macros[unit] += 1
                continue
            cells[unit] += 1
            if re.match(r"(SDF|DFF)", master):
                flops[unit] += 1
            if master.endswith("_SL"):
                slvt[unit] += 1
    if not cells:
        sys.exit(f"no cells found in {path}")
    print(f"{'unit':<10} {'cells':>8} {'flops':>7} {'SLVT':>7} {'macros':>6}")
    for unit in UNITS + ["top"]:
        print(f"{unit:<10} {cells[unit]:>8} {flops[unit]:>7} {slvt[unit]:>7} {macros[unit]:>6}")
    total = sum(cells.values())
    print(f"{'total':<10} {total:>8} {sum(flops.values()):>7} {sum(slvt.values()):>7} {sum(macros.values()):>6}")
    print(f"SLVT share {100.0 * sum(slvt.values()) / total:.1f}% of cells")


if __name__ == "__main__":
    if len(sys.argv) != 2:
        sys.exit("usage: unit_cells.py NETLIST")
    main(sys.argv[1])
