#!/usr/bin/env python3
"""Hold buffers of a routed layout by stage and by the kind of path they sit on."""

import argparse
import re
import statistics
import sys
from collections import Counter, defaultdict

MACROS = ("fakeram_256x128", "fakeram_256x64", "fakeregfile_64x64", "fakeregfile_128x64")
STAGE_NAMES = {"cts": "after the clock tree", "grt": "at global route", "eco": "in the ECO",
               "sr3": "in the SR-3 ECO"}
CLASSES = (
    ("scan_same", "a1", "scan shift, one clock subtree"),
    ("scan_across", "a2", "scan shift, across clock subtrees"),
    ("gates", "b", "between clock gate subtrees"),
    ("sram_late", "c1", "SRAM input, SRAM clock after the flop mean"),
    ("sram_early", "c2", "SRAM input, SRAM clock not after the flop mean"),
    ("port_in", "d1", "from an input port"),
    ("port_out", "d2", "to an output port"),
    ("other", "e", "others"),
)
SLACK_BINS = (0.0, 5.0, 10.0, 15.0, 20.0, 30.0, 50.0)

# Buffer families told apart by instance name in the final layout.
FAMILIES = (
    ("hold repair", r"^hold\d+$"),
    ("clock tree", r"^(clkbuf_|clkload|sram_clock_buffer_)"),
    ("ports", r"^(input\d+|output\d+|port_buffer_|.*_port_buffer$)"),
    ("repair_design and setup repair", r"^(rebuffer|split|wire|max_length|max_cap|load_slew|fanout|remap)\d*"),
    ("spare cells", r"^spare_"),
)


class InputError(Exception):
    pass


def read_components(path):
    """Instance name to master from a DEF, which must hold its whole COMPONENTS section."""
    components = {}
    state = "before"
    ended = False
    try:
        handle = open(path, encoding="ascii", errors="replace")
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    with handle:
        for line in handle:
            if state == "before":
                if line.startswith("COMPONENTS "):
                    state = "inside"
            elif state == "inside":
                if line.startswith("END COMPONENTS"):
                    state = "after"
                elif line.lstrip().startswith("- "):
                    fields = line.split()
                    components[fields[1].replace("\\", "")] = fields[2]
            elif line.startswith("END DESIGN"):
                ended = True
    if state != "after":
        raise InputError(f"{path}: no complete COMPONENTS section (truncated DEF?)")
    if not ended:
        raise InputError(f"{path}: no END DESIGN (truncated DEF?)")
    return components


def inserted_count(path):
    try:
        text = open(path, encoding="utf-8", errors="replace").read()
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    counts = [int(value) for value in re.findall(r"Inserted (\d+) hold buffers", text)]
    if not counts:
        raise InputError(f"{path}: no 'Inserted N hold buffers' line")
    # Every stage ends by writing its database and constraints. A log cut after its hold repair
    # still gives the count, so the write of the constraints is what shows that the stage ended.
    last_repair = list(re.finditer(r"Inserted \d+ hold buffers", text))[-1].end()
    if not re.search(r"^write_sdc .*\.sdc\s*$", text[last_repair:], re.MULTILINE):
        raise InputError(f"{path}: no write_sdc after its hold repair (truncated log?)")
    return sum(counts)


def number(text):
    return None if text == "-" else float(text)


def read_paths(path):
    sections = defaultdict(list)
    try:
        handle = open(path, encoding="utf-8")
    except OSError as error:
        raise InputError(f"cannot read {path}: {error}")
    widths = {"buffer": 5, "chain": 19, "flop_clock": 3, "sram_clock": 4, "gate": 3}
    with handle:
        for number_of_line, line in enumerate(handle, 1):
            fields = line.rstrip("\n").split("\t")
            kind = fields[0]
            if kind not in widths:
                raise InputError(f"{path}:{number_of_line}: unknown record {kind}")
            if kind == "chain" and len(fields) == 6 and fields[5] == "unconstrained":
                sections[kind].append(fields)
                continue
            if len(fields) != widths[kind]:
                raise InputError(f"{path}:{number_of_line}: {kind} record with {len(fields)} fields")
            sections[kind].append(fields)
    for kind in ("buffer", "chain", "flop_clock", "sram_clock"):
        if not sections[kind]:
            raise InputError(f"{path}: no {kind} records")
    return sections


