#!/usr/bin/env python3
"""Compares the block's Liberty views with its flat timing, port by port and link by link."""
import argparse
import bisect
import csv
import re
import sys
from collections import defaultdict

TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


class Group:
    def __init__(self, kind, args):
        self.kind = kind
        self.args = args
        self.attributes = {}
        self.groups = []

    def children(self, kind):
        return [group for group in self.groups if group.kind == kind]


def parse_liberty(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = TOKEN.findall(text)
    root = Group("root", [])
    stack = [root]
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "}":
            stack.pop()
            position += 1
            continue
        name = token
        following = tokens[position + 1] if position + 1 < len(tokens) else ""
        if following == ":":
            stack[-1].attributes[name] = tokens[position + 2].strip('"')
            position += 4 if tokens[position + 3] == ";" else 3
        elif following == "(":
            end = tokens.index(")", position)
            args = [token.strip('"') for token in tokens[position + 2:end] if token != ","]
            after = tokens[end + 1] if end + 1 < len(tokens) else ""
            if after == "{":
                group = Group(name, args)
                stack[-1].groups.append(group)
                stack.append(group)
                position = end + 2
            else:
                stack[-1].attributes.setdefault(name, args)
                position = end + 2 if after == ";" else end + 1
        else:
            position += 1
    return root


def numbers(values):
    return [float(item) for value in values for item in value.split(",") if item.strip()]


class Table:
    def __init__(self, group, templates):
        template = templates.get(group.args[0] if group.args else "scalar")
        self.variables = []
        self.axes = []
        for index in (1, 2):
            variable = template.attributes.get("variable_%d" % index) if template else None
            axis = group.attributes.get("index_%d" % index) or (
                template.attributes.get("index_%d" % index) if template else None)
            if variable and axis:
                self.variables.append(variable)
                self.axes.append(numbers(axis))
        self.values = numbers(group.attributes["values"])

    def lookup(self, **point):
        if not self.axes:
            return self.values[0]
        coordinates = [point[variable] for variable in self.variables]
        if len(self.axes) == 1:
            return interpolate(self.axes[0], self.values, coordinates[0])
        columns = len(self.axes[1])
        rows = [interpolate(self.axes[1], self.values[row * columns:(row + 1) * columns], coordinates[1])
                for row in range(len(self.axes[0]))]
        return interpolate(self.axes[0], rows, coordinates[0])


def interpolate(axis, values, x):
    if len(axis) == 1:
        return values[0]
    upper = min(max(bisect.bisect_left(axis, x), 1), len(axis) - 1)
    lower = upper - 1
    share = (x - axis[lower]) / (axis[upper] - axis[lower])
    return values[lower] + share * (values[upper] - values[lower])


def read_view(path):
    """{(port, check, edge): Table}, {port: capacitance} and {port: direction} of the view's single cell."""
    library = parse_liberty(path).groups[0]
    templates = {group.args[0]: group for group in library.children("lu_table_template")}
    cells = library.children("cell")
    if len(cells) != 1:
        raise SystemExit("%s: expected one cell, found %d" % (path, len(cells)))
    pins = []
    for group in cells[0].groups:
        if group.kind == "pin":
            pins.append(group)
        elif group.kind == "bus":
            pins.extend(group.children("pin"))
    arcs = {}
    capacitance = {}
    directions = {}
    for pin in pins:
        name = pin.args[0]
        capacitance[name] = float(pin.attributes.get("capacitance", 0))
        directions[name] = "clock" if pin.attributes.get("clock") == "true" else pin.attributes.get("direction")
        for timing in pin.children("timing"):
            kind = timing.attributes.get("timing_type", "combinational")
            if kind in ("setup_rising", "hold_rising"):
                check = kind.split("_")[0]
                for edge in ("rise", "fall"):
                    for table in timing.children("%s_constraint" % edge):
                        arcs[(name, check, edge)] = Table(table, templates)
            elif kind == "rising_edge":
                # The writer puts the early times in the group that carries an sdf_cond.
                side = "min" if "sdf_cond" in timing.attributes else "max"
                for edge in ("rise", "fall"):
                    for table in timing.children("cell_%s" % edge):
                        arcs[(name, "clock_to_out_%s" % side, edge)] = Table(table, templates)
    return arcs, capacitance, directions


# Every data input must carry setup and hold, and every output both clock-to-output arcs, at both
# edges. The comparison below covers only arcs that exist, so a port that a case analysis or a
# missing path leaves without an arc would pass unseen.
EXPECTED_ARCS = {
    "input": [(check, edge) for check in ("setup", "hold") for edge in ("rise", "fall")],
    "output": [(check, edge) for check in ("clock_to_out_max", "clock_to_out_min") for edge in ("rise", "fall")],
}


def missing_arcs(arcs, directions):
    missing = []
    for port, direction in sorted(directions.items()):
        for check, edge in EXPECTED_ARCS.get(direction, []):
            if (port, check, edge) not in arcs:
                missing.append("%s %s %s" % (port, check, edge))
    return missing


def check_arcs(views):
    failures = []
    for corner, path in views:
        arcs, _, directions = read_view(path)
        if "clock" not in directions.values():
            failures.append("%s: the view has no clock pin" % corner)
        failures.extend("%s: %s has no arc in the view" % (corner, arc) for arc in missing_arcs(arcs, directions))
        print("%s: %d ports, %d arcs" % (corner, len(directions), len(arcs)))
    for failure in failures:
        print("FAIL: %s" % failure)
    print("view arcs: %s" % ("FAIL, %d missing" % len(failures) if failures else "PASS"))
    return 1 if failures else 0


def read_derates(path):
    """The design-wide early and late cell derates of an SDC, written by hand or by write_sdc."""
    derates = {}
    for line in open(path):
        words = line.split()
        if not words or words[0] != "set_timing_derate":
            continue
        # A line with objects derates only those; one with no delay type derates cells too.
        values = [word for word in words[1:] if re.match(r"^\d+(\.\d*)?$", word)]
        options = [word for word in words[1:] if word.startswith("-")]
        if len(values) != 1 or len(values) + len(options) != len(words) - 1:
            continue
        kinds = [word for word in options if word.endswith("_delay") or word == "-cell_check"]
        if kinds and "-cell_delay" not in kinds:
            continue
        for side in ("early", "late"):
            if "-" + side in words:
                derates[side] = float(values[0])
    if set(derates) != {"early", "late"}:
        raise SystemExit("%s: no design-wide early and late cell derates" % path)
    return derates


def read_ports(path):
    rows = {}
    for row in csv.DictReader(open(path), delimiter="\t"):
        load = float(row["load_ff"]) if row["load_ff"] else 0.0
        rows[(row["port"], row["check"], row["edge"])] = (float(row["value_ps"]), load)
    return rows


def read_links(path):
    rows = {}
    for row in csv.DictReader(open(path), delimiter="\t"):
        rows[(row["pin"], row["check"])] = float(row["slack_ps"]) if row["slack_ps"] else None
    return rows


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--corner", nargs=5, action="append",
                        metavar=("NAME", "VIEW", "PORTS", "FLAT_LINKS", "VIEW_LINKS"))
    parser.add_argument("--arcs", nargs=2, action="append", metavar=("NAME", "VIEW"),
                        help="only hold the view to the arcs that every port needs")
    parser.add_argument("--limit", type=float, default=10.0, help="largest difference in ps")
    parser.add_argument("--derates", help="SDC whose cell derates the integrating design applies")
    parser.add_argument("--report", help="table of every comparison")
    args = parser.parse_args()
    if args.arcs:
        return check_arcs(args.arcs)
    if not args.corner or not args.derates:
        parser.error("--corner and --derates are needed unless --arcs is given")

    derates = read_derates(args.derates)
    failures = []
    notes = []
    lines = ["corner\tkind\tname\tcheck\tedge\tview_ps\tflat_ps\tdifference_ps"]
    summary = []
    for corner, view_path, ports_path, flat_path, views_path in args.corner:
        arcs, capacitance, directions = read_view(view_path)
        ports = read_ports(ports_path)
        if not arcs or not ports:
            failures.append("%s: no arcs in the view or no flat port timing" % corner)
            continue
        if "clock" not in directions.values():
            failures.append("%s: the view has no clock pin" % corner)
        for arc in missing_arcs(arcs, directions):
            failures.append("%s: %s has no arc in the view" % (corner, arc))

        # PORT ARCS
        worst = defaultdict(lambda: (0.0, None))
        for key in sorted(set(arcs) | set(ports)):
            port, check, edge = key
            if key not in ports:
                failures.append("%s: %s %s %s is in the view but has no flat path" % (corner, port, check, edge))
                continue
            if key not in arcs:
                failures.append("%s: %s %s %s has a flat path but no arc in the view" % (corner, port, check, edge))
                continue
            flat, load = ports[key]
            if check.startswith("clock_to_out"):
                # The views' clock-to-output arcs are nominal; the integrating design derates them.
                derate = derates["late" if check.endswith("max") else "early"]
                # Routed views carry the clock tree, so their arcs also depend on the clock
                # port's transition, which is ideal in the views and in the flat row.
                view = derate * arcs[key].lookup(total_output_net_capacitance=capacitance[port] + load,
                                                 input_net_transition=0.0)
            else:
                view = arcs[key].lookup(related_pin_transition=0.0, constrained_pin_transition=0.0)
            difference = view - flat
            lines.append("%s\tport\t%s\t%s\t%s\t%.2f\t%.2f\t%.2f" % (corner, port, check, edge, view, flat, difference))
            if abs(difference) > abs(worst[check][0]):
                worst[check] = (difference, "%s %s" % (port, edge))
            if abs(difference) > args.limit:
                failures.append("%s: %s %s %s view %.2f ps, flat %.2f ps, %+.2f ps" % (
                    corner, port, check, edge, view, flat, difference))
        for check in ("setup", "hold", "clock_to_out_max", "clock_to_out_min"):
            difference, where = worst[check]
            summary.append("%s  %-17s largest difference %+7.2f ps  (%s)" % (
                corner, check, difference, where or "every arc equal"))

        # LINKS
        flat_links = read_links(flat_path)
        view_links = read_links(views_path)
        if not flat_links:
            failures.append("%s: no link paths in the flat array" % corner)
        worst_link = {}
        for key in sorted(set(flat_links) | set(view_links)):
            flat = flat_links.get(key)
            view = view_links.get(key)
            if (flat is None) != (view is None):
                failures.append("%s: link %s %s timed in only one array" % ((corner,) + key))
                continue
            if flat is None:
                continue
            pin, check = key
            group = "forward" if "/w_" in pin else "ready"
            difference = view - flat
            lines.append("%s\tlink\t%s\t%s\t\t%.2f\t%.2f\t%.2f" % (corner, pin, check, view, flat, difference))
            slot = worst_link.setdefault((group, check), [None, None, 0.0])
            slot[0] = flat if slot[0] is None else min(slot[0], flat)
            slot[1] = view if slot[1] is None else min(slot[1], view)
            slot[2] = difference if abs(difference) > abs(slot[2]) else slot[2]
            # A view that hides slack is safe for the integrating design, and the flat row differs
            # from it where the instance's strap is tied, so only hidden failure counts here.
            text = "%s: link %s %s slack with views %.2f ps, flat %.2f ps, %+.2f ps" % (
                corner, pin, check, view, flat, difference)
            if difference > args.limit:
                failures.append(text)
            elif difference < -args.limit:
                notes.append(text)
        for (group, check), (flat, view, difference) in sorted(worst_link.items()):
            summary.append("%s  %-7s %-5s worst slack flat %8.2f ps, views %8.2f ps, largest difference %+7.2f ps" % (
                corner, group, check, flat, view, difference))

    if args.report:
        with open(args.report, "w") as out:
            out.write("\n".join(lines) + "\n")
    print("\n".join(summary))
    for note in notes:
        print("NOTE: views pessimistic by more than %.0f ps, %s" % (args.limit, note))
    for failure in failures[:40]:
        print("FAIL: %s" % failure)
    if len(failures) > 40:
        print("FAIL: %d more" % (len(failures) - 40))
    print("views against flat timing: %s" % (
        "FAIL, %d comparisons beyond %.0f ps or missing" % (len(failures), args.limit) if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
