#!/usr/bin/env python3
import argparse
import json
import multiprocessing
import re
import sys
from pathlib import Path

from stall_run import SCENES, load_generator

LATES_PER_RUN = 13  # the late jobs of one run, as in the phases run
SEED_BASE = 1400
GENERATOR = None    # loaded once, before the workers fork
OUT = None

SWEEP_TITLES = {
    "phases": "phases run",
    "phase_sweep": "phase sweep",
    "late_sweep": "late sweep",
}


# RUNS
def sweep_case(generator, name, lates, seed):
    case = generator.Case(name, instance=0, seed=seed)
    case.load_matrix(generator.model.identity_matrix())
    case.drain()
    for index, late in enumerate([None] + lates):
        if index:
            case.wait_due(index - 1, generator.JOB_INTERVAL + late - generator.ADMISSION_DELAY
                          - generator.RESULT_LATENCY)
        paths = SCENES[index % len(SCENES)]
        case.job(generator.scene(paths, 40.0, seed + index), len(paths), tight=True)
        case.foreign_config(case.other())
    case.drain()
    generator.read_registers(case)
    case.drain()
    return case


def sweep_runs(sweep, lates):
    for start in range(0, len(lates), LATES_PER_RUN):
        yield f"{sweep}_{start // LATES_PER_RUN:03d}", lates[start:start + LATES_PER_RUN]


def write_run(job):
    name, sweep, lates, seed = job
    case = sweep_case(GENERATOR, name, lates, seed)
    if case.admissions != len(lates) + 1:
        raise RuntimeError(f"{name} admits {case.admissions} jobs in the model, not {len(lates) + 1}")

    # The generator ends on a full program with an exit, which would hang the pool.
    try:
        case.write_files(OUT)
    except SystemExit as error:
        raise RuntimeError(str(error)) from None
    return {"name": name, "sweep": sweep, "jobs": case.admissions, "lates": lates}


def write(arguments):
    global GENERATOR, OUT
    GENERATOR = load_generator(arguments.source.resolve())
    GENERATOR.LANES = arguments.lanes
    GENERATOR.JOB_INTERVAL = arguments.interval
    GENERATOR.RESULT_LATENCY = arguments.latency
    OUT = arguments.out.resolve()
    round_cycles = GENERATOR.ROUND_CYCLES[arguments.lanes]
    plan = {"lanes": arguments.lanes, "interval": arguments.interval, "latency": arguments.latency,
            "round": round_cycles, "runs": []}

    # The phases run comes from the generator as it stands, and its lates are read off the bench.
    case = GENERATOR.EXTRA_RUNS["phases"]()
    case.write_files(OUT)
    plan["runs"].append({"name": case.name, "sweep": "phases", "jobs": case.admissions, "lates": None})

    sweeps = [("phase_sweep", list(range(round_cycles))),
              ("late_sweep", list(range(arguments.latest + 1)))]
    jobs = []
    for sweep, lates in sweeps:
        for name, run_lates in sweep_runs(sweep, lates):
            jobs.append((name, sweep, run_lates, SEED_BASE + 16 * len(jobs)))

    # Forked workers share the loaded generator, and the model of each run is its own.
    with multiprocessing.get_context("fork").Pool(arguments.processes) as pool:
        plan["runs"].extend(pool.map(write_run, jobs, chunksize=1))
    arguments.plan.write_text(json.dumps(plan, indent=1) + "\n")


# LOGS
PATTERNS = {
    "start": re.compile(r"^run (\w+) seed \d+: (\d+) result packets, (\d+) responses expected$"),
    "reset": re.compile(r"^reset at cycle \d+$"),
    "figure": re.compile(r"^FIGURE (\w+) (-?\d+)$"),
    "end": re.compile(r"^(\d+) cycles, (\d+) resets, (\d+) admissions$"),
    "verdict": re.compile(r"^BENCH (PASS|FAIL)$"),
    "job": re.compile(r"^stall job (\d+): admitted (-?\d+), next gap (-?\d+), stall (\d+), longest wait (\d+), "
                      r"held (\d+)$"),
    "jobs": re.compile(r"^stall jobs: (\d+) admissions, (\d+) programs, (\d+) resets$"),
    "status": re.compile(r"^exit status (\d+)$"),
    "warning": re.compile(r"^\S+\.s?v:\d+: warning: "),
}


