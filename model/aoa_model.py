import math

import numpy as np

import aoa_subspace as subspace

# CONSTANTS
ELEMENTS = 32
SNAPSHOTS = 16
DATA_BEATS = 128
SIZE = 18
ENTRIES = SIZE * (SIZE + 1) // 2
ROUNDS = 102
PATHS = 4

CORDIC_ITERATIONS = 24
CORDIC_GUARD = 4
KINV = 79594
ATAN = [round(math.atan(2.0 ** -i) / (2 * math.pi) * 2 ** 24) for i in range(CORDIC_ITERATIONS)]
VECTOR_LIMIT = 1 << 25

INV_2SQRT2 = 23170  # 1/(2 sqrt 2) with 16 fraction bits
SQRT2 = 23170       # sqrt 2 with 14 fraction bits
V_ONE = 1 << 22

SUBARRAYS = [(0, 0), (0, 1), (0, 2), (1, 0), (1, 1), (1, 2)]
UPPER = [(i, j) for i in range(SIZE) for j in range(i, SIZE)]

VERSION = 1
ADDR_ID = 0x200
ADDR_JOBS_ACCEPTED = 0x201
ADDR_JOBS_DROPPED = 0x202
ADDR_RESULTS_SENT = 0x203
ADDR_SCRATCH = 0x204

KIND_JOB = 0
KIND_WRITE = 1
KIND_READ = 2
KIND_ABORT = 3
KIND_RESULT = 0
KIND_RESPONSE = 1

MASK64 = (1 << 64) - 1


# PRIMITIVES
def rhu(x, k):
    if k == 0:
        return x
    return (x + (1 << (k - 1))) >> k


def sat(x, n):
    low = -(1 << (n - 1))
    high = (1 << (n - 1)) - 1
    return max(low, min(high, x))


def narrow(x, k, n):
    return sat(rhu(x, k), n)


def bitlen(x):
    if x < 0:
        raise ValueError("bitlen of a negative value")
    return int(x).bit_length()


def isqrt(x):
    return math.isqrt(x)


def w2(z):
    return rhu(z * SQRT2, 14)


def to_unsigned(x, bits):
    return x & ((1 << bits) - 1)


def to_signed(x, bits):
    x &= (1 << bits) - 1
    return x - (1 << bits) if x >> (bits - 1) else x


def _narrow_array(x, k, n):
    x = (x + (1 << (k - 1))) >> k if k else x
    return np.clip(x, -(1 << (n - 1)), (1 << (n - 1)) - 1)


# CORDIC
def cordic_vector(x, y):
    """Vectoring pass of the angle unit: (x >= 0, y) -> (magnitude, angle, direction word).

    The angle is in 2^-24 turns and bit i of the direction word is dir_i.
    """
    x = int(x)
    y = int(y)
    if x < 0 or x >= VECTOR_LIMIT or abs(y) >= VECTOR_LIMIT:
        raise ValueError(f"vectoring input out of range: ({x}, {y})")
    big_x = x << CORDIC_GUARD
    big_y = y << CORDIC_GUARD
    angle = 0
    dirs = 0
    for i in range(CORDIC_ITERATIONS):
        if big_y >= 0:
            dirs |= 1 << i
            big_x, big_y = big_x + (big_y >> i), big_y - (big_x >> i)
            angle += ATAN[i]
        else:
            big_x, big_y = big_x - (big_y >> i), big_y + (big_x >> i)
            angle -= ATAN[i]
    return rhu(big_x * KINV, 21), angle, dirs


def cordic_rotate(x, y, dirs):
    """Rotation lane: (x, y) turned by the angle whose vectoring gave dirs, 24-bit outputs."""
    big_x = int(x) << CORDIC_GUARD
    big_y = int(y) << CORDIC_GUARD
    for i in range(CORDIC_ITERATIONS):
        if dirs >> i & 1:
            big_x, big_y = big_x - (big_y >> i), big_y + (big_x >> i)
        else:
            big_x, big_y = big_x + (big_y >> i), big_y - (big_x >> i)
    return narrow(big_x * KINV, 21, 24), narrow(big_y * KINV, 21, 24)


