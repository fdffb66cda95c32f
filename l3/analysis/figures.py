#!/usr/bin/env python3
"""Figures of the derivative's final layout, each read from the report that wrote it."""

import argparse
import hashlib
import json
import os
import re
import sys

CORNERS = ("SS", "TT", "FF")
SIDES = ("west", "east", "south")
NUMBER = r"-?\d+(?:\.\d+)?"


class ReportError(Exception):
    pass


def report_lines(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        raise ReportError(f"{path}: missing or empty report")
    with open(path, encoding="utf-8", errors="replace") as handle:
        return handle.read().splitlines()


def judged(verdict, value, limit, path):
    """The report's verdict, which must agree with its own printed value and limit."""
    if (verdict == "PASS" and value > limit + 0.05) or (verdict == "FAIL" and value < limit - 0.05):
        raise ReportError(f"{path}: {verdict} for {value} against a limit of {limit}")
    return verdict


class Figures:
    def __init__(self, root):
        self.root = root
        self.rows = []

    def add(self, figure, value, limit, verdict, path):
        self.rows.append((figure, value, limit, verdict, os.path.relpath(path, self.root)))


# CLOCK
def clock_report(path, corner, limits):
    patterns = {
        "header": rf"^aoa clock {corner}: (\d+) flop and (\d+) SRAM clock pins, mean latency ({NUMBER}) ps, "
                  rf"flops ({NUMBER}) to ({NUMBER}) ps, SRAM pins ({NUMBER}) to ({NUMBER}) ps$",
        "insertion": rf"^(PASS|FAIL) {corner} insertion delay: ({NUMBER}) ps, limit ({NUMBER}) ps \((\S+)\)$",
        "skew": rf"^(PASS|FAIL) {corner} skew: ({NUMBER}) ps, limit ({NUMBER}) ps \(({NUMBER}) to ({NUMBER}) ps\)$",
        "spread": rf"^(PASS|FAIL) {corner} port registers from the mean \((\d+) registers\): ({NUMBER}) ps, "
                  rf"limit ({NUMBER}) ps \((\S+)\)$",
    }
    found = {}
    for number, line in enumerate(report_lines(path), 1):
        kind = next((kind for kind, pattern in patterns.items() if re.match(pattern, line)), None)
        if kind is None:
            raise ReportError(f"{path}:{number}: unparsed line: {line}")
        if kind in found:
            raise ReportError(f"{path}:{number}: a second {kind} line")
        found[kind] = re.match(patterns[kind], line).groups()
    for kind in patterns:
        if kind not in found:
            raise ReportError(f"{path}: no {kind} line")
    flops, srams, mean = int(found["header"][0]), int(found["header"][1]), float(found["header"][2])
    result = {"flops": flops, "srams": srams, "mean": mean}
    for kind in ("insertion", "skew", "spread"):
        fields = found[kind]
        if kind == "spread":
            verdict, count, value, limit, where = fields
            result["port_count"] = int(count)
        else:
            verdict, value, limit = fields[:3]
            where = fields[3] if kind == "insertion" else f"{fields[3]} to {fields[4]} ps"
        value, limit = float(value), float(limit)
        if limit != limits[kind]:
            raise ReportError(f"{path}: {kind} limit {limit} ps, not the {limits[kind]} ps asked for")
        result[kind] = (value, limit, judged(verdict, value, limit, path), where)
    return result


# PORT REGISTERS BY SIDE
def port_sides(path, corner, clock):
    lines = report_lines(path)
    header = "side\tregisters\tearliest_ps\tlatest_ps\tmean_ps\tfurthest_from_mean_ps\tfurthest_pin"
    if len(lines) != 7 or lines[0] != f"corner\t{corner}" or lines[2] != header:
        raise ReportError(f"{path}: not a port report of corner {corner} with {len(SIDES)} sides and all")
    fields = lines[1].split("\t")
    if len(fields) != 3 or fields[0] != "flops":
        raise ReportError(f"{path}:2: unparsed line: {lines[1]}")
    flops, mean = int(fields[1]), float(fields[2])
    rows = {}
    for number, line in enumerate(lines[3:], 4):
        fields = line.split("\t")
        if len(fields) != 7 or fields[0] not in SIDES + ("all",) or fields[0] in rows:
            raise ReportError(f"{path}:{number}: unparsed line: {line}")
        try:
            rows[fields[0]] = {"count": int(fields[1]), "earliest": float(fields[2]), "latest": float(fields[3]),
                               "mean": float(fields[4]), "furthest": float(fields[5]), "pin": fields[6]}
        except ValueError:
            raise ReportError(f"{path}:{number}: unparsed line: {line}")

    # Same flops, mean and port registers as the clock report of the corner.
    if flops != clock["flops"] or abs(mean - clock["mean"]) > 0.06:
        raise ReportError(f"{path}: {flops} flops at a mean of {mean} ps, the clock report {clock['flops']} at "
                          f"{clock['mean']} ps")
    spread = clock["spread"][0]
    if rows["all"]["count"] != clock["port_count"] or abs(abs(rows["all"]["furthest"]) - spread) > 0.06:
        raise ReportError(f"{path}: {rows['all']['count']} port registers at most {rows['all']['furthest']} ps from "
                          f"the mean, the clock report {clock['port_count']} at {spread} ps")
    return mean, rows


# CELLS
def slvt_share(path):
    lines = report_lines(path)
    pattern = rf"^(PASS|FAIL) SLVT share ({NUMBER})% of (\d+) standard cells, limit ({NUMBER})% \((.+)\)$"
    if len(lines) != 1 or not re.match(pattern, lines[0]):
        raise ReportError(f"{path}: unparsed SLVT count: {' / '.join(lines)[:200]}")
    verdict, share, cells, limit, flavours = re.match(pattern, lines[0]).groups()
    share, limit = float(share), float(limit)
    return share, int(cells), limit, judged(verdict, share, limit, path), flavours


def core_area(path):
    lines = report_lines(path)
    for line in lines:
        if re.match(r"^\[?ERROR|^Error", line):
            raise ReportError(f"{path}: {line}")
    core = [re.match(rf"^aoa_l3 core: ({NUMBER}) ({NUMBER}) to ({NUMBER}) ({NUMBER}) um$", line) for line in lines]
    design = [re.match(rf"^Design area ({NUMBER}) um\^2 ({NUMBER})% utilization\.$", line) for line in lines]
    core = [match for match in core if match]
    design = [match for match in design if match]
    if len(core) != 1 or len(design) != 1:
        raise ReportError(f"{path}: no core line or no design area line")
    x0, y0, x1, y1 = (float(value) for value in core[0].groups())
    core_um2 = (x1 - x0) * (y1 - y0)
    try:
        start = lines.index(next(line for line in lines if line.startswith("Cell type report:")))
    except StopIteration:
        raise ReportError(f"{path}: no cell type report")
    usage = {}
    for line in lines[start + 1:]:
        match = re.match(rf"^  (\S.*?)\s+(\d+)\s+({NUMBER})$", line)
        if not match:
            break
        usage[match.group(1)] = (int(match.group(2)), float(match.group(3)))
    for row in ("Macro", "Fill cell", "Total"):
        if row not in usage:
            raise ReportError(f"{path}: no {row} row in the cell type report")
    if start + len(usage) + 1 != len(lines) or list(usage)[-1] != "Total":
        raise ReportError(f"{path}: the cell type report does not end with its total")

    # The design area is every cell but the fill, macros and tap cells among them.
    used = usage["Total"][1] - usage["Fill cell"][1]
    utilization = 100.0 * used / core_um2
    reported_area, reported_pct = float(design[0].group(1)), float(design[0].group(2))
    if abs(used - reported_area) > 1.0 or abs(utilization - reported_pct) > 0.5:
        raise ReportError(f"{path}: {used:.1f} um2 and {utilization:.2f}% against the tool's {reported_area} um2 "
                          f"and {reported_pct}%")
    return core_um2, x1 - x0, y1 - y0, used, usage, utilization


# HOLD BUFFERS
def hold_records(path):
    stages, kinds, total, slack = [], {}, None, None
    keys = None
    for number, line in enumerate(report_lines(path), 1):
        fields = line.split("\t")
        try:
            if fields[0] == "stages" and keys is None:
                keys = fields[1:]
            elif fields[0] == "stage" and len(fields) == 7:
                stages.append((fields[1], fields[2], *(int(value) for value in fields[3:])))
            elif fields[0] == "class" and keys and len(fields) == 6 + len(keys) and fields[1] not in kinds:
                kinds[fields[1]] = (fields[2], int(fields[3]), int(fields[4]), float(fields[5]),
                                    dict(zip(keys, (int(value) for value in fields[6:]))))
            elif fields[0] == "total" and len(fields) == 4 and total is None:
                total = tuple(int(value) for value in fields[1:])
            elif fields[0] == "slack" and len(fields) == 5 and slack is None:
                slack = tuple(float(value) for value in fields[1:])
            else:
                raise ValueError
        except ValueError:
            raise ReportError(f"{path}:{number}: unparsed line: {line}")
    if not keys or [stage[0] for stage in stages] != keys or not kinds or total is None or slack is None:
        raise ReportError(f"{path}: missing stage, class, total or slack records")
    if sum(stage[5] for stage in stages) != total[0] or sum(kind[2] for kind in kinds.values()) != total[0]:
        raise ReportError(f"{path}: stages or classes do not add up to {total[0]} hold buffers")
    return stages, kinds, total, slack


# POWER
POWER_ROWS = ("registers (sequential)", "combinational", "clock network", "SRAM macros", "pads", "total")


def power_groups(path):
    rows = {}
    verdict = None
    unannotated = None
    for line in report_lines(path):
        for label in POWER_ROWS:
            match = re.match(rf"^{re.escape(label)}\s+" + r"\s+".join([f"({NUMBER})"] * 7) + "$", line)
            if match:
                if label in rows:
                    raise ReportError(f"{path}: a second {label} row")
                rows[label] = [float(value) for value in match.groups()]
        match = re.match(rf"^(PASS|FAIL) total ({NUMBER}) mW against the sign-off's ({NUMBER}) mW: "
                         rf"([-+]?{NUMBER}) % \(limit ({NUMBER}) %\)$", line)
        if match:
            verdict = match.groups()
        match = re.match(r"^drivers without extracted parasitics: (\d+)$", line)
        if match:
            unannotated = int(match.group(1))
    for label in POWER_ROWS:
        if label not in rows:
            raise ReportError(f"{path}: no {label} row")
    if verdict is None or unannotated is None:
        raise ReportError(f"{path}: no verdict line or no parasitic annotation line")
    total = rows["total"][4]
    if abs(sum(rows[label][4] for label in POWER_ROWS[:-1]) - total) > 0.01:
        raise ReportError(f"{path}: the groups do not add up to the total row")
    word, layout, signed, difference, limit = verdict
    if abs(float(layout) - total) > 0.001:
        raise ReportError(f"{path}: verdict total {layout} mW, total row {total} mW")
    judged(word, abs(float(difference)), float(limit), path)
    return rows, float(signed), float(difference), float(limit), word, unannotated


def signoff_judged_def(report, def_path, root):
    """The sign-off run recorded the hash of every input; the final DEF must be the one it judged."""
    try:
        with open(report, encoding="utf-8") as handle:
            inputs = json.load(handle).get("inputs", {})
    except (OSError, ValueError) as error:
        raise ReportError(f"cannot read {report}: {error}")
    key = os.path.relpath(def_path, root)
    if key not in inputs:
        raise ReportError(f"{report}: no hash of {key}")
    digest = hashlib.sha256()
    with open(def_path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)
    if digest.hexdigest() != inputs[key]:
        raise ReportError(f"{def_path} is not the DEF that {report} judged")


def collect(args):
    figures = Figures(args.root)
    limits = {"insertion": args.max_insertion, "skew": args.max_skew, "spread": args.max_port_spread}

    for corner in CORNERS:
        path = os.path.join(args.dir, "clock", f"clock_{corner}.txt")
        clock = clock_report(path, corner, limits)
        for kind, label in (("insertion", "clock insertion delay"), ("skew", "clock skew")):
            value, limit, verdict, _ = clock[kind]
            figures.add(f"{label}, {corner}", f"{value:.1f} ps", f"<= {limit:.0f} ps", verdict, path)
        figures.add(f"clock latency, {corner}", f"mean {clock['mean']:.1f} ps over {clock['flops']} flops", "-",
                    "-", path)

        side_path = os.path.join(args.dir, "ports", f"port_clock_{corner}.tsv")
        mean, rows = port_sides(side_path, corner, clock)
        limit = clock["spread"][1]
        for side in SIDES + ("all",):
            row = rows[side]
            name = "all port registers" if side == "all" else f"{side} port registers"
            verdict = "PASS" if abs(row["furthest"]) <= limit else "FAIL"
            figures.add(f"{name} against the mean, {corner}",
                        f"{row['count']} registers, mean {row['mean'] - mean:+.1f} ps, {row['earliest'] - mean:+.1f} "
                        f"to {row['latest'] - mean:+.1f} ps", f"within {limit:.0f} ps", verdict, side_path)

    path = os.path.join(args.dir, "cells", "slvt.txt")
    share, cells, limit, verdict, flavours = slvt_share(path)
    figures.add("SLVT share of cells", f"{share:.1f}% of {cells} cells ({flavours})", f"<= {limit:.0f}%", verdict,
                path)
    path = os.path.join(args.dir, "cells", "core_area.log")
    core_um2, width, height, used, usage, utilization = core_area(path)
    figures.add("core", f"{width:.2f} x {height:.2f} um, {core_um2:.1f} um2", "-", "-", path)
    figures.add("utilization of the core", f"{utilization:.2f}% ({used:.1f} um2 of cells and SRAMs, "
                f"{usage['Macro'][1]:.1f} um2 of it SRAMs)", "-", "-", path)

    path = os.path.join(args.dir, "hold", "hold_stages.tsv")
    stages, kinds, total, slack = hold_records(path)
    for key, label, inserted, named, removed, kept in stages:
        figures.add(f"hold buffers, {label}", f"{inserted} inserted, {kept} in the final layout", "-", "-", path)
    figures.add("hold buffers, final layout", f"{total[0]} in {total[1]} chains ({total[2]} on no constrained "
                "path)", "-", "-", path)
    for label, chains, buffers, area, by_stage in kinds.values():
        split = ", ".join(f"{key} {count}" for key, count in by_stage.items() if count)
        figures.add(f"hold class {label}", f"{buffers} buffers in {chains} chains, {area:.1f} um2"
                    + (f" ({split})" if split else ""), "-", "-", path)
    figures.add("hold slack through the hold buffers", f"FF worst {slack[0]:+.1f} ps, SS worst {slack[2]:+.1f} ps",
                "-", "-", path)

    path = os.path.join(args.dir, "power", "power_groups.txt")
    rows, signed, difference, limit, verdict, unannotated = power_groups(path)
    signoff_judged_def(args.signoff_report, args.def_file, args.root)
    for label in POWER_ROWS[:-1]:
        figures.add(f"power at TT, {label}", f"{rows[label][4]:.3f} mW ({rows[label][5]:.1f}%)", "-", "-", path)
    figures.add("power at TT, total", f"{rows['total'][4]:.3f} mW, sign-off {signed:.3f} mW ({difference:+.3f}%)",
                f"within {limit:.0f}% of the sign-off", verdict, path)
    figures.add("drivers without extracted parasitics (power)", str(unannotated), "-", "-", path)
    return figures


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--dir", required=True, help="folder of the reports")
    parser.add_argument("--def", dest="def_file", required=True, help="final DEF")
    parser.add_argument("--root", required=True, help="folder that the sign-off's input names start from")
    parser.add_argument("--signoff-report", required=True)
    parser.add_argument("--max-insertion", type=float, required=True)
    parser.add_argument("--max-skew", type=float, required=True)
    parser.add_argument("--max-port-spread", type=float, required=True)
    parser.add_argument("--out", help="table of the figures")
    args = parser.parse_args()

    try:
        figures = collect(args)
    except ReportError as error:
        print(f"l3 figures: FAIL: {error}", file=sys.stderr)
        return 1
    header = ("figure", "value", "limit", "verdict", "report")
    widths = [max(len(row[index]) for row in figures.rows + [header]) for index in range(len(header))]
    rule = "  ".join("-" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    lines += ["  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip() for row in figures.rows]
    failed = [row[0] for row in figures.rows if row[3] == "FAIL"]
    lines += [rule, f"{'FAIL' if failed else 'PASS'} {len(figures.rows)} figures, "
              f"{sum(row[3] == 'PASS' for row in figures.rows)} limits met, {len(failed)} failed"
              + (f": {', '.join(failed)}" if failed else "")]
    if args.out:
        with open(args.out, "w", encoding="utf-8") as handle:
            handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
