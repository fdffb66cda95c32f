#!/usr/bin/env python3
import argparse
import inspect
import itertools
import math
import multiprocessing
import os
import sys
import time

for name in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(name, "1")

import numpy as np  # noqa: E402

# SEEDED SET
JOBS = 240                  # three and four paths, alternating
SEED = 5100
NOISE = 20.0                # per I and Q, as plane_wave_field takes it
AMPLITUDE = (500.0, 9000.0)  # log-uniform, and the paths of a job sum to at most AMPLITUDE_SUM
AMPLITUDE_SUM = 24000.0
AZIMUTH = (-50.0, 50.0)     # degrees, uniform
ELEVATION = (-40.0, 40.0)
SEPARATION = 0.15           # least distance of two paths in direction cosines (ux, uy)

# AMBIGUITY
# A path's own alignment must exceed its next best by MARGIN, and the pencil values of two paths
# must differ by PENCIL_GAP, or the job is left out of the counts.
MARGIN = 0.1
PENCIL_GAP = 0.05
GAMMA = 0.61

# Jobs of the seeded set that the rule under test may still get wrong, with the cause.
EXPECTED_MISSES = {}

SMALL_JOBS = 120            # one and two paths, against the 1.1 rule bit for bit
SMALL_SEED = 7300

SPEC_JOB = ([(20, 10, 8000), (-30, -15, 500), (40, 20, 3000), (-10, 30, 1500)], 20, 3)
SCHUR_VECTOR_JOB = ([(5, 11, 5000), (19, 20, 3000), (-35, 9, 8000), (-36, -4, 3000)], 20, 844266863)

model = None
subspace = None
reference = None


def load(folder):
    global model, subspace, reference
    sys.dont_write_bytecode = True
    sys.path.insert(0, os.path.abspath(folder))
    import aoa_float
    import aoa_model
    import aoa_subspace
    model, subspace, reference = aoa_model, aoa_subspace, aoa_float


def has_new_rule():
    return "by_slot" in inspect.signature(model.sequencer).parameters


# JOBS
def cosines(az, el):
    az, el = math.radians(az), math.radians(el)
    return math.cos(el) * math.sin(az), math.sin(el)


def pencil_value(az, el):
    mu = math.pi * math.sin(math.radians(el))
    nu = math.pi * math.cos(math.radians(el)) * math.sin(math.radians(az))
    return math.tan(mu / 2) + GAMMA * math.tan(nu / 2)


def draw_job(k):
    rng = np.random.default_rng(SEED + k)
    count = 3 + k % 2
    while True:
        angles = [(rng.uniform(*AZIMUTH), rng.uniform(*ELEVATION)) for _ in range(count)]
        points = [cosines(*a) for a in angles]
        if all(math.dist(a, b) >= SEPARATION for a, b in itertools.combinations(points, 2)):
            break
    while True:
        amplitudes = np.exp(rng.uniform(math.log(AMPLITUDE[0]), math.log(AMPLITUDE[1]), count))
        if amplitudes.sum() <= AMPLITUDE_SUM:
            break
    paths = [(az, el, float(a)) for (az, el), a in zip(angles, amplitudes)]
    return paths, NOISE, SEED + 100_000 + k


def draw_small_job(k):
    rng = np.random.default_rng(SMALL_SEED + k)
    count = 1 + k % 2
    while True:
        angles = [(rng.uniform(*AZIMUTH), rng.uniform(*ELEVATION)) for _ in range(count)]
        points = [cosines(*a) for a in angles]
        if all(math.dist(a, b) >= SEPARATION for a, b in itertools.combinations(points, 2)):
            break
    amplitudes = np.exp(rng.uniform(math.log(AMPLITUDE[0]), math.log(AMPLITUDE[1]), count))
    noise = float(rng.choice((0.0, 20.0, 200.0)))
    return [(az, el, float(a)) for (az, el), a in zip(angles, amplitudes)], noise, SMALL_SEED + 100_000 + k


def run(job):
    """-> trace, beats of the rule under test, beats of the 1.1 rule."""
    paths, noise, seed = job
    samples = model.quantize(model.plane_wave_field(paths, noise=noise, seed=seed))
    npaths = len(paths)
    trace = model.run_job(model.identity_matrix(), samples, npaths=npaths)
    if has_new_rule():
        old = model.sequencer(trace.diag, trace.eigenvectors, trace.s, npaths, by_slot=True)
    else:
        old = trace.paths
    return trace, trace.paths, old


def beat_angles(beat):
    az = model.to_signed(beat & 0xFFFF, 16) * 360.0 / 65536
    el = model.to_signed(beat >> 16 & 0xFFFF, 16) * 360.0 / 65536
    return az, el


