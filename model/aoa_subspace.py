"""Subspace solve of the sequencer: float format, micro-operations, the program, its schedule.

The program is built once as straight-line code over virtual registers, scheduled onto one issue a
cycle with a fixed result latency, given physical registers and written out as the sequencer's
micro-instruction ROM. The model runs the ROM cycle by cycle, as the RTL does.
"""

import functools
import heapq
import math

# FLOAT FORMAT
# value = M * 2^E; M signed 25-bit, |M| in [2^23, 2^24) or M = -2^24, or M = 0 (zero, E = 0)
EXP_MAX = 511
EXP_MIN = -512
ZERO = (0, 0)

SEED_INDEX = 6       # bits below the leading one that select a seed entry
SEED_FRACTION = 12   # bits after those that interpolate within the entry


def rhu(x, k):
    if k <= 0:
        return x << -k
    return (x + (1 << (k - 1))) >> k


def magnitude_bits(s):
    return s.bit_length() if s >= 0 else (-s - 1).bit_length()


def normalize(s, x):
    """Exact integer s times 2^x -> float, rounded half up to 24 magnitude bits."""
    if s == 0:
        return ZERO
    k = magnitude_bits(s) - 24
    m = rhu(s, k)
    e = x + k
    if m == 1 << 24:
        m, e = 1 << 23, e + 1
    elif m == -(1 << 23):
        m, e = -(1 << 24), e - 1
    if e > EXP_MAX:
        return ((1 << 24) - 1 if m > 0 else -(1 << 24), EXP_MAX)
    if e < EXP_MIN:
        return ZERO
    return (m, e)


def to_float(value):
    if value == 0:
        return ZERO
    e = math.frexp(value)[1] - 25
    return normalize(round(value / 2.0 ** e), e)


def value(f):
    return f[0] * 2.0 ** f[1]


# MICRO-OPERATIONS
def dot2(a, b, c, d, negate_first=False, negate_second=False):
    """(-1)^n1 a b + (-1)^n2 c d: exact products, the smaller aligned by a floor shift, one rounding."""
    terms = []
    for (ma, ea), (mb, eb), negate in ((a, b, negate_first), (c, d, negate_second)):
        p = ma * mb
        if p:
            terms.append((-p if negate else p, ea + eb))
    if not terms:
        return ZERO
    x = max(t[1] for t in terms)
    return normalize(sum(p >> (x - e) for p, e in terms), x)


def _seed_table(function, span):
    base, slope = [], []
    bins = 1 << SEED_INDEX
    for i in range(bins):
        m0 = span * (1 + i / bins)
        m1 = span * (1 + (i + 1) / bins)
        y0, y1 = function(m0), function(m1)
        deviation = max(y0 + (y1 - y0) * t / 64 - function(m0 + (m1 - m0) * t / 64) for t in range(65))
        base.append(round((y0 - deviation / 2) * 2 ** 24))
        slope.append(round((y0 - y1) * 2 ** 24))
    return base, slope


RSQRT_EVEN = _seed_table(lambda m: m ** -0.5, 1)
RSQRT_ODD = _seed_table(lambda m: m ** -0.5, 2)
RECIPROCAL = _seed_table(lambda m: 1 / m, 1)


def _interpolate(table, size):
    index = (size >> (23 - SEED_INDEX)) & ((1 << SEED_INDEX) - 1)
    fraction = (size >> (23 - SEED_INDEX - SEED_FRACTION)) & ((1 << SEED_FRACTION) - 1)
    return table[0][index] - (table[1][index] * fraction >> SEED_FRACTION)


def rsqrt_seed(a):
    """About 1 / sqrt(a) to 17 bits; 0 for a <= 0."""
    m, e = a
    if m <= 0:
        return ZERO
    q = e + 23
    odd = q & 1
    return normalize(_interpolate(RSQRT_ODD if odd else RSQRT_EVEN, m), -24 - ((q - odd) >> 1))


def recip_seed(a):
    """About 1 / a to 16 bits; 0 for a = 0."""
    m, e = a
    if m == 0:
        return ZERO
    size = abs(m)
    if size == 1 << 24:
        size, e = 1 << 23, e + 1
    y = _interpolate(RECIPROCAL, size)
    return normalize(-y if m < 0 else y, -24 - (e + 23))


