#!/usr/bin/env python3
"""Write the three-lane round schedule of the eigensolver as a SystemVerilog table.

Lanes 0 and 1 take the read data (left passes and V pairs), lane 2 turns the rows of the right
passes one at a time from the row registers. The table is proved by a token simulation of a
whole job, as the two-lane one.
"""

import argparse
import copy
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from gen_jacobi_schedule import (  # noqa: E402
    A_BASE, ANG_BANK, ANG_PASS2_SEL, ANG_SEL, BLOCKS, BOT, LANE_OUT, LANE_STAGES, N, READ_LEAD, ROUNDS,
    SLOTS, TOP, Failure, a_addr, a_token, allocate_buffer, check_geometry, entry_dest, expected_word,
    macro_of, move, pairs, rotate, rowpath, v_addr, word_ok)

ROW_LEAD = 17          # left pass issue to the first right pass of its rows (through a row register)
FIRST = 2              # issue cycle of the data of the first read
PIVOT_BLOCKS = [b for b in BLOCKS
                if any(entry_dest((b[0], p), (b[1], q))[0] == 'pivot' for p in (TOP, BOT) for q in (TOP, BOT))]


# ISSUE ORDER

class Template:
    """read issues of one round: 36 left passes at the given cycles, V pairs on the others"""

    def __init__(self, period, blocks, left_cycles, idle=(), group_order=range(9),
                 slot_order=(1, 2, 3, 4, 5, 6, 7, 8, 0)):
        assert sorted(blocks) == BLOCKS and len(left_cycles) == len(blocks)
        self.period = period
        self.blocks = list(blocks)
        self.left_cycles = list(left_cycles)
        self.idle = set(idle)
        self.ops = [(c, 'L', b) for c, b in zip(left_cycles, blocks)]
        taken = set(left_cycles) | self.idle
        vslots = [c for c in range(FIRST, FIRST + period) if c not in taken]
        vops = [(s, rp) for rp in group_order for s in slot_order]
        assert len(vslots) == len(vops), (len(vslots), len(vops))
        self.ops += [(c, 'V', v) for c, v in zip(vslots, vops)]
        self.ops.sort()


# LANE 2

def right_rows(template):
    """issue cycle of every right-pass row on lane 2; pivot rows go first"""
    ready = []
    for c, kind, item in template.ops:
        if kind == 'L':
            s, u = item
            for ps in (TOP, BOT):
                pivot = any(entry_dest((s, ps), (u, pu))[0] == 'pivot' for pu in (TOP, BOT))
                ready.append(dict(block=item, pos=ps, left=c, avail=c + ROW_LEAD, pivot=pivot))
    pending = sorted(ready, key=lambda r: (r['avail'], r['pos']))
    rows = []
    t = 0
    while pending:
        avail = [r for r in pending if r['avail'] <= t]
        if avail:
            r = min(avail, key=lambda r: (not r['pivot'], r['avail'], r['pos']))
            r['issue'] = t
            pending.remove(r)
            rows.append(r)
        t += 1
    return rows


# WRITES

def collect(template, rows):
    reads, words, captures = {}, {}, []
    for c, kind, item in template.ops:
        if kind == 'L':
            reads[a_addr(*item)] = c - READ_LEAD
        else:
            s, rp = item
            reads[v_addr(s, rp)] = c - READ_LEAD
            arrive = c + LANE_OUT
            for pos in (TOP, BOT):
                ns, npos = move(s, pos)
                # column p leaves lanes 0 and 1 as x, column q as y
                words[(macro_of(ns, npos), v_addr(ns, rp))] = {0: (arrive, pos), 1: (arrive, 2 + pos)}
    for r in rows:
        s, u = r['block']
        arrive = r['issue'] + LANE_OUT
        for pu in (TOP, BOT):
            d = entry_dest((s, r['pos']), (u, pu))
            src = (arrive, 4 + pu)
            if d[0] == 'pivot':
                captures.append((arrive, d[1], src))
            else:
                words.setdefault(d[1:3], {})[d[3]] = src
    for s in range(SLOTS):
        d = entry_dest((s, TOP), (s, BOT))
        words.setdefault(d[1:3], {})[d[3]] = 'zero'
    return reads, words, captures


