#!/usr/bin/env python3
import argparse
import math
import re
import sys
import time
import zlib
from collections import Counter, defaultdict

WIRING_STARTS = {"ROUTED", "FIXED", "COVER", "NOSHIELD", "SHIELD", "RECT", "POLYGON", "VIA"}
WIRING_PARTS = {"SHAPE", "STYLE", "MASK"}
WIRING_WORDS = WIRING_STARTS | WIRING_PARTS
DISTANCE_BINS = (0.1, 0.5, 1, 2, 5, 10, 20, 50)
KEPT_BINS = ((0.0, "none kept"), (0.25, "up to 25% kept"), (0.5, "25-50% kept"),
             (0.75, "50-75% kept"), (0.99, "75-99% kept"), (1.0, "over 99% kept"))
GRID_STEP_UM = 2


def fail(message):
    sys.exit(f"net_changes: {message}")


# DEF READING

def read_def(path):
    try:
        handle = open(path, encoding="ascii", errors="replace")
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    units = None
    components = {}
    nets = {}
    connected = set()
    declared = {}
    found = Counter()
    section = None
    statement = []
    start = 0
    ended = False
    with handle:
        for number, line in enumerate(handle, 1):
            tokens = line.split()
            if not tokens:
                continue
            if section is None:
                if tokens[0] == "UNITS" and len(tokens) >= 4:
                    units = int(tokens[3])
                elif tokens[0] in ("COMPONENTS", "SPECIALNETS", "NETS") and len(tokens) == 3 and tokens[2] == ";":
                    if tokens[0] in declared:
                        fail(f"{path}:{number}: a second {tokens[0]} section")
                    section = tokens[0]
                    declared[section] = int(tokens[1])
                elif tokens[:2] == ["END", "DESIGN"]:
                    ended = True
                    break
                continue
            if not statement and tokens[0] == "END":
                if tokens[1:] != [section]:
                    fail(f"{path}:{number}: {' '.join(tokens)} inside {section}")
                if found[section] != declared[section]:
                    fail(f"{path}: {section} declares {declared[section]} statements but holds {found[section]}")
                section = None
                continue
            if not statement:
                if tokens[0] != "-" or len(tokens) < 2 or tokens[1] == ";":
                    fail(f"{path}:{number}: cannot parse {section}: {line.strip()[:80]}")
                start = number
            statement.extend(tokens)
            if not statement[-1].endswith(";"):
                continue
            if statement[-1] != ";":
                statement[-1] = statement[-1][:-1]
                statement.append(";")
            found[section] += 1

            # Component place and master
            if section == "COMPONENTS":
                place = None
                for index, token in enumerate(statement):
                    if token in ("PLACED", "FIXED", "COVER") and statement[index - 1] == "+":
                        try:
                            place = (int(statement[index + 2]), int(statement[index + 3]))
                        except (IndexError, ValueError):
                            fail(f"{path}:{start}: cannot parse the place of {statement[1]}")
                components[statement[1]] = (sys.intern(statement[2]), place)
                statement = []
                continue

            # Net connections, options and wiring
            name = statement[1]
            pins = []
            index = 2
            while statement[index] == "(":
                try:
                    close = statement.index(")", index)
                except ValueError:
                    fail(f"{path}:{start}: unclosed connection in net {name}")
                pins.append(" ".join(statement[index + 1:index + 3]))
                index = close + 1
            if statement[index] not in ("+", ";"):
                fail(f"{path}:{start}: cannot parse net {name} at '{statement[index]}'")
            options = []
            wiring = []
            part = options
            for position in range(index, len(statement) - 1):
                token = statement[position]
                if token == "+":
                    key = statement[position + 1]
                    if key in WIRING_STARTS:
                        part = wiring
                    # A plus sign before SHAPE, STYLE or MASK goes on with the wiring.
                    elif key not in WIRING_PARTS or part is not wiring:
                        part = options
                part.append(token)
            connected.update(pin.split(" ")[0] for pin in pins)
            options = " ".join(options)
            wiring = " ".join(wiring)
            supply = section == "SPECIALNETS" or bool(re.search(r"\+ USE (POWER|GROUND)\b", options))
            sections = section
            if name in nets:
                was = nets[name]
                if section in was[4].split():
                    fail(f"{path}:{start}: net {name} appears twice in {section}")
                pins += zlib.decompress(was[0]).decode().split("\n")
                options = was[1] + " " + options
                wiring = zlib.decompress(was[2]).decode() + " " + wiring
                supply = supply or was[3]
                sections = was[4] + " " + section
            pins = "\n".join(sorted(set(pins) - {""}))
            nets[name] = (zlib.compress(pins.encode(), 1), sys.intern(options), zlib.compress(wiring.encode(), 1),
                          supply, sys.intern(sections))
            statement = []
    if section is not None:
        fail(f"{path} ends inside {section} at line {number}, in a statement from line {start} (truncated DEF?)")
    if not ended:
        fail(f"{path} has no END DESIGN (truncated DEF?)")
    if "NETS" not in declared:
        fail(f"{path} has no NETS section")
    if units is None:
        fail(f"{path} has no UNITS DISTANCE MICRONS")
    return units, components, nets, declared, connected