def sign_product(a, b, c):
    """a b, negated when c is negative."""
    return dot2(a, b, ZERO, ZERO, c[0] < 0, False)


def is_zero(a):
    return ONE if a[0] == 0 else ZERO


ONE = to_float(1.0)


def tangent_request(t):
    """Float tangent -> (x, y) for the angle unit, y / x = t, both below 2^25; (2^24, 0) for zero."""
    m, e = t
    s = e + 24
    if m == 0:
        return 1 << 24, 0
    if s <= 0:
        return 1 << 24, rhu(m, -s)
    return rhu(1 << 24, s), m


def to_integer(z):
    """Float -> integer, rounded half up, clamped to [0, 2^25 - 1]."""
    m, e = z
    n = rhu(m, -e)
    return max(0, min((1 << 25) - 1, n))


GAMMA = 0.61            # weight of the 6-point axis in the pencil of both axes

CONSTANTS = [
    ("one", ONE),
    ("half", to_float(0.5)),
    ("three_halves", to_float(1.5)),
    ("two", to_float(2.0)),
    ("gamma", to_float(GAMMA)),
    ("full_circle", to_float(2.0 ** 44)),
]
CONSTANT_VALUE = dict(CONSTANTS)

# UNIT TIMING (cycles after the cycle of done)
LATENCY = 7            # issue of an operation to the issue of one that reads its result
VEC_LATENCY = 18       # issue of an angle request to the issue of an import of its angle
SORT_CYCLES = 20
READ_START = SORT_CYCLES + 1
GRAM_START = READ_START + 36 + 6
GRAM_LANE = 7          # products a lane takes per selection row, one a cycle
GRAM_GAP = 26          # cycles between the two axes, for the imports of the first
GRAM_ROWS = {"y": 12, "x": 15}
REGISTERS = 88         # operand codes 0 to 87; 88 is zero and 89 up the constants

# Gram products: G (i <= j) then H (row-major); lane l takes 7 l to 7 l + 6
G_PAIRS = [(i, j) for i in range(4) for j in range(i, 4)]
H_PAIRS = [(i, j) for i in range(4) for j in range(4)]
PRODUCTS = [("g", i, j) for i, j in G_PAIRS] + [("h", i, j) for i, j in H_PAIRS]
G_DIAGONAL = {PRODUCTS.index(("g", i, i)): i for i in range(4)}


def gram_window(axis):
    """First and last issue cycle of an import of a Gram sum. Each lane keeps its seven sums in a
    ring that turns while products arrive, so a sum stays in place only while its ring stands; the
    sums of the 3-point axis are overwritten by the first row of the 6-point axis."""
    last_y = GRAM_START + GRAM_LANE * (GRAM_ROWS["y"] - 1)
    first_x = last_y + GRAM_LANE + GRAM_GAP
    if axis == "y":
        return last_y + 6, first_x - 1
    return first_x + GRAM_LANE * (GRAM_ROWS["x"] - 1) + 6, None


# PROGRAM
class Builder:
    """Straight-line program over virtual values. An operand is a value number, a constant name or
    None for a known zero."""

    def __init__(self):
        self.ops = []
        self.after = []   # (earlier op, later op): issue order only

    def emit(self, kind, sources=(), negate=(False, False), argument=None):
        self.ops.append((kind, len(self.ops), tuple(sources), tuple(negate), argument))
        return len(self.ops) - 1

    def dot(self, a, b, c=None, d=None, n1=False, n2=False):
        first = a is not None and b is not None
        second = c is not None and d is not None
        if first and second:
            return self.emit("dot", (a, b, c, d), (n1, n2))
        if first:
            return self.emit("dot", (a, b, None, None), (n1, False))
        if second:
            return self.emit("dot", (c, d, None, None), (n2, False))
        return None

    def add(self, a, b, negate_b=False):
        return self.dot(a, "one", b, "one", False, negate_b)

    def sum(self, terms):
        """Products (x, y, negate): pairs, a tree of additions, an odd product folded in last."""
        terms = [t for t in terms if t[0] is not None and t[1] is not None]
        if not terms:
            return None
        last = terms.pop() if len(terms) % 2 else None
        values = [self.dot(terms[k][0], terms[k][1], terms[k + 1][0], terms[k + 1][1], terms[k][2], terms[k + 1][2])
                  for k in range(0, len(terms), 2)]
        while len(values) > 1:
            values = [self.add(values[k], values[k + 1]) if k + 1 < len(values) else values[k]
                      for k in range(0, len(values), 2)]
        if last is None:
            return values[0]
        if not values:
            return self.dot(last[0], last[1], n1=last[2])
        return self.dot(values[0], "one", last[0], last[1], False, last[2])

    def newton_rsqrt(self, x):
        """(seed, step): 1 / sqrt(x) = seed * step; 0 for x <= 0."""
        seed = self.emit("rseed", (x,))
        half = self.dot(x, "half")
        square = self.dot(seed, seed)
        return seed, self.dot("three_halves", "one", half, square, False, True)


