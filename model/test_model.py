#!/usr/bin/env python3
import argparse
import itertools
import math
import os
import subprocess
import sys
import tempfile
import time

for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "2")

import numpy as np

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import aoa_float as reference  # noqa: E402
import aoa_model as model  # noqa: E402

LSB_DEG = 360.0 / 65536
GAIN = reference.cordic_gain()
EPSILON = abs(GAIN - 1)


class Checks:
    def __init__(self):
        self.passed = 0
        self.failed = []

    def check(self, name, condition, detail=""):
        if condition:
            self.passed += 1
        else:
            self.failed.append(name)
            print(f"FAIL {name} {detail}")


def degrees(value_turns):
    return value_turns * 360.0


def output_degrees(code):
    return code * LSB_DEG


# PRIMITIVES
ATAN_TABLE = [2097152, 1238021, 654136, 332050, 166669, 83416, 41718, 20860, 10430, 5215, 2608, 1304,
              652, 326, 163, 81, 41, 20, 10, 5, 3, 1, 1, 0]


def test_primitives(checks):
    checks.check("rhu positive half", model.rhu(5, 1) == 3)
    checks.check("rhu negative half", model.rhu(-5, 1) == -2)
    checks.check("rhu negative quarter", model.rhu(-3, 2) == -1)
    checks.check("rhu negative half of four", model.rhu(-2, 2) == 0)
    checks.check("rhu zero shift", model.rhu(-7, 0) == -7)
    checks.check("rhu 15", model.rhu(30000 * 32767, 15) == 29999)
    checks.check("sat high", model.sat(40000, 16) == 32767)
    checks.check("sat low", model.sat(-40000, 16) == -32768)
    checks.check("sat inside", model.sat(-32768, 16) == -32768)
    checks.check("narrow transform max", model.narrow(131070, 2, 16) == 32767)
    checks.check("bitlen", [model.bitlen(x) for x in (0, 1, 2, 3, 1 << 22, (1 << 22) - 1)] == [0, 1, 2, 2, 23, 22])
    checks.check("isqrt", [model.isqrt(x) for x in (0, 15, 16, 1 << 44, (1 << 44) - 1)] == [0, 3, 4, 1 << 22, (1 << 22) - 1])
    checks.check("w2", [model.w2(x) for x in (0, 1, 1000, -1000, 1 << 22)] == [0, 1, 1414, -1414, 5931520])
    checks.check("signed fields", model.to_signed(0xFFFFFF, 24) == -1 and model.to_unsigned(-1, 24) == 0xFFFFFF)
    checks.check("atan table", model.ATAN == ATAN_TABLE, str(model.ATAN))
    checks.check("kinv", model.KINV == 79594)


def rotate_exact(x, y, angle_units):
    theta = angle_units / 2 ** 24 * 2 * math.pi
    return GAIN * (x * math.cos(theta) - y * math.sin(theta)), GAIN * (x * math.sin(theta) + y * math.cos(theta))


# The ATAN entries are rounded, so an accumulated angle can stray from the exact one by a few units.
ANGLE_TOLERANCE = 3


def units(radians):
    return radians / (2 * math.pi) * 2 ** 24


def dirs_angle(dirs):
    """The angle a direction word turns by, in 2^-24 turns (the ATAN entries are rounded)."""
    return units(sum(math.atan(2.0 ** -i) * (1 if dirs >> i & 1 else -1) for i in range(model.CORDIC_ITERATIONS)))


def test_cordic(checks):
    magnitude, angle, dirs = model.cordic_vector(0, 0)
    checks.check("vector zero", (magnitude, angle, dirs) == (0, sum(ATAN_TABLE), 0xFFFFFF))

    magnitude, angle, dirs = model.cordic_vector(1 << 22, 0)
    checks.check("vector x axis", abs(magnitude - GAIN * (1 << 22)) <= 2 and abs(angle) <= 2 and dirs & 1, f"{magnitude} {angle}")

    magnitude, angle, _ = model.cordic_vector(0, 1 << 22)
    checks.check("vector y axis", abs(magnitude - GAIN * (1 << 22)) <= 2 and abs(angle - (1 << 22)) <= 2, f"{magnitude} {angle}")

    magnitude, angle, _ = model.cordic_vector(3 << 20, -(4 << 20))
    checks.check("vector 3 4 5", abs(magnitude - GAIN * (5 << 20)) <= 2
                 and abs(angle - units(math.atan2(-4, 3))) <= 2, f"{magnitude} {angle}")

    magnitude, angle, _ = model.cordic_vector(1 << 20, 1 << 20)
    checks.check("vector 45", abs(angle - (1 << 21)) <= 2, str(angle))

    for value in ((1 << 25, 0), (0, 1 << 25), (-1, 0)):
        try:
            model.cordic_vector(*value)
            checks.check(f"vector range {value}", False)
        except ValueError:
            checks.check(f"vector range {value}", True)

    # rotation against exact trigonometry and round trips
    rng = np.random.default_rng(11)
    worst_rotation = 0.0
    worst_trip = 0
    for _ in range(300):
        vx = int(rng.integers(0, 1 << 23))
        vy = int(rng.integers(-(1 << 23), 1 << 23))
        _, angle, dirs = model.cordic_vector(vx, vy)
        x = int(rng.integers(-(1 << 22), 1 << 22))
        y = int(rng.integers(-(1 << 22), 1 << 22))
        rx, ry = model.cordic_rotate(x, y, dirs)
        ex, ey = rotate_exact(x, y, dirs_angle(dirs))
        worst_rotation = max(worst_rotation, abs(rx - ex), abs(ry - ey))
        mag, _, _ = model.cordic_vector(vx, vy)
        tx, ty = model.cordic_rotate(mag, 0, dirs)
        worst_trip = max(worst_trip, abs(tx - GAIN * GAIN * vx), abs(ty - GAIN * GAIN * vy))
    checks.check("rotation error", worst_rotation <= 3.0, f"{worst_rotation}")
    checks.check("rotation round trip", worst_trip <= 4, f"{worst_trip}")

    checks.check("rotate saturates", model.cordic_rotate((1 << 23) - 1, (1 << 23) - 1, model.cordic_vector(1, 1)[2])[1] == (1 << 23) - 1)
    checks.check("rotate zero", model.cordic_rotate(0, 0, 0x5A5A5A) == (0, 0))

    x = rng.integers(-(1 << 23), 1 << 23, 500)
    y = rng.integers(-(1 << 23), 1 << 23, 500)
    dirs = rng.integers(0, 1 << 24, 500)
    many_x, many_y = model.cordic_rotate_many(x, y, dirs)
    scalar = [model.cordic_rotate(int(a), int(b), int(d)) for a, b, d in zip(x, y, dirs)]
    checks.check("rotate many matches scalar", all((int(a), int(b)) == s for a, b, s in zip(many_x, many_y, scalar)))


