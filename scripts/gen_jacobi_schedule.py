#!/usr/bin/env python3
"""Write the static round schedule of the eigensolver as a SystemVerilog table.

The schedule is proved first by a token-level simulation of a whole job, which fails on any
read of a stale word, a write that lands before the old word was read, a read and a write of one
address in a cycle, or a pivot or direction bank that is not ready when it is used.
"""

import argparse
import random

SLOTS = 9
N = 18
TOP, BOT = 0, 1
ROUNDS = 102

# Pipeline distances in cycles; they must match rtl/aoa_jacobi.sv.
READ_LEAD = 2          # read address to lane input register
LANE_OUT = 16          # lane input register to output readable
FEEDBACK = 17          # left pass issue to right pass issue (through the row registers)
ANG_SEL = 1            # angle start to select of slot 0
ANG_BANK = 33          # select of slot j to bank write of slot j
ANG_PASS2_SEL = 15     # select of slot j to its second select
LANE_STAGES = 12       # direction lookups, at issue + 0 .. issue + 11
A_BASE = 81            # A blocks follow the 81 V words

BLOCKS = [(s, u) for s in range(SLOTS) for u in range(s + 1, SLOTS)]


# GEOMETRY

def pairs(k):
    t = k % 17
    return [(t, 17)] + [((t + j) % 17, (t - j + 17) % 17) for j in range(1, SLOTS)]


def move(s, pos):
    """(slot, position) of an index in the next round"""
    if pos == TOP:
        return (1, BOT) if s == 0 else (s - 1, TOP)
    if s == 0:
        return (0, BOT)
    if s == 8:
        return (8, TOP)
    return (s + 1, BOT)


def macro_of(s, pos):
    """macro that holds the row (A) or column (V) at this slot position"""
    return pos ^ (s & 1)


def a_addr(s, u):
    return A_BASE + BLOCKS.index((s, u))


def v_addr(s, rp):
    return 9 * s + rp


def entry_dest(e1, e2):
    """where A entry (e1 row, e2 column) of a round goes in the next round"""
    (s1, p1), (s2, p2) = move(*e1), move(*e2)
    if s1 == s2:
        return ('pivot', s1)
    if s1 > s2:
        (s1, p1), (s2, p2) = (s2, p2), (s1, p1)
    return ('word', macro_of(s1, p1), a_addr(s1, s2), p2)


def rowpath(s):
    even = list(range(s + 2, SLOTS, 2))
    odd = list(range(s + 1, SLOTS, 2))
    return [(s, u) for u in even + odd[::-1]]


def check_geometry():
    for k in range(17):
        where = {}
        for s, (p, q) in enumerate(pairs(k + 1)):
            where[p] = (s, TOP)
            where[q] = (s, BOT)
        for s, (p, q) in enumerate(pairs(k)):
            assert where[p] == move(s, TOP) and where[q] == move(s, BOT)
    assert pairs(ROUNDS) == pairs(0)


# ISSUE ORDER

class Template:
    """issue order of one round on two lanes"""

    def __init__(self, rows, reverse, group_order, slot_order, first=2):
        self.rows, self.reverse = list(rows), list(reverse)
        self.group_order, self.slot_order = list(group_order), list(slot_order)
        blocks = []
        for s, r in zip(rows, reverse):
            path = rowpath(s)
            blocks += path[::-1] if r else path
        self.ops = []
        for i, b in enumerate(blocks):
            self.ops.append((first + 1 + 2 * i, 'L', b))
        vslots = ([first + 2 * i for i in range(9)] + [first + 73 + 2 * i for i in range(8)] +
                  list(range(first + 89, first + 153)))
        vops = [(s, rp) for rp in group_order for s in slot_order]
        for c, v in zip(vslots, vops):
            self.ops.append((c, 'V', v))
        self.period = 153


# WRITES

