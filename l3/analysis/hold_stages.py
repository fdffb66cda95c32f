#!/usr/bin/env python3
"""Hold buffers of the derivative's routed layout by the flow stage that inserted them."""

import argparse
import os
import re
import sys
from collections import Counter

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
from hold_classes import (CLASSES, InputError, classify, inserted_count, mean, median,  # noqa: E402
                          read_components, read_paths, table, text)

STAGE_NAMES = {"place": "floorplan and placement", "cts": "clock tree", "grt": "global route",
               "route": "detailed route and fill"}
REPAIR = re.compile(r"Inserted \d+ hold buffers")


def logged_count(path):
    """Hold buffers that one stage log inserted. The flow ends every stage log with its run time."""
    try:
        log = open(path, encoding="utf-8", errors="replace").read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    if not re.search(r"^Elapsed time: ", log, re.MULTILINE):
        raise InputError(f"{path}: no 'Elapsed time' line (truncated log?)")
    errors = re.findall(r"^\[ERROR [^\]]+\].*$", log, re.MULTILINE)
    if errors:
        raise InputError(f"{path}: {errors[0]}")
    if not REPAIR.search(log):
        return 0
    return inserted_count(path)


def read_stages(arguments, final_def, final, pattern):
    """Each stage's logged count against the hold buffer names that first appear in its layout."""
    stages = []
    seen = set()
    final_hold = {name for name in final if pattern.match(name)}
    for key, def_path, *logs in arguments:
        if key not in STAGE_NAMES:
            raise InputError(f"unknown stage {key}")
        if not logs:
            raise InputError(f"stage {key} has no log")
        if any(key == stage["key"] for stage in stages):
            raise InputError(f"stage {key} given twice")
        # A stage may give several layouts, comma-separated, so that a buffer that one step of
        # it inserted and a later step removed is still named.
        named = set()
        for path in def_path.split(","):
            same = os.path.exists(path) and os.path.samefile(path, final_def)
            components = final if same else read_components(path)
            named |= {name for name in components if pattern.match(name)}
        named -= seen
        seen |= named
        counts = {log: logged_count(log) for log in logs}
        inserted = sum(counts.values())
        if len(named) != inserted:
            raise InputError(f"{STAGE_NAMES[key]}: the logs inserted {inserted} hold buffers, but {len(named)} "
                             f"names first appear in {def_path}")
        stages.append({"key": key, "logs": counts, "named": named, "removed": sorted(named - final_hold)})
    orphans = sorted(final_hold - seen)
    if orphans:
        raise InputError(f"{len(orphans)} hold buffers of the final layout are in no stage layout ({orphans[0]})")
    return stages, final_hold


