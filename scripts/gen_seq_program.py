#!/usr/bin/env python3
"""Write the sequencer's micro-instruction ROM, seed tables, selection rows and constants as a
SystemVerilog package. The program and its arithmetic come from model/aoa_subspace.py; this script
schedules it for the RTL's two Gram lanes, gives it registers, and checks that the ROM, run cycle by
cycle, makes the same angle requests as the model's own run."""

import argparse
import heapq
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))
import aoa_model as model  # noqa: E402
import aoa_subspace as sub  # noqa: E402

# UNIT TIMING (cycles after the cycle of done)
LATENCY = sub.LATENCY
VEC_LATENCY = sub.VEC_LATENCY
READ_START = sub.READ_START      # first eigenvector read; the sort has settled the cycle before
V_LATENCY = 3                    # read to data at the V port
LANES = 2
LANE_PRODUCTS = 13               # products a lane takes per selection row, one a cycle
AXIS_HOLD = LANE_PRODUCTS        # pause between the axes, one more turn of the rings
FORM_TO_PRODUCT = 6              # row pick to its first product: four slots, terms, sums
IMPORT_READ = 4                  # issue of an import to the cycle in which it reads a ring head

# Rows that share their eigenvector words: the 3-point axis by pairs of c, the 6-point axis by r.
GROUPS = [(list(range(4 * k, 4 * k + 4)), [k, 3 + k, 6 + k]) for k in range(3)] + \
         [(list(range(12 + 5 * r, 17 + 5 * r)), [3 * r, 3 * r + 1, 3 * r + 2]) for r in range(3)]
ROWS = 27
Y_ROWS = 12
GROUP_WORDS = 3 * 4

assert LANES * LANE_PRODUCTS >= len(sub.PRODUCTS)


def first_pick():
    """The row former takes slot s in the cycle after the pick, and the words of a group arrive
    slot-major from the cycle after the group's first read; the first pick is the earliest at
    which every slot's words are in when the former reaches it. The next group is read from the
    cycle after its last row's pick, so rows follow each other without a pause."""
    latest = max(3 * s + 2 + V_LATENCY + 1 - s for s in range(4))
    assert latest <= LANE_PRODUCTS, "the next group's words would come late"
    return READ_START + latest


def row_picks():
    """Cycle in which each selection row picks, as the RTL's row counters do."""
    picks = []
    cycle = first_pick()
    for r in range(ROWS):
        picks.append(cycle)
        cycle += LANE_PRODUCTS + (AXIS_HOLD if r == Y_ROWS - 1 else 0)
    return picks


PICKS = row_picks()
PRODUCT_START = [p + FORM_TO_PRODUCT for p in PICKS]
LAST_READ = PICKS[GROUPS[-2][0][-1]] + GROUP_WORDS


def import_cycles(axis):
    """Issue cycle of the import of each Gram sum. The rings turn every cycle, and the product in
    phase j of a row is added at the tail in cycle PRODUCT_START + j + 3, so it is at the head
    LANE_PRODUCTS cycles later and then once a turn. Lane 0 is read in the first turn after the
    axis's last row, lane 1 in the second; the 3-point axis's lane 1 sums are read in the cycle
    in which the 6-point axis's first row replaces them."""
    last = PRODUCT_START[Y_ROWS - 1 if axis == "y" else ROWS - 1]
    cycles = []
    for p in range(len(sub.PRODUCTS)):
        lane, j = divmod(p, LANE_PRODUCTS)
        cycles.append(last + j + 3 + LANE_PRODUCTS * (lane + 1) - IMPORT_READ)
    return cycles


IMPORTS = {axis: import_cycles(axis) for axis in ("y", "x")}
assert max(IMPORTS["y"]) + IMPORT_READ <= PRODUCT_START[Y_ROWS] + 3 + LANE_PRODUCTS - 1
assert (PRODUCT_START[Y_ROWS] - PRODUCT_START[0]) % LANE_PRODUCTS == 0


# SCHEDULE
def latency_of(kind):
    return VEC_LATENCY if kind == "vec" else LATENCY


FREE_BONUS = 10     # priority, in cycles of height, of each operand that an operation reads last
HEIGHT_SLACK = 40   # how far below the longest path to the end an operation may still be chosen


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
# bank; the product order and the order within a product are free. A port code below BANK_LIMIT
# reads a register of its bank, ZERO_CODE reads zero and the codes above it the constants.
PATTERNS = (("L0", "R0", "L1", "R1"), ("L0", "L1", "R0", "R1"), ("R0", "R1", "L0", "L1"), ("R0", "L0", "R1", "L1"))
PORTS = ("L0", "L1", "R0", "R1")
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