def steering_vector(az, el):
    """The path in the real basis of the eigenvectors. The transformed snapshot of every subarray is
    one real vector times a phase, which the first singular vector gives."""
    columns = reference.transform(model.steering(az, el))
    return np.linalg.svd(columns)[2][0]


# REFERENCE
def judge(job, trace, rules):
    paths = job[0]
    npaths = len(paths)
    order = trace.sequencer["order"]
    vectors = [np.asarray(trace.eigenvectors, dtype=float)[:, order[n]] for n in range(npaths)]
    alignment = np.zeros((npaths, npaths))
    for p, (az, el, _) in enumerate(paths):
        a = steering_vector(az, el)
        for n, e in enumerate(vectors):
            size = np.linalg.norm(a) * np.linalg.norm(e)
            alignment[p, n] = abs(a @ e) / size if size else 0.0

    # greedy, largest first
    own = {}
    free = np.ones_like(alignment, dtype=bool)
    for _ in range(npaths):
        p, n = np.unravel_index(np.argmax(np.where(free, alignment, -1.0)), alignment.shape)
        own[p] = n
        free[p, :] = False
        free[:, n] = False
    margins = [alignment[p, own[p]] - max([alignment[p, n] for n in range(npaths) if n != own[p]], default=0.0)
               for p in range(npaths)]
    pencil = [pencil_value(az, el) for az, el, _ in paths]
    pencil_gap = min((abs(x - y) for x, y in itertools.combinations(pencil, 2)), default=math.inf)
    causes = []
    if min(margins) <= MARGIN:
        causes.append(f"alignment margin {min(margins):.3f}")
    if pencil_gap < PENCIL_GAP:
        causes.append(f"pencil gap {pencil_gap:.3f}")

    amplitudes = sorted((a for _, _, a in paths), reverse=True)
    strongest = max(range(npaths), key=lambda p: paths[p][2]) if npaths == 1 or amplitudes[0] > amplitudes[1] else None
    outcome = {"causes": causes, "margin": min(margins), "pencil_gap": pencil_gap, "rules": {}}
    truth = [cosines(az, el) for az, el, _ in paths]
    for name, beats in rules.items():
        found = [cosines(*beat_angles(beat)) for beat in beats[:npaths]]
        match = min(itertools.permutations(range(npaths)),
                    key=lambda m: sum(math.dist(found[b], truth[m[b]]) ** 2 for b in range(npaths)))
        wrong = []
        for b, p in enumerate(match):
            expected = trace.diag[order[own[p]]] & 0xFFFFFF
            if beats[b] >> 32 & 0xFFFFFF != expected:
                wrong.append(b)
        weak = strongest is not None and beats[match.index(strongest)] >> 32 & 0xFFFFFF != trace.diag[order[0]] & 0xFFFFFF
        distance = max(math.dist(found[b], truth[p]) for b, p in enumerate(match))
        outcome["rules"][name] = {"wrong": wrong, "weak": weak, "distance": distance}
    return outcome


def seeded(k):
    job = draw_job(k)
    trace, new, old = run(job)
    return k, job, judge(job, trace, {"1.1": old, "test": new}), [hex(b) for b in new]


def small(k):
    job = draw_small_job(k)
    trace, new, old = run(job)
    return k, job, new == old, [hex(b) for b in old], [hex(b) for b in new], trace.sequencer.get("assigned")


# MODEL CHECKS
class Checks:
    def __init__(self):
        self.failed = []
        self.passed = 0

    def check(self, name, condition, detail=""):
        if condition:
            self.passed += 1
        else:
            self.failed.append(name)
        print(f"{'ok  ' if condition else 'FAIL'} {name}{': ' + detail if detail else ''}")


def print_beats(title, beats):
    print(title)
    for n, beat in enumerate(beats):
        az, el = beat_angles(beat)
        print(f"  beat {n}: azimuth {az:8.3f}  elevation {el:8.3f}  eigenvalue field {beat >> 32:#09x}"
              f" ({beat >> 32 & 0xFFFFFF})")


def check_named_job(checks, name, job):
    trace, new, old = run(job)
    outcome = judge(job, trace, {"1.1": old, "test": new})
    print(f"\n{name}: paths {job[0]}, noise {job[1]}, seed {job[2]}")
    print_beats("1.1 rule", old)
    print_beats("rule under test", new)
    checks.check(f"{name}: 1.1 rule misses", outcome["rules"]["1.1"]["wrong"] != [],
                 f"wrong beats {outcome['rules']['1.1']['wrong']}")
    checks.check(f"{name}: every beat has its path's eigenvalue", not outcome["rules"]["test"]["wrong"],
                 f"wrong beats {outcome['rules']['test']['wrong']}")
    checks.check(f"{name}: strongest path has the largest eigenvalue", not outcome["rules"]["test"]["weak"])