def cordic_rotate_many(x, y, dirs):
    """cordic_rotate on int64 arrays. Every intermediate stays below 2^47, so int64 is exact."""
    big_x = np.asarray(x, dtype=np.int64) << CORDIC_GUARD
    big_y = np.asarray(y, dtype=np.int64) << CORDIC_GUARD
    dirs = np.asarray(dirs, dtype=np.int64)
    for i in range(CORDIC_ITERATIONS):
        turn = ((dirs >> i) & 1).astype(bool)
        shift_x = big_y >> i
        shift_y = big_x >> i
        big_x = np.where(turn, big_x - shift_x, big_x + shift_x)
        big_y = np.where(turn, big_y + shift_y, big_y - shift_y)
    return _narrow_array(big_x * KINV, 21, 24), _narrow_array(big_y * KINV, 21, 24)


# INTERPOLATION
def interpolate(matrix, x):
    """One raw snapshot x[32][re, im] through G[32][32][re, im] -> v[32][re, im]."""
    g_re = np.asarray(matrix[..., 0], dtype=np.int64)
    g_im = np.asarray(matrix[..., 1], dtype=np.int64)
    x_re = np.asarray(x, dtype=np.int64)[:, 0]
    x_im = np.asarray(x, dtype=np.int64)[:, 1]
    sum_re = g_re @ x_re - g_im @ x_im
    sum_im = g_re @ x_im + g_im @ x_re
    return np.stack([_narrow_array(sum_re, 15, 16), _narrow_array(sum_im, 15, 16)], axis=1)


# UNITARY TRANSFORM
def _minus_j(z):
    return (z[1], -z[0])


def _add(a, b):
    return (a[0] + b[0], a[1] + b[1])


def _sub(a, b):
    return (a[0] - b[0], a[1] - b[1])


def six_point(row):
    """h of one subarray row: the six-point combination before any scaling."""
    h = [None] * 6
    for c in range(3):
        a = row[c]
        b = row[5 - c]
        h[c] = _add(a, b)
        h[c + 3] = _minus_j(_sub(a, b))
    return h


def transform_sums(v, r0, c0):
    """Exact sums of one subarray: [(kind, re, im)] by k = r * 6 + c, kind 4 for S4 and 2 for S2."""
    v = [(int(v[k][0]), int(v[k][1])) for k in range(ELEMENTS)]
    h = [six_point([v[(r0 + i) * 8 + c0 + j] for j in range(6)]) for i in range(3)]
    sums = []
    for r in range(3):
        for c in range(6):
            if r == 0:
                sums.append((4,) + _add(h[0][c], h[2][c]))
            elif r == 1:
                sums.append((2,) + h[1][c])
            else:
                sums.append((4,) + _minus_j(_sub(h[0][c], h[2][c])))
    return sums


def _transform_output(kind, value):
    if kind == 4:
        return narrow(value, 2, 16)
    return narrow(value * INV_2SQRT2, 16, 16)


def transform(v):
    """One virtual snapshot -> 12 real 18-vectors: y1 and y2 of each subarray, subarrays in order."""
    columns = []
    for r0, c0 in SUBARRAYS:
        sums = transform_sums(v, r0, c0)
        columns.append([_transform_output(kind, re) for kind, re, _ in sums])
        columns.append([_transform_output(kind, im) for kind, _, im in sums])
    return np.array(columns, dtype=np.int64)


# COVARIANCE
def covariance(snapshots):
    """16 snapshots of 12 columns -> the 171 upper-triangle sums, row-major order.

    The sums are formed in int64 and saturated once at the end. A product is at most 2^30 and a
    job has 192 columns, so no partial sum can leave 40 bits and a running saturation would
    give the same result.
    """
    columns = np.concatenate([np.asarray(s, dtype=np.int64) for s in snapshots], axis=0)
    full = columns.T @ columns
    return [sat(int(full[i, j]), 40) for i, j in UPPER]


