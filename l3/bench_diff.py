#!/usr/bin/env python3
"""Write the derivative's bench patch, or check the derivative's bench copies against the SR-3 ones.

    bench_diff.py write --sr3 SR3_SRC --patch PATCH --set NAME=VALUE ...
    bench_diff.py check --sr3 SR3_SRC --l3 L3_SRC --set NAME=VALUE ...

The two copies may differ only in the lines of LINES, and each of those must hold the value that
--set gives (array values are written with commas and no spaces, as make gives them).
"""

import argparse
import difflib
import re
import sys
from pathlib import Path

MAIN = "tb/aoa_tb.sv"
GATE = "tb/aoa_gate_tb.sv"


def scalar(name):
    return re.compile(rf"^(\s*localparam longint {name}\s*=\s*)(\d+)(;.*)$")


def array(name):
    return re.compile(rf"^(\s*localparam longint {name}\s*\[UNITS\]\s*=\s*'\{{)([\d, ]+)(\}};.*)$")


# ALLOWED LINES
# Each pattern splits its line into a fixed head, the value and a fixed tail.
LINES = {
    "RESULT_LATENCY": (MAIN, scalar("RESULT_LATENCY")),
    "JOB_INTERVAL": (MAIN, scalar("JOB_INTERVAL")),
    "INTERVAL_LIMIT": (MAIN, scalar("INTERVAL_LIMIT")),
    "CASES": (MAIN, re.compile(r'^(\s*folder = \{")([\w/.-]+)(", test_name, "/"\};)$')),
    "TOP": (MAIN, re.compile(r"^(\s*)(\w+)( dut \()$")),
    "JOB_EDGES": (GATE, array("JOB_EDGES")),
    "PART_START": (GATE, array("PART_START")),
    "PART_END": (GATE, array("PART_END")),
}


def normal(value):
    return re.sub(r"\s+", "", value)


def written(name, value):
    """A value as the bench writes it."""
    if LINES[name][1].pattern.count("UNITS"):
        return ", ".join(value.split(","))
    return value


def parse_settings(pairs):
    settings = {}
    for pair in pairs:
        name, _, value = pair.partition("=")
        if name not in LINES or not value:
            sys.exit(f"bench_diff: --set {pair}: expected one of {', '.join(LINES)} with a value")
        settings[name] = normal(value)
    missing = [name for name in LINES if name not in settings]
    if missing:
        sys.exit(f"bench_diff: no value given for {', '.join(missing)}")
    return settings


def read_lines(path):
    if not path.is_file():
        sys.exit(f"bench_diff: {path} is missing")
    return path.read_text().splitlines(keepends=True)


def find(lines, name):
    """Index of the single line of an allowed name."""
    pattern = LINES[name][1]
    hits = [index for index, line in enumerate(lines) if pattern.match(line.rstrip("\n"))]
    if len(hits) != 1:
        sys.exit(f"bench_diff: {len(hits)} lines for {name} in {LINES[name][0]}, expected one")
    return hits[0]


# WRITE
def write_patch(sr3, patch, settings):
    text = []
    for file in (MAIN, GATE):
        old = read_lines(sr3 / file)
        new = list(old)
        for name, (owner, pattern) in LINES.items():
            if owner != file:
                continue
            index = find(old, name)
            head, _, tail = pattern.match(old[index].rstrip("\n")).groups()
            new[index] = f"{head}{written(name, settings[name])}{tail}\n"
        diff = list(difflib.unified_diff(old, new, f"a/{file}", f"b/{file}"))
        if diff:
            text.append(f"diff --git a/{file} b/{file}\n")
            text.extend(diff)
    patch.write_text("".join(text))
    changed = sum(line.startswith("+") and not line.startswith("+++") for line in text)
    print(f"bench_diff: {patch} written, {changed} lines changed")


# CHECK
def check(sr3, l3, settings):
    problems = []
    changed = []
    for file in (MAIN, GATE):
        old = read_lines(sr3 / file)
        new = read_lines(l3 / file)
        matcher = difflib.SequenceMatcher(None, old, new, autojunk=False)
        for tag, old_start, old_end, new_start, new_end in matcher.get_opcodes():
            if tag == "equal":
                continue
            if tag != "replace" or old_end - old_start != new_end - new_start:
                for index in range(old_start, old_end):
                    problems.append(f"{file}:{index + 1} removed or moved: {old[index].strip()}")
                for index in range(new_start, new_end):
                    problems.append(f"{file}:{index + 1} added or moved: {new[index].strip()}")
                continue
            for offset in range(old_end - old_start):
                before = old[old_start + offset].rstrip("\n")
                after = new[new_start + offset].rstrip("\n")
                allowed = None
                for name, (owner, pattern) in LINES.items():
                    old_match, new_match = pattern.match(before), pattern.match(after)
                    if owner == file and old_match and new_match and \
                            old_match.group(1, 3) == new_match.group(1, 3):
                        allowed = name
                if allowed is None:
                    problems.append(f"{file}:{new_start + offset + 1} changed outside the allowed lines: "
                                    f"{after.strip()}")
                else:
                    changed.append(allowed)

        # every allowed line holds the value of make, changed or not
        for name, (owner, pattern) in LINES.items():
            if owner != file:
                continue
            old_value = normal(pattern.match(old[find(old, name)].rstrip("\n")).group(2))
            new_value = normal(pattern.match(new[find(new, name)].rstrip("\n")).group(2))
            verdict = "as set" if new_value == settings[name] else f"NOT the value set ({settings[name]})"
            if new_value != settings[name]:
                problems.append(f"{file}: {name} is {new_value}, make sets {settings[name]}")
            print(f"  {name:15s} {old_value:28s} -> {new_value:28s} {verdict}")

    print(f"bench_diff: {len(changed)} allowed lines differ ({', '.join(changed) or 'none'})")
    for problem in problems:
        print(f"bench_diff: {problem}")
    if problems:
        print(f"bench_diff: FAIL, {len(problems)} problems")
        return 1
    print("bench_diff: PASS, the benches differ only in the allowed lines, each with its value from make")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("command", choices=["write", "check"])
    parser.add_argument("--sr3", type=Path, required=True, help="root of the SR-3 copy")
    parser.add_argument("--l3", type=Path, help="root of the derivative's copy (check)")
    parser.add_argument("--patch", type=Path, help="patch to write (write)")
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE")
    arguments = parser.parse_args()
    settings = parse_settings(arguments.set)
    if arguments.command == "write":
        if arguments.patch is None:
            sys.exit("bench_diff: write needs --patch")
        write_patch(arguments.sr3, arguments.patch, settings)
        return 0
    if arguments.l3 is None:
        sys.exit("bench_diff: check needs --l3")
    return check(arguments.sr3, arguments.l3, settings)


if __name__ == "__main__":
    sys.exit(main())