# WIRE SHAPES

def shapes(text, name, path):
    wires = defaultdict(list)
    others = set()
    tokens = text.split()
    position = 0
    layer = tag = point = None
    mark = ""
    while position < len(tokens):
        token = tokens[position]
        if token == "+" and position + 1 < len(tokens) and tokens[position + 1] in WIRING_WORDS:
            key = tokens[position + 1]
            if key in WIRING_PARTS:
                position += 3
                continue
            if key in ("RECT", "POLYGON", "VIA"):
                end = position + 2
                while end < len(tokens) and tokens[end] not in ("+", "NEW"):
                    end += 1
                others.add(("shape", tokens[position + 2], " ".join(tokens[position + 1:end])))
                position = end
                continue
            position += 2 if key == "SHIELD" else 1
            token = "NEW"
        if token == "NEW":
            if position + 1 >= len(tokens):
                fail(f"{path}: net {name}: wiring ends after NEW")
            layer = tokens[position + 1]
            tag = ""
            point = None
            mark = ""
            position += 2
            if position < len(tokens) and tokens[position].isdigit():
                tag = "width " + tokens[position]
                position += 1
            continue
        if layer is None:
            fail(f"{path}: net {name}: wiring does not start with a layer")
        if token == "(":
            try:
                close = tokens.index(")", position)
            except ValueError:
                fail(f"{path}: net {name}: unclosed point in its wiring")
            numbers = tokens[position + 1:close]
            position = close + 1
            try:
                if mark == "RECT":
                    if point is None or len(numbers) != 4:
                        fail(f"{path}: net {name}: RECT without a point before it")
                    box = [int(value) for value in numbers]
                    others.add(("patch", layer, point[0] + box[0], point[1] + box[1], point[0] + box[2], point[1] + box[3]))
                    mark = ""
                    continue
                last = point
                point = tuple(last[axis] if numbers[axis] == "*" else int(numbers[axis]) for axis in (0, 1))
            except (ValueError, TypeError, IndexError):
                fail(f"{path}: net {name}: cannot parse the point ( {' '.join(numbers)} )")
            if mark == "VIRTUAL" or last is None:
                mark = ""
                continue
            if last[0] == point[0] and last[1] != point[1]:
                wires[(layer, tag, "x", point[0])].append(tuple(sorted((last[1], point[1]))))
            elif last[1] == point[1] and last[0] != point[0]:
                wires[(layer, tag, "y", point[1])].append(tuple(sorted((last[0], point[0]))))
            else:
                others.add(("segment", layer, *last, *point))
            continue
        position += 1
        if token in ("RECT", "VIRTUAL"):
            mark = token
        elif token == "TAPER":
            tag = "taper"
        elif token in ("TAPERRULE", "MASK"):
            position += 1
        elif point is None:
            fail(f"{path}: net {name}: '{token}' before any point")
        else:
            others.add(("via", layer, token, *point))
            layer = f"{layer} through {token}"
    return {key: merged(spans) for key, spans in wires.items()}, others


# Wires on one track are joined, so a wire that the writer splits at a new via still counts as kept.
def merged(spans):
    joined = []
    for low, high in sorted(spans):
        if joined and low <= joined[-1][1]:
            joined[-1][1] = max(joined[-1][1], high)
        else:
            joined.append([low, high])
    return [tuple(span) for span in joined]


def length(spans):
    return sum(high - low for low, high in spans)