# EIGENSOLVER
def scalar_round(a, v, k):
    """A plain per-entry reading of the round, to check the vectorized one against."""
    a = [[int(x) for x in row] for row in a]
    v = [[int(x) for x in row] for row in v]
    pairs = model.jacobi_round_pairs(k)
    angles = [model.pivot(a[p][p], a[q][q], a[p][q]) for p, q in pairs]
    out = [row[:] for row in a]
    for s in range(9):
        for u in range(s + 1, 9):
            (ps, qs), (pu, qu) = pairs[s], pairs[u]
            block = [[a[ps][pu], a[ps][qu]], [a[qs][pu], a[qs][qu]]]
            if not angles[s][2]:
                for col in range(2):
                    block[0][col], block[1][col] = model.cordic_rotate(block[0][col], block[1][col], angles[s][1])
            if not angles[u][2]:
                for row in range(2):
                    block[row][0], block[row][1] = model.cordic_rotate(block[row][0], block[row][1], angles[u][1])
            for row, i in enumerate((ps, qs)):
                for col, j in enumerate((pu, qu)):
                    out[i][j] = block[row][col]
                    out[j][i] = block[row][col]
    for (p, q), (_, _, bypass, new_pp, new_qq) in zip(pairs, angles):
        if not bypass:
            out[p][p], out[q][q], out[p][q], out[q][p] = new_pp, new_qq, 0, 0
            for i in range(model.SIZE):
                v[i][p], v[i][q] = model.cordic_rotate(v[i][p], v[i][q], angles[pairs.index((p, q))][1])
    return out, v


def random_psd(rng, trace, eigenvalues=None, rank=model.SIZE):
    basis, _ = np.linalg.qr(rng.standard_normal((model.SIZE, model.SIZE)))
    if eigenvalues is None:
        eigenvalues = rng.uniform(0, 1, rank)
    eigenvalues = np.asarray(eigenvalues, dtype=float)
    eigenvalues = eigenvalues / eigenvalues.sum() * trace
    basis = basis[:, :len(eigenvalues)]
    return np.round(basis @ np.diag(eigenvalues) @ basis.T).astype(np.int64)


def test_round_order(checks):
    seen = set()
    for k in range(17):
        pairs = model.jacobi_round_pairs(k)
        indices = sorted(i for pair in pairs for i in pair)
        checks.check(f"round {k} covers every index", indices == list(range(18)))
        seen.update(frozenset(pair) for pair in pairs)
    checks.check("a sweep meets every pair", len(seen) == 153)
    checks.check("round 0 pairs", model.jacobi_round_pairs(0)[:3] == [(0, 17), (1, 16), (2, 15)])
    checks.check("round 102 is round 0", model.jacobi_round_pairs(102) == model.jacobi_round_pairs(0))

    # tops move to the next lower slot, bottoms to the next higher
    moves_ok = True
    for k in range(17):
        now, after = model.jacobi_round_pairs(k), model.jacobi_round_pairs(k + 1)
        for j in range(1, 9):
            moves_ok &= after[j - 1][0] == now[j][0]
        for j in range(1, 8):
            moves_ok &= after[j + 1][1] == now[j][1]
        moves_ok &= after[1][1] == now[0][0] and after[8][0] == now[8][1] and after[0][1] == 17
    checks.check("slot movement", moves_ok)


def test_round_against_scalar(checks):
    rng = np.random.default_rng(5)
    for trial in range(3):
        a = random_psd(rng, 3_000_000)
        a[0, 17] = a[17, 0] = 0
        a[3, 14] = a[14, 3] = 0
        v = np.eye(model.SIZE, dtype=np.int64) * model.V_ONE
        same = True
        for k in range(4):
            fast_a, fast_v, _ = model.jacobi_round(a, v, k)
            slow_a, slow_v = scalar_round(a, v, k)
            same &= fast_a.tolist() == slow_a and fast_v.tolist() == slow_v
            a, v = fast_a, fast_v
        checks.check(f"vectorized round matches scalar reading {trial}", same)