# 2x2 minors of rows 0, 1 (s) and rows 2, 3 (c) by column pair, and adj(A) as three terms each
MINOR_COLUMNS = [(0, 1), (0, 2), (0, 3), (1, 2), (1, 3), (2, 3)]
ADJUGATE = {
    (0, 0): [(1, 1, "c5", 0), (1, 2, "c4", 1), (1, 3, "c3", 0)],
    (0, 1): [(0, 1, "c5", 1), (0, 2, "c4", 0), (0, 3, "c3", 1)],
    (0, 2): [(3, 1, "s5", 0), (3, 2, "s4", 1), (3, 3, "s3", 0)],
    (0, 3): [(2, 1, "s5", 1), (2, 2, "s4", 0), (2, 3, "s3", 1)],
    (1, 1): [(0, 0, "c5", 0), (0, 2, "c2", 1), (0, 3, "c1", 0)],
    (1, 2): [(3, 0, "s5", 1), (3, 2, "s2", 0), (3, 3, "s1", 1)],
    (1, 3): [(2, 0, "s5", 0), (2, 2, "s2", 1), (2, 3, "s1", 0)],
    (2, 2): [(3, 0, "s4", 0), (3, 1, "s2", 1), (3, 3, "s0", 0)],
    (2, 3): [(2, 0, "s4", 1), (2, 1, "s2", 0), (2, 3, "s0", 1)],
    (3, 3): [(2, 0, "s3", 0), (2, 1, "s1", 1), (2, 2, "s0", 0)],
}
DETERMINANT = [("s0", "c5", 0), ("s1", "c4", 1), ("s2", "c3", 0), ("s3", "c2", 0), ("s4", "c1", 1), ("s5", "c0", 0)]


def solve(b, g, h):
    """Y = adj(G) H / det(G)."""
    minors = {}
    for k, (p, q) in enumerate(MINOR_COLUMNS):
        minors[f"s{k}"] = b.dot(g[0][p], g[1][q], g[0][q], g[1][p], False, True)
        minors[f"c{k}"] = b.dot(g[2][p], g[3][q], g[2][q], g[3][p], False, True)
    adjugate = [[None] * 4 for _ in range(4)]
    for (i, j), terms in ADJUGATE.items():
        adjugate[i][j] = adjugate[j][i] = b.sum([(g[r][c], minors[m], bool(n)) for r, c, m, n in terms])
    determinant = b.sum([(minors[x], minors[y], bool(n)) for x, y, n in DETERMINANT])
    seed = b.emit("qseed", (determinant,))
    step = b.dot("two", "one", determinant, seed, False, True)
    y = [[None] * 4 for _ in range(4)]
    for i in range(4):
        for j in range(4):
            product = b.sum([(adjugate[i][k], h[k][j], False) for k in range(4)])
            y[i][j] = b.dot(b.dot(product, seed), step)
    return y


def givens(b, x, y):
    """-> (c, s, seed products, step, zero) that turn (x, y) onto the first axis; c = 1 if both are 0."""
    norm = b.dot(x, x, y, y)
    zero = b.emit("iszero", (norm,))
    seed, step = b.newton_rsqrt(norm)
    xs = b.dot(x, seed)
    ys = b.dot(y, seed)
    c = b.dot(xs, step, zero, "one")
    s = b.dot(ys, step)
    return c, s, xs, ys, step, zero


def turn_columns(b, a, k, c, s, rows):
    for i in rows:
        x, y = a[i][k], a[i][k + 1]
        a[i][k], a[i][k + 1] = b.dot(c, x, s, y), b.dot(c, y, s, x, False, True)


