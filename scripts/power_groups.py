#!/usr/bin/env python3
"""Power by group at the typical corner on the workload, held to the sign-off's total."""

import argparse
import json
import os
import re
import sys
import tomllib

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from hold_classes import InputError, read_components  # noqa: E402

GROUPS = ("Sequential", "Combinational", "Clock", "Macro", "Pad")
FIGURES = {"Sequential": "sequential_power_mw", "Combinational": "combinational_power_mw",
           "Clock": "clock_power_mw", "Macro": "macro_power_mw", "Pad": "pad_power_mw"}
LABELS = {"Sequential": "registers (sequential)", "Combinational": "combinational", "Clock": "clock network",
          "Macro": "SRAM macros", "Pad": "pads"}
TOLERANCE = 0.01


def signoff_figures(path):
    try:
        with open(path, encoding="utf-8") as handle:
            figures = json.load(handle).get("figures", {})
    except (OSError, ValueError) as error:
        raise InputError(f"cannot read {path}: {error}")
    wanted = ["power_mw"] + list(FIGURES.values())
    missing = [name for name in wanted if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise InputError(f"{path}: no power figures {', '.join(missing)}")
    return figures


def macro_adders(path):
    try:
        with open(path, "rb") as handle:
            limits = tomllib.load(handle)
    except (OSError, tomllib.TOMLDecodeError) as error:
        raise InputError(f"cannot read {path}: {error}")
    adders = limits.get("power", {}).get("macro_mw")
    if not adders:
        raise InputError(f"{path}: no [power.macro_mw] table")
    return adders


def macro_counts(path):
    counts = {}
    for master in read_components(path).values():
        if master.startswith("fake"):
            counts[master] = counts.get(master, 0) + 1
    if not counts:
        raise InputError(f"{path}: no SRAM macros in COMPONENTS")
    return counts


def read_power_log(path):
    """Groups of report_power, and the clock network's cells summed, in mW."""
    try:
        text = open(path, encoding="utf-8", errors="replace").read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    groups = {}
    for group in GROUPS + ("Total",):
        match = re.search(rf"^{group}\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", text, re.MULTILINE)
        if not match:
            raise InputError(f"{path}: no {group} row in the power report")
        groups[group] = [float(value) * 1e3 for value in match.groups()]
    annotation = re.search(r"Found (\d+) unannotated drivers", text)
    if not annotation:
        raise InputError(f"{path}: no parasitic annotation report")
    section = re.search(r"^aoa power: clock network (\d+) instances\n(.*?)^aoa power: end of clock network",
                        text, re.MULTILINE | re.DOTALL)
    if not section:
        raise InputError(f"{path}: no clock network report")
    clock = [0.0, 0.0, 0.0, 0.0]
    cells = 0
    for line in section.group(2).splitlines():
        fields = line.split()
        if len(fields) == 5 and re.fullmatch(r"-?[\d.]+e[-+]\d+", fields[0]):
            clock = [total + float(value) * 1e3 for total, value in zip(clock, fields[:4])]
            cells += 1
    if cells != int(section.group(1)):
        raise InputError(f"{path}: {cells} clock network rows for {section.group(1)} instances")
    return groups, clock, cells, int(annotation.group(1))


def check_inputs(args):
    signoff_figures(args.signoff_report)
    adders = macro_adders(args.limits)
    counts = macro_counts(args.def_file)
    unknown = sorted(set(counts) - set(adders))
    if unknown:
        raise InputError(f"{args.limits}: no macro_mw for {', '.join(unknown)}")
    return ["power groups: inputs read"]


def report(args):
    figures = signoff_figures(args.signoff_report)
    adders = macro_adders(args.limits)
    counts = macro_counts(args.def_file)
    groups, clock, clock_cells, unannotated = read_power_log(args.power_log)
    added = sum(adders[master] * count for master, count in counts.items())

    # Without a clock in the setup, the tree's cells are in the Combinational row.
    if any(value != 0.0 for value in groups["Clock"]):
        raise InputError(f"{args.power_log}: the power report has a clock group of its own")
    groups["Combinational"] = [whole - part for whole, part in zip(groups["Combinational"], clock)]
    groups["Clock"] = clock
    if groups["Combinational"][3] < 0.0:
        raise InputError("the clock network draws more than the Combinational row")

    liberty_total = sum(groups[group][3] for group in GROUPS)
    total = liberty_total + added
    signed = figures["power_mw"]
    difference = (total - signed) / signed

    lines = []
    title = "Power by group at TT on the workload"
    if args.source:
        title += f" ({args.source})"
    lines += [title, "=" * len(title), ""]
    header = ("group", "internal mW", "switching mW", "leakage mW", "macro_mw mW", "total mW", "share %",
              "sign-off mW")
    rows = []
    for group in GROUPS:
        internal, switching, leakage, subtotal = groups[group]
        extra = added if group == "Macro" else 0.0
        rows.append((LABELS[group], f"{internal:.3f}", f"{switching:.3f}", f"{leakage:.3f}", f"{extra:.3f}",
                     f"{subtotal + extra:.3f}", f"{100.0 * (subtotal + extra) / total:.1f}",
                     f"{figures[FIGURES[group]]:.3f}"))
    rows.append(("total", f"{sum(groups[g][0] for g in GROUPS):.3f}", f"{sum(groups[g][1] for g in GROUPS):.3f}",
                 f"{sum(groups[g][2] for g in GROUPS):.3f}", f"{added:.3f}", f"{total:.3f}", "100.0",
                 f"{signed:.3f}"))
    widths = [max(len(str(cell)) for cell in column) for column in zip(header, *rows)]
    rule = "  ".join("-" * width for width in widths)
    lines += [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)), rule]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) if index == 0 else cell.rjust(width)
                               for index, (cell, width) in enumerate(zip(row, widths))))
    lines += [rule, ""]
    lines.append("macro_mw per SRAM from the sign-off limits: " + ", ".join(
        f"{master} {adders[master]:g} mW x {count}" for master, count in sorted(counts.items())))
    lines.append(f"clock network: {clock_cells} buffers, inverters and clock gates below the clock port, "
                 "taken out of the Combinational row")
    lines.append(f"report_power total row {groups['Total'][3]:.3f} mW, sum of its groups {liberty_total:.3f} mW")
    lines.append(f"drivers without extracted parasitics: {unannotated}")
    verdict = "PASS" if abs(difference) <= TOLERANCE else "FAIL"
    lines.append(f"{verdict} total {total:.3f} mW against the sign-off's {signed:.3f} mW: "
                 f"{100.0 * difference:+.3f} % (limit {100.0 * TOLERANCE:.0f} %)")
    return lines, verdict == "PASS"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("stage", choices=("inputs", "report"))
    parser.add_argument("--signoff-report", required=True)
    parser.add_argument("--limits", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--power-log")
    parser.add_argument("--source", default="")
    parser.add_argument("--out")
    args = parser.parse_args()
    try:
        if args.stage == "inputs":
            print("\n".join(check_inputs(args)))
            return 0
        if not args.power_log or not args.out:
            raise InputError("report needs --power-log and --out")
        lines, passed = report(args)
    except InputError as error:
        print(f"power groups: FAIL: {error}", file=sys.stderr)
        return 1
    with open(args.out, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