def key_program(a, q, t_y, t_x):
    """The assignment keys of the model for a given kept triangle, Q and tangents (integers, so that
    every import is exact), through its own program steps."""
    b = subspace.Builder()
    sums = {"y": [0] * 26, "x": [0] * 26}
    imports = iter((axis, p) for axis in "yx" for p in range(26))

    def value(x):
        axis, p = next(imports)
        sums[axis][p] = x
        return b.emit("gram", argument=(axis, p))

    kept = [[value(a[i][j]) if j > i else None for j in range(4)] for i in range(4)]
    vectors = [[value(q[i][j]) for j in range(4)] for i in range(4)]
    tangents = {"y": [value(x) for x in t_y], "x": [value(x) for x in t_x]}
    keys = subspace.assignment_keys(b, kept, vectors, tangents)
    machine = subspace.Machine(sums, 4, model.angle_unit)
    registers = subspace.run_in_order(b.ops, machine)
    return [[subspace.operand_value(registers, k) for k in row] for row in keys]


def check_equal_diagonal(checks):
    """With slots 0 and 1 on the same Schur diagonal the reciprocal is zero and x_1 = q_1, so the keys
    of slot 1 equal those of a slot 0 that holds q_1."""
    a = [[0, 5, -7, 3], [0, 0, 11, 2], [0, 0, 0, -4], [0, 0, 0, 0]]
    q = [[9, -3, 4, 1], [2, 8, -1, 5], [-6, 1, 7, 2], [3, 4, 2, -9]]
    swapped = [[row[1], row[0], row[2], row[3]] for row in q]
    t_x = [0, 0, 0, 0]
    try:
        equal = key_program(a, q, [5, 5, 20, -13], t_x)
        apart = key_program(a, q, [5, 6, 20, -13], t_x)
        alone = key_program(a, swapped, [5, 5, 20, -13], t_x)
    except AttributeError as error:
        checks.check("equal diagonal: zero reciprocal", False, f"the model has no assignment program ({error})")
        return
    checks.check("equal diagonal: zero reciprocal", equal[1] == alone[0], f"{equal[1]} {alone[0]}")
    checks.check("equal diagonal: a gap of one changes the keys", apart[1] != alone[0])
    checks.check("equal diagonal: keys sum to one", all(abs(sum(subspace.value(k) for k in row) - 1) < 1e-6 for row in equal))


def run_picks(keys, npaths=4):
    """Four passes over keys[s][j] -> the slot assigned to each path slot."""
    machine = subspace.Machine({"y": [0] * 26, "x": [0] * 26}, npaths, model.angle_unit)
    for _ in range(4):
        for s in range(4):
            for j in range(4):
                machine.pick(keys[s][j])
    return machine.assigned, machine


def check_picks(checks):
    if not hasattr(subspace.Machine, "pick"):
        checks.check("picks", False, "the model has no pick")
        return
    one, zero = subspace.ONE, subspace.ZERO

    # equal keys go to the first entry in scan order
    keys = key_program([[0] * 4 for _ in range(4)],
                       [[1, 1, 1, 1], [1, -1, 1, 1], [0, 1, -1, 1], [0, 1, 1, -1]], [1, 2, 3, 4], [0] * 4)
    checks.check("picks: keys of the tie case", keys[0][0] == keys[0][1] and keys[1][0] == keys[1][3]
                 and subspace.key_order(keys[0][0]) > subspace.key_order(keys[1][0]))
    assigned, _ = run_picks(keys)
    checks.check("picks: a tie goes to the first entry", assigned == [0, 1, 2, 3], str(assigned))

    # zero below the smallest positive key, exponent before mantissa
    keys = [[zero] * 4 for _ in range(4)]
    keys[1][2] = (1 << 23, -300)
    assigned, _ = run_picks(keys)
    checks.check("picks: zero is the lowest key", assigned[1] == 2, str(assigned))
    keys = [[zero] * 4 for _ in range(4)]
    keys[3][0] = ((1 << 24) - 1, -31)
    keys[3][1] = ((1 << 23) + 5, -30)
    assigned, _ = run_picks(keys)
    checks.check("picks: the larger exponent wins", assigned[3] == 1, str(assigned))

    # zero slots are never chosen, however large their keys
    large, small = (1 << 23, 10), (1 << 23, -5)
    keys = [[large if s < 2 or j < 2 else small for j in range(4)] for s in range(4)]
    keys[3][2] = ((1 << 23) + 1, -5)
    keys[2][0] = keys[0][3] = (1 << 23, 20)
    assigned, _ = run_picks(keys, npaths=2)
    checks.check("picks: zero slots are left out", assigned == [0, 1, 3, 2], str(assigned))

    # a pick after the fourth pass is an error
    _, machine = run_picks([[one] * 4 for _ in range(4)])
    try:
        machine.pick(one)
        extra = False
    except ValueError:
        extra = True
    checks.check("picks: a 65th pick is refused", extra)