def collect(template):
    """reads, word contents with arrival times, pivot captures"""
    reads = {}
    words = {}
    captures = []
    for c, kind, item in template.ops:
        if kind == 'L':
            s, u = item
            reads[a_addr(s, u)] = c - READ_LEAD
            arrive = c + FEEDBACK + LANE_OUT
            for ps in (TOP, BOT):
                for pu in (TOP, BOT):
                    d = entry_dest((s, ps), (u, pu))
                    src = (arrive, ps, pu)
                    if d[0] == 'pivot':
                        captures.append((arrive, d[1], src))
                    else:
                        words.setdefault(d[1:3], {})[d[3]] = src
        else:
            s, rp = item
            reads[v_addr(s, rp)] = c - READ_LEAD
            arrive = c + LANE_OUT
            for pos in (TOP, BOT):
                ns, npos = move(s, pos)
                words[(macro_of(ns, npos), v_addr(ns, rp))] = {0: (arrive, 0, pos), 1: (arrive, 1, pos)}
    for s in range(SLOTS):
        d = entry_dest((s, TOP), (s, BOT))
        words.setdefault(d[1:3], {})[d[3]] = 'zero'
    return reads, words, captures


def schedule_writes(reads, words, period):
    """cycle-ordered greedy over one round with the ports taken modulo the period"""
    port = [[None] * period for _ in range(2)]
    items = []
    for (m, addr), halves in words.items():
        ents = [dict(half=h, src=s, arrive=s[0]) for h, s in halves.items() if s != 'zero']
        zeros = [h for h, s in halves.items() if s == 'zero']
        first = min(e['arrive'] for e in ents)
        items.append(dict(m=m, addr=addr, ents=ents, zeros=zeros,
                          start=max(reads[addr], first), deadline=reads[addr] + period - 2))
    starts = {}
    for w in items:
        starts.setdefault(w['start'], []).append(w)
    active = [[], []]
    writes = []
    last = max(w['deadline'] for w in items)
    for t in range(last + 1):
        for w in starts.get(t, []):
            active[w['m']].append(w)
        for m in (0, 1):
            if port[m][t % period] is not None:
                continue
            best = None
            for w in active[m]:
                rest = [e for e in w['ents'] if 'write' not in e]
                ready = [e for e in rest if e['arrive'] <= t]
                if not ready:
                    continue
                if w['deadline'] < t:
                    raise RuntimeError('write of address %d misses its deadline' % w['addr'])
                full = len(ready) == len(rest)
                urgent = w['deadline'] <= t
                waiting = sum(1 for e in ready if e['arrive'] < t)
                if not full and not urgent and waiting == 0:
                    continue
                key = (urgent, full, waiting, -w['deadline'])
                if best is None or key > best[0]:
                    best = (key, w, ready, full)
            if best is None:
                continue
            _, w, ready, full = best
            for e in ready:
                e['write'] = t
            port[m][t % period] = w['addr']
            halves = {e['half']: e['src'] for e in ready}
            if full:
                for h in w['zeros']:
                    halves[h] = 'zero'
                active[m].remove(w)
            writes.append(dict(t=t, m=m, addr=w['addr'], halves=halves))
    held = []
    for w in items:
        for e in w['ents']:
            if 'write' not in e:
                raise RuntimeError('entry for address %d never written' % w['addr'])
            if e['write'] > e['arrive']:
                held.append((e['arrive'], e['write'], e['src']))
    return writes, held


def allocate_buffer(held, period):
    """buffer register for every held entry; a register is busy from load + 1 to the write"""
    busy = []
    reg_of = {}
    for arrive, write, src in sorted(held, key=lambda h: (h[0], h[1])):
        span = set(t % period for t in range(arrive + 1, write + 1))
        for r, taken in enumerate(busy):
            if not (taken & span):
                taken |= span
                reg_of[src] = r
                break
        else:
            busy.append(span)
            reg_of[src] = len(busy) - 1
    return reg_of, len(busy)


# SCHEDULE TABLE