def test_pivots(checks):
    # DR-1: a_pq = 0 with a_pp > a_qq
    checks.check("bypass keeps values", model.pivot(6_000_000, 2_000_000, 0) == (0, 0, True, 6_000_000, 2_000_000))

    # DR-1 failing case: a_pq = 3 with a_pp > a_qq
    r, dirs, bypass, new_pp, new_qq = model.pivot(6_000_000, 2_000_000, 3)
    angle = sum(model.ATAN[i] if dirs >> i & 1 else -model.ATAN[i] for i in range(24))
    exact = math.atan2(-6, 8_000_000) / (2 * math.pi) * 2 ** 24
    checks.check("small pivot angle", not bypass and abs(angle - exact) <= 1.0, f"{angle} {exact}")
    r_exact = GAIN * math.hypot(4_000_000, 6)
    checks.check("small pivot diagonal", abs(new_pp - (8_000_000 + r_exact) / 2) <= 1
                 and abs(new_qq - (8_000_000 - r_exact) / 2) <= 1, f"{new_pp} {new_qq}")
    x, y = model.cordic_rotate(model.V_ONE, 0, dirs)
    ex, ey = rotate_exact(model.V_ONE, 0, dirs_angle(dirs))
    checks.check("small pivot rotation", abs(x - ex) <= 1 and abs(y - ey) <= 1 and abs(dirs_angle(dirs) - exact) <= 4,
                 f"{x} {y} {ex} {ey}")

    # equal diagonal
    # equal diagonal: d = 0 takes the positive sign, a 45 degree turn for an exact gain
    r_exact = GAIN * 600_000
    for sign in (1, -1):
        r, dirs, bypass, new_pp, new_qq = model.pivot(1_000_000, 1_000_000, sign * 300_000)
        angle = sum(model.ATAN[i] if dirs >> i & 1 else -model.ATAN[i] for i in range(24))
        checks.check(f"equal diagonal angle {sign}", abs(angle - units(math.atan2(sign * 600_000, r))) <= ANGLE_TOLERANCE
                     and abs(r - r_exact) <= 1, f"{angle} {r}")
        checks.check(f"equal diagonal values {sign}", abs(new_pp - (2_000_000 - r_exact) / 2) <= 1
                     and abs(new_qq - (2_000_000 + r_exact) / 2) <= 1, f"{new_pp} {new_qq}")

    a = np.diag(np.arange(18, dtype=np.int64) * 1000 + 5000)
    a[0, 0] = a[17, 17] = 1_000_000
    a[0, 17] = a[17, 0] = 300_000
    out, v, angles = model.jacobi_round(a, np.eye(18, dtype=np.int64) * model.V_ONE, 0)
    c, s = rotate_exact(model.V_ONE, 0, dirs_angle(angles[0][1]))
    r_exact = GAIN * 600_000
    checks.check("equal diagonal round", angles[0][2] is False and all(angle[2] for angle in angles[1:])
                 and abs(out[0, 0] - (2_000_000 - r_exact) / 2) <= 1 and abs(out[17, 17] - (2_000_000 + r_exact) / 2) <= 1
                 and out[0, 17] == 0 and abs(v[0, 0] - c) <= 2 and abs(v[17, 0] + s) <= 2
                 and abs(v[0, 17] - s) <= 2 and abs(v[17, 17] - c) <= 2,
                 f"{out[0, 0]} {out[17, 17]} {v[0, 0]} {v[17, 0]} {c} {s}")


def test_jacobi_cases(checks):
    # unsorted diagonal, all a_pq = 0: every pivot bypassed, nothing changes
    diagonal = [3_000_000, 17, 250_000, 0, 90_000, 410_000, 5, 2_000, 77_000, 1, 0, 123_456, 9, 60_000, 3, 8, 2, 100]
    diag, v = model.jacobi(np.diag(diagonal))
    checks.check("diagonal input unchanged", diag == diagonal and (v == np.eye(18, dtype=np.int64) * model.V_ONE).all())
    checks.check("sort of unsorted diagonal", model.sort_paths(diagonal) == [0, 5, 2, 11])
    checks.check("sort ties to lower index", model.sort_paths([4, 7, 7, 1, 7, 7, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0]) == [1, 2, 4, 5])
    checks.check("sort signed", model.sort_paths([-5, -1, -3, -2, -4] + [-9] * 13) == [1, 3, 2, 4])

    # unsorted eigenvalues of a full matrix. The CORDIC gain left after KINV widens every
    # rotated pair a little, so eigenvalues may drift by up to EPSILON times the largest one
    # each round on top of the rounding.
    rng = np.random.default_rng(7)
    for trial, eigenvalues in enumerate(([9, 1, 5, 3, 7] + [0.01] * 13, rng.uniform(0, 1, 18))):
        a = random_psd(rng, 3_500_000, eigenvalues)
        diag, v = model.jacobi(a)
        expected = np.linalg.eigvalsh(a.astype(float))
        error = np.max(np.abs(np.sort(diag) - expected))
        limit = 40 + model.ROUNDS * EPSILON * expected[-1]
        norms = np.linalg.norm(v.astype(float), axis=0)
        unit = v / norms
        rebuilt = unit @ np.diag(diag) @ unit.T
        gram = unit.T @ unit
        checks.check(f"eigenvalues of unsorted matrix {trial}", error <= limit, f"{error} {limit}")
        checks.check(f"reconstruction {trial}", np.max(np.abs(rebuilt - a)) <= limit, f"{np.max(np.abs(rebuilt - a))}")
        checks.check(f"orthogonal V {trial}", np.max(np.abs(gram - np.eye(18))) < 4e-6 + 4 * EPSILON,
                     f"{np.max(np.abs(gram - np.eye(18)))}")
        checks.check(f"V column norms {trial}", np.all(norms / model.V_ONE < GAIN ** model.ROUNDS + 1e-5)
                     and np.all(norms / model.V_ONE > 1 - 1e-5), f"{norms / model.V_ONE}")

    # rank-one covariance
    g = rng.standard_normal(18)
    a = np.round(np.outer(g, g) / (g @ g) * 4_000_000).astype(np.int64)
    diag, v = model.jacobi(a)
    top = int(np.argmax(diag))
    trace = int(np.trace(a))
    vector = v[:, top].astype(float)
    vector *= np.sign(vector @ g)
    rest = [d for i, d in enumerate(diag) if i != top]
    limit = 40 + model.ROUNDS * EPSILON * trace
    checks.check("rank one eigenvalue", abs(diag[top] - trace) <= limit, f"{diag[top]} {trace}")
    checks.check("rank one rest", max(abs(d) for d in rest) <= limit, str(rest))
    sine = math.sqrt(max(0.0, 1 - (vector @ g / np.linalg.norm(vector) / np.linalg.norm(g)) ** 2))
    checks.check("rank one vector", sine * model.V_ONE <= 8 + model.ROUNDS * EPSILON * model.V_ONE / 2, f"{sine * model.V_ONE}")