def parse_log(path):
    found = {key: [] for key in PATTERNS}
    unparsed = []
    for line in path.read_text(errors="replace").splitlines():
        if not line.strip():
            continue
        for key, pattern in PATTERNS.items():
            match = pattern.match(line)
            if match:
                found[key].append(match.groups())
                break
        else:
            unparsed.append(line)
    return found, unparsed


def check_run(run, plan, log):
    """The run's jobs, one per sequencer program, or the reasons it has no verdict."""
    if not log.is_file():
        return None, [f"no log {log}"]
    found, unparsed = parse_log(log)
    problems = [f"line not parsed: {line[:100]}" for line in unparsed[:3]]
    if len(unparsed) > 3:
        problems.append(f"{len(unparsed) - 3} more lines not parsed")

    statuses = found["status"]
    if len(statuses) != 1:
        problems.append(f"{len(statuses)} exit status lines, the run did not finish")
    elif statuses[0][0] != "0":
        problems.append(f"exit status {statuses[0][0]}")
    if [groups[0] for groups in found["start"]] != [run["name"]]:
        problems.append("the bench did not start this run")
    verdicts = [groups[0] for groups in found["verdict"]]
    if verdicts != ["PASS"]:
        problems.append(f"bench verdict {' '.join(verdicts) or 'missing'}")

    figures = dict(found["figure"])
    if figures.get("result_latency_cycles") != str(plan["latency"]):
        problems.append(f"result latency {figures.get('result_latency_cycles', 'missing')}, not {plan['latency']}")
    if figures.get("result_latency_spread_cycles") != "0":
        problems.append(f"latency spread {figures.get('result_latency_spread_cycles', 'missing')}")

    if len(found["end"]) != 1:
        problems.append("no cycle and admission count")
    else:
        _, resets, admissions = (int(value) for value in found["end"][0])
        if resets:
            problems.append(f"{resets} resets in the run")
        if admissions != run["jobs"]:
            problems.append(f"{admissions} admissions, {run['jobs']} planned")
    if len(found["jobs"]) != 1:
        problems.append("no stall job count")
    else:
        admissions, programs, resets = (int(value) for value in found["jobs"][0])
        if admissions != run["jobs"] or programs != run["jobs"]:
            problems.append(f"{admissions} admissions and {programs} programs seen, {run['jobs']} planned")
        if resets != 1:
            problems.append(f"{resets} resets seen, only the bench's first was planned")

    jobs = [tuple(int(value) for value in groups) for groups in found["job"]]
    if [job[0] for job in jobs] != list(range(run["jobs"])):
        problems.append(f"stall figures for jobs {[job[0] for job in jobs]}, {run['jobs']} jobs planned")
        return None, problems

    # The stall of a program is set by the lateness of the next job, the last program meets none.
    result = []
    for index, _, gap, stall, wait, held in jobs:
        late = None
        if index + 1 < run["jobs"]:
            late = gap - plan["interval"]
            if run["lates"] is not None and late != run["lates"][index]:
                problems.append(f"job {index + 1} arrived {late} cycles late, {run['lates'][index]} planned")
            if late < 0:
                problems.append(f"job {index + 1} arrived {-late} cycles early")
        elif gap != -1:
            problems.append(f"a job after the last planned one, {gap} cycles later")
        result.append({"late": late, "stall": stall, "wait": wait, "held": held})
    return (result if not problems else None), problems


def late_range(jobs, key, value):
    lates = sorted(job["late"] for job in jobs if job[key] == value and job["late"] is not None)
    if not lates:
        return "with no late job"
    if len(lates) == 1:
        return f"at {lates[0]:,} cycles late"
    return f"at {lates[0]:,} to {lates[-1]:,} cycles late ({len(lates)} jobs)"


def figures(jobs):
    stalls = [job["stall"] for job in jobs]
    most_held = max(job["held"] for job in jobs)
    return {
        "stall": f"stall {min(stalls)} to {max(stalls)} a job",
        "held": f"{most_held} answer{'s' * (most_held != 1)} held at most",
        "wait": f"longest wait {max(job['wait'] for job in jobs)}",
        "at_stall": "most stall " + late_range(jobs, "stall", max(stalls)) if max(stalls) else "no stall",
        "at_held": "most held " + late_range(jobs, "held", most_held) if most_held else "none held",
    }