class Schedule:
    def __init__(self, template):
        self.template = template
        self.period = P = template.period
        self.reads, self.words, self.captures = collect(template)
        self.writes, self.held = schedule_writes(self.reads, self.words, P)
        self.reg_of, self.buffer = allocate_buffer(self.held, P)
        # angle start: every pivot must be in its register the cycle before its select
        self.ang_start = max(a - j - ANG_SEL + 1 for a, j, _ in self.captures)
        self.rows = [dict() for _ in range(P)]
        self._fill()

    def _put(self, t, field, value):
        assert t >= 0, (t, field)
        c, tag = t % self.period, t // self.period
        assert tag <= 1, (t, field)
        row = self.rows[c]
        assert field not in row, ('two uses of %s in cycle %d' % (field, c))
        row[field] = (tag, value)

    def _fill(self):
        for c, kind, item in self.template.ops:
            if kind == 'L':
                s, u = item
                self._put(c - READ_LEAD, 'rd', a_addr(s, u))
                self._put(c, 'iss', dict(src='read', slot=s, swap=s & 1, v=False, ident=0))
                self._put(c + FEEDBACK, 'iss', dict(src='rows', slot=u, swap=0, v=False, ident=0))
            else:
                s, rp = item
                p, q = pairs(0)[s]
                ident = 0
                # round-0 identity values per lane input (lane 0 x, y, lane 1 x, y)
                for bit, (row, col) in enumerate([(2 * rp, p), (2 * rp, q), (2 * rp + 1, p), (2 * rp + 1, q)]):
                    if row == col:
                        ident |= 1 << bit
                self._put(c - READ_LEAD, 'rd', v_addr(s, rp))
                self._put(c, 'iss', dict(src='read', slot=s, swap=s & 1, v=True, ident=ident))
        for w in self.writes:
            sel = {}
            for h, src in w['halves'].items():
                if src == 'zero':
                    sel[h] = ('zero', None)
                elif src[0] == w['t']:
                    sel[h] = ('lane', 2 * src[1] + src[2])
                else:
                    sel[h] = ('buf', self.reg_of[src])
            self._put(w['t'], 'wr%d' % w['m'], dict(addr=w['addr'], sel=sel))
        for arrive, write, src in self.held:
            self._put(arrive, 'buf%d' % self.reg_of[src], 2 * src[1] + src[2])
        for arrive, slot, src in self.captures:
            self._put(arrive, 'cap', dict(slot=slot, sel=2 * src[1] + src[2]))
        self._put(self.ang_start, 'ang', True)
        self.done_cycle = max(c for c, row in enumerate(self.rows)
                              for f, (tag, v) in row.items() if tag == 1 and f.startswith('wr')) + 2
        assert self.done_cycle < self.period


# TOKEN SIMULATION

class Failure(Exception):
    pass


def a_token(k, i, j):
    return ('a', min(i, j), max(i, j), k)


def expected_word(k, addr, m, h):
    """token that a word half holds at the start of round k"""
    pr = pairs(k)
    if addr >= A_BASE:
        s, u = BLOCKS[addr - A_BASE]
        return a_token(k, pr[s][macro_of(s, m)], pr[u][h])
    s, rp = divmod(addr, 9)
    return ('v', 2 * rp + h, pr[s][macro_of(s, m)], k)


def word_ok(k, addr, m, h, tok):
    want = expected_word(k, addr, m, h)
    if tok == 'zero' and want[0] == 'a' and k > 0:
        return (want[1], want[2]) in [tuple(sorted(pq)) for pq in pairs(k - 1)]
    return tok == want


def rotate(kind, slot, r, x, y):
    """tokens out of a lane, after checking that the inputs belong to this rotation"""
    p, q = pairs(r)[slot]
    if kind == 'V':
        if not (x[0] == y[0] == 'v' and x[1] == y[1] and x[2] == p and y[2] == q and x[3] == y[3] == r):
            raise Failure('V rotation of round %d slot %d got %r %r' % (r, slot, x, y))
        return ('v', x[1], p, r + 1), ('v', y[1], q, r + 1)
    if kind == 'L':
        if not (x[0] == y[0] == 'a' and x[3] == y[3] == r):
            raise Failure('left rotation of round %d slot %d got %r %r' % (r, slot, x, y))
        cx = x[2] if x[1] == p else x[1]
        cy = y[2] if y[1] == q else y[1]
        if not ({x[1], x[2]} == {p, cx} and {y[1], y[2]} == {q, cy} and cx == cy):
            raise Failure('left rotation of round %d slot %d got %r %r' % (r, slot, x, y))
        return ('h', p, cx, r), ('h', q, cx, r)
    if not (x[0] == y[0] == 'h' and x[1] == y[1] and x[2] == p and y[2] == q and x[3] == y[3] == r):
        raise Failure('right rotation of round %d slot %d got %r %r' % (r, slot, x, y))
    return a_token(r + 1, x[1], p), a_token(r + 1, y[1], q)


