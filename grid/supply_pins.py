#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

SUPPLIES = ("VDD", "VSS")


def fail(message):
    print(f"supply pins: {message}")
    sys.exit(1)


def read_text(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def section(text, name, path):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}\b", text, re.M | re.S)
    if not match:
        fail(f"{path} has no {name} section")
    return match.group(1)


def nets(body):
    """Each statement of a section, from its '- NAME' to its closing semicolon."""
    found = {}
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", body, re.M | re.S):
        found[match.group(1)] = match.group(2)
    return found


# DEF
def read_def(path):
    text = read_text(path)
    if not re.search(r"^END DESIGN", text, re.M):
        fail(f"{path} has no END DESIGN")
    vias = {name: set(re.findall(r"\b(M\d)\b", rule)) for name, rule in nets(section(text, "VIAS", path)).items()}
    pins = nets(section(text, "PINS", path))
    special = nets(section(text, "SPECIALNETS", path))
    result = {}
    for net in SUPPLIES:
        if net not in special:
            fail(f"{path} has no special net {net}")
        ports = [" ".join(statement.split()) for name, statement in pins.items() if re.search(rf"\+\s*NET\s+{net}\b", statement)]
        if not ports:
            fail(f"{path} has no pin on {net}")
        straps, arrays = Counter(), Counter()
        for segment in re.split(r"\+\s*ROUTED\b|\bNEW\b", special[net])[1:]:
            layer = segment.split()[0]
            points = re.findall(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*\)", segment)
            via = re.search(r"\)\s*(\S+)\s*$", segment.strip())
            if via and via.group(1) in vias:
                if "M9" in vias[via.group(1)]:
                    arrays[(via.group(1),) + points[-1]] += 1
            elif layer == "M9":
                straps[(segment.split()[1],) + tuple(points)] += 1
            elif not points:
                fail(f"{path}: a {net} segment on {layer} cannot be read: {segment.strip()[:60]}")
        if not straps:
            fail(f"{path} has no M9 strap on {net}")
        result[net] = {"ports": Counter(ports), "straps": straps, "arrays": arrays}
    return result


# ABSTRACT
def read_lef(path):
    text = read_text(path)
    result = {}
    for net in SUPPLIES:
        match = re.search(rf"^\s*PIN {net}\b(.*?)^\s*END {net}\b", text, re.M | re.S)
        if not match:
            fail(f"{path} has no pin {net}")
        shapes, layer = Counter(), None
        for line in match.group(1).splitlines():
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                shapes[(layer,) + tuple(round(float(value), 4) for value in words[1:5])] += 1
        if not shapes:
            fail(f"{path}: pin {net} has no shape")
        result[net] = shapes
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start-def", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--start-lef", required=True)
    parser.add_argument("--lef", required=True)
    args = parser.parse_args()

    start, layout = read_def(args.start_def), read_def(args.layout)
    start_pins, pins = read_lef(args.start_lef), read_lef(args.lef)
    failures = 0
    for net in SUPPLIES:
        before, after = start[net], layout[net]
        if before["ports"] != after["ports"]:
            print(f"supply pins: the DEF pins of {net} differ from the start")
            failures += 1
        if before["straps"] != after["straps"]:
            gone, new = before["straps"] - after["straps"], after["straps"] - before["straps"]
            print(f"supply pins: {net} M9 straps differ: {sum(gone.values())} gone, {sum(new.values())} new, "
                  f"first {next(iter(gone or new))}")
            failures += 1
        if before["arrays"] - after["arrays"]:
            print(f"supply pins: {net} lost {sum((before['arrays'] - after['arrays']).values())} V8 arrays")
            failures += 1
        added = after["arrays"] - before["arrays"]
        masters = {key[0] for key in before["arrays"]}
        strap_x = {int(strap[1][0]) for strap in before["straps"] if strap[1][0] == strap[2][0]}
        if stray := [key for key in added if key[0] not in masters or int(key[1]) not in strap_x]:
            print(f"supply pins: {net} has {len(stray)} new V8 arrays off its M9 straps or of another kind, first {stray[0]}")
            failures += 1
        if start_pins[net] != pins[net]:
            gone, new = start_pins[net] - pins[net], pins[net] - start_pins[net]
            print(f"supply pins: the abstract's {net} pin differs: {sum(gone.values())} shapes gone, "
                  f"{sum(new.values())} new, first {next(iter(gone or new))}")
            failures += 1
        print(f"supply pins: {net}: {len(after['ports'])} DEF pins, {sum(after['straps'].values())} M9 straps, "
              f"{sum(after['arrays'].values())} V8 arrays ({sum(added.values())} new), "
              f"{sum(pins[net].values())} abstract shapes")
    if failures:
        fail(f"{failures} differences from the start")
    print("supply pins: PASS")


if __name__ == "__main__":
    main()