# TRANSFORM AND JOBS
def single_path(az, el, amplitude=20000, seed=1):
    return model.quantize(model.plane_wave_field([(az, el, amplitude)], seed=seed))


def test_transform(checks):
    v = np.full((32, 2), -32768, dtype=np.int64)
    columns = model.transform(v)
    expected = [-32768] * 3 + [0] * 3 + [-23170] * 3 + [0] * 3 + [0] * 6
    checks.check("full scale transform", all(list(col) == expected for col in columns), str(columns[0]))

    v = np.zeros((32, 2), dtype=np.int64)
    v[0, 1] = v[5, 1] = 32767
    v[16, 1] = v[21, 1] = -32768
    columns = model.transform(v)
    checks.check("transform saturates at 131070", columns[0][12] == 32767 and columns[1][12] == 0, str(columns[0]))
    v[0, 1] = v[5, 1] = -32768
    v[16, 1] = v[21, 1] = 32767
    columns = model.transform(v)
    checks.check("transform low end", columns[0][12] == -32767, str(columns[0]))

    # one element at the corner of subarray (0, 0) by hand
    v = np.zeros((32, 2), dtype=np.int64)
    v[0] = (1000, -400)
    columns = model.transform(v)
    y1 = [250, 0, 0, -100, 0, 0, 0, 0, 0, 0, 0, 0, -100, 0, 0, -250, 0, 0]
    y2 = [-100, 0, 0, -250, 0, 0, 0, 0, 0, 0, 0, 0, -250, 0, 0, 100, 0, 0]
    checks.check("corner element y1", list(columns[0]) == y1, str(columns[0]))
    checks.check("corner element y2", list(columns[1]) == y2, str(columns[1]))

    v = np.zeros((32, 2), dtype=np.int64)
    v[8] = (1000, 0)
    columns = model.transform(v)
    checks.check("middle row element", list(columns[0][6:12]) == [354, 0, 0, 0, 0, 0]
                 and list(columns[1][6:12]) == [0, 0, 0, -354, 0, 0], f"{columns[0]} {columns[1]}")


def test_interpolation(checks):
    rng = np.random.default_rng(3)
    matrix = rng.integers(-32768, 32768, (32, 32, 2))
    x = rng.integers(-32768, 32768, (32, 2))
    v = model.interpolate(matrix, x)
    k = 5
    total_re = sum(int(matrix[k, c, 0]) * int(x[c, 0]) - int(matrix[k, c, 1]) * int(x[c, 1]) for c in range(32))
    total_im = sum(int(matrix[k, c, 0]) * int(x[c, 1]) + int(matrix[k, c, 1]) * int(x[c, 0]) for c in range(32))
    checks.check("interpolation element", (int(v[k, 0]), int(v[k, 1])) == (model.narrow(total_re, 15, 16), model.narrow(total_im, 15, 16)))
    matrix = np.zeros((32, 32, 2), dtype=np.int64)
    matrix[:, :, 0] = -32768
    checks.check("interpolation saturates", (model.interpolate(matrix, np.full((32, 2), -32768))[0] == (32767, 32767)).all())
    words = model.matrix_words(rng.integers(-32768, 32768, (32, 32, 2)))
    checks.check("matrix words round trip", model.matrix_words(model.matrix_from_words(words)) == words)


