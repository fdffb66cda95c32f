#!/usr/bin/env python3
"""Checks that every west pin has its east twin at the same offset, layer and width."""
import argparse
import re
import sys
from collections import defaultdict

EDGE_TOLERANCE = 0.0005  # um, half a database unit
BIT = re.compile(r"^(.*)\[(\d+)\]$")


def read_lef(path, macro):
    """Die size and {pin: [(layer, x1, y1, x2, y2)]} of one macro, in um."""
    size = None
    pins = defaultdict(list)
    inside = False
    pin = layer = None
    with open(path) as text:
        for line in text:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "MACRO":
                inside = macro is None or words[1] == macro
                macro = macro or words[1]
            elif not inside:
                continue
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = words[1]
            elif words[0] == "LAYER" and pin:
                layer = words[1]
            elif words[0] == "RECT" and pin and layer:
                x1, y1, x2, y2 = (float(value) for value in words[1:5])
                pins[pin].append((layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = layer = None
            elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                break
    return size, pins


def read_def(path):
    """Die size and {pin: [(layer, x1, y1, x2, y2)]} from the PINS section, in um."""
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(
        r"DIEAREA\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text).groups()]
    section = re.search(r"^PINS \d+ ;(.*?)^END PINS", text, re.M | re.S).group(1)
    pins = defaultdict(list)
    for entry in section.split(";\n"):
        name = re.search(r"-\s+(\S+)\s+\+\s+NET", entry)
        place = re.search(r"\+\s+(?:FIXED|PLACED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\w+)", entry)
        if not name or not place:
            continue
        x0, y0 = int(place.group(1)), int(place.group(2))
        orientation = place.group(3)
        for layer, ax, ay, bx, by in re.findall(
                r"LAYER\s+(\S+)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
            corners = [turn(int(x), int(y), orientation) for x, y in ((ax, ay), (bx, by))]
            xs = [x0 + x for x, _ in corners]
            ys = [y0 + y for _, y in corners]
            pins[name.group(1)].append((layer, min(xs) / units, min(ys) / units,
                                        max(xs) / units, max(ys) / units))
    return (die[2] - die[0], die[3] - die[1]), pins


def turn(x, y, orientation):
    return {"N": (x, y), "S": (-x, -y), "E": (y, -x), "W": (-y, x),
            "FN": (-x, y), "FS": (x, -y), "FE": (y, x), "FW": (-y, -x)}[orientation]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("layout", help="LEF abstract or DEF of the block")
    parser.add_argument("--macro", help="macro name in a LEF with several")
    args = parser.parse_args()

    if args.layout.endswith(".def"):
        size, pins = read_def(args.layout)
    else:
        size, pins = read_lef(args.layout, args.macro)
    if size is None or not pins:
        print("FAIL: no die size or no pins in %s" % args.layout)
        return 1
    width = size[0]

    failures = []
    pairs = 0
    layers = defaultdict(int)
    west = sorted(name for name in pins if name.startswith("w_"))
    east = sorted(name for name in pins if name.startswith("e_"))
    if not west:
        failures.append("no west pins")

    # TWINS
    for name in east:
        if "w_" + name[2:] not in pins:
            failures.append("%s has no west twin" % name)
    for name in west:
        twin = "e_" + name[2:]
        if twin not in pins:
            failures.append("%s has no east twin" % name)
            continue
        west_shapes = sorted(pins[name])
        east_shapes = sorted(pins[twin])
        if len(west_shapes) != len(east_shapes):
            failures.append("%s has %d shapes, %s has %d" % (name, len(west_shapes), twin, len(east_shapes)))
            continue
        pairs += 1
        for (west_layer, wx1, wy1, wx2, wy2), (east_layer, ex1, ey1, ex2, ey2) in zip(west_shapes, east_shapes):
            layers[west_layer] += 1
            if west_layer != east_layer:
                failures.append("%s on %s, %s on %s" % (name, west_layer, twin, east_layer))
            if abs(wy1 - ey1) > EDGE_TOLERANCE or abs(wy2 - ey2) > EDGE_TOLERANCE:
                failures.append("%s spans y %.3f to %.3f, %s %.3f to %.3f" % (name, wy1, wy2, twin, ey1, ey2))
            if abs((wx2 - wx1) - (ex2 - ex1)) > EDGE_TOLERANCE:
                failures.append("%s is %.3f deep, %s %.3f" % (name, wx2 - wx1, twin, ex2 - ex1))
            if abs(wx1) > EDGE_TOLERANCE:
                failures.append("%s starts at x %.3f, off the west edge" % (name, wx1))
            if abs(ex2 - width) > EDGE_TOLERANCE:
                failures.append("%s ends at x %.3f, off the east edge at %.3f" % (twin, ex2, width))

    # BIT ORDER
    # The bits of each bus must follow each other along the east edge as they do along the west.
    buses = defaultdict(dict)
    for name in west:
        bit = BIT.match(name)
        twin = "e_" + name[2:]
        if bit and twin in pins:
            buses[bit.group(1)][int(bit.group(2))] = (min(shape[2] for shape in pins[name]),
                                                      min(shape[2] for shape in pins[twin]))
    for bus, bits in sorted(buses.items()):
        west_order = sorted(bits, key=lambda index: (bits[index][0], index))
        east_order = sorted(bits, key=lambda index: (bits[index][1], index))
        if west_order != east_order:
            failures.append("%s bits follow another order along the east edge" % bus)

    print("pins: %d west, %d east, %d twins matched; shapes on %s" % (
        len(west), len(east), pairs, ", ".join("%s %d" % item for item in sorted(layers.items()))))
    print("die width %.3f um; buses %s" % (width, ", ".join(
        "%s[%d]" % (bus, len(bits)) for bus, bits in sorted(buses.items()))))
    for failure in failures:
        print("FAIL: %s" % failure)
    print("pin match: %s" % ("FAIL, %d problems" % len(failures) if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