def simulate(sched, rounds=ROUNDS):
    """run a whole job from the table alone, with tokens in place of values"""
    P = sched.period

    def expect(cond, msg):
        if not cond:
            raise Failure(msg)

    mem = [dict(), dict()]
    for addr in list(range(A_BASE)) + list(range(A_BASE, A_BASE + len(BLOCKS))):
        for m in (0, 1):
            if addr >= A_BASE:
                mem[m][addr] = [expected_word(0, addr, m, h) for h in (0, 1)]
            else:
                mem[m][addr] = [None, None]
    pivot = [a_token(0, *pairs(0)[j]) for j in range(SLOTS)]
    bank = [[0] * SLOTS, [None] * SLOTS]
    rdata = None
    rd_q = None
    rows_q = [None, None]
    buf = [None] * sched.buffer
    wq = [None, None]
    lanes = {}
    stage_reads = {}
    angle = {}
    writes = 0
    v_ident = {}

    total = rounds * P + sched.done_cycle
    for T in range(total):
        k, c = divmod(T, P)
        row = sched.rows[c]

        def active(tag, last=rounds - 1):
            r = k - tag
            return (0 <= r <= last), r

        outs = lanes.pop(T, {})
        entries = [None] * 4
        for lane, toks in outs.items():
            entries[2 * lane], entries[2 * lane + 1] = toks

        for par, slot, r in stage_reads.pop(T, []):
            expect(bank[par][slot] == r, 'cycle %d: lane stage reads bank %d slot %d of round %s in round %d'
                   % (T, par, slot, bank[par][slot], r))

        for what, j, rn in angle.get(T, []):
            if what == 'sel':
                expect(pivot[j] == a_token(rn, *pairs(rn)[j]),
                       'cycle %d: pivot %d holds %r when round %d needs it' % (T, j, pivot[j], rn))

        read_now = None
        if 'rd' in row:
            ok, r = active(row['rd'][0])
            if ok:
                read_now = (row['rd'][1], r)

        if 'iss' in row:
            tag, iss = row['iss']
            ok, r = active(tag)
            if ok:
                if iss['src'] == 'read':
                    expect(rd_q is not None, 'cycle %d: issue with no read data' % T)
                    w0, w1 = rd_q[0]
                    if iss['swap']:
                        w0, w1 = w1, w0
                    ins = [(w0[0], w1[0]), (w0[1], w1[1])]
                    kind = 'V' if iss['v'] else 'L'
                    if iss['v'] and r == 0:
                        s, rp = divmod(rd_q[1], 9)
                        p, q = pairs(0)[s]
                        ins = [(('v', 2 * rp + l, p, 0), ('v', 2 * rp + l, q, 0)) for l in (0, 1)]
                        for l in (0, 1):
                            for x, col in ((0, p), (1, q)):
                                v_ident[(2 * rp + l, col)] = iss['ident'] >> (2 * l + x) & 1
                else:
                    ins = rows_q
                    kind = 'R'
                for lane in (0, 1):
                    toks = rotate(kind, iss['slot'], r, *ins[lane])
                    lanes.setdefault(T + LANE_OUT, {})[lane] = toks
                    expect(bank[r & 1][iss['slot']] == r, 'cycle %d: issue reads bank %d slot %d of round %s in round %d'
                           % (T, r & 1, iss['slot'], bank[r & 1][iss['slot']], r))
                    for st in range(1, LANE_STAGES):
                        stage_reads.setdefault(T + st, []).append((r & 1, iss['slot'], r))

        new_rows = [(entries[0], entries[2]), (entries[1], entries[3])]

        new_buf = list(buf)
        for n in range(sched.buffer):
            f = 'buf%d' % n
            if f in row and active(row[f][0])[0]:
                expect(entries[row[f][1]] is not None, 'cycle %d: buffer %d loads nothing' % (T, n))
                new_buf[n] = entries[row[f][1]]

        new_wq = [None, None]
        for m in (0, 1):
            f = 'wr%d' % m
            if f in row:
                ok, r = active(row[f][0])
                if ok:
                    w = row[f][1]
                    data = [None, None]
                    for h, (kind, v) in w['sel'].items():
                        data[h] = 'zero' if kind == 'zero' else entries[v] if kind == 'lane' else buf[v]
                        expect(data[h] is not None, 'cycle %d: macro %d writes nothing' % (T, m))
                    new_wq[m] = (w['addr'], data)

        if 'cap' in row:
            ok, r = active(row['cap'][0])
            if ok:
                cap = row['cap'][1]
                expect(entries[cap['sel']] is not None, 'cycle %d: capture of nothing' % T)
                pivot[cap['slot']] = entries[cap['sel']]

        if 'ang' in row:
            ok, r = active(row['ang'][0], rounds - 2)
            if ok:
                s0 = T + ANG_SEL
                for j in range(SLOTS):
                    angle.setdefault(s0 + j, []).append(('sel', j, r + 1))
                    angle.setdefault(s0 + j + ANG_PASS2_SEL, []).append(('sel', j, r + 1))
                    angle.setdefault(s0 + j + ANG_BANK, []).append(('bank', j, r + 1))
        for what, j, rn in angle.pop(T, []):
            if what == 'bank':
                bank[rn & 1][j] = rn

        # edge at the end of the cycle
        if read_now is not None:
            addr, r = read_now
            for m in (0, 1):
                expect(wq[m] is None or wq[m][0] != addr, 'cycle %d: address %d read and written' % (T, addr))
                if addr >= A_BASE or r > 0:
                    for h in (0, 1):
                        expect(word_ok(r, addr, m, h, mem[m][addr][h]),
                               'cycle %d: round %d reads %r at address %d macro %d half %d, needs %r'
                               % (T, r, mem[m][addr][h], addr, m, h, expected_word(r, addr, m, h)))
        rd_q = rdata
        rdata = None
        if read_now is not None:
            addr, r = read_now
            got = [[expected_word(r, addr, m, h) if mem[m][addr][h] == 'zero' else mem[m][addr][h]
                    for h in (0, 1)] for m in (0, 1)]
            rdata = (got, addr)
        for m in (0, 1):
            if wq[m] is not None:
                addr, data = wq[m]
                for h in (0, 1):
                    if data[h] is not None:
                        mem[m][addr][h] = data[h]
                writes += 1
        wq = new_wq
        rows_q = new_rows
        buf = new_buf

    expect(not lanes and not any(wq), 'work still in flight at done')
    for m in (0, 1):
        for addr in mem[m]:
            for h in (0, 1):
                expect(word_ok(rounds, addr, m, h, mem[m][addr][h]),
                       'at done address %d macro %d half %d holds %r' % (addr, m, h, mem[m][addr][h]))
    for (i, j), bit in v_ident.items():
        expect(bit == (i == j), 'identity bit of v[%d][%d] is %d' % (i, j, bit))
    expect(len(v_ident) == N * N, 'identity covers %d entries' % len(v_ident))
    return writes