def schedule_writes(reads, words, period, split=0):
    """earliest deadline first on each port, whole words only, the ports taken modulo the period"""
    port = [[None] * period for _ in range(2)]
    items = []
    for (m, addr), halves in words.items():
        ents = [dict(half=h, src=s, arrive=s[0]) for h, s in halves.items() if s != 'zero']
        zeros = [h for h, s in halves.items() if s == 'zero']
        items.append(dict(m=m, addr=addr, ents=ents, zeros=zeros,
                          release=max([reads[addr]] + [e['arrive'] for e in ents]),
                          deadline=reads[addr] + period - 2))
    writes = []
    last = max(w['deadline'] for w in items)
    for m in (0, 1):
        todo = sorted((w for w in items if w['m'] == m), key=lambda w: w['release'])
        active = []
        for t in range(last + 1):
            while todo and todo[0]['release'] <= t:
                active.append(todo.pop(0))
            if port[m][t % period] is not None or not active:
                continue
            w = min(active, key=lambda w: w['deadline'])
            if w['deadline'] < t:
                raise RuntimeError('write of macro %d address %d misses its deadline' % (m, w['addr']))
            active.remove(w)
            port[m][t % period] = w['addr']
            halves = {e['half']: e['src'] for e in w['ents']}
            halves.update({h: 'zero' for h in w['zeros']})
            for e in w['ents']:
                e['write'] = t
            writes.append(dict(t=t, m=m, addr=w['addr'], halves=halves))
        if todo or active:
            raise RuntimeError('macro %d has words left after the last deadline' % m)
    held = [(e['arrive'], e['write'], e['src']) for w in items for e in w['ents'] if e['write'] > e['arrive']]
    return writes, held


def allocate_rows(rows, period):
    """row register of every right-pass row; a register is busy from its load + 1 to the issue"""
    busy = []
    for r in sorted(rows, key=lambda r: (r['avail'], r['issue'])):
        span = set(t % period for t in range(r['avail'], r['issue'] + 1))
        for n, taken in enumerate(busy):
            if not (taken & span):
                taken |= span
                r['reg'] = n
                break
        else:
            busy.append(span)
            r['reg'] = len(busy) - 1
    return len(busy)


# SCHEDULE TABLE

class Schedule:
    def __init__(self, template):
        self.template = template
        self.period = P = template.period
        self.right = right_rows(template)
        self.row_regs = allocate_rows(self.right, P)
        self.reads, self.words, self.captures = collect(template, self.right)
        self.writes, self.held = schedule_writes(self.reads, self.words, P)
        self.reg_of, self.buffer = allocate_buffer(self.held, P)
        self.ang_start = max(a - j - ANG_SEL + 1 for a, j, _ in self.captures)
        self.rows = [dict() for _ in range(P)]
        self._fill()

    def _put(self, t, field, value):
        assert t >= 0, (t, field)
        c, tag = t % self.period, t // self.period
        if tag > 1:
            raise RuntimeError('%s at cycle %d is more than one round late' % (field, t))
        row = self.rows[c]
        if field in row:
            raise RuntimeError('two uses of %s in cycle %d' % (field, c))
        row[field] = (tag, value)

    def _fill(self):
        for c, kind, item in self.template.ops:
            if kind == 'L':
                s, u = item
                self._put(c - READ_LEAD, 'rd', a_addr(s, u))
                self._put(c, 'iss', dict(slot=s, swap=s & 1, v=False, ident=0))
            else:
                s, rp = item
                p, q = pairs(0)[s]
                ident = 0
                for bit, (row, col) in enumerate([(2 * rp, p), (2 * rp, q), (2 * rp + 1, p), (2 * rp + 1, q)]):
                    if row == col:
                        ident |= 1 << bit
                self._put(c - READ_LEAD, 'rd', v_addr(s, rp))
                self._put(c, 'iss', dict(slot=s, swap=s & 1, v=True, ident=ident))
        for r in self.right:
            self._put(r['left'] + LANE_OUT, 'row%d' % r['reg'], r['pos'])
            self._put(r['issue'], 'rot', dict(slot=r['block'][1], row=r['reg']))
        for w in self.writes:
            sel = {}
            for h, src in w['halves'].items():
                if src == 'zero':
                    sel[h] = ('zero', None)
                elif src[0] == w['t']:
                    sel[h] = ('lane', src[1])
                else:
                    sel[h] = ('buf', self.reg_of[src])
            self._put(w['t'], 'wr%d' % w['m'], dict(addr=w['addr'], sel=sel))
        for arrive, write, src in self.held:
            self._put(arrive, 'buf%d' % self.reg_of[src], src[1])
        for arrive, slot, src in self.captures:
            self._put(arrive, 'cap', dict(slot=slot, sel=src[1]))
        self._put(self.ang_start, 'ang', True)
        self.done_cycle = max(c for c, row in enumerate(self.rows)
                              for f, (tag, v) in row.items() if tag == 1 and f.startswith('wr')) + 2
        if self.done_cycle >= self.period:
            raise RuntimeError('last write too late for done')