def wilkinson(b, a, n):
    """Eigenvalue of the trailing 2x2 of the window nearest its last diagonal entry (mean if complex)."""
    p, q, r, t = a[n - 2][n - 2], a[n - 2][n - 1], a[n - 1][n - 2], a[n - 1][n - 1]
    mean = b.dot(p, "half", t, "half")
    half_gap = b.dot(p, "half", t, "half", False, True)
    discriminant = b.dot(half_gap, half_gap, q, r)
    seed, step = b.newton_rsqrt(discriminant)
    signed = b.emit("csign", (discriminant, seed, half_gap))
    return b.dot(mean, "one", signed, step, False, True)


SWEEPS = (3, 3, 1)   # QR sweeps with the window at 4, 3 and 2 rows


def build_program():
    b = Builder()
    y = {}
    for axis in ("y", "x"):
        sums = {}
        for p, (kind, i, j) in enumerate(PRODUCTS):
            sums[(kind, i, j)] = b.emit("gram", argument=(axis, p))
        g = [[sums[("g", min(i, j), max(i, j))] for j in range(4)] for i in range(4)]
        h = [[sums[("h", i, j)] for j in range(4)] for i in range(4)]
        y[axis] = solve(b, g, h)

    a = [[b.dot(y["y"][i][j], "one", y["x"][i][j], "gamma") for j in range(4)] for i in range(4)]
    q = [["one" if i == j else None for j in range(4)] for i in range(4)]

    # Hessenberg form
    for column, k in ((0, 2), (0, 1), (1, 2)):
        c, s, _, _, _, _ = givens(b, a[k][column], a[k + 1][column])
        for j in range(column, 4):
            x, z = a[k][j], a[k + 1][j]
            a[k][j] = b.dot(c, x, s, z)
            a[k + 1][j] = b.dot(c, z, s, x, False, True) if j > column else None
        turn_columns(b, a, k, c, s, range(4))
        turn_columns(b, q, k, c, s, range(4))

    # shifted QR sweeps on the window, the matrix kept minus the sum of the shifts
    for sweeps, n in zip(SWEEPS, (4, 3, 2)):
        for i in range(n, 4):
            for j in range(n):
                a[i][j] = None
        for _ in range(sweeps):
            shift = wilkinson(b, a, n)
            for k in range(n):
                a[k][k] = b.add(a[k][k], shift, True)
            # unscaled rows w_k = sqrt(rho_k) times row k after k turns; no root on the chain
            w = [a[0][:]]
            rho = ["one"]
            for k in range(n - 1):
                pivot, below = w[k][k], a[k + 1][k]
                rho.append(b.dot(pivot, pivot, rho[k], b.dot(below, below)))
                w.append([None] * (k + 1) + [b.dot(pivot, a[k + 1][j], below, w[k][j], False, True)
                                             for j in range(k + 1, 4)])
            roots = [None] + [b.newton_rsqrt(rho[k]) for k in range(1, n)]
            turns = []
            for k in range(n - 1):
                pivot, below = w[k][k], a[k + 1][k]
                seed, step = roots[k + 1]
                zero = b.emit("iszero", (rho[k + 1],))
                c = b.dot(b.dot(pivot, seed), step, zero, "one")
                if k == 0:
                    scaled = below
                else:
                    previous_seed, previous_step = roots[k]
                    scaled = b.dot(b.dot(rho[k], previous_seed), b.dot(below, previous_step))
                s = b.dot(b.dot(scaled, seed), step)
                turns.append((c, s))
                # row k of R = (w_k[k] w_k + rho_k below A[k+1]) / sqrt(rho_k rho_k+1)
                if k == 0:
                    scale = b.dot(seed, step)
                else:
                    scale = b.dot(b.dot(previous_seed, seed), b.dot(previous_step, step))
                weight = b.dot(rho[k], below) if k else below
                for j in range(k, 4):
                    numerator = b.dot(pivot, w[k][j], weight, a[k + 1][j])
                    a[k][j] = b.dot(numerator, scale)
                a[k + 1][k] = None
            last = n - 1
            seed, step = roots[last]
            last_scale = b.dot(seed, step)
            for j in range(last, 4):
                a[last][j] = b.dot(w[last][j], last_scale)
            for k, (c, s) in enumerate(turns):
                turn_columns(b, a, k, c, s, range(min(k + 2, n)))
                turn_columns(b, q, k, c, s, range(4))

    # paired tangents: diagonals of Q^T Y Q
    tangents = {}
    for axis in ("y", "x"):
        tangents[axis] = []
        for i in range(4):
            column = [q[r][i] for r in range(4)]
            image = [b.sum([(y[axis][r][k], column[k], False) for k in range(4)]) for r in range(4)]
            tangents[axis].append(b.sum([(column[r], image[r], False) for r in range(4)]))

    # angle conversion, paths from the last slot up
    last_request = None
    for slot in (3, 2, 1, 0):
        requests = {}
        for axis, capture in (("y", 2 * slot), ("x", 2 * slot + 1)):
            requests[axis] = b.emit("vec", (tangents[axis][slot],), argument=("tan", capture))
        uy = b.emit("capture", (requests["y"],), argument=2 * slot)
        ux = b.emit("capture", (requests["x"],), argument=2 * slot + 1)
        remainder = b.dot("full_circle", "one", b.dot(ux, ux, uy, uy), "one", False, True)
        seed, step = b.newton_rsqrt(remainder)
        z = b.dot(b.dot(remainder, seed), step)
        azimuth = b.emit("vec", (z, requests["x"]), argument=("z", slot))
        elevation = b.emit("vec", (azimuth, requests["y"]), argument=("m", slot))
        if last_request is not None:
            b.after.append((last_request, elevation))
        last_request = elevation
    return b


