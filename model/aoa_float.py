import math

import numpy as np

import aoa_model as fixed

ROOT2 = math.sqrt(2.0)


# UNITARY TRANSFORM
def q6h():
    rows = np.zeros((6, 6), dtype=complex)
    for c in range(3):
        rows[c, c] = 1
        rows[c, 5 - c] = 1
        rows[c + 3, c] = -1j
        rows[c + 3, 5 - c] = 1j
    return rows / ROOT2


def q3h():
    return np.array([[1 / ROOT2, 0, 1 / ROOT2], [0, 1, 0], [-1j / ROOT2, 0, 1j / ROOT2]])


TRANSFORM = np.kron(q3h(), q6h()) / 2


def transform(v):
    """Virtual snapshot v[32] (complex) -> 12 real 18-vectors, in the fixed-point order."""
    columns = []
    for r0, c0 in fixed.SUBARRAYS:
        block = np.array([v[(r0 + i) * 8 + c0 + j] for i in range(3) for j in range(6)])
        o = TRANSFORM @ block
        columns += [o.real, o.imag]
    return np.array(columns)


# EIGENSOLVER
def cordic_gain():
    """Gain of the fixed-point CORDIC after the KINV correction (1 for an exact correction)."""
    gain = 1.0
    for i in range(fixed.CORDIC_ITERATIONS):
        gain *= math.sqrt(1 + 2.0 ** (-2 * i))
    return gain * fixed.KINV / 2 ** 17


def jacobi(a, rounds=fixed.ROUNDS, gain=1.0):
    """The same cyclic Jacobi with exact rotations: inner angle, bypass on a_pq = 0.

    With gain other than 1, every magnitude and every rotation is scaled by it, as the
    fixed-point CORDIC does, so that the two can be compared closely.
    """
    a = np.array(a, dtype=float)
    v = np.eye(fixed.SIZE)
    for k in range(rounds):
        rotation = np.eye(fixed.SIZE)
        pivots = []
        for p, q in fixed.jacobi_round_pairs(k):
            a_pq = a[p, q]
            if a_pq == 0:
                continue
            d = a[q, q] - a[p, p]
            sign = 1.0 if d >= 0 else -1.0
            r = gain * math.hypot(d, 2 * a_pq)
            theta = math.atan2(sign * 2 * a_pq, abs(d) + r)
            c, s = gain * math.cos(theta), gain * math.sin(theta)
            rotation[p, p] = c
            rotation[p, q] = -s
            rotation[q, p] = s
            rotation[q, q] = c
            pivots.append((p, q, (a[p, p] + a[q, q] - sign * r) / 2, (a[p, p] + a[q, q] + sign * r) / 2))
        a = rotation @ a @ rotation.T
        for p, q, new_pp, new_qq in pivots:
            a[p, p], a[q, q], a[p, q], a[q, p] = new_pp, new_qq, 0.0, 0.0
        v = v @ rotation.T
    return np.diag(a).copy(), v


# SEQUENCER
def selection_rows(e):
    grid = np.asarray(e, dtype=float).reshape(3, 6)
    u3, w3 = [], []
    for c in range(6):
        scaled = ROOT2 * grid[1, c]
        u3 += [grid[0, c] + scaled, grid[2, c]]
        w3 += [-grid[2, c], grid[0, c] - scaled]
    u6, w6 = [], []
    for f in grid:
        u6 += [f[0] + f[1], f[1] + f[2], ROOT2 * f[2], f[3] + f[4], f[4] + f[5]]
        w6 += [f[4] - f[3], f[5] - f[4], -ROOT2 * f[5], f[0] - f[1], f[1] - f[2]]
    return (np.array(u3), np.array(w3)), (np.array(u6), np.array(w6))


def direction_cosine(u, w):
    """Half the spatial frequency in turns, times four: the direction cosine."""
    return math.atan2(float(u @ w), float(u @ u)) / (2 * math.pi) * 4


def sequencer(diag, v):
    """-> per path: column, eigenvalue, ux, uy, az and el in turns."""
    order = sorted(range(fixed.SIZE), key=lambda i: (-diag[i], i))[:fixed.PATHS]
    paths = []
    for column in order:
        (u3, w3), (u6, w6) = selection_rows(v[:, column])
        uy = direction_cosine(u3, w3)
        ux = direction_cosine(u6, w6)
        z = math.sqrt(max(0.0, 1 - ux * ux - uy * uy))
        az = math.atan2(ux, z) / (2 * math.pi)
        el = math.atan2(uy, math.hypot(ux, z)) / (2 * math.pi)
        paths.append({"column": column, "eigenvalue": diag[column], "ux": ux, "uy": uy, "az": az, "el": el})
    return paths


# JOB
def run_job(matrix, samples, rounds=fixed.ROUNDS):
    """G[32][32][re, im] and samples [16][32][I, Q] or complex [16][32] -> dict of the float chain."""
    matrix = np.asarray(matrix)
    g = (matrix[..., 0] + 1j * matrix[..., 1]) / 32768.0
    samples = np.asarray(samples)
    x = samples if np.iscomplexobj(samples) else samples[..., 0] + 1j * samples[..., 1]
    columns = np.concatenate([transform(g @ x[n]) for n in range(fixed.SNAPSHOTS)], axis=0)
    r = columns.T @ columns
    diag, v = jacobi(r, rounds)
    return {"r": r, "diag": diag, "v": v, "paths": sequencer(diag, v)}
