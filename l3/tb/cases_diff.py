#!/usr/bin/env python3
"""Check that the derivative's cases differ from the SR-3 cases only by its lanes and latency.

    cases_diff.py --sr3 SR3_CASES --l3 L3_CASES --lanes N --sr3-latency N --latency N

Expected results must be equal, a response may differ only as an ID read with the derivative's
lane count, and a program line only as a wait step moved by the change of latency or as a timed
reset moved to the same point of the derivative's eigensolver rounds.
"""

import argparse
import sys
from pathlib import Path

ADDR_ID = 0x200
OP_WAIT_DUE = 0x11
OP_TIMED = 0x23
SR3_LANES = 2

# First low edges of the timed resets of reset_round by rotation lanes, as tests/gen_cases.py
# writes them. Each must lie at the same point of a round in every design, so the generator and
# this table change together.
ROUND_RESET_EDGES = {2: (10650, 12336), 3: (10150, 11788)}


def values(path):
    if not path.is_file():
        sys.exit(f"cases_diff: {path} is missing")
    return [int(line, 16) for line in path.read_text().splitlines() if line.strip() and not line.startswith("//")]


def lanes(data):
    return data >> 8 & 0xF


def signed32(value):
    return value - (1 << 32) if value >> 31 else value


def check_run(sr3, l3, run, arguments, problems, counts):
    old, new = values(sr3 / run / "results.hex"), values(l3 / run / "results.hex")
    if old != new:
        problems.append(f"{run}: expected results differ")
    counts["results"] += len(old) - 1

    old, new = values(sr3 / run / "responses.hex"), values(l3 / run / "responses.hex")
    if len(old) != len(new):
        problems.append(f"{run}: {len(new)} response lines, SR-3 has {len(old)}")
    for index, (before, after) in enumerate(zip(old, new)):
        previous = old[index - 1] if index else 1 << 72
        if before >> 72 & 1 and not previous >> 72 & 1 and previous & 0xFFFF == ADDR_ID:
            counts["id reads"] += 1
            if lanes(before) != SR3_LANES or lanes(after) != arguments.lanes \
                    or before & ~(0xF << 8) != after & ~(0xF << 8):
                problems.append(f"{run}: ID read {after & 0xFFFF:04x}, expected {arguments.lanes} lanes in place of "
                                f"{SR3_LANES} in {before & 0xFFFF:04x}")
        elif before != after:
            problems.append(f"{run}: response line {index + 2} is {after:019x}, SR-3 has {before:019x}")

    old, new = values(sr3 / run / "program.hex"), values(l3 / run / "program.hex")
    if len(old) != len(new):
        problems.append(f"{run}: {len(new)} program lines, SR-3 has {len(old)}")
    shift = arguments.sr3_latency - arguments.latency
    for index, (before, after) in enumerate(zip(old, new)):
        if before == after:
            continue
        offsets = signed32(before >> 32 & 0xFFFFFFFF), signed32(after >> 32 & 0xFFFFFFFF)
        same_rest = before & ~(0xFFFFFFFF << 32) == after & ~(0xFFFFFFFF << 32)
        delays = before & 0xFFFFFFFF, after & 0xFFFFFFFF
        same_reset = before & ~0xFFFFFFFF == after & ~0xFFFFFFFF
        if before >> 152 == OP_WAIT_DUE and same_rest and offsets[1] - offsets[0] == shift:
            counts["wait steps"] += 1
        elif before >> 152 == OP_TIMED and same_reset \
                and delays in zip(ROUND_RESET_EDGES[SR3_LANES], ROUND_RESET_EDGES.get(arguments.lanes, ())):
            counts["timed resets"] += 1
        else:
            problems.append(f"{run}: program line {index + 2} is {after:040x}, SR-3 has {before:040x}")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--sr3", type=Path, required=True)
    parser.add_argument("--l3", type=Path, required=True)
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--sr3-latency", type=int, required=True)
    parser.add_argument("--latency", type=int, required=True)
    arguments = parser.parse_args()

    runs = sorted(path.name for path in arguments.sr3.iterdir() if path.is_dir())
    l3_runs = sorted(path.name for path in arguments.l3.iterdir() if path.is_dir())
    if not runs or runs != l3_runs:
        sys.exit(f"cases_diff: runs {' '.join(l3_runs)} against SR-3 runs {' '.join(runs)}")
    problems = []
    counts = {"results": 0, "id reads": 0, "wait steps": 0, "timed resets": 0}
    for run in runs:
        check_run(arguments.sr3, arguments.l3, run, arguments, problems, counts)
    print(f"cases_diff: {len(runs)} runs, {counts['results']} result beats equal, {counts['id reads']} ID reads "
          f"with {arguments.lanes} lanes, {counts['wait steps']} wait steps moved by "
          f"{arguments.sr3_latency - arguments.latency} cycles, {counts['timed resets']} timed resets moved")
    if counts["id reads"] == 0:
        problems.append("no ID read in any run")
    for problem in problems[:40]:
        print(f"cases_diff: {problem}")
    if problems:
        print(f"cases_diff: FAIL, {len(problems)} problems")
        return 1
    print("cases_diff: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