def test_jobs(checks):
    identity = model.identity_matrix()

    # noise-free single path (DR-1)
    for az, el in ((20, 10), (-35, 25), (55, -40), (-5, -15)):
        trace = model.run_job(identity, single_path(az, el), npaths=1)
        path = trace.sequencer["paths"][0]
        error = max(abs(output_degrees(path["az"]) - az), abs(output_degrees(path["el"]) - el)) / LSB_DEG
        share = path["eigenvalue"] / sum(trace.diag)
        checks.check(f"single path {az} {el} angles", error <= 1.5, f"{error:.2f} LSB")
        checks.check(f"single path {az} {el} eigenvalue", share > 0.9995, f"{share}")

    # full scale, all -32768
    trace = model.run_job(identity, model.constant_samples(-32768, -32768), npaths=1)
    checks.check("full scale v", (np.array(trace.v) == -32767).all())
    checks.check("full scale trace", trace.trace == 927_635_817_600 and trace.s == 18, f"{trace.trace} {trace.s}")
    checks.check("full scale mantissas", trace.a[0] == 786_384 and trace.a[model.UPPER.index((6, 6))] == 393_166)
    checks.check("full scale no saturation", max(abs(x) for x in trace.r) < (1 << 39) - 1 and max(abs(x) for x in trace.a) < (1 << 23) - 1)
    path = trace.sequencer["paths"][0]
    checks.check("full scale broadside", abs(path["az"]) <= 1 and abs(path["el"]) <= 1, f"{path['az']} {path['el']}")
    limit = 40 + model.ROUNDS * EPSILON * 3_538_650
    checks.check("full scale eigenvalue", abs(path["eigenvalue"] - 3_538_650) <= limit and trace.paths[0] >> 56 == 18, f"{path['eigenvalue']}")

    # -3 dBFS broadside
    for i, q in ((23170, 23170), (23170, 0)):
        trace = model.run_job(identity, model.constant_samples(i, q), npaths=1)
        path = trace.sequencer["paths"][0]
        checks.check(f"broadside {q} no saturation", max(abs(x) for x in trace.r) < (1 << 39) - 1
                     and max(abs(x) for x in trace.a) < (1 << 23) - 1 and np.max(np.abs(trace.y)) < 32767)
        checks.check(f"broadside {q} angles", abs(path["az"]) <= 1 and abs(path["el"]) <= 1, f"{path['az']} {path['el']}")
        checks.check(f"broadside {q} eigenvalue", path["eigenvalue"] / sum(trace.diag) > 0.9995)

    # all zero
    angles = []
    trace = model.run_job(identity, model.constant_samples(0, 0), hook=lambda k, pairs, round_angles, a, v: angles.extend(round_angles))
    checks.check("zero exponent", trace.trace == 0 and trace.s == 0 and not any(trace.a))
    checks.check("zero bypass", all(angle == (0, 0, True) for angle in angles) and len(angles) == 918)
    checks.check("zero eigenvectors", (trace.eigenvectors == np.eye(18, dtype=np.int64) * model.V_ONE).all() and not any(trace.diag))
    checks.check("zero paths", trace.sequencer["order"] == [0, 1, 2, 3] and trace.paths == [0, 0, 0, 0], str([hex(b) for b in trace.paths]))

    # transform headroom: amplitude 30,000, 30 degree step along the 3-element axis
    el = math.degrees(math.asin(1 / 6))
    samples = model.quantize(model.plane_wave_field([(0, el, 30000)], seed=2))
    trace = model.run_job(identity, samples, npaths=1)
    clipped = 0
    for v in trace.v:
        for r0, c0 in model.SUBARRAYS:
            for kind, re, im in model.transform_sums(v, r0, c0):
                for value in (re, im):
                    exact = model.rhu(value, 2) if kind == 4 else model.rhu(value * model.INV_2SQRT2, 16)
                    clipped += exact != model.sat(exact, 16)
    path = trace.sequencer["paths"][0]
    checks.check("headroom no clipping", clipped == 0 and np.max(np.abs(trace.y)) > 25000, f"{clipped} {np.max(np.abs(trace.y))}")
    checks.check("headroom angles", abs(path["az"]) <= 1 and abs(output_degrees(path["el"]) - el) <= 1.5 * LSB_DEG,
                 f"{path['az']} {output_degrees(path['el'])}")

    # path eigenvalues: well apart, each beat carries the eigenvalue of its own path
    for paths in ([(20, 10, 8000), (-30, -15, 2000)], [(20, 10, 8000), (-30, -15, 2000), (5, -25, 4000)]):
        samples = model.quantize(model.plane_wave_field(paths, noise=20, seed=3))
        trace = model.run_job(identity, samples, npaths=len(paths))
        found = []
        for beat in trace.paths[:len(paths)]:
            az = output_degrees(model.to_signed(beat & 0xFFFF, 16))
            el = output_degrees(model.to_signed(beat >> 16 & 0xFFFF, 16))
            own = min(range(len(paths)), key=lambda i: abs(paths[i][0] - az) + abs(paths[i][1] - el))
            found.append((paths[own][2], beat >> 32 & 0xFFFFFF))
        powers = [power for power, _ in sorted(found, key=lambda pair: pair[1])]
        checks.check(f"eigenvalue pairing, {len(paths)} paths", powers == sorted(powers), str(found))

    # a path at broadside beside others, where the Psi eigenvalue of that path is zero
    for paths in ([(0, 0, 8000), (20, 10, 3000)], [(0, 0, 3000), (20, 10, 8000)],
                  [(0, 0, 8000), (20, 10, 3000), (-25, 15, 5000)]):
        trace = model.run_job(identity, model.quantize(model.plane_wave_field(paths, seed=3)), npaths=len(paths))
        errors = []
        for beat in trace.paths[:len(paths)]:
            az = output_degrees(model.to_signed(beat & 0xFFFF, 16))
            el = output_degrees(model.to_signed(beat >> 16 & 0xFFFF, 16))
            errors.append(min(max(abs(p[0] - az), abs(p[1] - el)) for p in paths))
        checks.check(f"broadside beside {len(paths) - 1} paths", max(errors) < 0.05, str(errors))

    # result packet
    beats = model.process_job(identity, single_path(20, 10), 0xBEEF, 0x0123456789ABCDEF, 3, 2)
    checks.check("result packet", len(beats) == 5 and beats[0] == (0x12, 0, 0xBEEF | 3 << 16)
                 and beats[1] == (0x02, 0, 0x0123456789ABCDEF) and [b[1] for b in beats] == [0, 0, 0, 0, 1]
                 and all(b[0] == 0x02 for b in beats[1:]))


