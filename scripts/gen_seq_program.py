#!/usr/bin/env python3
"""Write the sequencer's micro-instruction ROM, seed tables, selection-row tables and constants as
a SystemVerilog package. The program and its arithmetic come from model/aoa_subspace.py, and this
script schedules it for the RTL's Gram lanes and register banks and checks that the ROM, run cycle
by cycle, makes the same angle requests as the model's own run."""

import argparse
import heapq
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
import aoa_model as model  # noqa: E402
import aoa_subspace as sub  # noqa: E402

# UNIT TIMING (cycles after the cycle of done)
LATENCY = 6                      # issue to the issue of a reader, 7 in the model's own run
VEC_LATENCY = sub.VEC_LATENCY
READ_START = sub.READ_START      # first eigenvector read, after the sort has settled
V_LATENCY = 3                    # read to data at the V port
LANES = 2
LANE_PRODUCTS = 13               # products a lane takes per selection row, one a cycle
AXIS_HOLD = LANE_PRODUCTS        # pause between the axes, one more turn of the rings
READ_TO_PRODUCT = 17             # first read of a row to its first product
LANE_STAGES = 2                  # product issue to the ring's tail: operands, product
IMPORT_READ = 3                  # issue of an import to the cycle in which it reads a ring head

# A row reads, for every slot, the three row pairs of V that hold its elements: the 3-point axis
# rows of c in pairs c // 2, 3 + c // 2 and 6 + c // 2, the 6-point rows of r in 3 r to 3 r + 2.
ROWS = 27
Y_ROWS = 12
ROW_PAIRS = [[c // 2, 3 + c // 2, 6 + c // 2] for c in range(6) for _ in range(2)] + \
            [[3 * r, 3 * r + 1, 3 * r + 2] for r in range(3) for _ in range(5)]
READS_PER_ROW = 3 * 4

assert LANES * LANE_PRODUCTS >= len(sub.PRODUCTS)
assert READS_PER_ROW < LANE_PRODUCTS


def row_reads():
    """First read of each selection row: one row every LANE_PRODUCTS cycles, and one turn of the
    rings more between the axes."""
    return [READ_START + LANE_PRODUCTS * r + (AXIS_HOLD if r >= Y_ROWS else 0) for r in range(ROWS)]


READS = row_reads()
PRODUCT_START = [r + READ_TO_PRODUCT for r in READS]
LAST_READ = READS[-1] + READS_PER_ROW - 1


def import_cycles(axis):
    """Issue cycle of the import of each Gram sum. The rings turn every cycle, and the product in
    phase j of a row is added at the tail in cycle PRODUCT_START + j + LANE_STAGES, so it is at the head
    LANE_PRODUCTS cycles later and then once a turn. Lane 0 is read in the first turn after the
    axis's last row, lane 1 in the second. The 3-point axis's lane 1 sums are read in the cycle
    in which the 6-point axis's first row replaces them."""
    last = PRODUCT_START[Y_ROWS - 1 if axis == "y" else ROWS - 1]
    cycles = []
    for p in range(len(sub.PRODUCTS)):
        lane, j = divmod(p, LANE_PRODUCTS)
        cycles.append(last + j + LANE_STAGES + LANE_PRODUCTS * (lane + 1) - IMPORT_READ)
    return cycles


IMPORTS = {axis: import_cycles(axis) for axis in ("y", "x")}
assert max(IMPORTS["y"]) + IMPORT_READ <= PRODUCT_START[Y_ROWS] + LANE_STAGES + LANE_PRODUCTS - 1
assert (PRODUCT_START[Y_ROWS] - PRODUCT_START[0]) % LANE_PRODUCTS == 0


# SCHEDULE
def latency_of(kind):
    return VEC_LATENCY if kind == "vec" else LATENCY


FREE_BONUS = 30     # priority, in cycles of height, of each operand that an operation reads last
HEIGHT_SLACK = 60   # how far below the longest path to the end an operation may still be chosen


def schedule(ops, after):
    """One issue a cycle. The Gram imports are fixed by the turns of the rings. In every other
    cycle the choice falls among the ready operations within HEIGHT_SLACK of the longest path to
    the end, on the one whose height plus FREE_BONUS for each value it reads last is largest, so
    registers are freed early at a small cost in length."""
    index = {op[1]: k for k, op in enumerate(ops)}
    edges = [[] for _ in ops]
    sources = [sorted({index[x] for x in op[2] if isinstance(x, int)}) for op in ops]
    readers = [0] * len(ops)
    for k in range(len(ops)):
        for p in sources[k]:
            edges[p].append((k, latency_of(ops[p][0])))
            readers[p] += 1
    for earlier, later in after:
        edges[index[earlier]].append((index[later], 1))
    height = [0] * len(ops)
    for k in reversed(range(len(ops))):
        height[k] = max((height[m] + lat for m, lat in edges[k]), default=latency_of(ops[k][0]))
    pinned = {}
    for k, op in enumerate(ops):
        if op[0] == "gram":
            axis, product = op[4]
            pinned[IMPORTS[axis][product]] = k
    waiting = [0] * len(ops)
    for k in range(len(ops)):
        for m, _ in edges[k]:
            waiting[m] += 1
    ready = [0] * len(ops)
    coming = [(0, k) for k in range(len(ops)) if not waiting[k] and k not in pinned.values()]
    heapq.heapify(coming)
    pool = set()
    issue = [None] * len(ops)
    cycle = 0
    placed = 0

    def priority(k):
        last_reads = sum(1 for p in sources[k] if readers[p] == 1)
        return height[k] + FREE_BONUS * last_reads, -k

    while placed < len(ops):
        while coming and coming[0][0] <= cycle:
            pool.add(heapq.heappop(coming)[1])
        k = pinned.get(cycle)
        if k is None and pool:
            tallest = max(height[m] for m in pool)
            k = max((m for m in pool if height[m] >= tallest - HEIGHT_SLACK), key=priority)
            pool.remove(k)
        if k is not None:
            issue[k] = cycle
            placed += 1
            for p in sources[k]:
                readers[p] -= 1
            for m, lat in edges[k]:
                ready[m] = max(ready[m], cycle + lat)
                waiting[m] -= 1
                if not waiting[m]:
                    heapq.heappush(coming, (ready[m], m))
        cycle += 1
    return issue


# REGISTER BANKS
# The registers form two banks, L and R, of two read ports each (L0, L1, R0, R1). A pattern routes
# the ports to the operands a, b, c and d, so an operation can read at most two values of each
# bank, in any product order and any order within a product. A port code below BANK_LIMIT
# reads a register of its bank, ZERO_CODE reads zero and the codes above it the constants.
PATTERNS = (("L0", "R0", "L1", "R1"), ("L0", "L1", "R0", "R1"), ("R0", "R1", "L0", "L1"), ("R0", "L0", "R1", "L1"))
BANK_LIMIT = 56
ZERO_CODE = BANK_LIMIT
CONSTANT_NAMES = [name for name, _ in sub.CONSTANTS]
SEARCH_SEED = 3
SEARCH_STEPS = 20000


def register_operands(op):
    """The positions of an operation that read a value: (value, constant name or None) by position,
    and which of the four positions must be given."""
    kind, _, sources, _, argument = op
    if kind == "dot":
        second = sources[2] is not None
        return list(sources), [True, True, True, second]
    if kind == "csign":
        return list(sources) + [None], [True, True, True, False]
    if kind in ("rseed", "qseed", "iszero") or (kind == "vec" and argument[0] != "m"):
        return [sources[0], None, None, None], [True, False, False, False]
    return [None] * 4, [False] * 4


def variants(op):
    """Operand orders that compute the same: (operands, needed, n1, n2)."""
    kind, _, _, negate, _ = op
    operands, needed = register_operands(op)
    n1, n2 = negate if kind == "dot" else (False, False)
    if kind == "csign":
        a, b, c, _ = operands
        return [([a, b, c, None], needed, n1, n2), ([b, a, c, None], needed, n1, n2)]
    if kind != "dot":
        return [(operands, needed, n1, n2)]
    a, b, c, d = operands
    result = []
    for first in ((a, b), (b, a)):
        for second in ((c, d), (d, c)):
            result.append((list(first + second), needed, n1, n2))
            if needed[3]:
                result.append((list(second + first), needed, n2, n1))
    return result


def placements(op, banks_of):
    """Every (pattern, {port: operand}, n1, n2) in which each value sits on a port of a bank that
    holds it. banks_of(value) is a string of banks."""
    for operands, needed, n1, n2 in variants(op):
        for number, pattern in enumerate(PATTERNS):
            ports = {}
            fits = True
            for position, x in enumerate(operands):
                if not needed[position]:
                    continue
                port = pattern[position]
                want = ("value", x) if isinstance(x, int) else ("zero", None) if x is None else ("constant", x)
                if want[0] == "value" and port[0] not in banks_of(x):
                    fits = False
                    break
                if ports.setdefault(port, want) != want:
                    fits = False
                    break
            if fits:
                yield number, ports, n1, n2


def place(op, banks_of):
    return next(placements(op, banks_of), None)


def assign_banks(ops, issue, span):
    """Bank of every value: greedy in the order of the writes, then a seeded local search on the
    operations that cannot be placed, then a copy in both banks for a value of each operation
    that still cannot."""
    values = [op[1] for op in ops if op[0] != "vec"]
    reads = [sorted({x for x in register_operands(op)[0] if isinstance(x, int)}) for op in ops]
    readers = {v: [] for v in values}
    for k, regs in enumerate(reads):
        for x in regs:
            readers[x].append(k)
    allowed = {}
    for k, regs in enumerate(reads):
        combos = set()
        for combo in range(1 << len(regs)):
            banks = {x: "LR"[combo >> i & 1] for i, x in enumerate(regs)}
            if place(ops[k], banks.get) is not None:
                combos.add(tuple(banks[x] for x in regs))
        allowed[k] = combos
    bank = {}

    def broken(k):
        regs = reads[k]
        return all(x in bank for x in regs) and tuple(bank[x] for x in regs) not in allowed[k]

    horizon = max(end for _, end in span.values()) + 1
    live = {"L": [0] * horizon, "R": [0] * horizon}
    for v in sorted(values, key=lambda v: span[v]):
        start, end = span[v]
        choices = []
        for side in "LR":
            bank[v] = side
            choices.append((sum(broken(k) for k in readers[v]), max(live[side][start:end], default=0), side))
        side = min(choices)[2]
        bank[v] = side
        for t in range(start, end):
            live[side][t] += 1

    rng = random.Random(SEARCH_SEED)
    unplaced = {k for k in allowed if broken(k)}
    for _ in range(SEARCH_STEPS):
        if not unplaced:
            break
        k = rng.choice(sorted(unplaced))
        if rng.random() < 0.2:
            x = rng.choice(reads[k])
        else:
            moves = []
            for x in reads[k]:
                before = sum(broken(j) for j in readers[x])
                bank[x] = "R" if bank[x] == "L" else "L"
                after = sum(broken(j) for j in readers[x])
                bank[x] = "R" if bank[x] == "L" else "L"
                moves.append((after - before, rng.random(), x))
            x = min(moves)[2]
        bank[x] = "R" if bank[x] == "L" else "L"
        for j in readers[x]:
            if broken(j):
                unplaced.add(j)
            else:
                unplaced.discard(j)

    banks = {v: bank[v] for v in values}
    for k in sorted(allowed):
        while place(ops[k], banks.get) is None:
            single = [v for v in reads[k] if len(banks[v]) == 1]
            x = min(single, key=lambda v: (span[v][1] - span[v][0], v))
            banks[x] = "LR"
    return banks


def allocate(ops, issue):
    """Registers by interval in each bank: a value is written at the end of issue + LATENCY - 1 and
    held until its last reader issues. A register is reused once its last read is no later than
    the next write. A value in both banks takes the same index in each."""
    last_read = {}
    for k, op in enumerate(ops):
        for x in op[2]:
            if isinstance(x, int):
                last_read[x] = max(last_read.get(x, -1), issue[k])
    span = {}
    for k, op in enumerate(ops):
        if op[0] != "vec":
            if op[1] not in last_read:
                raise ValueError(f"value {op[1]} is never read")
            span[op[1]] = (issue[k] + LATENCY - 1, last_read[op[1]])
    banks = assign_banks(ops, issue, span)
    free_after = {"L": [], "R": []}
    register = {}
    for v in sorted(span, key=lambda v: span[v]):
        write, last = span[v]
        index = 0
        while not all(index >= len(free_after[side]) or free_after[side][index] <= write for side in banks[v]):
            index += 1
        for side in banks[v]:
            free = free_after[side]
            free.extend([-1] * (index + 1 - len(free)))
            free[index] = last
        register[v] = index
    return banks, register, len(free_after["L"]), len(free_after["R"])


# MICRO-INSTRUCTIONS
# A word: op, dst (index), wl and wr (banks written), pattern, the port codes l0, l1, r0 and r1,
# n1 and n2. An import takes its source in l0, an angle request its kind and index in r1.
OPCODES = sub.OPCODES
VEC_KINDS = sub.VEC_KINDS
CAPTURE_BASE = sub.CAPTURE_BASE
FIELDS = (("op", 3), ("dst", 6), ("wl", 1), ("wr", 1), ("pattern", 2), ("l0", 6), ("l1", 6), ("r0", 6),
          ("r1", 6), ("n1", 1), ("n2", 1))
WORD_BITS = sum(width for _, width in FIELDS)


class Program:
    def __init__(self):
        b = sub.build_program()
        ops = sub.eliminate(b)
        issue = schedule(ops, b.after)
        for k, op in enumerate(ops):
            if op[0] == "gram" and issue[k] != IMPORTS[op[4][0]][op[4][1]]:
                raise ValueError(f"Gram import {op[4]} at cycle {issue[k]}, not in its turn")
        banks, register, self.left, self.right = allocate(ops, issue)
        if max(self.left, self.right) > BANK_LIMIT:
            raise ValueError(f"banks of {self.left} and {self.right} registers exceed {BANK_LIMIT}")
        self.copies = sum(1 for side in banks.values() if len(side) == 2)
        self.operations = len(ops)
        self.rom = [None] * (max(issue) + 1)
        previous = {}
        for k in sorted(range(len(ops)), key=lambda k: issue[k]):
            word = self.encode(ops[k], banks, register, previous)
            if self.rom[issue[k]] is not None:
                raise ValueError(f"two operations at cycle {issue[k]}")
            self.rom[issue[k]] = word
            previous.update(word)
        if self.rom[0] is not None:
            raise ValueError("the program must leave the cycle of done empty")

    @staticmethod
    def encode(op, banks, register, previous):
        """One word. Of the placements on the ports, the one that repeats most fields of the word
        before is taken, which keeps the ROM small."""
        kind, n, _, _, argument = op
        word = {"op": OPCODES[kind]}
        if kind != "vec":
            word.update(dst=register[n], wl=int("L" in banks[n]), wr=int("R" in banks[n]))
        if kind == "gram":
            axis, product = argument
            word["l0"] = (0 if axis == "y" else 26) + product
            return word
        if kind == "capture":
            word["l0"] = CAPTURE_BASE + argument
            return word
        best = None
        for pattern, ports, n1, n2 in placements(op, banks.get):
            fields = {}
            if ports:
                fields["pattern"] = pattern
            for port, (what, x) in ports.items():
                fields[port.lower()] = register[x] if what == "value" else ZERO_CODE if what == "zero" else \
                    ZERO_CODE + 1 + CONSTANT_NAMES.index(x)
            if kind == "dot":
                fields["n1"] = int(n1)
                if register_operands(op)[1][3]:
                    fields["n2"] = int(n2)
            repeats = sum(1 for name, value in fields.items() if previous.get(name) == value)
            if best is None or repeats > best[0]:
                best = (repeats, fields)
        if best is None:
            raise ValueError(f"operation {n} has no place on the ports")
        word.update(best[1])
        if kind == "vec":
            word["r1"] = VEC_KINDS[argument[0]] << 3 | argument[1]
        return word

    @staticmethod
    def constant(code):
        if ZERO_CODE < code <= ZERO_CODE + len(CONSTANT_NAMES):
            return sub.CONSTANTS[code - ZERO_CODE - 1][1]
        return sub.ZERO

    def run(self, machine):
        """Cycle-by-cycle run of the ROM words, as the RTL does it."""
        banks = {"L": [sub.ZERO] * self.left, "R": [sub.ZERO] * self.right}
        writes = {}
        requests = {}
        kinds = {v: k for k, v in OPCODES.items() if k != "capture"}
        vec_kinds = {v: k for k, v in VEC_KINDS.items()}
        words = filled_words(self)
        for cycle in range(len(words) + LATENCY + VEC_LATENCY):
            word = words[cycle] if cycle < len(words) else None
            if word is not None and word["op"] != 0:
                def port(name):
                    code = word[name.lower()]
                    registers = banks[name[0]]
                    return registers[code] if code < len(registers) else self.constant(code)

                a, b, c, d = (port(name) for name in PATTERNS[word["pattern"]])
                code = word["op"]
                result = None
                if code == OPCODES["vec"]:
                    kind = vec_kinds[word["r1"] >> 3]
                    argument = (kind, word["r1"] & 7)
                    requests.setdefault(cycle + VEC_LATENCY - 1, []).append((argument, a if kind != "m" else None))
                elif code == OPCODES["gram"]:
                    source = word["l0"]
                    if source >= CAPTURE_BASE:
                        result = sub.normalize(machine.captures[source - CAPTURE_BASE], 0)
                    else:
                        result = machine.operate("gram", [], None, ("y" if source < 26 else "x", source % 26))
                else:
                    values = [a, b, c, d]
                    if code == OPCODES["csign"]:
                        values = values[:3]
                    elif code in (OPCODES["rseed"], OPCODES["qseed"], OPCODES["iszero"]):
                        values = values[:1]
                    result = machine.operate(kinds[code], values, (bool(word["n1"]), bool(word["n2"])), None)
                if result is not None:
                    writes.setdefault(cycle + LATENCY - 1, []).append((word["dst"], word["wl"], word["wr"], result))
            for argument, operand in requests.pop(cycle, []):
                machine.request(argument, operand)
            for destination, left, right, result in writes.pop(cycle, []):
                if left:
                    banks["L"][destination] = result
                if right:
                    banks["R"][destination] = result


def request_order(rom):
    """(kind, index) of every angle request in the order of issue, from the model's ROM (tuples) or
    from this one (words)."""
    order = []
    for w in rom:
        if isinstance(w, tuple) and w[0] == OPCODES["vec"]:
            order.append((w[3], w[4]))
        elif isinstance(w, dict) and w["op"] == OPCODES["vec"]:
            order.append((w["r1"] >> 3, w["r1"] & 7))
    return order


def check(program, cases):
    """The ROM must make the model's angle requests, bit for bit, on random eigenvectors. The
    requests may come in another order than in the model's own run."""
    model_order = request_order(sub.assemble())
    order = request_order(program.rom)
    rng = random.Random(1)
    for case in range(cases):
        npaths = 1 + case % 4
        bound = 1 << rng.choice((4, 12, 22, 23))
        columns = [None] * (4 - npaths) + [[rng.randrange(-bound, bound) for _ in range(18)] for _ in range(npaths)]
        sums = sub.gram_sums(columns)
        reference = sub.Machine(sums, npaths, model.angle_unit)
        sub.run_rom(reference)
        machine = sub.Machine(sums, npaths, model.angle_unit)
        program.run(machine)
        if dict(zip(order, machine.requests)) != dict(zip(model_order, reference.requests)):
            sys.exit(f"case {case}: the ROM's angle requests differ from the model's")


# PACKAGE
def float_bits(f):
    m, e = f
    return (e & 0x3FF) << 25 | (m & 0x1FFFFFF)


def filled_words(program):
    """ROM words in which every field that the operation does not read repeats the word before,
    which leaves the ROM's bit functions long runs of equal values."""
    words = []
    previous = {name: 0 for name, _ in FIELDS}
    for word in program.rom:
        filled = dict(previous)
        filled.update(word if word is not None else {"op": 0})
        words.append(filled)
        previous = filled
    return words


def word_bits(word):
    bits = 0
    for name, width in FIELDS:
        bits = bits << width | word[name]
    return bits


def table_function(name, width, values):
    lines = [f"  function automatic logic [{width - 1}:0] {name}(input logic [5:0] index);",
             "    unique case (index)"]
    for i, v in enumerate(values):
        lines.append(f"      6'd{i}: return {width}'d{v};")
    lines += ["      default: return '0;", "    endcase", "  endfunction", ""]
    return lines


COEFFICIENTS = {None: 0, (0, 0): 1, (1, 0): 2, (0, 1): 3, (1, 1): 4}  # zero, x, -x, w2(x), -w2(x)


def row_coefficients():
    """For every row and word read: the coefficients of the word's low and high element in u and
    in w, {u_lo, u_hi, w_lo, w_hi}, three bits each."""
    table = []
    for r, pairs in enumerate(ROW_PAIRS):
        (ux, uy), (wx, wy) = sub.ROW_TERMS[r]
        used = set()
        words = []
        for pair in pairs:
            codes = []
            for terms in ((ux, uy), (wx, wy)):
                for element in (2 * pair, 2 * pair + 1):
                    hits = [t for t in terms if t is not None and t[0] == element]
                    assert len(hits) <= 1
                    used.update(id(t) for t in hits)
                    codes.append(COEFFICIENTS[hits[0][1:] if hits else None])
            words.append(codes)
        terms = sum(t is not None for t in (ux, uy, wx, wy))
        assert len(used) == terms, f"row {r} reads an element twice or not at all"
        table.append(words)
    return table


def package(program):
    rom = program.rom
    lines = [
        "// Generated by scripts/gen_seq_program.py from model/aoa_subspace.py; do not edit.",
        "package aoa_seq_program_pkg;",
        "",
        f"  localparam int LEFT           = {program.left};",
        f"  localparam int RIGHT          = {program.right};",
        f"  localparam int ZERO_CODE      = {ZERO_CODE};",
        f"  localparam int LATENCY        = {LATENCY};",
        f"  localparam int VEC_LATENCY    = {VEC_LATENCY};",
        f"  localparam int READ_START     = {READ_START};",
        f"  localparam int V_LATENCY      = {V_LATENCY};",
        f"  localparam int LAST_READ      = {LAST_READ};",
        f"  localparam int IMPORT_READ    = {IMPORT_READ};",
        f"  localparam int LANES          = {LANES};",
        f"  localparam int LANE_PRODUCTS  = {LANE_PRODUCTS};",
        f"  localparam int READS_PER_ROW  = {READS_PER_ROW};",
        f"  localparam int AXIS_HOLD      = {AXIS_HOLD};",
        f"  localparam int READ_TO_PRODUCT = {READ_TO_PRODUCT};",
        f"  localparam int PROGRAM_CYCLES = {len(rom)};",
        f"  localparam int CAPTURE_BASE   = {CAPTURE_BASE};",
        "",
        "  typedef enum logic [2:0] {",
        "    OP_NOP     = 3'd0,",
        "    OP_DOT     = 3'd1,",
        "    OP_CSIGN   = 3'd2,",
        "    OP_RSEED   = 3'd3,",
        "    OP_QSEED   = 3'd4,",
        "    OP_ISZERO  = 3'd5,",
        "    OP_IMPORT  = 3'd6,",
        "    OP_VEC     = 3'd7",
        "  } opcode_t;",
        "",
        "  typedef struct packed {",
        "    opcode_t    op;",
        "    logic [5:0] dst;",
        "    logic       wl;       // write bank L",
        "    logic       wr;       // write bank R",
        "    logic [1:0] pattern;  // ports to operands",
        "    logic [5:0] l0;",
        "    logic [5:0] l1;",
        "    logic [5:0] r0;",
        "    logic [5:0] r1;",
        "    logic       n1;",
        "    logic       n2;",
        "  } word_t;",
        "",
        "  // port codes from ZERO_CODE up: zero, then the constants",
        "  function automatic logic [34:0] constant_value(input logic [5:0] code);",
        "    unique case (code)",
    ]
    for k, (name, f) in enumerate(sub.CONSTANTS):
        lines.append(f"      6'd{ZERO_CODE + 1 + k}: return 35'h{float_bits(f):09x};  // {name}")
    lines += ["      default: return 35'h0;", "    endcase", "  endfunction", ""]
    lines += table_function("rsqrt_even_base", 24, sub.RSQRT_EVEN[0])
    lines += table_function("rsqrt_even_slope", 18, sub.RSQRT_EVEN[1])
    lines += table_function("rsqrt_odd_base", 24, sub.RSQRT_ODD[0])
    lines += table_function("rsqrt_odd_slope", 18, sub.RSQRT_ODD[1])
    lines += table_function("recip_base", 24, sub.RECIPROCAL[0])
    lines += table_function("recip_slope", 18, sub.RECIPROCAL[1])
    lines += ["  // row pair of V that a selection row reads as its word w (0 to 2) of every slot",
              "  function automatic logic [3:0] gram_pair(input logic [4:0] row, input logic [1:0] word);",
              "    unique case ({row, word})"]
    for r, pairs in enumerate(ROW_PAIRS):
        for w, pair in enumerate(pairs):
            lines.append(f"      7'b{r:05b}_{w:02b}: return 4'd{pair};")
    lines += ["      default: return '0;", "    endcase", "  endfunction", "",
              "  // share of the word's low and high element in u and w: 0 none, 1 x, 2 -x, 3 w2(x), 4 -w2(x)",
              "  typedef struct packed {",
              "    logic [2:0] u_low;",
              "    logic [2:0] u_high;",
              "    logic [2:0] w_low;",
              "    logic [2:0] w_high;",
              "  } share_t;",
              "",
              "  function automatic share_t gram_share(input logic [4:0] row, input logic [1:0] word);",
              "    unique case ({row, word})"]
    for r, words in enumerate(row_coefficients()):
        for w, codes in enumerate(words):
            shares = ", ".join(f"3'd{c}" for c in codes)
            lines.append(f"      7'b{r:05b}_{w:02b}: return {{{shares}}};")
    lines += ["      default: return '0;", "    endcase", "  endfunction", "",
              "  // kind and index of the n-th angle request",
              "  function automatic logic [4:0] answer_tag(input logic [3:0] count);",
              "    unique case (count)"]
    for n, (kind, index) in enumerate(request_order(rom)):
        lines.append(f"      4'd{n}: return 5'b{kind:02b}_{index:03b};")
    lines += ["      default: return '0;", "    endcase", "  endfunction", "",
              "  // operands of Gram product p: u of slot i times u (G) or w (H) of slot j",
              "  function automatic logic [4:0] gram_operands(input logic [4:0] product);",
              "    unique case (product)"]
    for p, (kind, i, j) in enumerate(sub.PRODUCTS):
        lines.append(f"      5'd{p}: return 5'b{int(kind == 'h')}{i:02b}{j:02b};")
    lines += ["      default: return '0;", "    endcase", "  endfunction", ""]
    words = [word_bits(w) for w in filled_words(program)]
    lines += ["  // micro-instruction by cycle after done",
              f"  localparam logic [{WORD_BITS - 1}:0] PROGRAM [PROGRAM_CYCLES] = '{{"]
    for k in range(0, len(words), 6):
        chunk = ", ".join(f"{WORD_BITS}'h{w:010x}" for w in words[k:k + 6])
        lines.append(f"    {chunk}{',' if k + 6 < len(words) else ''}")
    lines += ["  };", "", "endpackage", ""]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("output", nargs="?", default=os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl",
                                                                  "aoa_seq_program_pkg.sv"))
    parser.add_argument("--check", type=int, default=24, metavar="CASES",
                        help="random cases run on the ROM against the model (default 24)")
    parser.add_argument("--summary", action="store_true", help="print the schedule's figures")
    options = parser.parse_args()
    program = Program()
    check(program, options.check)
    if options.summary:
        print(f"operations {program.operations}, program cycles {len(program.rom)}, registers {program.left} in L "
              f"and {program.right} in R, {program.copies} values in both")
        print(f"row reads {READS[0]} to {READS[-1]}, last read {LAST_READ}, imports y {min(IMPORTS['y'])} to "
              f"{max(IMPORTS['y'])}, x {min(IMPORTS['x'])} to {max(IMPORTS['x'])}")
    with open(options.output, "w") as handle:
        handle.write(package(program))


if __name__ == "__main__":
    main()
