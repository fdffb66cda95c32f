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


def allocate(ops, issue):
    """Registers by interval: a value is written at the end of issue + LATENCY - 1 and held until its
    last reader issues; a register is reused once its last read is no later than the next write.
    Taking the lowest free register in order of the writes uses as many registers as are live at
    the peak."""
    last_read = {}
    for k, (kind, n, sources, _, _) in enumerate(ops):
        for x in sources:
            if isinstance(x, int):
                last_read[x] = max(last_read.get(x, -1), issue[k])
    values = sorted((issue[k] + LATENCY - 1, ops[k][1]) for k in range(len(ops)) if ops[k][0] != "vec")
    free_after = []
    register = {}
    for write, n in values:
        if n not in last_read:
            raise ValueError(f"value {n} is never read")
        choice = next((r for r, free in enumerate(free_after) if free <= write), None)
        if choice is None:
            choice = len(free_after)
            free_after.append(-1)
        register[n] = choice
        free_after[choice] = last_read[n]
    return register, len(free_after)


# MICRO-INSTRUCTIONS
OPCODES = sub.OPCODES
VEC_KINDS = sub.VEC_KINDS
CAPTURE_BASE = sub.CAPTURE_BASE
CONSTANT_NAMES = [name for name, _ in sub.CONSTANTS]


class Program:
    def __init__(self):
        b = sub.build_program()
        ops = sub.eliminate(b)
        issue = schedule(ops, b.after)
        for k, op in enumerate(ops):
            if op[0] == "gram" and issue[k] != IMPORTS[op[4][0]][op[4][1]]:
                raise ValueError(f"Gram import {op[4]} at cycle {issue[k]}, not in its turn")
        register, self.registers = allocate(ops, issue)
        if self.registers + 1 + len(CONSTANT_NAMES) > 128:
            raise ValueError(f"{self.registers} registers leave no operand codes for the constants")
        self.operations = len(ops)
        self.rom = [None] * (max(issue) + 1)
        for k, (kind, n, sources, negate, argument) in enumerate(ops):
            code = OPCODES[kind]
            if kind == "gram":
                axis, product = argument
                fields = (code, register[n], (0 if axis == "y" else 26) + product, 0, 0, 0, 0, 0)
            elif kind == "capture":
                fields = (code, register[n], CAPTURE_BASE + argument, 0, 0, 0, 0, 0)
            elif kind == "vec":
                source = self.operand(register, sources[0]) if argument[0] != "m" else self.registers
                fields = (code, 0, source, VEC_KINDS[argument[0]], argument[1], 0, 0, 0)
            else:
                operands = [self.operand(register, x) for x in (list(sources) + [None] * 4)[:4]]
                fields = (code, register[n], *operands, int(negate[0]), int(negate[1]))
            if self.rom[issue[k]] is not None:
                raise ValueError(f"two operations at cycle {issue[k]}")
            self.rom[issue[k]] = fields
        if self.rom[0] is not None:
            raise ValueError("the program must leave the cycle of done empty")

    def operand(self, register, x):
        if x is None:
            return self.registers
        if isinstance(x, str):
            return self.registers + 1 + CONSTANT_NAMES.index(x)
        return register[x]

    def constant(self, code):
        if code == self.registers:
            return sub.ZERO
        return sub.CONSTANTS[code - self.registers - 1][1]

    def run(self, machine):
        """Cycle-by-cycle run of the ROM words, as the RTL does it."""
        rom = [w if w[0] != 0 else None for w in filled_words(self)]
        registers = [sub.ZERO] * self.registers
        writes = {}
        requests = {}
        kinds = {v: k for k, v in OPCODES.items() if k != "capture"}
        for cycle in range(len(rom) + LATENCY + VEC_LATENCY):
            word = rom[cycle] if cycle < len(rom) else None
            if word is not None:
                code, destination, a, b, c, d, n1, n2 = word

                def read(x):
                    return self.constant(x) if x >= self.registers else registers[x]

                if code == OPCODES["vec"]:
                    kind = {v: k for k, v in VEC_KINDS.items()}[b]
                    requests.setdefault(cycle + VEC_LATENCY - 1, []).append(((kind, c), read(a) if kind != "m" else None))
                elif code == OPCODES["gram"]:
                    if a >= CAPTURE_BASE:
                        result = sub.normalize(machine.captures[a - CAPTURE_BASE], 0)
                    else:
                        result = machine.operate("gram", [], None, ("y" if a < 26 else "x", a % 26))
                    writes.setdefault(cycle + LATENCY - 1, []).append((destination, result))
                else:
                    values = [read(x) for x in (a, b, c, d)]
                    if code == OPCODES["csign"]:
                        values = values[:3]
                    elif code in (OPCODES["rseed"], OPCODES["qseed"], OPCODES["iszero"]):
                        values = values[:1]
                    result = machine.operate(kinds[code], values, (bool(n1), bool(n2)), None)
                    writes.setdefault(cycle + LATENCY - 1, []).append((destination, result))
            for argument, operand in requests.pop(cycle, []):
                machine.request(argument, operand)
            for destination, result in writes.pop(cycle, []):
                registers[destination] = result