# INSTANCE
def test_instance(checks):
    identity = model.identity_matrix()
    words = model.matrix_words(identity)
    samples = single_path(-20, 15)
    node = model.Instance(1)
    checks.check("aborts after reset", node.east_jobs == [(0x1D, 1, 0)] and node.east_results == [(0x1D, 1, 0)])

    node.feed_results([(0x10, 1, 0x55)])
    for address, word in enumerate(words):
        node.feed_jobs(model.config_write_packet(address, word, 1))
    node.feed_jobs(model.config_write_packet(model.ADDR_SCRATCH, 0xDEADBEEF00112233, 1))
    node.feed_jobs(model.config_write_packet(model.ADDR_ID, 5, 1))
    node.feed_jobs(model.config_write_packet(0x300, 5, 1))
    for address in (0x011, model.ADDR_ID, model.ADDR_SCRATCH, 0x205, 0xFFFF):
        node.feed_jobs(model.config_read_packet(address, 1))
    responses = [(packet[0][2], packet[1][2]) for packet in node.responses]
    checks.check("configuration reads", responses == [(0x011, words[0x011]), (0x200, 0x1201), (0x204, 0xDEADBEEF00112233),
                                                      (0x205, 0), (0xFFFF, 0)], str(responses))
    checks.check("response framing", all(p[0][0] == 0x15 and p[1][0] == 0x05 and p[0][1] == 0 and p[1][1] == 1 for p in node.responses))

    # a legal job, then jobs for another instance and malformed ones
    job = model.job_packet(7, 1234, 2, samples, 1)
    node.feed_jobs(job)
    checks.check("job through instance", node.results == [model.process_job(identity, samples, 7, 1234, 2, 1)])
    other = model.job_packet(8, 99, 1, samples, 3)
    node.feed_jobs(other)
    checks.check("forwarded job", node.east_jobs[1:] == other)

    header_only = [(0x11, 1, model.job_header(9, 0, 1))]
    short = model.job_packet(10, 0, 1, samples, 1)[:-1]
    short = short[:-1] + [(short[-1][0], 1, short[-1][2])]
    long = model.job_packet(11, 0, 1, samples, 1)
    long = long[:-1] + [(long[-1][0], 0, long[-1][2]), (0x01, 1, 0)]
    no_paths = model.job_packet(12, 0, 0, samples, 1)
    five_paths = model.job_packet(13, 0, 5, samples, 1)
    cut_by_abort = model.job_packet(14, 0, 1, samples, 1)[:40] + [model.abort_beat(2)]
    cut_by_first = model.job_packet(15, 0, 1, samples, 1)[:40] + model.config_read_packet(model.ADDR_JOBS_DROPPED, 1)
    for packet in (header_only, short, long, no_paths, five_paths, cut_by_abort, cut_by_first):
        node.feed_jobs(packet)
    node.feed_jobs(model.config_read_packet(model.ADDR_JOBS_ACCEPTED, 1))
    node.feed_jobs(model.config_read_packet(model.ADDR_RESULTS_SENT, 1))
    counts = [packet[1][2] for packet in node.responses[-3:]]
    checks.check("malformed jobs counted", counts == [7, 1, 1] and node.jobs_dropped == 7 and len(node.results) == 1, str(counts))
    checks.check("abort forwarded", node.east_jobs[-1] == model.abort_beat(2))

    # stray beats, forwarded results, cut upstream packet
    before = len(node.east_jobs)
    node.feed_jobs([(0x03, 0, 1), (0x03, 1, 2)])
    checks.check("stray job beats dropped", len(node.east_jobs) == before)
    upstream = [(0x10, 0, 1), (0x00, 0, 2), (0x00, 1, 3)]
    cut = [(0x10, 0, 4), (0x00, 0, 5)]
    node.feed_results(upstream + cut + [(0x1C, 1, 0), (0x00, 1, 6)])
    checks.check("results forwarded", node.east_results[1:] == [(0x10, 1, 0x55)] + upstream + cut + [(0x1C, 1, 0)])

    # reset keeps the matrix and clears the rest
    node.feed_jobs(model.job_packet(16, 0, 1, samples, 1)[:10])
    node.reset()
    node.feed_jobs(model.job_packet(17, 0, 1, samples, 1)[5:])
    node.feed_jobs(model.config_read_packet(model.ADDR_SCRATCH, 1))
    node.feed_jobs(model.config_read_packet(model.ADDR_JOBS_DROPPED, 1))
    node.feed_jobs(model.config_read_packet(0x1FF, 1))
    values = [packet[1][2] for packet in node.responses[-3:]]
    checks.check("reset", values == [0, 0, words[0x1FF]] and node.east_jobs[-1] == (0x1D, 1, 0)
                 and node.east_results[-1] == (0x1D, 1, 0) and len(node.results) == 1, str(values))

    # matrix writes take effect for the next job only
    node.feed_jobs(model.job_packet(18, 5, 1, samples, 1))
    node.feed_jobs(model.config_write_packet(0, 0, 1))
    node.feed_jobs(model.job_packet(19, 6, 1, samples, 1))
    changed = identity.copy()
    changed[0, 0] = changed[0, 1] = 0
    checks.check("matrix write order", node.results[-2] == model.process_job(identity, samples, 18, 5, 1, 1)
                 and node.results[-1] == model.process_job(changed, samples, 19, 6, 1, 1))


# VECTOR FILES
def read_hex(folder, name, digits=None):
    with open(os.path.join(folder, name)) as handle:
        lines = [line.strip() for line in handle if line.strip() and not line.startswith("//")]
    if digits is not None and any(len(line) != digits for line in lines):
        return None
    return [int(line, 16) for line in lines]


def field(word, low, bits, signed=True):
    value = word >> low & ((1 << bits) - 1)
    return model.to_signed(value, bits) if signed else value


def test_vector_files(checks):
    script = os.path.join(os.path.dirname(os.path.abspath(__file__)), "dump_vectors.py")
    with tempfile.TemporaryDirectory() as folder:
        run = subprocess.run([sys.executable, script, folder, "--case", "random", "--paths", "2", "--seed", "9",
                              "--matrix", "random", "--cordic", "60", "--rounds", "3"], capture_output=True, text=True)
        checks.check("dump runs", run.returncode == 0, run.stderr)
        if run.returncode:
            return
        samples = model.samples_from_beats(read_hex(folder, "raw.hex", 32))
        matrix = model.matrix_from_words(read_hex(folder, "matrix.hex", 16))
        rounds = {}
        trace = model.run_job(matrix, samples, hook=lambda k, pairs, angles, a, v: rounds.update({k: (a, v)}) if k == 3 else None,
                              npaths=2)
        job = read_hex(folder, "job.hex", 35)
        checks.check("dump job", job[0] >> 128 == 0x010 and job[-1] >> 128 == 0x100 and job[0] & ((1 << 16) - 1) == 0x1234)
        v = read_hex(folder, "v.hex", 8)
        checks.check("dump v", [(field(w, 0, 16), field(w, 16, 16)) for w in v[32:64]] == [tuple(x) for x in trace.v[1].tolist()])
        y = read_hex(folder, "y.hex", 4)
        checks.check("dump y", [field(w, 0, 16) for w in y[18 * 13:18 * 14]] == list(trace.y[1][1]))
        checks.check("dump r", [field(w, 0, 40) for w in read_hex(folder, "r.hex", 10)] == trace.r)
        checks.check("dump a", [field(w, 0, 24) for w in read_hex(folder, "a.hex", 6)] == trace.a)
        checks.check("dump bfp", read_hex(folder, "bfp.hex", 12) == [trace.trace, trace.s])
        angles = read_hex(folder, "angles.hex", 18)
        k, slot = 57, 4
        word = angles[k * 9 + slot]
        r, dirs, bypass = trace.angles[k][slot]
        checks.check("dump angles", (field(word, 64, 8, False), field(word, 56, 8, False), field(word, 52, 4, False),
                                     field(word, 24, 28, False), field(word, 0, 24, False))
                     == model.jacobi_round_pairs(k)[slot] + (int(bypass), r, dirs))
        checks.check("dump round v", [field(w, 0, 24) for w in read_hex(folder, "round_003_v.hex", 6)] == rounds[3][1].flatten().tolist())
        checks.check("dump round a", [field(w, 0, 24) for w in read_hex(folder, "round_003_a.hex", 6)] == model.upper(rounds[3][0]))
        checks.check("dump diag", [field(w, 0, 24) for w in read_hex(folder, "diag_rounds.hex", 6)][-18:] == trace.diag)
        seq = read_hex(folder, "seq.hex", 16)
        path = trace.sequencer["paths"][1]
        checks.check("dump seq", [field(w, 0, 64) for w in seq[12:24]] == [path[name] for name in (
            "column", "slot", "suu_y", "suw_y", "uy", "suu_x", "suw_x", "ux", "z", "m", "az", "el")])
        checks.check("dump paths", read_hex(folder, "paths.hex", 16) == trace.paths)
        result = read_hex(folder, "result.hex", 19)
        checks.check("dump result", [(w >> 64 & 0xFF, w >> 72, w & model.MASK64) for w in result]
                     == model.result_packet(0x1234, 0x0123456789ABCDEF, 2, 0, trace.paths))
        good = True
        for word in read_hex(folder, "cordic_vector.hex", 33):
            x, y = field(word, 104, 28), field(word, 76, 28)
            good &= model.cordic_vector(x, y) == (field(word, 48, 28), field(word, 24, 24), field(word, 0, 24, False))
        checks.check("dump cordic vector", good)
        good = True
        for word in read_hex(folder, "cordic_rotate.hex", 30):
            good &= model.cordic_rotate(field(word, 96, 24), field(word, 72, 24), field(word, 48, 24, False)) == (field(word, 24, 24), field(word, 0, 24))
        checks.check("dump cordic rotate", good)