def eliminate(b):
    """Drop operations whose result is never read; keep every angle request."""
    live = set()
    for kind, n, sources, _, _ in reversed(b.ops):
        if kind == "vec" or n in live:
            live.add(n)
            live.update(x for x in sources if isinstance(x, int))
    return [op for op in b.ops if op[1] in live]


# EXECUTION
def narrow_angle(angle):
    return max(-32768, min(32767, rhu(angle, 8)))


class Machine:
    """State of the sequencer's micro-operations; angle_unit(x, y) -> (magnitude, angle)."""

    def __init__(self, sums, npaths, angle_unit):
        self.sums = sums          # sums[axis][product], exact integers
        self.npaths = npaths
        self.angle_unit = angle_unit
        self.captures = [0] * 8
        self.azimuth = [0] * 4
        self.magnitude = [0] * 4
        self.roots = [0] * 4
        self.elevation = {}
        self.requests = []

    def operate(self, kind, values, negate, argument):
        if kind == "dot":
            return dot2(*values, *negate)
        if kind == "csign":
            return sign_product(*values)
        if kind == "rseed":
            return rsqrt_seed(values[0])
        if kind == "qseed":
            return recip_seed(values[0])
        if kind == "iszero":
            return is_zero(values[0])
        if kind == "gram":
            axis, product = argument
            slot = G_DIAGONAL.get(product)
            if slot is not None and slot < 4 - self.npaths:
                return ONE
            return normalize(self.sums[axis][product], 0)
        if kind == "capture":
            return normalize(self.captures[argument], 0)
        raise ValueError(kind)

    def request(self, argument, value):
        """An angle request and what its answer is kept as."""
        kind, index = argument
        if kind == "tan":
            x, y = tangent_request(value)
        elif kind == "z":
            x, y = to_integer(value), self.captures[2 * index + 1]
            self.roots[index] = x
        else:
            x, y = self.magnitude[index], self.captures[2 * index]
        magnitude, angle = self.angle_unit(x, y)
        self.requests.append((x, y, magnitude, angle))
        if kind == "tan":
            self.captures[index] = angle
        elif kind == "z":
            self.azimuth[index] = narrow_angle(angle)
            self.magnitude[index] = magnitude
        else:
            self.elevation[index] = narrow_angle(angle)


def operand_value(registers, x):
    if x is None:
        return ZERO
    if isinstance(x, str):
        return CONSTANT_VALUE[x]
    return registers[x]


def run_in_order(ops, machine):
    """Program order over virtual values (the reference for the ROM)."""
    registers = {}
    for kind, n, sources, negate, argument in ops:
        if kind == "vec":
            machine.request(argument, operand_value(registers, sources[0]) if argument[0] != "m" else None)
        elif kind == "capture":
            registers[n] = machine.operate(kind, [], None, argument)
        else:
            registers[n] = machine.operate(kind, [operand_value(registers, x) for x in sources], negate, argument)
    return registers


# SCHEDULE
def latency_of(kind):
    return VEC_LATENCY if kind == "vec" else LATENCY