def request_order(rom):
    """(kind, index) of every angle request in the order of issue."""
    return [(w[3], w[4]) for w in rom if w is not None and w[0] == OPCODES["vec"]]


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


def word_bits(word):
    code, destination, a, b, c, d, n1, n2 = word
    return code << 37 | destination << 30 | a << 23 | b << 16 | c << 9 | d << 2 | n1 << 1 | n2


# Fields that an operation does not read, by opcode: dst, a, b, c, d, n1, n2. A single-product dot
# has the zero code in c, so its d and n2 are not read either.
UNREAD = {
    OPCODES["csign"]: (4, 5, 6),
    OPCODES["rseed"]: (2, 3, 4, 5, 6),
    OPCODES["qseed"]: (2, 3, 4, 5, 6),
    OPCODES["iszero"]: (2, 3, 4, 5, 6),
    OPCODES["gram"]: (2, 3, 4, 5, 6),
    OPCODES["vec"]: (0, 4, 5, 6),
}


def filled_words(program):
    """ROM words with every field that is not read copied from the word before, which leaves the
    ROM's bit functions long runs of equal values."""
    words = []
    previous = (0,) * 7
    for word in program.rom:
        if word is None:
            fields = list(previous)
            code = 0
        else:
            code, fields = word[0], list(word[1:])
            unread = set(UNREAD.get(code, ()))
            if code == OPCODES["dot"] and fields[3] == program.registers:
                unread |= {4, 6}
            if code == OPCODES["vec"] and fields[2] == VEC_KINDS["m"]:
                unread.add(1)
            for k in unread:
                fields[k] = previous[k]
        words.append((code, *fields))
        previous = tuple(fields)
    return words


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
        f"  localparam int REGISTERS      = {program.registers};",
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
        "    logic [6:0] dst;",
        "    logic [6:0] a;",
        "    logic [6:0] b;",
        "    logic [6:0] c;",
        "    logic [6:0] d;",
        "    logic       n1;",
        "    logic       n2;",
        "  } word_t;",
        "",
        "  // operand codes from REGISTERS up: zero, then the constants",
        "  function automatic logic [34:0] constant_value(input logic [6:0] code);",
        "    unique case (code)",
        f"      7'd{program.registers}: return 35'h0;",
    ]
    for k, (name, f) in enumerate(sub.CONSTANTS):
        lines.append(f"      7'd{program.registers + 1 + k}: return 35'h{float_bits(f):09x};  // {name}")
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
              f"  localparam logic [39:0] PROGRAM [PROGRAM_CYCLES] = '{{"]
    for k in range(0, len(words), 6):
        chunk = ", ".join(f"40'h{w:010x}" for w in words[k:k + 6])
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
        print(f"operations {program.operations}, program cycles {len(program.rom)}, registers {program.registers}")
        print(f"row picks {PICKS[0]} to {PICKS[-1]}, last read {LAST_READ}, imports y {min(IMPORTS['y'])} to "
              f"{max(IMPORTS['y'])}, x {min(IMPORTS['x'])} to {max(IMPORTS['x'])}")
    with open(options.output, "w") as handle:
        handle.write(package(program))


if __name__ == "__main__":
    main()