# ACCURACY
RELATIVE_AMPLITUDE = (1.0, 0.75, 0.55, 0.4)


def draw_paths(rng, count, separation=0.3):
    while True:
        angles = [(rng.uniform(-60, 60), rng.uniform(-45, 45)) for _ in range(count)]
        cosines = [(math.cos(math.radians(el)) * math.sin(math.radians(az)), math.sin(math.radians(el))) for az, el in angles]
        if all(math.dist(a, b) > separation for a, b in itertools.combinations(cosines, 2)):
            return angles


def best_match(found, truth):
    """Assign estimated (az, el) to true paths with the least squared error."""
    best = None
    for order in itertools.permutations(range(len(found))):
        cost = sum((found[i][0] - truth[n][0]) ** 2 + (found[i][1] - truth[n][1]) ** 2 for n, i in enumerate(order))
        if best is None or cost < best[0]:
            best = (cost, order)
    return [found[i] for i in best[1]]


class Errors:
    def __init__(self):
        self.values = []

    def add(self, *values):
        self.values.extend(abs(v) for v in values)

    def max(self):
        return max(self.values) if self.values else 0.0

    def rms(self):
        return math.sqrt(sum(v * v for v in self.values) / len(self.values)) if self.values else 0.0


def run_case(matrix, samples, truth):
    trace = model.run_job(matrix, samples, npaths=len(truth))
    double = reference.run_job(matrix, samples, npaths=len(truth))
    count = len(truth)
    fixed_paths = trace.sequencer["paths"][:count]
    double_paths = double["paths"][:count]
    same_order = [p["column"] for p in fixed_paths] == [p["column"] for p in double_paths]
    lsb = [(f["az"] - degrees(d["az"]) / LSB_DEG, f["el"] - degrees(d["el"]) / LSB_DEG) for f, d in zip(fixed_paths, double_paths)]
    fixed_angles = best_match([(output_degrees(p["az"]), output_degrees(p["el"])) for p in fixed_paths], truth)
    double_angles = best_match([(degrees(p["az"]), degrees(p["el"])) for p in double_paths], truth)
    return {
        "same_order": same_order,
        "lsb": [x for pair in lsb for x in pair],
        "fixed_truth": [f - t for found, true in zip(fixed_angles, truth) for f, t in zip(found, true)],
        "double_truth": [f - t for found, true in zip(double_angles, truth) for f, t in zip(found, true)],
    }


SCENARIOS = [
    # name, paths, SNR in dB (None: noise-free), coherent snapshots, jobs
    ("1 path", 1, None, False, 10),
    ("1 path, rank one, 0 dBFS", 1, None, True, 4),
    ("1 path, 20 dB", 1, 20, False, 8),
    ("2 paths", 2, None, False, 24),
    ("2 paths, 20 dB", 2, 20, False, 8),
    ("3 paths", 3, None, False, 24),
    ("3 paths, 20 dB", 3, 20, False, 8),
    ("4 paths", 4, None, False, 24),
    ("4 paths, 20 dB", 4, 20, False, 8),
]

# largest fixed-point minus double-precision error allowed, in output LSBs
LIMIT_LSB = {1: 2.0, 2: 4.0, 3: 6.0, 4: 8.0}
# largest error against the true angles of noise-free paths at least 0.3 apart in (ux, uy)
MULTIPATH_LIMIT_DEG = 0.05


def scenario_samples(rng, count, snr, coherent, seed):
    angles = draw_paths(rng, count)
    weights = RELATIVE_AMPLITUDE[:count]
    noise = 0.0 if snr is None else 10 ** (-snr / 20) / math.sqrt(2)
    scale = (32000 if coherent else 26000) / (sum(weights) + 4 * noise)
    paths = [(az, el, w * scale) for (az, el), w in zip(angles, weights)]
    field = model.plane_wave_field(paths, noise * scale, seed, coherent)
    return model.quantize(field), angles