def place(op, banks_of):
    """-> (pattern, {port: operand}, n1, n2) for the first order and pattern in which every value
    sits on a port of a bank that holds it, or None. banks_of(value) is a string of banks."""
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
                return number, ports, n1, n2
    return None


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

    rng = __import__("random").Random(SEARCH_SEED)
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
    held until its last reader issues; a register is reused once its last read is no later than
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
        for k, op in enumerate(ops):
            kind, n, sources, negate, argument = op
            word = {"op": OPCODES[kind]}
            if kind != "vec":
                word.update(dst=register[n], wl=int("L" in banks[n]), wr=int("R" in banks[n]))
            if kind == "gram":
                axis, product = argument
                word["l0"] = (0 if axis == "y" else 26) + product
            elif kind == "capture":
                word["l0"] = CAPTURE_BASE + argument
            else:
                placed = place(op, banks.get)
                if placed is None:
                    raise ValueError(f"operation {n} has no place on the ports")
                pattern, ports, n1, n2 = placed
                if ports:
                    word["pattern"] = pattern
                for port, (what, x) in ports.items():
                    code = register[x] if what == "value" else ZERO_CODE if what == "zero" else \
                        ZERO_CODE + 1 + CONSTANT_NAMES.index(x)
                    word[port.lower()] = code
                if kind == "dot":
                    word["n1"] = int(n1)
                    if register_operands(op)[1][3]:
                        word["n2"] = int(n2)
                if kind == "vec":
                    word["r1"] = VEC_KINDS[argument[0]] << 3 | argument[1]
            if self.rom[issue[k]] is not None:
                raise ValueError(f"two operations at cycle {issue[k]}")
            self.rom[issue[k]] = word
        if self.rom[0] is not None:
            raise ValueError("the program must leave the cycle of done empty")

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


def row_terms():
    """Selection rows with each element given by its place among the six elements of its group."""
    rows = []
    for rows_of_group, pairs in GROUPS:
        for r in rows_of_group:
            terms = []
            for t in (x for half in sub.ROW_TERMS[r] for x in half):
                if t is None:
                    terms.append(None)
                    continue
                element, negate, scaled = t
                assert not scaled or len(terms) in (1, 3), "only uy and wy terms can be scaled"
                place = 2 * pairs.index(element // 2) + (element & 1)
                terms.append((place, negate, scaled))
            rows.append(terms)
    return rows


def package(program):
    rom = program.rom
    group_ends = sum(1 << rows[-1] for rows, _ in GROUPS)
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
        f"  localparam int LAST_READ      = {LAST_READ};",
        f"  localparam int FIRST_PICK     = {PICKS[0]};",
        f"  localparam int IMPORT_READ    = {IMPORT_READ};",
        f"  localparam int LANES          = {LANES};",
        f"  localparam int LANE_PRODUCTS  = {LANE_PRODUCTS};",
        f"  localparam int AXIS_HOLD      = {AXIS_HOLD};",
        f"  localparam int FORM_TO_PRODUCT = {FORM_TO_PRODUCT};",
        f"  localparam int PROGRAM_CYCLES = {len(rom)};",
        f"  localparam int CAPTURE_BASE   = {CAPTURE_BASE};",
        "",
        "  // last selection row of each group of rows that share their eigenvector words",
        f"  localparam logic [{ROWS - 1}:0] GROUP_END = {ROWS}'h{group_ends:x};",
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
    lines += ["  typedef struct packed {",
              "    logic       zero;",
              "    logic       negate;",
              "    logic       scaled;",
              "    logic [2:0] place;",
              "  } term_t;",
              "",
              "  typedef struct packed {",
              "    term_t ux;",
              "    term_t uy;",
              "    term_t wx;",
              "    term_t wy;",
              "  } row_t;",
              "",
              "  // u = ux + uy and w = wx + wy of each selection row, 3-point axis first; an element is",
              "  // given by its place among the six of its group",
              "  function automatic row_t gram_row(input logic [4:0] row);",
              "    unique case (row)"]
    for r, terms in enumerate(row_terms()):
        fields = ["6'b100_000" if t is None else f"6'b0{t[1]}{t[2]}_{t[0]:03b}" for t in terms]
        lines.append(f"      5'd{r}: return {{{', '.join(fields)}}};")
    lines += ["      default: return '0;", "    endcase", "  endfunction", "",
              "  // row pairs of V that group g reads for every slot",
              "  function automatic logic [3:0] gram_pair(input logic [2:0] group, input logic [1:0] word);",
              "    unique case ({group, word})"]
    for g, (_, pairs) in enumerate(GROUPS):
        for w, pair in enumerate(pairs):
            lines.append(f"      5'b{g:03b}_{w:02b}: return 4'd{pair};")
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
        print(f"row picks {PICKS[0]} to {PICKS[-1]}, last read {LAST_READ}, imports y {min(IMPORTS['y'])} to "
              f"{max(IMPORTS['y'])}, x {min(IMPORTS['x'])} to {max(IMPORTS['x'])}")
    with open(options.output, "w") as handle:
        handle.write(package(program))


if __name__ == "__main__":
    main()
