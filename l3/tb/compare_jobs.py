#!/usr/bin/env python3
"""Seeded job set for aoa_compare_tb, and the beat-by-beat comparison of two designs' logs.

    compare_jobs.py write --source SR3_SRC --seed N --jobs N --out FOLDER
    compare_jobs.py compare --expected FOLDER/compare/results.hex --reference LOG --reference-latency N
                            --derivative LOG --latency N
"""

import argparse
import re
import sys
from pathlib import Path

BEAT = re.compile(r"^BEAT job=(\d+) beat=(\d+) offset=(-?\d+) tuser=([0-9a-f]{2}) tlast=([01]) tdata=([0-9a-f]{16})$")
INTERVAL = re.compile(r"^INTERVAL job=(\d+) cycles=(\d+)$")
INSTANCE = 1


# JOB SET
def write_jobs(source, seed, count, out):
    sys.path.insert(0, str(source / "tests"))
    import gen_cases as generator
    model = generator.model

    case = generator.Case("compare", instance=INSTANCE, seed=seed)
    matrix, permutation = generator.coupled_matrix(case.rng)
    case.load_matrix(matrix)

    # every path count equally often, in a seeded order
    counts = [1 + index % model.PATHS for index in range(count)]
    case.rng.shuffle(counts)
    for npaths in counts:
        paths = [(float(case.rng.uniform(-60.0, 60.0)), float(case.rng.uniform(-45.0, 45.0)),
                  float(case.rng.uniform(3000.0, 10000.0))) for _ in range(int(case.rng.integers(1, 5)))]
        field = model.plane_wave_field(paths, noise=float(case.rng.uniform(10.0, 40.0)),
                                       seed=int(case.rng.integers(0, 1 << 31)))
        case.job(generator.physical_samples(field, permutation), npaths)
    if case.admissions != count or len(case.results) != count:
        sys.exit(f"compare_jobs: {case.admissions} admissions and {len(case.results)} results for {count} jobs")
    case.write_files(out.resolve())
    print(f"compare_jobs: seed {seed}, path counts {' '.join(map(str, counts))}")


# LOGS
def read_expected(path):
    packets, packet = [], []
    for line in path.read_text().splitlines():
        if line.startswith("//") or not line.strip():
            continue
        value = int(line, 16)
        if value >> 73 == 7:
            break
        packet.append((value >> 64 & 0xFF, value >> 72 & 1, value & (1 << 64) - 1))
        if value >> 72 & 1:
            packets.append(packet)
            packet = []
    if packet or not packets:
        sys.exit(f"compare_jobs: {path} holds no whole result packet")
    return packets


def read_log(path, problems):
    if not path.is_file():
        sys.exit(f"compare_jobs: {path} is missing")
    lines = path.read_text().splitlines()
    jobs, intervals = {}, []
    for line in lines:
        match = BEAT.match(line)
        if match:
            job, beat, offset = (int(match.group(k)) for k in (1, 2, 3))
            if beat != len(jobs.setdefault(job, [])):
                problems.append(f"{path.name}: job {job} beat {beat} out of order")
            jobs[job].append((offset, int(match.group(4), 16), int(match.group(5)), int(match.group(6), 16)))
        elif line.startswith("BEAT"):
            problems.append(f"{path.name}: unparsed line: {line}")
        match = INTERVAL.match(line)
        if match:
            intervals.append(int(match.group(2)))
    if "BENCH PASS" not in lines or "BENCH FAIL" in lines or any(line.startswith("ERROR") for line in lines):
        problems.append(f"{path.name}: the bench did not pass")
    if "exit status 0" not in lines:
        problems.append(f"{path.name}: the simulator's exit status is not 0")
    return [jobs[job] for job in sorted(jobs)], intervals


# COMPARISON
def compare(expected_path, reference_path, reference_latency, derivative_path, latency):
    problems = []
    expected = read_expected(expected_path)
    reference, reference_intervals = read_log(reference_path, problems)
    derivative, derivative_intervals = read_log(derivative_path, problems)
    shift = latency - reference_latency

    for name, results in (("reference", reference), ("derivative", derivative)):
        if len(results) != len(expected):
            problems.append(f"{name}: {len(results)} results, the model gives {len(expected)}")

    print(f"{'job':>4} {'beats':>5} {'reference header':>17} {'derivative header':>18}  values")
    beats = 0
    for job, packet in enumerate(expected):
        if job >= len(reference) or job >= len(derivative):
            break
        old, new = reference[job], derivative[job]
        if len(old) != len(packet) or len(new) != len(packet):
            problems.append(f"job {job}: {len(old)} and {len(new)} beats, the model gives {len(packet)}")
        same = True
        for index, (model_beat, old_beat, new_beat) in enumerate(zip(packet, old, new)):
            beats += 1
            if old_beat[1:] != new_beat[1:]:
                same = False
                problems.append(f"job {job} beat {index}: derivative {new_beat[1]:02x}/{new_beat[2]}/{new_beat[3]:016x}, "
                                f"reference {old_beat[1]:02x}/{old_beat[2]}/{old_beat[3]:016x}")
            if old_beat[1:] != model_beat:
                same = False
                problems.append(f"job {job} beat {index}: reference differs from the model")
            if new_beat[0] - old_beat[0] != shift:
                problems.append(f"job {job} beat {index}: offsets {old_beat[0]} and {new_beat[0]}, "
                                f"expected a difference of {shift}")
        if old and old[0][0] != reference_latency:
            problems.append(f"job {job}: reference header {old[0][0]} cycles after admission, expected {reference_latency}")
        if new and new[0][0] != latency:
            problems.append(f"job {job}: derivative header {new[0][0]} cycles after admission, expected {latency}")
        print(f"{job:>4} {len(packet):>5} {old[0][0] if old else '-':>17} {new[0][0] if new else '-':>18}  "
              f"{'equal' if same else 'DIFFER'}")

    if reference_intervals and derivative_intervals:
        print(f"admission intervals: reference {min(reference_intervals)} to {max(reference_intervals)}, "
              f"derivative {min(derivative_intervals)} to {max(derivative_intervals)} cycles")
    for problem in problems[:40]:
        print(f"compare_jobs: {problem}")
    if problems:
        print(f"compare_jobs: FAIL, {len(problems)} problems")
        return 1
    print(f"compare_jobs: PASS, {len(expected)} jobs and {beats} beats equal in both designs and the model, "
          f"headers at {reference_latency} and {latency} cycles, every beat {shift:+d} cycles")
    return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    commands = parser.add_subparsers(dest="command", required=True)
    write = commands.add_parser("write")
    write.add_argument("--source", type=Path, required=True, help="root of the SR-3 copy")
    write.add_argument("--seed", type=int, required=True)
    write.add_argument("--jobs", type=int, required=True)
    write.add_argument("--out", type=Path, required=True)
    check = commands.add_parser("compare")
    check.add_argument("--expected", type=Path, required=True)
    check.add_argument("--reference", type=Path, required=True)
    check.add_argument("--reference-latency", type=int, required=True)
    check.add_argument("--derivative", type=Path, required=True)
    check.add_argument("--latency", type=int, required=True)
    arguments = parser.parse_args()
    if arguments.command == "write":
        if arguments.jobs < 8:
            sys.exit("compare_jobs: the set needs at least 8 jobs")
        write_jobs(arguments.source, arguments.seed, arguments.jobs, arguments.out)
        return 0
    return compare(arguments.expected, arguments.reference, arguments.reference_latency, arguments.derivative,
                   arguments.latency)


if __name__ == "__main__":
    sys.exit(main())