def accuracy(checks):
    identity = model.identity_matrix()
    rng = np.random.default_rng(2024)
    rows = []
    seed = 100
    for name, count, snr, coherent, jobs in SCENARIOS:
        lsb, fixed_truth, double_truth = Errors(), Errors(), Errors()
        mismatches = 0
        for _ in range(jobs):
            seed += 1
            samples, truth = scenario_samples(rng, count, snr, coherent, seed)
            result = run_case(identity, samples, truth)
            mismatches += not result["same_order"]
            lsb.add(*result["lsb"])
            fixed_truth.add(*result["fixed_truth"])
            double_truth.add(*result["double_truth"])
        rows.append((name, jobs, lsb, fixed_truth, double_truth, mismatches))
        checks.check(f"accuracy {name} order", mismatches == 0)
        checks.check(f"accuracy {name} fixed against double", lsb.max() <= LIMIT_LSB[count], f"{lsb.max():.2f} LSB")
        if snr is None and count == 1:
            checks.check(f"accuracy {name} against truth", fixed_truth.max() <= 1.5 * LSB_DEG, f"{fixed_truth.max():.5f} deg")
        elif snr is None:
            checks.check(f"accuracy {name} against truth", fixed_truth.max() <= MULTIPATH_LIMIT_DEG, f"{fixed_truth.max():.5f} deg")

    print()
    print("Fixed point against the double-precision run of the same algorithm, and both against the true angles")
    print("(azimuth and elevation errors pooled, first npaths paths of every job).")
    print()
    print(f"{'case':26} {'jobs':>4} {'fix-dbl max':>11} {'rms':>6} {'max deg':>8} {'fix-true max':>12} {'rms':>8} {'dbl-true max':>12} {'rms':>8}")
    for name, jobs, lsb, fixed_truth, double_truth, mismatches in rows:
        print(f"{name:26} {jobs:4} {lsb.max():8.2f} LSB {lsb.rms():6.2f} {lsb.max() * LSB_DEG:8.4f} "
              f"{fixed_truth.max():12.4f} {fixed_truth.rms():8.4f} {double_truth.max():12.4f} {double_truth.rms():8.4f}")

    # two close paths
    print()
    print("Two noise-free paths at (0, 10) and (d, 10) degrees, amplitudes 1 and 0.75, 6 jobs each,")
    print("error against the true angles in degrees. Uncorrelated: the second path's phase turns by")
    print("1/16 turn a snapshot, so the sample cross-correlation of the two paths is zero.")
    print()
    print(f"{'d':>5} {'random dbl max':>14} {'rms':>7} {'fix max':>8} {'fix-dbl LSB':>11} {'uncorrelated dbl max':>20} {'rms':>7}")
    scale = 26000 / 1.75
    snapshot = np.arange(model.SNAPSHOTS)
    for separation in (3, 6, 12, 24, 48):
        truth = [(0.0, 10.0), (float(separation), 10.0)]
        lsb, fixed_truth, double_truth, uncorrelated = Errors(), Errors(), Errors(), Errors()
        for trial in range(6):
            field = model.plane_wave_field([(0, 10, scale), (separation, 10, 0.75 * scale)], 0.0, 500 + trial)
            result = run_case(identity, model.quantize(field), truth)
            lsb.add(*result["lsb"])
            fixed_truth.add(*result["fixed_truth"])
            double_truth.add(*result["double_truth"])
            field = (scale * np.exp(1j * trial) * model.steering(0, 10)[None, :]
                     + 0.75 * scale * np.exp(2j * math.pi * snapshot / 16)[:, None] * model.steering(separation, 10)[None, :])
            paths = reference.run_job(identity, field, npaths=2)["paths"][:2]
            found = best_match([(degrees(p["az"]), degrees(p["el"])) for p in paths], truth)
            uncorrelated.add(*[f - t for pair, true in zip(found, truth) for f, t in zip(pair, true)])
        checks.check(f"bias case {separation} fixed against double", lsb.max() <= LIMIT_LSB[2], f"{lsb.max():.2f} LSB")
        print(f"{separation:5} {double_truth.max():14.4f} {double_truth.rms():7.4f} {fixed_truth.max():8.4f} {lsb.max():11.2f} "
              f"{uncorrelated.max():20.4f} {uncorrelated.rms():7.4f}")

    print()
    print("Two noise-free paths at (0, 10) and (24, 10) degrees, random phases, 6 jobs each, by amplitude")
    print("of the second path (double precision against the true angles, degrees).")
    print()
    print(f"{'ratio':>5} {'dbl max':>8} {'rms':>7}")
    for ratio in (0.9, 0.75, 0.5, 0.25):
        truth = [(0.0, 10.0), (24.0, 10.0)]
        double_truth = Errors()
        for trial in range(6):
            field = model.plane_wave_field([(0, 10, 26000 / (1 + ratio)), (24, 10, ratio * 26000 / (1 + ratio))], 0.0, 600 + trial)
            paths = reference.run_job(identity, model.quantize(field), npaths=2)["paths"][:2]
            found = best_match([(degrees(p["az"]), degrees(p["el"])) for p in paths], truth)
            double_truth.add(*[f - t for pair, true in zip(found, truth) for f, t in zip(pair, true)])
        print(f"{ratio:5} {double_truth.max():8.4f} {double_truth.rms():7.4f}")


def main():
    parser = argparse.ArgumentParser(description="Checks of the bit-exact model; exits 1 on any failure.")
    parser.add_argument("--no-accuracy", action="store_true", help="skip the accuracy run")
    options = parser.parse_args()

    checks = Checks()
    start = time.time()
    for test in (test_primitives, test_cordic, test_round_order, test_round_against_scalar, test_pivots,
                 test_jacobi_cases, test_transform, test_interpolation, test_jobs, test_instance, test_vector_files):
        test(checks)
    print(f"unit and case checks done in {time.time() - start:.1f} s")
    if not options.no_accuracy:
        accuracy(checks)
        print(f"\naccuracy run done in {time.time() - start:.1f} s")
    print()
    for name in checks.failed:
        print(f"failed: {name}")
    print(f"{checks.passed} passed, {len(checks.failed)} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