def report(arguments):
    plan = json.loads(arguments.plan.read_text())
    failed = 0
    sweeps = {}
    broken = {}
    for run in plan["runs"]:
        jobs, problems = check_run(run, plan, arguments.logs / f"{run['name']}.log")
        if problems:
            failed += 1
            broken[run["sweep"]] = broken.get(run["sweep"], 0) + 1
            print(f"l3-overlap-sweep: {run['name']} FAILS, {'; '.join(problems)}")
            continue
        shown = figures(jobs)
        print(f"l3-overlap-sweep: {run['name']}, {len(jobs)} jobs, pass, {shown['stall']}, {shown['held']}, "
              f"{shown['wait']}, {shown['at_stall']}")
        sweeps.setdefault(run["sweep"], []).append(jobs)

    for sweep, count in broken.items():
        print(f"l3-overlap-sweep: {SWEEP_TITLES[sweep]} FAILS, {count} of its runs without a pass")
        sweeps.pop(sweep, None)
    for sweep, runs in sweeps.items():
        jobs = [job for run_jobs in runs for job in run_jobs]
        lates = sorted(job["late"] for job in jobs if job["late"] is not None)
        stalled = [job["late"] for job in jobs if job["stall"] and job["late"] is not None]
        shown = figures(jobs)
        print(f"l3-overlap-sweep: {SWEEP_TITLES[sweep]}, {len(runs)} run{'s' * (len(runs) > 1)}, {len(jobs):,} jobs, "
              f"{len(lates):,} late arrivals "
              f"of {lates[0]:,} to {lates[-1]:,} cycles, {shown['stall']}, {shown['wait']}, {shown['held']}")
        print(f"l3-overlap-sweep: {SWEEP_TITLES[sweep]}, {shown['at_stall']}, {shown['at_held']}, "
              + (f"stalls between {min(stalled):,} and {max(stalled):,} cycles late" if stalled else "no stall"))
        if len(set(lates)) != len(lates):
            print(f"l3-overlap-sweep: {SWEEP_TITLES[sweep]} FAILS, a lateness comes twice")
            failed += 1

    # The late sweep must end with a whole round of lates that stall nothing, or it stops short.
    late_jobs = [job for run_jobs in sweeps.get("late_sweep", []) for job in run_jobs if job["late"] is not None]
    if late_jobs:
        latest = max(job["late"] for job in late_jobs)
        tail = [job["late"] for job in late_jobs if job["stall"] and job["late"] > latest - plan["round"]]
        if tail:
            print(f"l3-overlap-sweep: late sweep FAILS, a stall at {max(tail):,} cycles late, within a round of its end")
            failed += 1

    if failed or len(sweeps) != len({run["sweep"] for run in plan["runs"]}):
        print(f"l3-overlap-sweep: FAIL, {failed} runs or checks of {len(plan['runs'])} runs failed")
        return 1
    print(f"l3-overlap-sweep: PASS, {len(plan['runs'])} runs at {plan['lanes']} lanes, interval {plan['interval']:,}")
    return 0


def main():
    parser = argparse.ArgumentParser(description="Write and read the derivative's late-arrival sweeps.")
    commands = parser.add_subparsers(dest="command", required=True)
    writer = commands.add_parser("write", help="write the runs and their plan")
    writer.add_argument("--source", type=Path, required=True, help="the derivative's source copy")
    writer.add_argument("--out", type=Path, required=True, help="folder of the runs' folders")
    writer.add_argument("--plan", type=Path, required=True)
    writer.add_argument("--lanes", type=int, required=True)
    writer.add_argument("--interval", type=int, required=True)
    writer.add_argument("--latency", type=int, required=True)
    writer.add_argument("--latest", type=int, required=True, help="last lateness of the late sweep")
    writer.add_argument("--processes", type=int, default=1)
    reader = commands.add_parser("report", help="read the bench's logs against the plan")
    reader.add_argument("--plan", type=Path, required=True)
    reader.add_argument("--logs", type=Path, required=True)
    arguments = parser.parse_args()
    if arguments.command == "write":
        write(arguments)
        return 0
    return report(arguments)


if __name__ == "__main__":
    sys.exit(main())