def symmetric(entries):
    full = np.zeros((SIZE, SIZE), dtype=np.int64)
    for (i, j), value in zip(UPPER, entries):
        full[i, j] = value
        full[j, i] = value
    return full


def upper(full):
    return [int(full[i][j]) for i, j in UPPER]


# BLOCK FLOATING POINT
def job_trace(entries):
    return sum(value for (i, j), value in zip(UPPER, entries) if i == j)


def bfp(entries):
    """Covariance sums -> (24-bit mantissas in the same order, job exponent s)."""
    trace = job_trace(entries)
    s = max(0, bitlen(trace) - 22)
    return [narrow(value, s, 24) for value in entries], s


# EIGENSOLVER
def jacobi_round_pairs(k):
    t = k % 17
    return [(t, 17)] + [((t + j) % 17, (t - j + 17) % 17) for j in range(1, 9)]


def pivot(a_pp, a_qq, a_pq):
    """Angle unit on one pivot -> (r, dirs, bypass, new a_pp, new a_qq)."""
    if a_pq == 0:
        return 0, 0, True, a_pp, a_qq
    d = a_qq - a_pp
    sign = 1 if d >= 0 else -1
    r, _, _ = cordic_vector(abs(d), 2 * a_pq)
    _, _, dirs = cordic_vector(abs(d) + r, sign * 2 * a_pq)
    new_pp = narrow(a_pp + a_qq - sign * r, 1, 24)
    new_qq = narrow(a_pp + a_qq + sign * r, 1, 24)
    return r, dirs, False, new_pp, new_qq


_BLOCK_SLOTS = np.array([(s, u) for s in range(9) for u in range(s + 1, 9)], dtype=np.int64)


def jacobi_round(a, v, k):
    """One round on the full symmetric A and on V (int64 arrays) -> (A', V', nine (r, dirs, bypass))."""
    pairs = jacobi_round_pairs(k)
    tops = np.array([p for p, _ in pairs], dtype=np.int64)
    bottoms = np.array([q for _, q in pairs], dtype=np.int64)

    # angles from the matrix at the start of the round
    angles = []
    pivots = []
    for p, q in pairs:
        r, dirs, bypass, new_pp, new_qq = pivot(int(a[p, p]), int(a[q, q]), int(a[p, q]))
        angles.append((r, dirs, bypass))
        pivots.append((new_pp, new_qq))
    dirs = np.array([angle[1] for angle in angles], dtype=np.int64)
    active = np.array([not angle[2] for angle in angles])
    out = a.copy()

    # off-diagonal blocks from the left
    left, right = _BLOCK_SLOTS[:, 0], _BLOCK_SLOTS[:, 1]
    slot = np.concatenate([left, left])
    rows_x = tops[slot]
    rows_y = bottoms[slot]
    cols = np.concatenate([tops[right], bottoms[right]])
    used = active[slot]
    x, y = cordic_rotate_many(a[rows_x, cols][used], a[rows_y, cols][used], dirs[slot][used])
    out[rows_x[used], cols[used]] = x
    out[rows_y[used], cols[used]] = y

    # then from the right
    slot = np.concatenate([right, right])
    rows = np.concatenate([tops[left], bottoms[left]])
    cols_x = tops[slot]
    cols_y = bottoms[slot]
    used = active[slot]
    x, y = cordic_rotate_many(out[rows, cols_x][used], out[rows, cols_y][used], dirs[slot][used])
    out[rows[used], cols_x[used]] = x
    out[rows[used], cols_y[used]] = y
    out[cols_x, rows] = out[rows, cols_x]
    out[cols_y, rows] = out[rows, cols_y]

    # pivots
    for (p, q), (new_pp, new_qq), (_, _, bypass) in zip(pairs, pivots, angles):
        if not bypass:
            out[p, p] = new_pp
            out[q, q] = new_qq
            out[p, q] = 0
            out[q, p] = 0

    # eigenvectors
    rows = np.repeat(np.arange(SIZE, dtype=np.int64), 9)
    slot = np.tile(np.arange(9, dtype=np.int64), SIZE)
    used = active[slot]
    rows = rows[used]
    slot = slot[used]
    v_out = v.copy()
    x, y = cordic_rotate_many(v[rows, tops[slot]], v[rows, bottoms[slot]], dirs[slot])
    v_out[rows, tops[slot]] = x
    v_out[rows, bottoms[slot]] = y
    return out, v_out, angles