def without(spans, taken):
    left = []
    for low, high in spans:
        for cut_low, cut_high in taken:
            if cut_high <= low or cut_low >= high:
                continue
            if cut_low > low:
                left.append((low, cut_low))
            low = max(low, cut_high)
            if low >= high:
                break
        if low < high:
            left.append((low, high))
    return left


# NEAREST SHAPE

def grid_of(boxes, step):
    grid = defaultdict(list)
    for box in boxes:
        for column in range(box[0] // step, box[2] // step + 1):
            for row in range(box[1] // step, box[3] // step + 1):
                grid[(column, row)].append(box)
    if not grid:
        return grid, None
    return grid, (min(column for column, _ in grid), min(row for _, row in grid),
                  max(column for column, _ in grid), max(row for _, row in grid))


def nearest(grid, box, step, limit):
    grid, bounds = grid
    if bounds is None:
        return limit
    x1, y1, x2, y2 = box
    columns = (x1 // step, x2 // step)
    rows = (y1 // step, y2 // step)
    extent = max(columns[0] - bounds[0], rows[0] - bounds[1], bounds[2] - columns[1], bounds[3] - rows[1], 0)
    best = limit
    ring = 0
    while ring <= extent and best > (ring - 1) * step:
        cells = []
        for column in range(columns[0] - ring, columns[1] + ring + 1):
            cells += [(column, rows[0] - ring), (column, rows[1] + ring)]
        for row in range(rows[0] - ring + 1, rows[1] + ring):
            cells += [(columns[0] - ring, row), (columns[1] + ring, row)]
        for cell in set(cells):
            for left, bottom, right, top in grid.get(cell, ()):
                best = min(best, math.hypot(max(left - x2, x1 - right, 0), max(bottom - y2, y1 - top, 0)))
        ring += 1
    return best


def boxes_of(wires, others):
    boxes = []
    for (_, _, axis, fixed), spans in wires.items():
        boxes += [(fixed, low, fixed, high) if axis == "x" else (low, fixed, high, fixed) for low, high in spans]
    for shape in others:
        if shape[0] == "via":
            boxes.append((shape[3], shape[4], shape[3], shape[4]))
        elif shape[0] in ("patch", "segment"):
            boxes.append((min(shape[2], shape[4]), min(shape[3], shape[5]), max(shape[2], shape[4]), max(shape[3], shape[5])))
    return boxes


def binned(values, bins, unit):
    labels = [f"under {edge} {unit}" for edge in bins] + [f"{bins[-1]} {unit} and over"]
    counts = Counter("touching" if value == 0 else labels[next((index for index, edge in enumerate(bins) if value < edge), len(bins))]
                     for value in values)
    return [(label, counts[label]) for label in ["touching"] + labels]


def kept_label(share):
    return next(label for edge, label in KEPT_BINS if share <= edge)


def names_in(path, what):
    try:
        with open(path, encoding="utf-8") as handle:
            return {line.strip() for line in handle if line.strip()}
    except OSError as error:
        fail(f"cannot read {what} {path}: {error.strerror}")


# OPTIONS

parser = argparse.ArgumentParser(description="Compare the nets of two routed DEFs and tell which nets changed and why.")
parser.add_argument("old", help="DEF before the stage")
parser.add_argument("new", help="DEF after the stage")
parser.add_argument("--nets", help="the stage's own list of rerouted nets, one name a line")
parser.add_argument("--added", help="cells that the stage added, one name a line (default: from COMPONENTS)")
parser.add_argument("--log", help="the stage's router log, searched for net counts and repair iterations")
parser.add_argument("--out", help="report file (default: standard output)")
parser.add_argument("--table", help="tab-separated file with one row for every changed net")
arguments = parser.parse_args()
begun = time.time()

listed = names_in(arguments.nets, "net list") if arguments.nets else set()
added_listed = names_in(arguments.added, "cell list") if arguments.added else None
log_lines = None
if arguments.log:
    try:
        with open(arguments.log, encoding="utf-8", errors="replace") as handle:
            log_lines = handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read log {arguments.log}: {error.strerror}")

old_units, old_cells, old_nets, old_declared, old_connected = read_def(arguments.old)
new_units, new_cells, new_nets, new_declared, new_connected = read_def(arguments.new)
if old_units != new_units:
    fail(f"the DEFs have different units: {old_units} and {new_units}")
units = new_units

# CELLS ADDED, REMOVED, MOVED

# Fill cells come and go with their own names and connect to no net, so only connected cells count.
added_found = {name for name in new_cells.keys() - old_cells.keys() if name in new_connected}
removed = {name for name in old_cells.keys() - new_cells.keys() if name in old_connected}
added = added_listed if added_listed is not None else added_found
changed_cells = {name for name in old_cells.keys() & new_cells.keys() & new_connected if old_cells[name] != new_cells[name]}
step = GRID_STEP_UM * units
added_grid = grid_of([(*new_cells[name][1], *new_cells[name][1]) for name in added if name in new_cells and new_cells[name][1]], step)
removed_grid = grid_of([(*old_cells[name][1], *old_cells[name][1]) for name in removed if old_cells[name][1]], step)

# NET COMPARISON

both = old_nets.keys() & new_nets.keys()
rows = []
for kind, nets, cells, path in (("added", new_nets, added, arguments.new), ("removed", old_nets, removed, arguments.old)):
    for name in sorted(nets.keys() - (old_nets.keys() if nets is new_nets else new_nets.keys())):
        pins = zlib.decompress(nets[name][0]).decode().split("\n")
        wires, others = shapes(zlib.decompress(nets[name][2]).decode(), name, path)
        rows.append({"net": name, "kind": kind, "wired": bool(wires or others), "supply": nets[name][3],
                     "on changed cell": any(pin.split(" ")[0] in cells for pin in pins), "pieces": boxes_of(wires, others)})
for name in sorted(name for name in both if old_nets[name][2] != new_nets[name][2]):
    was, now = old_nets[name], new_nets[name]
    old_wires, old_others = shapes(zlib.decompress(was[2]).decode(), name, arguments.old)
    new_wires, new_others = shapes(zlib.decompress(now[2]).decode(), name, arguments.new)
    old_pins = set(zlib.decompress(was[0]).decode().split("\n")) - {""}
    new_pins = set(zlib.decompress(now[0]).decode().split("\n")) - {""}
    row = {"net": name, "kind": "changed", "wired": True, "supply": was[3] or now[3],
           "pins gained": sorted(new_pins - old_pins), "pins lost": sorted(old_pins - new_pins),
           "cells changed": sorted({pin.split(" ")[0] for pin in old_pins & new_pins} & changed_cells)}

    # Wire kept and pieces changed
    old_length = sum(length(spans) for spans in old_wires.values())
    kept = 0
    changed = {}
    for key in old_wires.keys() | new_wires.keys():
        here, there = old_wires.get(key, []), new_wires.get(key, [])
        kept += length(here) + length(there) - length(merged(here + there))
        if here != there:
            changed[key] = without(here, there) + without(there, here)
    moved = old_others ^ new_others
    row["layers"] = Counter()
    for (layer, *_), spans in changed.items():
        row["layers"][layer] += length(spans)
    row["layers"].update({shape[2] if shape[0] == "via" else shape[1]: 0 for shape in moved})
    row["vias"] = Counter(shape[2] for shape in moved if shape[0] == "via")
    row["pieces"] = boxes_of(changed, moved)
    row["same shapes"] = not changed and not moved
    row["old um"] = old_length / units
    row["new um"] = sum(length(spans) for spans in new_wires.values()) / units
    if old_length:
        row["kept"] = kept / old_length
    else:
        row["kept"] = len(old_others & new_others) / len(old_others) if old_others else 0.0
    rows.append(row)

# CAUSES

for row in rows:
    row["listed"] = row["net"] in listed
    if row["kind"] != "changed":
        row["cause"] = f"{row['kind']} nets"
    elif row["pins gained"] or row["pins lost"]:
        row["cause"] = "pins changed"
    elif row["cells changed"]:
        row["cause"] = "a pin's cell moved or changed master"
    elif row["same shapes"]:
        row["cause"] = "same shapes, other order or split"
    elif row["supply"]:
        row["cause"] = "supply wiring changed"
    elif row["kept"] == 0:
        row["cause"] = "whole route changed"
    else:
        row["cause"] = "part of the route changed"

# The stage's own change is the whole wiring of its added nets and the changed pieces of its listed nets.
own_grid = grid_of([box for row in rows if row["listed"] or row["kind"] == "added" for box in row["pieces"]], step)
for row in rows:
    row["added um"] = row["removed um"] = row["own um"] = None
    if row["kind"] == "changed" and row["pieces"] and not row["listed"]:
        for grid, field in ((added_grid, "added um"), (removed_grid, "removed um"), (own_grid, "own um")):
            best = math.inf
            for box in row["pieces"]:
                best = nearest(grid, box, step, best)
            row[field] = best / units if best < math.inf else None
    del row["pieces"]

# REPORT

common = [row for row in rows if row["kind"] == "changed"]
same_wiring = sorted(name for name in both if old_nets[name][2] == new_nets[name][2] and old_nets[name][0] != new_nets[name][0])
grown = [row for row in rows if row["kind"] == "added"]
gone = [row for row in rows if row["kind"] == "removed"]
outside = [row for row in rows if not row["listed"]]
out = [f"Net changes from {arguments.old}", f"             to {arguments.new}", ""]

out.append("DEFS")
for label, declared in (("old", old_declared), ("new", new_declared)):
    out.append(f"  {label}: {declared.get('COMPONENTS', 0)} components, {declared.get('SPECIALNETS', 0)} special nets, {declared['NETS']} nets")
out.append(f"  cells on nets: {len(added_found)} added, {len(removed)} removed, {len(changed_cells)} moved or with another master")
if added_listed is not None:
    out.append(f"  {arguments.added}: {len(added_listed)} cells, {len(added_listed & added_found)} of them added in COMPONENTS, "
               f"{len(added_found - added_listed)} added cells not in it")
out.append("")

out.append("CHANGED NETS")
out.append(f"  nets in both DEFs                        {len(both):7d}")
out.append(f"  routing text differs                     {len(common):7d}")
out.append(f"    supply nets                            {sum(row['supply'] for row in common):7d}")
out.append(f"    same shapes, other order or split      {sum(row['same shapes'] for row in common):7d}")
out.append(f"  added nets, in the new DEF only          {len(grown):7d}  {sum(row['wired'] for row in grown)} wired, "
           f"{sum(row['on changed cell'] for row in grown)} on an added cell, {sum(row['supply'] for row in grown)} supply")
out.append(f"  removed nets, in the old DEF only        {len(gone):7d}  {sum(row['wired'] for row in gone)} wired, "
           f"{sum(row['on changed cell'] for row in gone)} on a removed cell, {sum(row['supply'] for row in gone)} supply")
out.append(f"  changed in all                           {len(rows):7d}")
out.append(f"  other pins, same wiring                  {len(same_wiring):7d}  {' '.join(same_wiring[:5])}")
out.append(f"  changed in shape, added or removed wired {sum(row['wired'] and not row.get('same shapes') for row in rows):7d}")
out.append("")

if arguments.nets:
    unchanged = sorted(listed & both - {row["net"] for row in common})
    out.append(f"STAGE LIST {arguments.nets}")
    out.append(f"  nets listed                              {len(listed):7d}")
    out.append(f"  listed and changed                       {len(rows) - len(outside):7d}")
    out.append(f"  listed, same wiring                      {len(unchanged):7d}  {' '.join(unchanged[:5])}")
    out.append(f"  listed, not in the new DEF               {len(listed - new_nets.keys()):7d}")
    out.append(f"  changed, not listed                      {len(outside):7d}")
    out.append("")

out.append("CAUSES                                     listed  not listed")
for cause, _ in Counter(row["cause"] for row in rows).most_common():
    inside = sum(row["cause"] == cause and row["listed"] for row in rows)
    out.append(f"  {cause:40s} {inside:7d} {sum(row['cause'] == cause for row in outside):11d}")
pins = [row for row in common if row["cause"] == "pins changed"]
touched = added | removed
if pins:
    out.append(f"  of the nets with other pins, {sum(any(pin.split(' ')[0] in added for pin in row['pins gained']) for row in pins)} "
               f"gained a pin of an added cell, {sum(any(pin.split(' ')[0] in removed for pin in row['pins lost']) for row in pins)} "
               f"lost one of a removed cell, {sum(any(pin.split(' ')[0] not in touched for pin in row['pins gained'] + row['pins lost']) for row in pins)} "
               f"gained or lost one of a kept cell or port")
out.append("")

out.append("WIRE KEPT, nets in both DEFs with other shapes     listed  not listed")
rerouted = [row for row in common if not row["same shapes"]]
for _, label in KEPT_BINS:
    inside = [row for row in rerouted if kept_label(row["kept"]) == label]
    out.append(f"  {label:48s} {sum(row['listed'] for row in inside):7d} {sum(not row['listed'] for row in inside):11d}")
out.append("")

others = [row for row in outside if row["kind"] == "changed" and not row["same shapes"]]
if others:
    out.append(f"NOT LISTED, IN BOTH DEFS, OTHER SHAPES: {len(others)} nets")
    out.append("  nearest changed piece to          an added cell  a removed cell  changed wire")
    out.append("                                          (origin)       (origin)  of own nets")
    distances = [[row[field] for row in others if row[field] is not None] for field in ("added um", "removed um", "own um")]
    columns = [dict(binned(values, DISTANCE_BINS, "um")) for values in distances]
    for label in columns[0]:
        out.append(f"    {label:30s} {columns[0][label]:13d} {columns[1][label]:14d} {columns[2][label]:11d}")
    for label, pick in (("median", lambda values: sorted(values)[len(values) // 2]), ("most", max)):
        out.append(f"    {label:30s} " + " ".join(f"{pick(values) if values else math.nan:{width}.1f}"
                                                    for values, width in zip(distances, (13, 14, 11))) + " um")
    out.append("  changed wire by layer                      um  nets")
    lengths, counts = Counter(), Counter()
    for row in others:
        for layer, amount in row["layers"].items():
            if amount:
                lengths[layer] += amount
                counts[layer] += 1
    for layer in sorted(counts):
        out.append(f"    {layer:34s} {lengths[layer] / units:8.1f} {counts[layer]:5d}")
    out.append("  changed vias                           vias  nets")
    vias = Counter()
    holding = Counter()
    for row in others:
        vias.update(row["vias"])
        holding.update(row["vias"].keys())
    for via in sorted(vias):
        out.append(f"    {via:34s} {vias[via]:8d} {holding[via]:5d}")
    out.append("")

if log_lines is not None:
    out.append(f"LOG {arguments.log}")
    out.append("  lines that count nets")
    for number, line in enumerate(log_lines, 1):
        if re.search(r"\b\d[\d,]* nets?\b|\bnet\(s\)", line):
            out.append(f"    {number:5d}: {line.strip()}")
    out.append("  violations left after each iteration of a route")
    runs = []
    for number, line in enumerate(log_lines, 1):
        match = re.search(r"\b(\d+)(?:st|nd|rd|th)\b.*\biteration\b", line)
        if match:
            if match[1] == "0" or not runs:
                runs.append((number, []))
            runs[-1][1].append(None)
            continue
        match = re.search(r"\b(\d+) violations\b|\bviolations\D{0,5}(\d+)", line)
        if match and runs and runs[-1][1][-1] is None:
            runs[-1][1][-1] = int(match[1] or match[2])
    for number, counts in runs:
        out.append(f"    from line {number}: {', '.join('?' if count is None else str(count) for count in counts)}")
    if not runs:
        out.append("    no iterations found")
    out.append("")

words = ", ".join(f"{count} {cause}" for cause, count in Counter(row["cause"] for row in outside).most_common())
out.append(f"IN SHORT: {len(rows)} changed nets = {len(rows) - len(outside)} listed + {words or 'none other'}")
out.append(f"runtime {time.time() - begun:.0f} s")

text = "\n".join(out) + "\n"
if arguments.out:
    with open(arguments.out, "w", encoding="utf-8") as handle:
        handle.write(text)
else:
    sys.stdout.write(text)

# TABLE

if arguments.table:
    with open(arguments.table, "w", encoding="utf-8") as handle:
        handle.write("net\tlisted\tcause\tkept\told_um\tnew_um\tadded_cell_um\tremoved_cell_um\town_change_um\tchanged_on\tpins_gained\tpins_lost\n")
        for row in rows:
            common_net = row["kind"] == "changed"
            fields = [row["net"], "yes" if row["listed"] else "no", row["cause"]]
            fields += [f"{row[field]:.3f}" if common_net else "" for field in ("kept", "old um", "new um")]
            fields += ["" if row[field] is None else f"{row[field]:.2f}" for field in ("added um", "removed um", "own um")]
            fields.append(" ".join(sorted(row["layers"])) if common_net else "")
            fields += [" ".join(pin.replace(" ", "/") for pin in row.get(field, [])) for field in ("pins gained", "pins lost")]
            handle.write("\t".join(fields) + "\n")