def check_small(checks, results):
    changed = [r for r in results if not r[2]]
    for k, job, _, old, new, assigned in changed:
        print(f"  job {k}: paths {job[0]}, noise {job[1]}, seed {job[2]}, assigned {assigned}\n"
              f"    1.1 {old}\n    now {new}")
    checks.check(f"one and two paths: {len(results)} jobs bit for bit as the 1.1 rule", not changed,
                 f"{len(changed)} changed")


# MAIN
def main():
    parser = argparse.ArgumentParser(description="Seeded set and model checks of the path assignment; exits 1 on any failure.")
    parser.add_argument("model_dir", help="folder of aoa_model.py, aoa_subspace.py and aoa_float.py")
    parser.add_argument("--workers", type=int, default=4)
    options = parser.parse_args()
    load(options.model_dir)
    start = time.time()
    checks = Checks()
    if not has_new_rule():
        print("The model has no 1.1 switch, so its own rule is taken as both rules.")

    with multiprocessing.get_context("fork").Pool(options.workers) as pool:
        results = pool.map(seeded, range(JOBS), chunksize=4)
        small_results = pool.map(small, range(SMALL_JOBS), chunksize=4)

    # SEEDED SET
    print(f"Seeded set: {JOBS} jobs of 3 and 4 paths, amplitudes {AMPLITUDE[0]:g} to {AMPLITUDE[1]:g} (log-uniform, "
          f"sum at most {AMPLITUDE_SUM:g}), noise {NOISE:g}, azimuth {AZIMUTH}, elevation {ELEVATION} degrees,\n"
          f"paths at least {SEPARATION} apart in direction cosines; ambiguous below an alignment margin of {MARGIN}"
          f" or a pencil gap of {PENCIL_GAP}.")
    ambiguous = [r for r in results if r[2]["causes"]]
    clear = [r for r in results if not r[2]["causes"]]
    by_alignment = sum(any(c.startswith("alignment") for c in r[2]["causes"]) for r in ambiguous)
    by_pencil = sum(any(c.startswith("pencil") for c in r[2]["causes"]) for r in ambiguous)
    print(f"ambiguous jobs: {len(ambiguous)} of {JOBS} ({by_alignment} by alignment, {by_pencil} by pencil gap)")
    for k, job, outcome, _ in ambiguous:
        marks = ", ".join(f"{name} wrong beats {rule['wrong']}" for name, rule in outcome["rules"].items())
        print(f"  job {k} ({len(job[0])} paths): {'; '.join(outcome['causes'])}; {marks}")
    print(f"\n{'rule':<16}{'jobs':>6}{'wrong beats':>13}{'wrong jobs':>12}{'strongest not largest':>23}")
    misses = {}
    for name, title in (("1.1", "1.1"), ("test", "under test")):
        for group, label in ((clear, "clear"), (results, "all")):
            wrong = sum(len(r[2]["rules"][name]["wrong"]) for r in group)
            jobs = [r[0] for r in group if r[2]["rules"][name]["wrong"]]
            weak = sum(r[2]["rules"][name]["weak"] for r in group)
            print(f"{title + ', ' + label:<16}{len(group):>6}{wrong:>13}{len(jobs):>12}{weak:>23}")
            if group is clear:
                misses[name] = jobs
    shown = [r for r in clear if r[2]["rules"]["test"]["wrong"]]
    for k, job, outcome, beats in shown[:10]:
        rule = outcome["rules"]["test"]
        print(f"  miss, job {k}: paths {[tuple(round(x, 2) for x in path) for path in job[0]]}, seed {job[2]}, "
              f"wrong beats {rule['wrong']}, margin {outcome['margin']:.3f}, pencil gap {outcome['pencil_gap']:.3f}, "
              f"farthest beat {rule['distance']:.4f}")
    if len(shown) > 10:
        print(f"  and {len(shown) - 10} more")
    checks.check("seeded set: misses of the rule under test are exactly the listed ones",
                 sorted(misses["test"]) == sorted(EXPECTED_MISSES), f"{misses['test']}")
    checks.check("seeded set: the 1.1 rule misses", misses["1.1"] != [])
    checks.check("seeded set: at least half the jobs are clear", len(clear) >= JOBS // 2, str(len(clear)))

    # MODEL CHECKS
    print()
    check_named_job(checks, "specification's four-path job", SPEC_JOB)
    check_named_job(checks, "Schur-vector job", SCHUR_VECTOR_JOB)
    print()
    check_equal_diagonal(checks)
    check_picks(checks)
    check_small(checks, small_results)

    print(f"\n{checks.passed} passed, {len(checks.failed)} failed in {time.time() - start:.0f} s")
    for name in checks.failed:
        print(f"failed: {name}")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