def jacobi(a, rounds=ROUNDS, hook=None):
    """Cyclic Jacobi on A (171 entries or 18x18) -> (diagonal, V).

    hook(k, pairs, angles, a, v) is called after every round with the state after the round
    (logical indices, copies) and that round's nine (r, dirs, bypass) in slot order.
    """
    a = np.array(a, dtype=np.int64)
    if a.ndim == 1:
        a = symmetric(a)
    v = np.eye(SIZE, dtype=np.int64) * V_ONE
    for k in range(rounds):
        a, v, angles = jacobi_round(a, v, k)
        if hook is not None:
            hook(k, jacobi_round_pairs(k), angles, a.copy(), v.copy())
    return [int(a[i, i]) for i in range(SIZE)], v


# SEQUENCER
def sort_paths(diag):
    return sorted(range(SIZE), key=lambda i: (-diag[i], i))[:PATHS]


def selection_rows(e):
    """u and w of both axes for one eigenvector e[18] -> ((u, w) 3-point axis, (u, w) 6-point axis)."""
    grid = [[int(e[r * 6 + c]) for c in range(6)] for r in range(3)]
    u3, w3 = [], []
    for c in range(6):
        scaled = w2(grid[1][c])
        u3 += [grid[0][c] + scaled, grid[2][c]]
        w3 += [-grid[2][c], grid[0][c] - scaled]
    u6, w6 = [], []
    for f in grid:
        u6 += [f[0] + f[1], f[1] + f[2], w2(f[2]), f[3] + f[4], f[4] + f[5]]
        w6 += [f[4] - f[3], f[5] - f[4], -w2(f[5]), f[0] - f[1], f[1] - f[2]]
    return (u3, w3), (u6, w6)


def path_beat(az, el, mantissa, s):
    return to_unsigned(az, 16) | to_unsigned(el, 16) << 16 | to_unsigned(mantissa, 24) << 32 | (s & 0x1F) << 56


def angle_unit(x, y):
    magnitude, angle, _ = cordic_vector(x, y)
    return magnitude, angle


def sequencer(diag, v, s, npaths=PATHS, detail=False):
    """Final diagonal, V, job exponent and path count -> four path beats (and intermediates).

    Eigenvector n of the npaths strongest sits in slot 4 - npaths + n; the slots below hold a zero
    eigenvector. Beat n carries the angles of slot 3 - n, and the eigenvalue of the eigenvector that
    entered that slot, or the n-th largest eigenvalue for a zero slot. In the detail, column,
    eigenvalue and the diagonal Gram sums belong to eigenvector n, the rest to beat n.
    """
    if not 1 <= npaths <= PATHS:
        raise ValueError("path count outside 1 to 4")
    order = sort_paths(diag)
    dummies = PATHS - npaths
    columns = [None] * dummies + [[int(v[i][order[n]]) for i in range(SIZE)] for n in range(npaths)]
    sums = subspace.gram_sums(columns)
    machine = subspace.Machine(sums, npaths, angle_unit)
    subspace.run_rom(machine)
    beats = []
    paths = []
    for n in range(PATHS):
        slot = PATHS - 1 - n
        own = dummies + n if n < npaths else None
        diagonal = {axis: (0, 0) if own is None else (sums[axis][subspace.PRODUCTS.index(("g", own, own))],
                                                      sums[axis][subspace.PRODUCTS.index(("h", own, own))])
                    for axis in "yx"}
        az, el = machine.azimuth[slot], machine.elevation[slot]
        rank = slot - dummies if slot >= dummies else n
        beats.append(path_beat(az, el, diag[order[rank]], s))
        paths.append({
            "column": order[n], "eigenvalue": diag[order[n]], "slot": slot,
            "suu_y": diagonal["y"][0], "suw_y": diagonal["y"][1], "uy": machine.captures[2 * slot],
            "suu_x": diagonal["x"][0], "suw_x": diagonal["x"][1], "ux": machine.captures[2 * slot + 1],
            "z": machine.roots[slot], "m": machine.magnitude[slot], "az": az, "el": el,
        })
    if detail:
        return beats, {"order": order, "sums": sums, "requests": machine.requests, "paths": paths}
    return beats