def schedule(ops, after):
    index = {op[1]: k for k, op in enumerate(ops)}
    edges = [[] for _ in ops]
    for k, (kind, n, sources, _, _) in enumerate(ops):
        for x in sources:
            if isinstance(x, int):
                p = index[x]
                edges[p].append((k, latency_of(ops[p][0])))
    for earlier, later in after:
        edges[index[earlier]].append((index[later], 1))
    height = [0] * len(ops)
    for k in reversed(range(len(ops))):
        height[k] = max((height[m] + lat for m, lat in edges[k]), default=latency_of(ops[k][0]))
    for k, op in enumerate(ops):
        if op[0] == "gram" and op[4][0] == "y":
            height[k] += 1 << 20
    waiting = [0] * len(ops)
    for k in range(len(ops)):
        for m, _ in edges[k]:
            waiting[m] += 1
    ready = [0] * len(ops)
    for k, op in enumerate(ops):
        if op[0] == "gram":
            ready[k] = gram_window(op[4][0])[0]
    heap = [(ready[k], -height[k], k) for k in range(len(ops)) if not waiting[k]]
    heapq.heapify(heap)
    issue = [None] * len(ops)
    cycle = 0
    pool = []
    placed = 0
    while placed < len(ops):
        while heap and heap[0][0] <= cycle:
            _, h, k = heapq.heappop(heap)
            heapq.heappush(pool, (h, k))
        if pool:
            _, k = heapq.heappop(pool)
            issue[k] = cycle
            placed += 1
            for m, lat in edges[k]:
                ready[m] = max(ready[m], cycle + lat)
                waiting[m] -= 1
                if not waiting[m]:
                    heapq.heappush(heap, (ready[m], -height[m], m))
        cycle += 1
    return issue


def allocate(ops, issue):
    """Physical registers by interval: written at the end of issue + LATENCY - 1, read until the last
    reader issues. A register is reused once its last read is no later than the next write."""
    last_read = {}
    for k, (kind, n, sources, _, _) in enumerate(ops):
        for x in sources:
            if isinstance(x, int):
                last_read[x] = max(last_read.get(x, -1), issue[k])
    values = sorted((issue[k] + LATENCY - 1, ops[k][1]) for k in range(len(ops)) if ops[k][0] != "vec")
    free_after = [-1] * REGISTERS
    register = {}
    for write, n in values:
        if n not in last_read:
            raise ValueError(f"value {n} is never read")
        choice = None
        for r in range(REGISTERS):
            if free_after[r] <= write:
                choice = r
                break
        if choice is None:
            raise ValueError(f"out of registers at cycle {write}")
        register[n] = choice
        free_after[choice] = last_read[n]
    return register


# MICRO-INSTRUCTIONS
OPCODES = {"dot": 1, "csign": 2, "rseed": 3, "qseed": 4, "iszero": 5, "gram": 6, "capture": 6, "vec": 7}
VEC_KINDS = {"tan": 0, "z": 1, "m": 2}
CAPTURE_BASE = 52


def operand_code(register, x):
    if x is None:
        return REGISTERS
    if isinstance(x, str):
        return REGISTERS + 1 + [name for name, _ in CONSTANTS].index(x)
    return register[x]


@functools.lru_cache(maxsize=None)
def assemble():
    """-> list of micro-instructions by cycle: None or (opcode, dst, a, b, c, d, n1, n2)."""
    b = build_program()
    ops = eliminate(b)
    issue = schedule(ops, b.after)
    for k, op in enumerate(ops):
        if op[0] == "gram":
            first, last = gram_window(op[4][0])
            if issue[k] < first or (last is not None and issue[k] > last):
                raise ValueError(f"Gram import {op[4]} at cycle {issue[k]} outside its window")
    register = allocate(ops, issue)
    rom = [None] * (max(issue) + 1)
    for k, (kind, n, sources, negate, argument) in enumerate(ops):
        code = OPCODES[kind]
        if kind == "gram":
            axis, product = argument
            fields = (code, register[n], (0 if axis == "y" else 26) + product, 0, 0, 0, 0, 0)
        elif kind == "capture":
            fields = (code, register[n], CAPTURE_BASE + argument, 0, 0, 0, 0, 0)
        elif kind == "vec":
            kind_code = VEC_KINDS[argument[0]]
            source = operand_code(register, sources[0]) if argument[0] != "m" else REGISTERS
            fields = (code, 0, source, kind_code, argument[1], 0, 0, 0)
        else:
            operands = [operand_code(register, x) for x in (list(sources) + [None] * 4)[:4]]
            fields = (code, register[n], *operands, int(negate[0]), int(negate[1]))
        rom[issue[k]] = fields
    return tuple(rom)