def loop_slack(sched):
    """cycles to spare between the direction banks of the next round and their first use"""
    P = sched.period
    first = {}
    for c, row in enumerate(sched.rows):
        for field in ('iss', 'rot'):
            if field in row:
                tag, value = row[field]
                first[value['slot']] = min(first.get(value['slot'], 2 * P), c + tag * P)
    return min(P + first[j] - (sched.ang_start + ANG_SEL + ANG_BANK + 1 + j) for j in range(SLOTS))


# TOKEN SIMULATION

def simulate(sched, rounds=ROUNDS):
    """run a whole job from the table alone, with tokens in place of values"""
    P = sched.period

    def expect(cond, msg):
        if not cond:
            raise Failure(msg)

    mem = [dict(), dict()]
    for addr in range(A_BASE + len(BLOCKS)):
        for m in (0, 1):
            mem[m][addr] = ([expected_word(0, addr, m, h) for h in (0, 1)] if addr >= A_BASE else [None, None])
    pivot = [a_token(0, *pairs(0)[j]) for j in range(SLOTS)]
    bank = [[0] * SLOTS, [None] * SLOTS]
    rdata = rd_q = None
    row_regs = [None] * sched.row_regs
    buf = [None] * sched.buffer
    wq = [None, None]
    lanes = {}
    stage_reads = {}
    angle = {}
    writes = 0
    v_ident = {}
    done_seen = False

    total = rounds * P + sched.done_cycle
    for T in range(total):
        k, c = divmod(T, P)
        row = sched.rows[c]

        def active(tag, last=rounds - 1):
            r = k - tag
            return (0 <= r <= last), r

        entries = [None] * 6
        for lane, toks in lanes.pop(T, {}).items():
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

        def launch(lane, kind, slot, r, x, y):
            lanes.setdefault(T + LANE_OUT, {})[lane] = rotate(kind, slot, r, x, y)
            expect(bank[r & 1][slot] == r, 'cycle %d: lane %d reads bank %d slot %d of round %s in round %d'
                   % (T, lane, r & 1, slot, bank[r & 1][slot], r))
            for st in range(1, LANE_STAGES):
                stage_reads.setdefault(T + st, []).append((r & 1, slot, r))

        if 'iss' in row:
            tag, iss = row['iss']
            ok, r = active(tag)
            if ok:
                expect(rd_q is not None, 'cycle %d: issue with no read data' % T)
                w0, w1 = rd_q[0]
                if iss['swap']:
                    w0, w1 = w1, w0
                ins = [(w0[0], w1[0]), (w0[1], w1[1])]
                if iss['v'] and r == 0:
                    s, rp = divmod(rd_q[1], 9)
                    p, q = pairs(0)[s]
                    ins = [(('v', 2 * rp + l, p, 0), ('v', 2 * rp + l, q, 0)) for l in (0, 1)]
                    for l in (0, 1):
                        for x, col in ((0, p), (1, q)):
                            v_ident[(2 * rp + l, col)] = iss['ident'] >> (2 * l + x) & 1
                for lane in (0, 1):
                    launch(lane, 'V' if iss['v'] else 'L', iss['slot'], r, *ins[lane])

        if 'rot' in row:
            tag, rot = row['rot']
            ok, r = active(tag)
            if ok:
                held = row_regs[rot['row']]
                expect(held is not None, 'cycle %d: lane 2 takes an empty row register' % T)
                launch(2, 'R', rot['slot'], r, *held)

        new_rows = list(row_regs)
        for n in range(sched.row_regs):
            f = 'row%d' % n
            if f in row and active(row[f][0])[0]:
                sel = row[f][1]
                expect(entries[sel] is not None and entries[2 + sel] is not None,
                       'cycle %d: row register %d loads nothing' % (T, n))
                new_rows[n] = (entries[sel], entries[2 + sel])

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
            rdata = ([[expected_word(r, addr, m, h) if mem[m][addr][h] == 'zero' else mem[m][addr][h]
                       for h in (0, 1)] for m in (0, 1)], addr)
        for m in (0, 1):
            if wq[m] is not None:
                addr, data = wq[m]
                for h in (0, 1):
                    if data[h] is not None:
                        mem[m][addr][h] = data[h]
                writes += 1
        wq = new_wq
        row_regs = new_rows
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