# JOB
class JobTrace:
    """Every intermediate of one job, as filled in by run_job."""

    def __init__(self):
        self.v = []
        self.y = []
        self.r = None
        self.trace = None
        self.a = None
        self.s = None
        self.angles = []
        self.diag = None
        self.eigenvectors = None
        self.sequencer = None
        self.paths = None


def run_job(matrix, samples, hook=None, npaths=PATHS):
    """G[32][32][re, im], samples[16][32][I, Q] and the path count -> JobTrace."""
    trace = JobTrace()
    matrix = np.asarray(matrix, dtype=np.int64)
    samples = np.asarray(samples, dtype=np.int64)
    for snapshot in range(SNAPSHOTS):
        v = interpolate(matrix, samples[snapshot])
        trace.v.append(v)
        trace.y.append(transform(v))
    trace.r = covariance(trace.y)
    trace.trace = job_trace(trace.r)
    trace.a, trace.s = bfp(trace.r)

    def record(k, pairs, angles, a, v):
        trace.angles.append(angles)
        if hook is not None:
            hook(k, pairs, angles, a, v)

    trace.diag, trace.eigenvectors = jacobi(trace.a, hook=record)
    trace.paths, trace.sequencer = sequencer(trace.diag, trace.eigenvectors, trace.s, npaths, detail=True)
    return trace


def tuser(instance, kind, first):
    return (instance & 3) | (kind & 3) << 2 | (1 if first else 0) << 4


def result_packet(job_id, timestamp, npaths, instance, path_beats):
    beats = [
        (tuser(instance, KIND_RESULT, True), 0, (job_id & 0xFFFF) | (npaths & 7) << 16),
        (tuser(instance, KIND_RESULT, False), 0, timestamp & MASK64),
    ]
    for n in range(npaths):
        beats.append((tuser(instance, KIND_RESULT, False), int(n == npaths - 1), path_beats[n]))
    return beats


def process_job(matrix, samples, job_id, timestamp, npaths, instance):
    """One legal job -> its result packet as (tuser, tlast, tdata) beats."""
    if not 1 <= npaths <= PATHS:
        raise ValueError("path count outside 1 to 4")
    trace = run_job(matrix, samples, npaths=npaths)
    return result_packet(job_id, timestamp, npaths, instance, trace.paths)


# PACKETS
def matrix_words(matrix):
    words = []
    for k in range(ELEMENTS):
        for c in range(0, ELEMENTS, 2):
            low = to_unsigned(int(matrix[k][c][0]), 16) | to_unsigned(int(matrix[k][c][1]), 16) << 16
            high = to_unsigned(int(matrix[k][c + 1][0]), 16) | to_unsigned(int(matrix[k][c + 1][1]), 16) << 16
            words.append(low | high << 32)
    return words


def matrix_from_words(words):
    matrix = np.zeros((ELEMENTS, ELEMENTS, 2), dtype=np.int64)
    for address, word in enumerate(words):
        k, half = divmod(address, 16)
        for n in range(2):
            entry = word >> (32 * n)
            matrix[k, 2 * half + n, 0] = to_signed(entry, 16)
            matrix[k, 2 * half + n, 1] = to_signed(entry >> 16, 16)
    return matrix