def constant_by_code(code):
    if code == REGISTERS:
        return ZERO
    return CONSTANTS[code - REGISTERS - 1][1]


def run_rom(machine, rom=None):
    """Cycle-by-cycle run of the micro-instructions, as the RTL does. -> cycle of the last angle."""
    rom = assemble() if rom is None else rom
    registers = [ZERO] * REGISTERS
    writes = {}
    requests = {}
    kinds = {v: k for k, v in OPCODES.items() if k != "capture"}
    last = 0
    for cycle in range(len(rom) + LATENCY + VEC_LATENCY):
        word = rom[cycle] if cycle < len(rom) else None
        if word is not None:
            code, destination, a, b, c, d, n1, n2 = word

            def read(x):
                return constant_by_code(x) if x >= REGISTERS else registers[x]

            if code == 7:
                kind = {0: "tan", 1: "z", 2: "m"}[b]
                requests.setdefault(cycle + VEC_LATENCY - 1, []).append(((kind, c), read(a) if kind != "m" else None))
                last = max(last, cycle + VEC_LATENCY - 1)
            elif code == 6:
                if a >= CAPTURE_BASE:
                    result = normalize(machine.captures[a - CAPTURE_BASE], 0)
                else:
                    result = machine.operate("gram", [], None, ("y" if a < 26 else "x", a % 26))
                writes.setdefault(cycle + LATENCY - 1, []).append((destination, result))
            else:
                values = [read(x) for x in (a, b, c, d)]
                if code == 2:
                    values = values[:3]
                elif code in (3, 4, 5):
                    values = values[:1]
                result = machine.operate(kinds[code], values, (bool(n1), bool(n2)), None)
                writes.setdefault(cycle + LATENCY - 1, []).append((destination, result))
        for argument, operand in requests.pop(cycle, []):
            machine.request(argument, operand)
        for destination, result in writes.pop(cycle, []):
            registers[destination] = result
    return last


# SELECTION ROWS
# Each u and w of a row is term x + term y; a term is None or (element, negate, times sqrt 2).
def _rows():
    rows = []
    for c in range(6):
        rows.append((((c, 0, 0), (6 + c, 0, 1)), ((12 + c, 1, 0), None)))
        rows.append((((12 + c, 0, 0), None), ((c, 0, 0), (6 + c, 1, 1))))
    for r in range(3):
        f = [6 * r + j for j in range(6)]
        rows.append((((f[0], 0, 0), (f[1], 0, 0)), ((f[4], 0, 0), (f[3], 1, 0))))
        rows.append((((f[1], 0, 0), (f[2], 0, 0)), ((f[5], 0, 0), (f[4], 1, 0))))
        rows.append(((None, (f[2], 0, 1)), (None, (f[5], 1, 1))))
        rows.append((((f[3], 0, 0), (f[4], 0, 0)), ((f[0], 0, 0), (f[1], 1, 0))))
        rows.append((((f[4], 0, 0), (f[5], 0, 0)), ((f[1], 0, 0), (f[2], 1, 0))))
    return rows


ROW_TERMS = _rows()
SQRT2 = 23170


def term_value(e, term):
    if term is None:
        return 0
    element, negate, scaled = term
    x = rhu(e[element] * SQRT2, 14) if scaled else e[element]
    return -x if negate else x


def selection_values(e, row):
    (ux, uy), (wx, wy) = ROW_TERMS[row]
    return term_value(e, ux) + term_value(e, uy), term_value(e, wx) + term_value(e, wy)


def gram_sums(columns):
    """Exact sums of both axes; columns[slot] is an eigenvector (18 integers) or None for a dummy."""
    sums = {"y": [0] * 26, "x": [0] * 26}
    for row in range(27):
        axis = "y" if row < 12 else "x"
        values = [selection_values(e, row) if e is not None else (0, 0) for e in columns]
        for p, (kind, i, j) in enumerate(PRODUCTS):
            sums[axis][p] += values[i][0] * (values[j][0] if kind == "g" else values[j][1])
    return sums