def classify(chain, sram_arrival, flop_mean):
    if chain["start_kind"] == "port":
        return "port_in"
    if chain["end_kind"] == "port":
        return "port_out"
    if chain["end_kind"] in MACROS:
        instance = chain["end_pin"].rsplit("/", 1)[0]
        if instance not in sram_arrival:
            raise InputError(f"no clock arrival for SRAM {instance}")
        return "sram_late" if sram_arrival[instance] > flop_mean else "sram_early"
    if chain["end_pin"].endswith("/SI") and chain["logic"] == 0 and chain["start_kind"] not in MACROS:
        return "scan_same" if chain["start_tree"] == chain["end_tree"] else "scan_across"
    if chain["start_tree"] != chain["end_tree"]:
        return "gates"
    return "other"


def median(values):
    return statistics.median(values) if values else None


def mean(values):
    return statistics.fmean(values) if values else None


def text(value, digits=1):
    return "-" if value is None else f"{value:.{digits}f}"


def table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("-" * width for width in widths)
    lines = [rule, "  ".join(str(cell).ljust(width) for cell, width in zip(headers, widths)), rule]
    for row in rows:
        lines.append("  ".join(str(cell).rjust(width) if index else str(cell).ljust(width)
                               for index, (cell, width) in enumerate(zip(row, widths))))
    lines.append(rule)
    return lines


def bin_label(index):
    if index == 0:
        return f"< {SLACK_BINS[0]:.0f}"
    if index == len(SLACK_BINS):
        return f">= {SLACK_BINS[-1]:.0f}"
    return f"{SLACK_BINS[index - 1]:.0f} to {SLACK_BINS[index]:.0f}"


def bin_of(value):
    for index, edge in enumerate(SLACK_BINS):
        if value < edge:
            return index
    return len(SLACK_BINS)


def family_of(name):
    for label, regex in FAMILIES:
        if re.match(regex, name):
            return label
    return "other names"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--paths", required=True, help="records written by hold_paths.tcl")
    parser.add_argument("--final-def", required=True)
    parser.add_argument("--cts-def", required=True)
    parser.add_argument("--grt-def", required=True)
    parser.add_argument("--cts-log", required=True)
    parser.add_argument("--grt-log", required=True)
    parser.add_argument("--eco-log", required=True)
    parser.add_argument("--eco-def", help="final DEF of the ECO; with --sr3-log")
    parser.add_argument("--sr3-log", help="log of the SR-3 ECO, run on the ECO's layout")
    parser.add_argument("--pattern", default=r"^hold\d+$")
    parser.add_argument("--source", default="", help="run named in the report")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    if bool(args.eco_def) != bool(args.sr3_log):
        parser.error("--eco-def and --sr3-log go together")

    try:
        lines = report(args)
    except InputError as error:
        print(f"hold classes: FAIL: {error}", file=sys.stderr)
        return 1
    with open(args.out, "w", encoding="utf-8") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


