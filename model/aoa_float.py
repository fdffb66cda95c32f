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


def rotation(x, y):
    r = math.hypot(x, y)
    return (1.0, 0.0) if r == 0 else (x / r, y / r)


def turn(a, k, c, s, left=True, right=True):
    g = np.eye(4)
    g[k, k], g[k, k + 1], g[k + 1, k], g[k + 1, k + 1] = c, s, -s, c
    if left:
        a = g @ a
    if right:
        a = a @ g.T
    return a


def schur_tangents(y_axis, x_axis):
    """The fixed-point program's steps in double precision: Hessenberg form, shifted QR sweeps on
    a window that shrinks from the bottom, and the diagonals of Q^T Y Q."""
    a = y_axis + fixed.subspace.GAMMA * x_axis
    q = np.eye(4)
    for column, k in ((0, 2), (0, 1), (1, 2)):
        c, s = rotation(a[k, column], a[k + 1, column])
        a = turn(a, k, c, s)
        a[k + 1, column] = 0.0
        q = turn(q, k, c, s, left=False)
    for sweeps, n in zip(fixed.subspace.SWEEPS, (4, 3, 2)):
        a[n:, :n] = 0.0
        for _ in range(sweeps):
            p, b, r, t = a[n - 2, n - 2], a[n - 2, n - 1], a[n - 1, n - 2], a[n - 1, n - 1]
            half_gap = (p - t) / 2
            discriminant = half_gap * half_gap + b * r
            root = math.sqrt(discriminant) if discriminant > 0 else 0.0
            shift = (p + t) / 2 - (root if half_gap >= 0 else -root)
            a[:n, :n] -= shift * np.eye(n)
            turns = []
            for k in range(n - 1):
                c, s = rotation(a[k, k], a[k + 1, k])
                turns.append((c, s))
                a = turn(a, k, c, s, right=False)
                a[k + 1, k] = 0.0
            for k, (c, s) in enumerate(turns):
                g = np.eye(4)
                g[k, k], g[k, k + 1], g[k + 1, k], g[k + 1, k + 1] = c, s, -s, c
                a[:n, :] = (a @ g.T)[:n, :]
                q = q @ g.T
    return [q[:, i] @ y_axis @ q[:, i] for i in range(4)], [q[:, i] @ x_axis @ q[:, i] for i in range(4)]


def sequencer(diag, v, npaths=fixed.PATHS):
    """-> per path (slot 3 first): column, eigenvalue, ux, uy, az and el in turns."""
    order = sorted(range(fixed.SIZE), key=lambda i: (-diag[i], i))[:fixed.PATHS]
    dummies = fixed.PATHS - npaths
    solved = []
    for axis in range(2):
        g = np.eye(4)
        h = np.zeros((4, 4))
        rows = [selection_rows(v[:, order[n]])[axis] for n in range(npaths)]
        u = np.array([r[0] for r in rows]).T
        w = np.array([r[1] for r in rows]).T
        g[dummies:, dummies:] = u.T @ u
        h[dummies:, dummies:] = u.T @ w
        solved.append(np.linalg.solve(g, h))
    tan_y, tan_x = schur_tangents(*solved)
    paths = []
    for n in range(fixed.PATHS):
        slot = fixed.PATHS - 1 - n
        uy = math.atan(tan_y[slot]) / math.pi * 2
        ux = math.atan(tan_x[slot]) / math.pi * 2
        z = math.sqrt(max(0.0, 1 - ux * ux - uy * uy))
        az = math.atan2(ux, z) / (2 * math.pi)
        el = math.atan2(uy, math.hypot(ux, z)) / (2 * math.pi)
        paths.append({"column": order[n], "eigenvalue": diag[order[n]], "ux": ux, "uy": uy, "az": az, "el": el})
    return paths


# JOB
def run_job(matrix, samples, rounds=fixed.ROUNDS, npaths=fixed.PATHS):
    """G[32][32][re, im], samples [16][32][I, Q] or complex [16][32], path count -> dict of the float chain."""
    matrix = np.asarray(matrix)
    g = (matrix[..., 0] + 1j * matrix[..., 1]) / 32768.0
    samples = np.asarray(samples)
    x = samples if np.iscomplexobj(samples) else samples[..., 0] + 1j * samples[..., 1]
    columns = np.concatenate([transform(g @ x[n]) for n in range(fixed.SNAPSHOTS)], axis=0)
    r = columns.T @ columns
    diag, v = jacobi(r, rounds)
    return {"r": r, "diag": diag, "v": v, "paths": sequencer(diag, v, npaths)}