def report(args):
    pattern = re.compile(args.pattern)
    final = read_components(args.final_def)
    stages, final_hold = read_stages(args.stage, args.final_def, final, pattern)
    keys = [stage["key"] for stage in stages]
    stage_of = {name: stage["key"] for stage in stages for name in stage["named"]}

    # PATHS
    sections = read_paths(args.paths)
    buffers = {}
    for _, name, master, area, first in sections["buffer"]:
        buffers[name.replace("\\", "")] = {"master": master, "area": float(area), "chain": first.replace("\\", "")}
    if set(buffers) != final_hold:
        raise InputError(f"the database and the DEF disagree on the hold buffers ({len(buffers)} against "
                         f"{len(final_hold)})")
    flop_count, flop_mean = int(sections["flop_clock"][0][1]), float(sections["flop_clock"][0][2])
    sram_pins = {}
    for _, pin, arrival, _ in sections["sram_clock"]:
        sram_pins.setdefault(pin.rsplit("/", 1)[0], []).append(float(arrival))
    sram_arrival = {instance: mean(values) for instance, values in sram_pins.items()}
    chains = {}
    unconstrained = []
    for fields in sections["chain"]:
        if fields[-1] == "unconstrained":
            unconstrained.append(fields[1])
            continue
        chain = dict(zip(("first", "size", "loads", "load_pins", "slack", "slow_slack", "start", "start_kind",
                          "start_tree", "end_pin", "end_kind", "end_tree", "launch", "capture", "crpr",
                          "hold_time", "buffer_delay", "logic"), fields[1:]))
        for key in ("slack", "launch", "capture", "crpr", "hold_time", "buffer_delay"):
            chain[key] = float(chain[key])
        chain["slow_slack"] = None if chain["slow_slack"] == "-" else float(chain["slow_slack"])
        chain["logic"] = int(chain["logic"])
        chain["class"] = classify(chain, sram_arrival, flop_mean)
        chains[chain["first"]] = chain
    if not chains:
        raise InputError(f"{args.paths}: no chain with a hold path")
    buffer_class = {name: chains[buffer["chain"]]["class"] if buffer["chain"] in chains else "unconstrained"
                    for name, buffer in buffers.items()}

    lines = []
    records = [("stages", *keys)]
    title = "Hold buffers of the derivative's routed layout by stage"
    if args.source:
        title += f" ({args.source})"
    lines += [title, "=" * len(title), ""]

    # STAGES
    lines.append("Hold buffers by the flow stage that inserted them (inserted, by the stage logs; first named, "
                 "by the stage's layout)")
    rows = []
    for stage in stages:
        kept = len(stage["named"]) - len(stage["removed"])
        inserted = sum(stage["logs"].values())
        rows.append((STAGE_NAMES[stage["key"]], len(stage["logs"]), inserted, len(stage["named"]),
                     len(stage["removed"]), kept))
        records.append(("stage", stage["key"], STAGE_NAMES[stage["key"]], inserted, len(stage["named"]),
                        len(stage["removed"]), kept))
    rows.append(("total", sum(len(stage["logs"]) for stage in stages), sum(row[2] for row in rows),
                 sum(row[3] for row in rows), sum(row[4] for row in rows), len(final_hold)))
    records.append(("total", len(final_hold), len(chains) + len(unconstrained), len(unconstrained)))
    lines += table(("stage", "logs", "inserted", "first named", "removed later", "in layout"), rows)
    for stage in stages:
        lines.append(f"{STAGE_NAMES[stage['key']]}: " + ", ".join(
            f"{os.path.basename(log)} {count}" for log, count in stage["logs"].items()))
    lines.append("")

    # CLASSES BY STAGE
    total_area = sum(buffer["area"] for buffer in buffers.values())
    lines.append(f"Hold buffers by the path they sit on and by stage, fast corner (flop clock mean "
                 f"{flop_mean:.1f} ps over {flop_count} flops)")
    rows = []
    for key, label, description in CLASSES + (("unconstrained", "-", "on no constrained path"),):
        names = [name for name, value in buffer_class.items() if value == key]
        if key == "unconstrained" and not names:
            continue
        members = [chain for chain in chains.values() if chain["class"] == key]
        area = sum(buffers[name]["area"] for name in names)
        by_stage = Counter(stage_of[name] for name in names)
        rows.append((f"{label} {description}", len(members), len(names), f"{area:.2f}",
                     f"{100.0 * len(names) / len(buffers):.1f}", *(by_stage[stage] for stage in keys)))
        records.append(("class", key, f"{label} {description}", len(members), len(names), f"{area:.2f}",
                        *(by_stage[stage] for stage in keys)))
    by_stage = Counter(stage_of.values())
    rows.append(("total", len(chains) + len(unconstrained), len(buffers), f"{total_area:.2f}", "100.0",
                 *(by_stage[stage] for stage in keys)))
    lines += table(("class", "chains", "buffers", "area um2", "share %", *keys), rows)
    lines.append("")

    # SLACK
    slacks = [chain["slack"] for chain in chains.values()]
    slow = [chain["slow_slack"] for chain in chains.values() if chain["slow_slack"] is not None]
    if not slow:
        raise InputError(f"{args.paths}: no chain with a hold path at the slow corner")
    lines.append(f"Worst hold path through each chain: fast corner worst {min(slacks):.1f} ps, median "
                 f"{median(slacks):.1f} ps; slow corner worst {min(slow):.1f} ps, median {median(slow):.1f} ps")
    records.append(("slack", f"{min(slacks):.2f}", f"{median(slacks):.2f}", f"{min(slow):.2f}",
                    f"{median(slow):.2f}"))
    rows = []
    for key in keys:
        members = [chain for chain in chains.values() if stage_of[chain["first"]] == key]
        if not members:
            continue
        rows.append((STAGE_NAMES[key], len(members), text(mean([chain["slack"] for chain in members])),
                     sum(1 for chain in members if chain["slack"] - chain["buffer_delay"] >= 0.0)))
    lines += table(("stage of first buffer", "chains", "mean slack ps", "met without buffers"), rows)
    lines.append("met without buffers: estimated fast-corner hold slack of at least 0 ps without the chain's "
                 "buffers")
    lines.append(f"chains on no constrained path: {len(unconstrained)}")
    return lines, records


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--paths", required=True, help="records written by hold_paths.tcl")
    parser.add_argument("--final-def", required=True)
    parser.add_argument("--stage", action="append", nargs="+", required=True, metavar="KEY DEF LOG",
                        help="a stage in flow order: its key, its layout and its logs")
    parser.add_argument("--pattern", default=r"^hold\d+$")
    parser.add_argument("--source", default="")
    parser.add_argument("--out", required=True)
    parser.add_argument("--records", required=True)
    args = parser.parse_args()
    if any(len(stage) < 2 for stage in args.stage):
        parser.error("--stage takes a key, a DEF and at least one log")

    try:
        lines, records = report(args)
    except InputError as error:
        print(f"hold stages: FAIL: {error}", file=sys.stderr)
        return 1
    with open(args.out, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")
    with open(args.records, "w", encoding="utf-8") as handle:
        handle.write("".join("\t".join(str(field) for field in record) + "\n" for record in records))
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    sys.exit(main())