# PACKAGE

SRC_BUF = 4
SRC_ZERO = 7
FIELDS = [
    # name, width
    ('rd_en', 1), ('rd_tag', 1), ('rd_addr', 7),
    ('iss_en', 1), ('iss_tag', 1), ('iss_rows', 1), ('iss_slot', 4), ('iss_swap', 1), ('iss_v', 1),
    ('iss_ident', 4),
    ('buf_en', 3), ('buf_sel', 6),
    ('wr_en', 2), ('wr_tag', 2), ('wr_addr', 14), ('wr_mask', 4), ('wr_lo', 6), ('wr_hi', 6),
    ('cap_en', 1), ('cap_tag', 1), ('cap_slot', 4), ('cap_sel', 2),
    ('ang_en', 1), ('ang_tag', 1),
]
WORD_BITS = sum(w for _, w in FIELDS)


def encode(row):
    f = dict()
    if 'rd' in row:
        tag, addr = row['rd']
        f.update(rd_en=1, rd_tag=tag, rd_addr=addr)
    if 'iss' in row:
        tag, iss = row['iss']
        f.update(iss_en=1, iss_tag=tag, iss_rows=int(iss['src'] == 'rows'), iss_slot=iss['slot'],
                 iss_swap=iss['swap'], iss_v=int(iss['v']), iss_ident=iss['ident'])
    en = sel = 0
    for n in range(3):
        if 'buf%d' % n in row:
            en |= 1 << n
            sel |= row['buf%d' % n][1] << (2 * n)
    f.update(buf_en=en, buf_sel=sel)
    for m in (0, 1):
        if 'wr%d' % m in row:
            tag, w = row['wr%d' % m]
            mask = 0
            srcs = [SRC_ZERO, SRC_ZERO]
            for h, (kind, v) in w['sel'].items():
                mask |= 1 << h
                srcs[h] = SRC_ZERO if kind == 'zero' else v if kind == 'lane' else SRC_BUF + v
            for name, value, width in (('wr_en', 1, 1), ('wr_tag', tag, 1), ('wr_addr', w['addr'], 7),
                                       ('wr_mask', mask, 2), ('wr_lo', srcs[0], 3), ('wr_hi', srcs[1], 3)):
                f[name] = f.get(name, 0) | value << (width * m)
    if 'cap' in row:
        tag, cap = row['cap']
        f.update(cap_en=1, cap_tag=tag, cap_slot=cap['slot'], cap_sel=cap['sel'])
    if 'ang' in row:
        f.update(ang_en=1, ang_tag=row['ang'][0])
    word = 0
    for name, width in FIELDS:
        value = f.get(name, 0)
        assert 0 <= value < 1 << width, (name, value)
        word = word << width | value
    return word