def job_header(job_id, timestamp, npaths):
    return (job_id & 0xFFFF) | (timestamp & MASK64) << 16 | (npaths & 7) << 80


def data_beats(samples):
    beats = []
    for b in range(DATA_BEATS):
        snapshot, group = divmod(b, 8)
        word = 0
        for n in range(4):
            i, q = samples[snapshot][4 * group + n]
            word |= (to_unsigned(int(i), 16) | to_unsigned(int(q), 16) << 16) << (32 * n)
        beats.append(word)
    return beats


def samples_from_beats(beats):
    samples = np.zeros((SNAPSHOTS, ELEMENTS, 2), dtype=np.int64)
    for b, word in enumerate(beats):
        snapshot, group = divmod(b, 8)
        for n in range(4):
            entry = word >> (32 * n)
            samples[snapshot, 4 * group + n, 0] = to_signed(entry, 16)
            samples[snapshot, 4 * group + n, 1] = to_signed(entry >> 16, 16)
    return samples


def job_packet(job_id, timestamp, npaths, samples, destination):
    beats = [(tuser(destination, KIND_JOB, True), 0, job_header(job_id, timestamp, npaths))]
    for b, word in enumerate(data_beats(samples)):
        beats.append((tuser(destination, KIND_JOB, False), int(b == DATA_BEATS - 1), word))
    return beats


def config_write_packet(address, data, destination):
    return [(tuser(destination, KIND_WRITE, True), 1, (address & 0xFFFF) | (data & MASK64) << 64)]


def config_read_packet(address, destination):
    return [(tuser(destination, KIND_READ, True), 1, address & 0xFFFF)]


def abort_beat(instance):
    return (tuser(instance, KIND_ABORT, True), 1, 0)


# INSTANCE
class Instance:
    """Packet-level model of one instance, without cycle timing.

    A new Instance is in the state right after a reset, with one abort beat queued on each east
    stream. Packets are taken in stream order, so a job sees every matrix write before it and
    none after it. A result is counted in RESULTS_SENT as soon as it is produced: a read of that
    register matches the RTL only when every earlier result has left the east edge.
    """

    def __init__(self, instance, lanes=2):
        self.instance = instance
        self.lanes = lanes
        self.matrix = [0] * 512
        self.east_jobs = []
        self.east_results = []
        self.results = []
        self.responses = []
        self.reset()

    def reset(self):
        self.scratch = 0
        self.jobs_accepted = 0
        self.jobs_dropped = 0
        self.results_sent = 0
        self._job_packet = None
        self._result_open = False
        self.east_jobs.append(abort_beat(self.instance))
        self.east_results.append(abort_beat(self.instance))

    # configuration space
    def read(self, address):
        address &= 0xFFFF
        if address < 512:
            return self.matrix[address]
        if address == ADDR_ID:
            return VERSION | (self.lanes & 0xF) << 8 | (self.instance & 3) << 12
        if address == ADDR_JOBS_ACCEPTED:
            return self.jobs_accepted
        if address == ADDR_JOBS_DROPPED:
            return self.jobs_dropped
        if address == ADDR_RESULTS_SENT:
            return self.results_sent
        if address == ADDR_SCRATCH:
            return self.scratch
        return 0

    def write(self, address, data):
        address &= 0xFFFF
        data &= MASK64
        if address < 512:
            self.matrix[address] = data
        elif address == ADDR_SCRATCH:
            self.scratch = data

    # job stream
    def feed_jobs(self, beats):
        for beat in beats:
            self.job_beat(*beat)

    def job_beat(self, user, last, data):
        destination = user & 3
        kind = user >> 2 & 3
        first = user >> 4 & 1
        if kind == KIND_ABORT:
            self._close_job_packet()
            self.east_jobs.append((user, last, data))
            return
        if first:
            self._close_job_packet()
            self._job_packet = {"local": destination == self.instance, "kind": kind, "beats": []}
        elif self._job_packet is None:
            return
        packet = self._job_packet
        if packet["local"]:
            packet["beats"].append(data)
        else:
            self.east_jobs.append((user, last, data))
        if last:
            self._job_packet = None
            if packet["local"]:
                self._complete(packet["kind"], packet["beats"])

    def _close_job_packet(self):
        packet = self._job_packet
        self._job_packet = None
        if packet is not None and packet["local"] and packet["kind"] == KIND_JOB:
            self.jobs_dropped = (self.jobs_dropped + 1) & 0xFFFFFFFF

    def _complete(self, kind, beats):
        if kind == KIND_JOB:
            npaths = beats[0] >> 80 & 7
            if len(beats) != 1 + DATA_BEATS or not 1 <= npaths <= PATHS:
                self.jobs_dropped = (self.jobs_dropped + 1) & 0xFFFFFFFF
                return
            self.jobs_accepted = (self.jobs_accepted + 1) & 0xFFFFFFFF
            job_id = beats[0] & 0xFFFF
            timestamp = beats[0] >> 16 & MASK64
            samples = samples_from_beats(beats[1:])
            packet = process_job(matrix_from_words(self.matrix), samples, job_id, timestamp, npaths, self.instance)
            self.results.append(packet)
            self.results_sent = (self.results_sent + 1) & 0xFFFFFFFF
        elif len(beats) != 1:
            return
        elif kind == KIND_WRITE:
            self.write(beats[0] & 0xFFFF, beats[0] >> 64)
        elif kind == KIND_READ:
            address = beats[0] & 0xFFFF
            self.responses.append([
                (tuser(self.instance, KIND_RESPONSE, True), 0, address),
                (tuser(self.instance, KIND_RESPONSE, False), 1, self.read(address)),
            ])

    # result stream from upstream
    def feed_results(self, beats):
        for beat in beats:
            self.result_beat(*beat)

    def result_beat(self, user, last, data):
        kind = user >> 2 & 3
        first = user >> 4 & 1
        if kind == KIND_ABORT or first:
            self._result_open = not last and kind != KIND_ABORT
        elif not self._result_open:
            return
        elif last:
            self._result_open = False
        self.east_results.append((user, last, data))