def clog2(n):
    return max(1, (n - 1).bit_length())


def fields(sched):
    R, B = sched.row_regs, sched.buffer
    sw = clog2(6 + B + 1)
    return sw, [
        ('rd_en', 1), ('rd_tag', 1), ('rd_addr', 7),
        ('iss_en', 1), ('iss_tag', 1), ('iss_slot', 4), ('iss_swap', 1), ('iss_v', 1), ('iss_ident', 4),
        ('rot_en', 1), ('rot_tag', 1), ('rot_slot', 4), ('rot_row', clog2(R)),
        ('row_en', R), ('row_sel', R),
        ('buf_en', B), ('buf_sel', 3 * B),
        ('wr_en', 2), ('wr_tag', 2), ('wr_addr', 14), ('wr_mask', 4), ('wr_lo', 2 * sw), ('wr_hi', 2 * sw),
        ('cap_en', 1), ('cap_tag', 1), ('cap_slot', 4), ('cap_sel', 3),
        ('ang_en', 1), ('ang_tag', 1),
    ]


def encode(sched, row):
    sw, layout = fields(sched)
    zero = (1 << sw) - 1
    f = dict()
    if 'rd' in row:
        tag, addr = row['rd']
        f.update(rd_en=1, rd_tag=tag, rd_addr=addr)
    if 'iss' in row:
        tag, iss = row['iss']
        f.update(iss_en=1, iss_tag=tag, iss_slot=iss['slot'], iss_swap=iss['swap'], iss_v=int(iss['v']),
                 iss_ident=iss['ident'])
    if 'rot' in row:
        tag, rot = row['rot']
        f.update(rot_en=1, rot_tag=tag, rot_slot=rot['slot'], rot_row=rot['row'])
    for n in range(sched.row_regs):
        if 'row%d' % n in row:
            f['row_en'] = f.get('row_en', 0) | 1 << n
            f['row_sel'] = f.get('row_sel', 0) | row['row%d' % n][1] << n
    for n in range(sched.buffer):
        if 'buf%d' % n in row:
            f['buf_en'] = f.get('buf_en', 0) | 1 << n
            f['buf_sel'] = f.get('buf_sel', 0) | row['buf%d' % n][1] << (3 * n)
    for m in (0, 1):
        if 'wr%d' % m in row:
            tag, w = row['wr%d' % m]
            mask = 0
            srcs = [zero, zero]
            for h, (kind, v) in w['sel'].items():
                mask |= 1 << h
                srcs[h] = zero if kind == 'zero' else v if kind == 'lane' else 6 + v
            for name, value, width in (('wr_en', 1, 1), ('wr_tag', tag, 1), ('wr_addr', w['addr'], 7),
                                       ('wr_mask', mask, 2), ('wr_lo', srcs[0], sw), ('wr_hi', srcs[1], sw)):
                f[name] = f.get(name, 0) | value << (width * m)
    if 'cap' in row:
        tag, cap = row['cap']
        f.update(cap_en=1, cap_tag=tag, cap_slot=cap['slot'], cap_sel=cap['sel'])
    if 'ang' in row:
        f.update(ang_en=1, ang_tag=row['ang'][0])
    word = 0
    for name, width in layout:
        value = f.get(name, 0)
        assert 0 <= value < 1 << width, (name, value)
        word = word << width | value
    return word