def emit(scheds, path, command):
    lines = []
    add = lines.append
    add('// Generated by %s; do not edit.' % command)
    add('package aoa_jacobi_sched_pkg;')
    add('')
    add('  localparam int SRC_BUF  = %d;  // write source: 0-3 lane outputs, then buffer entries' % SRC_BUF)
    add('  localparam int SRC_ZERO = %d;' % SRC_ZERO)
    add('  localparam int A_BASE   = %d;  // first A block address; V word (slot, row pair) at 9 * slot + row pair'
        % A_BASE)
    add('')
    add('  typedef struct packed {')
    for name, width in FIELDS:
        add('    logic %-7s %s;' % ('' if width == 1 else '[%d:0]' % (width - 1), name))
    add('  } sched_t;')
    for lanes, sc in sorted(scheds.items()):
        add('')
        add('  // %d LANES' % lanes)
        add('  localparam int ROUND_CYCLES_%d = %d;' % (lanes, sc.period))
        add('  localparam int DONE_CYCLE_%d   = %d;' % (lanes, sc.done_cycle))
        add('  localparam int BUF_ENTRIES_%d  = %d;' % (lanes, sc.buffer))
        add('')
        add('  function automatic sched_t sched_word_%d(logic [7:0] cycle);' % lanes)
        add('    case (cycle)')
        for c, row in enumerate(sc.rows):
            word = encode(row)
            if word:
                add("      8'd%d: return sched_t'(%d'h%0*x);" % (c, WORD_BITS, (WORD_BITS + 3) // 4, word))
        add("      default: return '0;")
        add('    endcase')
        add('  endfunction')
    add('')
    add('endpackage')
    with open(path, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')


# CHECKS OF THE CHECKER

def self_test(sched):
    """every corruption of a good table must make the token simulation fail"""
    import copy

    def first(field, pred=lambda v: True):
        for c, row in enumerate(sched.rows):
            if field in row and pred(row[field]):
                return c
        raise RuntimeError('no %s in the table' % field)

    def drop(field):
        def change(rows):
            del rows[first(field)][field]
        return change

    def shift(field, by):
        def change(rows):
            c = first(field)
            value = rows[c].pop(field)
            rows[(c + by) % len(rows)][field] = value
        return change

    def edit(field, key, func):
        def change(rows):
            c = first(field)
            tag, value = rows[c][field]
            value = copy.deepcopy(value)
            value[key] = func(value[key])
            rows[c][field] = (tag, value)
        return change

    def swap_halves(rows):
        c = first('wr0', lambda v: len(v[1]['sel']) == 2)
        tag, value = rows[c]['wr0']
        value = copy.deepcopy(value)
        value['sel'] = {0: value['sel'][1], 1: value['sel'][0]}
        rows[c]['wr0'] = (tag, value)

    cases = [
        ('write dropped', drop('wr0')),
        ('write one cycle late', shift('wr1', 1)),
        ('write address', edit('wr0', 'addr', lambda a: a ^ 1)),
        ('write halves swapped', swap_halves),
        ('capture dropped', drop('cap')),
        ('angle start late', lambda rows: rows.__setitem__(
            first('ang'), {k: v for k, v in rows[first('ang')].items() if k != 'ang'}) or
            rows[(first('cap') + 40) % len(rows)].__setitem__('ang', (0, True))),
        ('issue slot', edit('iss', 'slot', lambda v: (v + 1) % SLOTS)),
        ('read dropped', drop('rd')),
    ]
    good = sched.rows
    for name, change in cases:
        sched.rows = copy.deepcopy(good)
        change(sched.rows)
        try:
            simulate(sched, rounds=6)
        except Failure as err:
            print('self-test: %s caught (%s)' % (name, err))
            continue
        except (KeyError, TypeError, IndexError) as err:
            print('self-test: %s caught (%s)' % (name, err))
            continue
        finally:
            sched.rows = good
        raise SystemExit('self-test: %s was not caught' % name)


def search(trials, seed):
    """random row orders and directions; prints the best buffer size found"""
    rnd = random.Random(seed)
    best = None
    for _ in range(trials):
        rows = list(range(8))
        rnd.shuffle(rows)
        rev = [rnd.randrange(2) for _ in rows]
        so = rnd.choice([[8, 0, 1, 2, 3, 4, 5, 6, 7], [0, 8, 1, 2, 3, 4, 5, 6, 7], [1, 2, 3, 4, 5, 6, 7, 8, 0]])
        try:
            sc = Schedule(Template(rows, rev, range(9), so))
        except (RuntimeError, AssertionError):
            continue
        held = sum(w - a for a, w, _ in sc.held)
        key = (sc.buffer, held)
        if best is None or key < best[0]:
            best = (key, rows, rev, so)
            print('buffer %d, held entry-cycles %d: rows %s reverse %s slot order %s' % (key + (rows, rev, so)))


def main():
    ap = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    ap.add_argument('--out', help='write the SystemVerilog package here')
    ap.add_argument('--self-test', action='store_true', help='also check that corrupted tables fail')
    ap.add_argument('--search', type=int, metavar='N', help='try N random row orders instead')
    args = ap.parse_args()
    check_geometry()
    if args.search:
        search(args.search, 1)
        return
    # row order and directions found by --search 7000, the first with two buffer entries
    t = Template(rows=[4, 3, 5, 7, 2, 1, 6, 0], reverse=[0, 0, 0, 0, 0, 0, 1, 1],
                 group_order=range(9), slot_order=[1, 2, 3, 4, 5, 6, 7, 8, 0])
    s = Schedule(t)
    per_round = [sum(1 for row in s.rows if 'wr%d' % m in row) for m in (0, 1)]
    print('round %d cycles, %d buffer entries, angle start at %d, done at %d of the last pass'
          % (s.period, s.buffer, s.ang_start, s.done_cycle))
    print('writes a round: %d and %d (117 words each), last pivot capture at %d'
          % (per_round[0], per_round[1], max(a for a, _, _ in s.captures)))
    n = simulate(s)
    print('token simulation of %d rounds passed, %d macro writes' % (ROUNDS, n))
    if args.self_test:
        self_test(s)
    if args.out:
        emit({2: s}, args.out, 'scripts/gen_jacobi_schedule.py')


if __name__ == '__main__':
    main()