# STIMULUS
def identity_matrix():
    """The nearest Q1.15 matrix to the identity (0.99997 on the diagonal)."""
    matrix = np.zeros((ELEMENTS, ELEMENTS, 2), dtype=np.int64)
    for k in range(ELEMENTS):
        matrix[k, k, 0] = 32767
    return matrix


def steering(az_deg, el_deg):
    """Virtual-array response of one path, element k = m1 * 8 + m2."""
    az = math.radians(az_deg)
    el = math.radians(el_deg)
    mu = math.pi * math.sin(el)
    nu = math.pi * math.cos(el) * math.sin(az)
    k = np.arange(ELEMENTS)
    return np.exp(1j * (mu * (k // 8) + nu * (k % 8)))


def plane_wave_field(paths, noise=0.0, seed=0, coherent=False):
    """Complex samples [16][32] of paths (az deg, el deg, amplitude), random phase per snapshot."""
    rng = np.random.default_rng(seed)
    field = np.zeros((SNAPSHOTS, ELEMENTS), dtype=complex)
    for az, el, amplitude in paths:
        phases = np.zeros(SNAPSHOTS) if coherent else rng.uniform(0, 2 * math.pi, SNAPSHOTS)
        field += amplitude * np.exp(1j * phases)[:, None] * steering(az, el)[None, :]
    if noise:
        field += noise * (rng.standard_normal(field.shape) + 1j * rng.standard_normal(field.shape))
    return field


def quantize(field):
    """Complex field -> samples [16][32][I, Q], rounded and clipped to 16 bits."""
    parts = np.stack([np.real(field), np.imag(field)], axis=-1)
    return np.clip(np.floor(parts + 0.5), -32768, 32767).astype(np.int64)


def constant_samples(i, q):
    samples = np.zeros((SNAPSHOTS, ELEMENTS, 2), dtype=np.int64)
    samples[..., 0] = i
    samples[..., 1] = q
    return samples
