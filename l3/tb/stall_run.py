#!/usr/bin/env python3
import argparse
import importlib.util
from pathlib import Path

# Late arrivals after the job interval, taken from a sweep of every late arrival from 0 to 1,809
# cycles, in which none past 1,362 stalled the sequencer. 917, 916, 915, 914, 913 and 901 give
# long stalls (26 cycles a job at 917, the most of the sweep), and 1,131, 1,125, 873, 1,224, 990 and 1,347 each
# leave three answers in the answer queue at once, more than the phases run ever holds. Together
# the jobs stall about 200 cycles, more than the stall limit of one job.
LATES = [917, 1131, 916, 1125, 915, 873, 914, 1224, 901, 990, 913, 1347]

SCENES = [
    [(20.0, 10.0, 9000.0)],
    [(-35.0, 5.0, 8000.0), (15.0, -20.0, 6000.0)],
    [(-50.0, 30.0, 7000.0), (0.0, 0.0, 6000.0), (40.0, -35.0, 5000.0)],
    [(-60.0, -10.0, 6000.0), (-20.0, 25.0, 5500.0), (25.0, 40.0, 5000.0), (55.0, -30.0, 4500.0)],
]


def load_generator(source):
    spec = importlib.util.spec_from_file_location("gen_cases", source / "tests" / "gen_cases.py")
    generator = importlib.util.module_from_spec(spec)
    spec.loader.exec_module(generator)
    return generator


def run_stalls(generator):
    case = generator.Case("stalls", instance=0, seed=131)
    case.load_matrix(generator.model.identity_matrix())
    case.drain()
    for index, late in enumerate([0] + LATES):
        if index:
            case.wait_due(index - 1, generator.JOB_INTERVAL + late - generator.ADMISSION_DELAY
                          - generator.RESULT_LATENCY)
        paths = SCENES[index % len(SCENES)]
        case.job(generator.scene(paths, 40.0, 1300 + index), len(paths), tight=True)
        case.foreign_config(case.other())
    case.drain()
    generator.read_registers(case)
    case.drain()
    return case


def main():
    parser = argparse.ArgumentParser(description="Write the stalls run of the derivative's main bench.")
    parser.add_argument("--source", type=Path, required=True, help="the derivative's source copy")
    parser.add_argument("--out", type=Path, required=True, help="folder of the runs' folders")
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--interval", type=int, required=True)
    parser.add_argument("--latency", type=int, required=True)
    arguments = parser.parse_args()

    generator = load_generator(arguments.source.resolve())
    generator.LANES = arguments.lanes
    generator.JOB_INTERVAL = arguments.interval
    generator.RESULT_LATENCY = arguments.latency
    run_stalls(generator).write_files(arguments.out.resolve())


if __name__ == "__main__":
    main()