def report(args):
    pattern = re.compile(args.pattern)

    # STAGES
    # A buffer belongs to the first stage whose layout holds its name, and to the last stage when
    # no earlier layout does. The last stage's own layout is the final one.
    final = read_components(args.final_def)
    stage_defs = {"cts": args.cts_def, "grt": args.grt_def}
    stage_logs = {"cts": args.cts_log, "grt": args.grt_log, "eco": args.eco_log}
    if args.sr3_log:
        stage_defs["eco"] = args.eco_def
        stage_logs["sr3"] = args.sr3_log
    stages = tuple(stage_logs)
    stage_components = {stage: read_components(path) for stage, path in stage_defs.items()}
    logged = {stage: inserted_count(path) for stage, path in stage_logs.items()}
    final_hold = {name for name in final if pattern.match(name)}
    stage_of = {}
    for name in final_hold:
        stage_of[name] = next((stage for stage in stage_defs if name in stage_components[stage]), stages[-1])

    # Buffers that a later stage took out are counted at the stage that inserted them. Each
    # stage's log must then match the names that first appear in its layout.
    removed = {}
    seen = set()
    for stage in stages:
        if stage in stage_defs:
            named = {name for name in stage_components[stage] if pattern.match(name)} - seen
        else:
            named = {name for name in final_hold if stage_of[name] == stage}
        seen |= named
        removed[stage] = sorted(named - final_hold)
        if len(named) != logged[stage]:
            raise InputError(f"{STAGE_NAMES[stage]}: the log inserted {logged[stage]} hold buffers, but "
                             f"{len(named)} names first appear in its layout")

    # PATHS
    sections = read_paths(args.paths)
    buffers = {}
    for _, name, master, area, first in sections["buffer"]:
        buffers[name.replace("\\", "")] = {"master": master, "area": float(area), "chain": first.replace("\\", "")}
    if set(buffers) != final_hold:
        missing = sorted(final_hold - set(buffers))[:3]
        extra = sorted(set(buffers) - final_hold)[:3]
        raise InputError(f"the database and the DEF disagree on the hold buffers (DEF only {missing}, "
                         f"database only {extra})")
    flop_count, flop_mean = int(sections["flop_clock"][0][1]), float(sections["flop_clock"][0][2])
    sram_pins = defaultdict(list)
    for _, pin, arrival, _ in sections["sram_clock"]:
        sram_pins[pin.rsplit("/", 1)[0]].append(float(arrival))
    sram_arrival = {instance: mean(values) for instance, values in sram_pins.items()}

    chains = {}
    unconstrained = []
    for fields in sections["chain"]:
        first = fields[1]
        if fields[-1] == "unconstrained":
            unconstrained.append(first)
            continue
        chain = dict(zip(("first", "size", "loads", "load_pins", "slack", "slow_slack", "start", "start_kind",
                          "start_tree", "end_pin", "end_kind", "end_tree", "launch", "capture", "crpr",
                          "hold_time", "buffer_delay", "logic"), fields[1:]))
        for key in ("slack", "slow_slack", "launch", "capture", "crpr", "hold_time", "buffer_delay"):
            chain[key] = number(chain[key])
        chain["logic"] = int(chain["logic"])
        chain["class"] = classify(chain, sram_arrival, flop_mean)
        chains[first] = chain

    # CLASS OF EACH BUFFER
    buffer_class = {}
    for name, buffer in buffers.items():
        first = buffer["chain"]
        buffer_class[name] = chains[first]["class"] if first in chains else "unconstrained"

    lines = []
    title = "Hold buffers of the routed layout"
    if args.source:
        title += f" ({args.source})"
    lines += [title, "=" * len(title), ""]

    # STAGE COUNTS
    removed_names = [name for stage in stages for name in removed[stage]]
    rows = []
    for stage in stages:
        kept = sum(1 for name in final_hold if stage_of[name] == stage)
        rows.append((STAGE_NAMES[stage], logged[stage], len(removed[stage]), kept))
    rows.append(("total", sum(logged.values()), len(removed_names), len(final_hold)))
    if removed_names:
        lines.append("Hold buffers by stage (inserted, by the stage log; removed by a later stage and still in "
                     "the final layout, by name)")
        lines += table(("stage", "inserted", "removed later", "in layout"), rows)
        more = len(removed_names) - 20
        lines.append(f"removed later: {', '.join(removed_names[:20])}" + (f" and {more} more" if more > 0 else ""))
        lines.append("")
    else:
        lines.append("Hold buffers by stage (inserted, by the stage log; still in the final layout, by name)")
        lines += table(("stage", "inserted", "in layout"), [(label, count, kept) for label, count, _, kept in rows])
        lines.append("")

    # OTHER BUFFERS
    lines.append("Buffers of the final layout by name family")
    family_counts = Counter(family_of(name) for name, master in final.items() if master.startswith(("BUF", "HB")))
    family_rows = sorted(family_counts.items(), key=lambda item: -item[1])
    if args.sr3_log:
        before = stage_components["eco"]
        added = Counter(family_of(name) for name, master in final.items()
                        if master.startswith(("BUF", "HB")) and name not in before)
        dropped = Counter(family_of(name) for name, master in before.items()
                          if master.startswith(("BUF", "HB")) and name not in final)
        family_rows = [(family, count, added[family], dropped[family]) for family, count in family_rows]
        family_rows += [(family, 0, 0, count) for family, count in dropped.items() if family not in family_counts]
        lines += table(("family", "buffers", "added after the ECO", "removed after the ECO"), family_rows) + [""]
    else:
        lines += table(("family", "buffers"), family_rows) + [""]

    # CLASSES
    total_buffers = len(buffers)
    total_area = sum(buffer["area"] for buffer in buffers.values())
    lines.append(f"Hold buffers by the path they sit on, fast corner (flop clock mean {flop_mean:.1f} ps "
                 f"over {flop_count} flops)")
    rows = []
    for key, label, description in CLASSES + (("unconstrained", "-", "on no constrained path"),):
        names = [name for name, value in buffer_class.items() if value == key]
        if key == "unconstrained" and not names:
            continue
        members = [chain for chain in chains.values() if chain["class"] == key]
        area = sum(buffers[name]["area"] for name in names)
        by_stage = Counter(stage_of[name] for name in names)
        meeting = {chain["first"] for chain in members if chain["slack"] - chain["buffer_delay"] >= 0.0}
        rows.append((f"{label} {description}", len(members), len(names), f"{area:.2f}",
                     f"{100.0 * len(names) / total_buffers:.1f}",
                     "/".join(str(by_stage[stage]) for stage in stages), len(meeting),
                     sum(1 for name in names if buffers[name]["chain"] in meeting)))
    meeting = {chain["first"] for chain in chains.values() if chain["slack"] - chain["buffer_delay"] >= 0.0}
    rows.append(("total", len(chains) + len(unconstrained), total_buffers, f"{total_area:.2f}", "100.0",
                 "/".join(str(sum(1 for n in final_hold if stage_of[n] == stage)) for stage in stages),
                 len(meeting), sum(1 for buffer in buffers.values() if buffer["chain"] in meeting)))
    lines += table(("class", "chains", "buffers", "area um2", "share %", "/".join(stages), "chains met without",
                    "their buffers"), rows)
    lines.append("met without: estimated hold slack at the fast corner of at least 0 ps without the chain's buffers")
    lines.append("")

    # CAUSES
    # Launch, capture and reconvergence credit set the clock difference that the data must
    # outlast, together with the hold time and the 8 ps uncertainty of the constraints.
    lines.append("Worst hold path of each chain at the fast corner, means over chains (ps); an input port "
                 "launches at its data arrival")
    rows = []
    for key, label, description in CLASSES:
        members = [chain for chain in chains.values() if chain["class"] == key]
        if not members:
            rows.append((f"{label} {description}", 0, "-", "-", "-", "-", "-", "-", "-", "-"))
            continue
        difference = [chain["capture"] - chain["launch"] for chain in members]
        credit = [abs(chain["crpr"]) for chain in members]
        rows.append((f"{label} {description}", len(members), text(mean([c["launch"] for c in members])),
                     text(mean([c["capture"] for c in members])), text(mean(difference)), text(mean(credit)),
                     text(mean([d - c for d, c in zip(difference, credit)])),
                     text(mean([c["hold_time"] for c in members])),
                     text(mean([c["buffer_delay"] for c in members])), text(mean([c["slack"] for c in members]))))
    lines += table(("class", "chains", "launch", "capture", "capture-launch", "CRPR", "net of CRPR", "hold time",
                    "buffer delay", "slack"), rows)
    lines.append("")

    # SUBTREES
    lines.append("Chains by launch and capture clock subtree (free: no clock gate above)")
    pairs = Counter((chain["class"], chain["start_tree"], chain["end_tree"]) for chain in chains.values()
                    if chain["class"] in ("scan_same", "scan_across", "gates", "other"))
    rows = [(next(label for k, label, _ in CLASSES if k == key), start, end, count)
            for (key, start, end), count in sorted(pairs.items(), key=lambda item: -item[1])[:12]]
    lines += table(("class", "launch subtree", "capture subtree", "chains"), rows) + [""]

    lines.append("Input port chains by port")
    ports = Counter(re.sub(r"\[\d+\]$", "[*]", chain["start"]) for chain in chains.values()
                    if chain["class"] == "port_in")
    port_buffers = Counter()
    for name, buffer in buffers.items():
        chain = chains.get(buffer["chain"])
        if chain and chain["class"] == "port_in":
            port_buffers[re.sub(r"\[\d+\]$", "[*]", chain["start"])] += 1
    rows = [(port, count, port_buffers[port]) for port, count in sorted(ports.items(), key=lambda item: -item[1])[:10]]
    lines += table(("port", "chains", "buffers"), rows) + [""]

    lines.append("SRAM clock pins at the fast corner (early arrival, ps)")
    rows = [(instance, text(value), text(value - flop_mean),
             sum(1 for chain in chains.values() if chain["end_pin"].rsplit("/", 1)[0] == instance))
            for instance, value in sorted(sram_arrival.items())]
    lines += table(("SRAM", "clock arrival", "after flop mean", "chains"), rows) + [""]

    # SLACK
    lines.append("Worst hold slack of each chain's path at the fast corner (ps), with the buffers and "
                 "estimated without them")
    now = Counter()
    before = Counter()
    for chain in chains.values():
        now[bin_of(chain["slack"])] += 1
        before[bin_of(chain["slack"] - chain["buffer_delay"])] += 1
    rows = [(bin_label(index), now[index], before[index]) for index in range(len(SLACK_BINS) + 1)]
    lines += table(("slack ps", "chains with", "chains without"), rows)
    slacks = [chain["slack"] for chain in chains.values()]
    slow = [chain["slow_slack"] for chain in chains.values() if chain["slow_slack"] is not None]
    lines.append(f"fast corner: worst {min(slacks):.1f} ps, median {median(slacks):.1f} ps; slow corner: "
                 f"worst {min(slow):.1f} ps, median {median(slow):.1f} ps")
    rows = []
    for stage in stages:
        members = [chain for chain in chains.values() if stage_of[chain["first"]] == stage]
        names = [name for name in buffers if stage_of[buffers[name]["chain"]] == stage]
        rows.append((STAGE_NAMES[stage], len(members), len(names),
                     sum(1 for chain in members if chain["slack"] - chain["buffer_delay"] >= 0.0),
                     sum(1 for chain in members if chain["slack"] - chain["buffer_delay"] >= 10.0)))
    lines.append("")
    lines.append("Chains by the stage of their first buffer, and those estimated to meet hold without their buffers")
    lines += table(("stage of first buffer", "chains", "their buffers", "without >= 0 ps", "without >= 10 ps"), rows)
    lines.append(f"chains on no constrained path: {len(unconstrained)}")
    lines.append("")
    return lines


if __name__ == "__main__":
    sys.exit(main())
