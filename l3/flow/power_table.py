#!/usr/bin/env python3
"""Instance power of a derivative layout for the drop analysis, from a release power table."""
import argparse
import re
import sys
from collections import defaultdict

UNITS = ("u_ingress", "u_interp", "u_covar", "u_jacobi", "u_seq", "u_egress")
GATED = ("u_interp", "u_covar", "u_jacobi", "u_seq")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)")
CLOCK_NAMES = re.compile(r"^(clkbuf|clkload|sram_clock_buffer)")
EMPTY_MASTERS = re.compile(r"^(FILLER|DECAP|TAPCELL|FILL)")


def unit_of(name):
    head = re.split(r"[./]", name, maxsplit=1)[0]
    for unit in UNITS:
        if head == unit or head == unit + "_gate":
            return unit
    return "top"


def kind_of(name, master):
    if master.startswith("fake"):
        return "macro"
    if EMPTY_MASTERS.match(master):
        return "empty"
    if CLOCK_NAMES.match(name) or master.startswith("ICG"):
        return "clock"
    if re.match(r"(SDF|DFF)", master):
        return "register"
    return "logic"


def read_release(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            sys.exit(f"power table: {path} is not a power table ({header})")
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                sys.exit(f"power table: cannot read the line {line.strip()[:80]}")
            rows[fields[0]] = (fields[1], float(fields[2]) + float(fields[3]), float(fields[4]))
    if not rows:
        sys.exit(f"power table: {path} has no instances")
    return rows


def read_components(path):
    components = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match:
                    components.append((match.group(1).replace("\\", ""), match.group(2)))
    if not components:
        sys.exit(f"power table: no components in {path}")
    return components


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--release", required=True, help="power table of a release sign-off run at TT")
    parser.add_argument("--def", dest="def_path", required=True, help="layout of the derivative")
    parser.add_argument("--scale", type=float, required=True,
                        help="jobs per cycle of the derivative over the release's")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    release = read_release(args.release)
    components = read_components(args.def_path)

    # RELEASE BY UNIT AND KIND
    # Dynamic power follows the job rate in every unit, leakage stays. Each unit and kind keeps
    # its release total, spread over the derivative's cells in proportion to each cell's release
    # figure where the name is found, and to the kind's mean elsewhere.
    dynamic = defaultdict(float)
    leakage = defaultdict(float)
    counts = defaultdict(int)
    for name, (master, switching, leak) in release.items():
        key = (unit_of(name), kind_of(name, master))
        dynamic[key] += switching
        leakage[key] += leak
        counts[key] += 1

    has_tree = any(kind_of(name, master) == "clock" and not master.startswith("ICG")
                   for name, master in components)
    members = defaultdict(list)
    for name, master in components:
        members[(unit_of(name), kind_of(name, master))].append((name, master))

    # A placed layout has no clock tree yet, so the tree's power goes onto the registers of each
    # unit in proportion to their count in the release.
    if not has_tree:
        tree = dynamic[("top", "clock")]
        registers = sum(counts[(unit, "register")] for unit in UNITS + ("top",))
        for unit in UNITS + ("top",):
            dynamic[(unit, "register")] += tree * counts[(unit, "register")] / registers
        dynamic[("top", "clock")] = 0.0
        leakage[("top", "clock")] = 0.0

    table = []
    unmatched = 0
    lost = []
    unknown = [f"{unit} {kind}" for unit, kind in members if kind != "empty" and not counts[(unit, kind)]]
    if unknown:
        sys.exit("power table: the release table has no cells of " + "; ".join(sorted(unknown)))
    for key in sorted(set(dynamic) | set(members)):
        cells = members.get(key, [])
        if key[1] == "empty":
            table += [(name, master, 0.0, 0.0) for name, master in cells]
            continue
        if not cells:
            if dynamic[key] + leakage[key] > 0:
                lost.append(f"{key[0]} {key[1]} {1e3 * (dynamic[key] + leakage[key]):.3f} mW")
            continue
        mean = dynamic[key] / counts[key] if counts[key] else 0.0
        mean_leak = leakage[key] / counts[key] if counts[key] else 0.0
        weights = []
        for name, master in cells:
            found = release.get(name)
            if found and found[0][:4] == master[:4]:
                weights.append((found[1], found[2]))
            else:
                weights.append((mean, mean_leak))
                unmatched += 1
        weight_sum = sum(w for w, _ in weights) or 1.0
        leak_sum = sum(l for _, l in weights) or 1.0
        for (name, master), (weight, leak) in zip(cells, weights):
            table.append((name, master, args.scale * dynamic[key] * weight / weight_sum,
                          leakage[key] * leak / leak_sum))
    if lost:
        sys.exit("power table: the layout has no cells for " + "; ".join(lost))

    with open(args.out, "w") as handle:
        handle.write("instance\tcell\tdynamic_w\tleakage_w\ttotal_w\n")
        for name, master, switching, leak in table:
            handle.write(f"{name}\t{master}\t{switching:.6e}\t{leak:.6e}\t{switching + leak:.6e}\n")

    # SUMMARY
    totals = defaultdict(float)
    for name, master, switching, leak in table:
        totals[kind_of(name, master)] += switching + leak
    release_total = sum(dynamic.values()) + sum(leakage.values())
    print(f"power table: {len(table)} instances, {unmatched} by their kind's mean, "
          f"{1e3 * sum(totals.values()):.3f} mW against {1e3 * release_total:.3f} mW in the release table "
          f"(scale {args.scale:.4f}, clock tree {'in the layout' if has_tree else 'on the registers'})")
    print("power table: " + ", ".join(f"{kind} {1e3 * value:.3f} mW" for kind, value in sorted(totals.items())))


if __name__ == "__main__":
    main()