def emit(sched, path, command):
    sw, layout = fields(sched)
    bits = sum(w for _, w in layout)
    lines = []
    add = lines.append
    add('// Generated by %s; do not edit.' % command)
    add('package aoa_jacobi_sched_pkg;')
    add('')
    add('  localparam int SRC_BUF  = 6;   // write source: 0-5 lane outputs, then buffer entries')
    add('  localparam int SRC_W    = %d;' % sw)
    add('  localparam int SRC_ZERO = %d;' % ((1 << sw) - 1))
    add('  localparam int A_BASE   = %d;  // first A block address; V word (slot, row pair) at 9 * slot + row pair'
        % A_BASE)
    add('')
    add('  // 3 LANES')
    add('  localparam int ROUND_CYCLES_3 = %d;' % sched.period)
    add('  localparam int DONE_CYCLE_3   = %d;' % sched.done_cycle)
    add('  localparam int BUF_ENTRIES_3  = %d;' % sched.buffer)
    add('  localparam int ROW_REGS_3     = %d;' % sched.row_regs)
    add('')
    add('  typedef struct packed {')
    for name, width in layout:
        add('    logic %-7s %s;' % ('' if width == 1 else '[%d:0]' % (width - 1), name))
    add('  } sched_t;')
    add('')
    add('  function automatic sched_t sched_word_3(logic [7:0] cycle);')
    add('    case (cycle)')
    for c, row in enumerate(sched.rows):
        word = encode(sched, row)
        if word:
            add("      8'd%d: return sched_t'(%d'h%0*x);" % (c, bits, (bits + 3) // 4, word))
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

    def first(field, pred=lambda v: True):
        for c, row in enumerate(sched.rows):
            if field in row and pred(row[field]):
                return c
        raise RuntimeError('no %s in the table' % field)

    def drop(field, pred=lambda v: True):
        def change(rows):
            del rows[first(field, pred)][field]
        return change

    def shift(field, by):
        def change(rows):
            c = first(field)
            value = rows[c].pop(field)
            rows[(c + by) % len(rows)][field] = value
        return change

    def edit(field, key, func, pred=lambda v: True):
        def change(rows):
            c = first(field, pred)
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

    def buffered(v):
        return any(kind == 'buf' for kind, _ in v[1]['sel'].values())

    def buffer_entry(rows):
        c = first('wr1', buffered)
        tag, value = rows[c]['wr1']
        value = copy.deepcopy(value)
        h = [h for h, (kind, _) in value['sel'].items() if kind == 'buf'][0]
        value['sel'][h] = ('buf', (value['sel'][h][1] + 1) % sched.buffer)
        rows[c]['wr1'] = (tag, value)

    def angle_late(rows):
        c = first('ang')
        tag, value = rows[c].pop('ang')
        t = c + tag * len(rows) + loop_slack(sched) + 1
        rows[t % len(rows)]['ang'] = (t // len(rows), value)

    def other_row(rows):
        c = first('row0')
        tag, pos = rows[c]['row0']
        rows[c]['row0'] = (tag, 1 - pos)

    def write_early(rows):
        # the write of the last word moved to the cycle of its address's read
        c = first('wr0')
        tag, value = rows[c].pop('wr0')
        t = [r for r, row in enumerate(rows) if row.get('rd', (0, -1))[1] == value['addr']][0]
        rows[(t + len(rows) - 1) % len(rows)]['wr0'] = (tag, value)

    def merge(prefix, count, key):
        # every use of the last register goes to register 0, one register short
        def change(rows):
            last = count - 1
            for row in rows:
                if prefix + str(last) in row:
                    row[prefix + '0'] = row.pop(prefix + str(last))
                for field in list(row):
                    tag, value = row[field]
                    if key == 'rot' and field == 'rot' and value['row'] == last:
                        row[field] = (tag, dict(value, row=0))
                    if key == 'wr' and field.startswith('wr'):
                        sel = {h: ('buf', 0) if s == ('buf', last) else s for h, s in value['sel'].items()}
                        row[field] = (tag, dict(value, sel=sel))
        return change

    cases = [
        ('write dropped', drop('wr0')),
        ('write one cycle late', shift('wr1', 1)),
        ('write before the read', write_early),
        ('write address', edit('wr0', 'addr', lambda a: a ^ 1)),
        ('write halves swapped', swap_halves),
        ('write from another buffer entry', buffer_entry),
        ('buffer load dropped', drop('buf%d' % (sched.buffer - 1))),
        ('row register loads the other row', other_row),
        ('lane 2 from another row register', edit('rot', 'row', lambda n: (n + 1) % sched.row_regs)),
        ('lane 2 slot', edit('rot', 'slot', lambda v: (v + 1) % SLOTS)),
        ('buffer one entry short', merge('buf', sched.buffer, 'wr')),
        ('row registers one short', merge('row', sched.row_regs, 'rot')),
        ('capture dropped', drop('cap')),
        ('angle start late', angle_late),
        ('issue slot', edit('iss', 'slot', lambda v: (v + 1) % SLOTS)),
        ('read dropped', drop('rd')),
    ]
    good = sched.rows
    for name, change in cases:
        sched.rows = copy.deepcopy(good)
        try:
            change(sched.rows)
            simulate(sched, rounds=6)
        except (Failure, KeyError, TypeError, IndexError) as err:
            print('self-test: %s caught (%s)' % (name, err))
            continue
        finally:
            sched.rows = good
        raise SystemExit('self-test: %s was not caught' % name)


# SEARCH

def start_order():
    """short rows first, then rows 3 to 0 side by side with row 0 from both ends"""
    streams = [rowpath(3), rowpath(2), rowpath(1), rowpath(0)[:4], rowpath(0)[4:][::-1]]
    order = sum([rowpath(s) for s in (7, 6, 5, 4)], [])
    while any(streams):
        for stream in streams:
            if stream:
                order.append(stream.pop(0))
    return order


def start_cycles(dense=10, last=110):
    """left passes every other cycle at first, then evenly up to the given cycle"""
    cycles = [FIRST + 1 + 2 * i for i in range(dense)]
    rest = len(BLOCKS) - dense
    begin = cycles[-1] + 2
    return cycles + [begin + round(i * (last - begin) / (rest - 1)) for i in range(rest)]


def score(period, blocks, cycles):
    try:
        sched = Schedule(Template(period, blocks, cycles))
    except (RuntimeError, AssertionError):
        return None
    if loop_slack(sched) < 1:
        return None
    return sched.buffer * 1000 + sched.row_regs * 300 + sum(w - a for a, w, _ in sched.held)


def search(period, trials, seed, blocks, cycles, heat=2000.0):
    """annealing over the block order and the left-pass cycles; prints each better table"""
    import math
    rnd = random.Random(seed)
    cost = score(period, blocks, cycles)
    assert cost is not None, 'the starting table fails'
    best = cost
    for trial in range(trials):
        temp = heat * (1 - trial / trials) + 1
        new_blocks, new_cycles = list(blocks), list(cycles)
        move = rnd.random()
        if move < 0.4:
            i, j = rnd.randrange(36), rnd.randrange(36)
            new_blocks[i], new_blocks[j] = new_blocks[j], new_blocks[i]
        elif move < 0.6:
            i, j = rnd.randrange(36), rnd.randrange(36)
            new_blocks.insert(j, new_blocks.pop(i))
        else:
            i = rnd.randrange(36)
            c = new_cycles[i] + rnd.choice((-2, -1, 1, 2))
            if c < FIRST or c >= FIRST + period or c in new_cycles:
                continue
            new_cycles[i] = c
            new_cycles.sort()
        new = score(period, new_blocks, new_cycles)
        if new is None:
            continue
        if new <= cost or rnd.random() < math.exp((cost - new) / temp):
            blocks, cycles, cost = new_blocks, new_cycles, new
            if cost < best:
                best = cost
                print('trial %d: cost %d\n  blocks %s\n  cycles %s' % (trial, cost, blocks, cycles), flush=True)


# TABLE OF THE DERIVATIVE
# The best of "--search 60000 --seed 1" from start_order() and start_cycles(), annealed again by
# "--search 200000 --seed 3 --heat 600" from that table.
PERIOD = 117
ORDER = [
    (3, 5), (4, 6), (6, 8), (4, 8), (6, 7), (4, 7), (7, 8), (5, 8), (5, 6), (5, 7), (0, 1), (3, 7),
    (4, 5), (0, 3), (0, 2), (2, 4), (1, 3), (3, 8), (0, 4), (2, 6), (3, 4), (3, 6), (0, 6), (2, 8),
    (0, 5), (0, 7), (1, 5), (0, 8), (2, 7), (1, 7), (1, 2), (2, 5), (2, 3), (1, 8), (1, 6), (1, 4),
]
LEFT_CYCLES = [
    3, 4, 9, 10, 12, 15, 19, 24, 25, 29, 33, 35, 41, 42, 44, 46, 48, 54, 59, 64, 65, 67, 72, 77, 81,
    84, 86, 88, 92, 98, 99, 104, 105, 108, 114, 115,
]


def main():
    ap = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    ap.add_argument('--out', help='write the SystemVerilog package here')
    ap.add_argument('--self-test', action='store_true', help='also check that corrupted tables fail')
    ap.add_argument('--search', type=int, metavar='N', help='anneal N steps from the starting table instead')
    ap.add_argument('--seed', type=int, default=1)
    ap.add_argument('--heat', type=float, default=2000.0, help='starting temperature of the search')
    ap.add_argument('--from-table', action='store_true', help='start the search from the table below')
    args = ap.parse_args()
    check_geometry()
    if args.search:
        start = (ORDER, LEFT_CYCLES) if args.from_table else (start_order(), start_cycles())
        search(PERIOD, args.search, args.seed, *start, heat=args.heat)
        return
    s = Schedule(Template(PERIOD, ORDER, LEFT_CYCLES))
    per_round = [sum(1 for row in s.rows if 'wr%d' % m in row) for m in (0, 1)]
    print('round %d cycles, %d buffer entries, %d row registers, angle start at %d, done at %d of the last pass'
          % (s.period, s.buffer, s.row_regs, s.ang_start, s.done_cycle))
    print('writes a round: %d and %d (117 words each), last pivot capture at %d, %d cycles to spare on the angles'
          % (per_round[0], per_round[1], max(a for a, _, _ in s.captures), loop_slack(s)))
    n = simulate(s)
    print('token simulation of %d rounds passed, %d macro writes' % (ROUNDS, n))
    if args.self_test:
        self_test(s)
    if args.out:
        emit(s, args.out, 'scripts/gen_jacobi_schedule_l3.py')


if __name__ == '__main__':
    main()
