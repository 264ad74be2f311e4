#!/usr/bin/env python3
import argparse
import contextlib
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from kelowna_model import (ACK_WINDOW, ENTER_FIRST, ENTER_LAST, Model, encode_pair,  # noqa: E402
                           encode_ssrc, encode_vsrc)

REG_GAP = ACK_WINDOW + 24


def vec_data(rng):
    return rng.getrandbits(128)


def reg_addr(s, lane, p, comp):
    return 0x8000 + 0x1000 * s + 0x400 * lane + 4 * p + comp


def const_addr(c, comp):
    return 0x1000 + 4 * c + comp


class Builder:
    def __init__(self, name, seed):
        self.m = Model(name)
        self.rng = random.Random(seed)
        self.m.run(21)

    @property
    def cycle(self):
        return self.m.cycle

    def index(self, group, p):
        return (p - self.m.base[group]) & 0xFF

    # sources

    def reg_vsrc(self, group, p, swizzle=None, neg=None, absolute=None):
        rng = self.rng
        swizzle = swizzle or tuple(rng.randrange(4) for _ in range(3))
        return encode_vsrc(1, 0, self.index(group, p), swizzle,
                           rng.random() < 0.2 if neg is None else neg,
                           rng.random() < 0.2 if absolute is None else absolute)

    def const_vsrc(self, c, swizzle=None, neg=None, absolute=None):
        rng = self.rng
        swizzle = swizzle or tuple(rng.randrange(4) for _ in range(3))
        return encode_vsrc(1, 1, c, swizzle,
                           rng.random() < 0.2 if neg is None else neg,
                           rng.random() < 0.2 if absolute is None else absolute)

    def reg_ssrc(self, group, p, comp=None, neg=None, absolute=None):
        rng = self.rng
        return encode_ssrc(1, 0, self.index(group, p), rng.randrange(4) if comp is None else comp,
                           rng.random() < 0.2 if neg is None else neg,
                           rng.random() < 0.2 if absolute is None else absolute)

    def const_ssrc(self, c, comp=None, neg=None, absolute=None):
        rng = self.rng
        return encode_ssrc(1, 1, c, rng.randrange(4) if comp is None else comp,
                           rng.random() < 0.2 if neg is None else neg,
                           rng.random() < 0.2 if absolute is None else absolute)

    def unused(self, vector):
        junk = self.rng.getrandbits(18 if vector else 14)
        return junk & ~1

    def pair(self, group=0, vec=True, sca=True, vmask=0x7, vdst=0, sdst=0, scomp=3, swe=1,
             vsrc=None, ssrc=None, release=None, hold=None):
        vsrc = list(vsrc or [])
        ssrc = list(ssrc or [])
        vsrc += [self.unused(True) for _ in range(3 - len(vsrc))]
        ssrc += [self.unused(False) for _ in range(3 - len(ssrc))]
        word = encode_pair(group, int(vec), int(sca), vmask, self.index(group, vdst), swe, scomp,
                           self.index(group, sdst), vsrc, ssrc)
        if hold is None:
            hold = int(self.rng.random() < 0.7)
        return self.m.add_pair(word, release, hold)

    # set-up

    def load_consts(self, consts, release=None):
        for c in consts:
            self.m.add_load(c, vec_data(self.rng), release)

    def init_regs(self, regs, group=0):
        # xyz and w of one register in one pair, from one constant
        for p in regs:
            c = self.rng.choice(self.const_pool)
            self.pair(group, vmask=0x7, vdst=p, sdst=p, scomp=3,
                      vsrc=[self.const_vsrc(c), self.const_vsrc(c), self.const_vsrc(c)],
                      ssrc=[self.const_ssrc(c), self.const_ssrc(c), self.const_ssrc(c)])

    def setup(self, consts, regs, settle=16):
        self.const_pool = list(consts)
        self.load_consts(consts)
        self.m.drain(4)
        self.init_regs(regs)
        self.m.drain(settle)

    def idle(self, count):
        self.m.run(count)

    @contextlib.contextmanager
    def own_random(self, seed):
        # a directed section draws from its own generator, so that the random parts after it stay the same
        saved = self.rng
        self.rng = random.Random(seed)
        try:
            yield self.rng
        finally:
            self.rng = saved

    def drain(self, settle=16):
        self.m.drain(settle)

    # random pairs

    def random_source(self, group, vector, regs, consts, p_const=0.3, p_unused=0.1):
        rng = self.rng
        roll = rng.random()
        if roll < p_unused:
            return self.unused(vector)
        if roll < p_unused + p_const:
            c = rng.choice(consts)
            return self.const_vsrc(c) if vector else self.const_ssrc(c)
        p = rng.choice(regs)
        return self.reg_vsrc(group, p) if vector else self.reg_ssrc(group, p)

    def random_pair(self, regs, consts, groups=(0,), release=None, p_const=0.3, p_unused=0.1,
                    p_same=0.15, dests=None):
        rng = self.rng
        group = rng.choice(groups)
        roll = rng.random()
        vec, sca = (True, True) if roll < 0.8 else ((True, False) if roll < 0.9 else
                                                   ((False, True) if roll < 0.97 else (False, False)))
        dests = dests or regs
        vdst = rng.choice(dests)
        sdst = vdst if rng.random() < p_same else rng.choice(dests)
        vmask = rng.choice([0x7, 0x7, 0xF, 0x3, 0x1, 0x6, 0xE, 0x9, 0x8, 0x5, 0xA, 0xC, 0xB, 0xD, 0x4, 0x2, 0x0])
        vsrc = [self.random_source(group, True, regs, consts, p_const, p_unused) for _ in range(3)]
        ssrc = [self.random_source(group, False, regs, consts, p_const, p_unused) for _ in range(3)]
        return self.pair(group, vec, sca, vmask, vdst, sdst, rng.randrange(4), int(rng.random() < 0.9),
                         vsrc, ssrc, release)

    def readback(self, p, group=0, release=None):
        # all four components of p reach operand slots
        return self.pair(group, vmask=0x0, vdst=p, sdst=p, swe=0,
                         vsrc=[self.reg_vsrc(group, p, (0, 1, 2), 0, 0), self.reg_vsrc(group, p, (3, 2, 1), 1, 0)],
                         ssrc=[self.reg_ssrc(group, p, 3, 0, 1)], release=release)

    # register port

    def access(self, write, addr, data=0, **options):
        return self.m.add_access(write, addr, data, **options)

    def reg_read(self, addr, **options):
        return self.m.add_access(0, addr, **options)

    def quiet_reads(self, addrs, gap=REG_GAP):
        for addr in addrs:
            self.reg_read(addr)
            self.idle(gap)

    def write(self, path, command):
        self.m.write_case(path, command)
        if os.environ.get('CASES_COVERAGE'):
            print('%s: %d cycles' % (self.m.name, len(self.m.cycles)))
            for name in sorted(self.m.coverage):
                print('  %-52s %d' % (name, self.m.coverage[name]))


# cases

def case_random(seed, out, command):
    b = Builder('random_%d' % seed, 1000 + seed)
    rng = b.rng
    consts = rng.sample(range(256), 12)
    regs = sorted(rng.sample(range(64), 20))
    b.setup(consts, regs)

    # three more groups with their own bases while group 0 runs
    groups = [0]
    for g in rng.sample(range(1, 16), 3):
        b.access(1, 0x100 + g, rng.randrange(0, 256, 2))
        groups.append(g)
        b.idle(REG_GAP)
    b.drain()

    next_access = b.cycle + 200
    for n in range(1300):
        release = None
        if rng.random() < 0.15:
            release = b.cycle + rng.randrange(1, 8)
        b.random_pair(regs, consts, groups, release, p_const=0.25)
        if rng.random() < 0.04:
            b.m.add_load(rng.choice(consts), rng.getrandbits(128), b.cycle + rng.randrange(0, 6))
        if rng.random() < 0.5:
            b.m.step()
        if b.cycle >= next_access:
            kind = rng.random()
            if kind < 0.3:
                p = rng.choice(regs)
                b.access(0, reg_addr(rng.randrange(4), rng.randrange(4), p, rng.randrange(4)), optional=True)
            elif kind < 0.5:
                b.access(0, const_addr(rng.choice(consts), rng.randrange(4)), optional=True)
            elif kind < 0.75:
                b.access(0, 0x0003)
            else:
                b.access(0, 0x0002)
            next_access = b.cycle + REG_GAP
    b.drain()
    for p in regs:
        b.readback(p)
    b.drain()
    b.write(out, command)


def case_workload(out, command):
    b = Builder('workload', 7)
    rng = b.rng
    consts = list(range(8))
    ring = 24
    b.setup(consts, range(ring))
    begin = b.cycle
    count = 1600
    for i in range(count):
        dest = i % ring
        ages = list(range(6, ring))
        even = [(i - a) % ring for a in ages if (i - a) % ring % 2 == 0]
        odd = [(i - a) % ring for a in ages if (i - a) % ring % 2 == 1]
        a, o, c = rng.choice(even), rng.choice(odd), rng.choice(consts)
        b.pair(0, vmask=0x7, vdst=dest, sdst=dest, scomp=3,
               vsrc=[b.reg_vsrc(0, a), b.reg_vsrc(0, o), b.const_vsrc(c)],
               ssrc=[b.reg_ssrc(0, a), b.reg_ssrc(0, o), b.const_ssrc(c)], hold=1)
    # steady window: from the first full pipeline to before the last pairs
    b.m.window(begin + 40, begin + count - 40)
    b.drain()
    for p in range(ring):
        b.readback(p)
    b.drain()
    b.write(out, command)


def case_splits(out, command):
    b = Builder('splits', 11)
    rng = b.rng
    consts = list(range(16))
    regs = list(range(64))
    b.setup(consts, regs)
    even = [p for p in regs if p % 2 == 0]
    odd = [p for p in regs if p % 2 == 1]

    def settle():
        b.drain(8)

    # distinct reads from 2 to 6 in one bank, mixes of banks and constants
    for n in range(1, 7):
        srcs = rng.sample(even, n)
        srcs += [srcs[0]] * (6 - n)
        b.pair(0, vmask=0x7, vdst=100 + 2 * n, sdst=100 + 2 * n, scomp=3,
               vsrc=[b.reg_vsrc(0, p) for p in srcs[:3]], ssrc=[b.reg_ssrc(0, p) for p in srcs[3:]])
        srcs = rng.sample(odd, n)
        srcs += [srcs[-1]] * (6 - n)
        b.pair(0, vmask=0xB, vdst=101 + 2 * n, sdst=120 + n, scomp=1,
               vsrc=[b.reg_vsrc(0, p) for p in srcs[:3]], ssrc=[b.reg_ssrc(0, p) for p in srcs[3:]])
        cs = rng.sample(consts, n)
        cs += [cs[0]] * (6 - n)
        b.pair(0, vmask=0x7, vdst=130 + n, sdst=140 + n, scomp=2,
               vsrc=[b.const_vsrc(c) for c in cs[:3]], ssrc=[b.const_ssrc(c) for c in cs[3:]])
    settle()
    for n in range(1, 7):
        for p in (100 + 2 * n, 101 + 2 * n, 120 + n, 130 + n, 140 + n):
            b.readback(p)
    settle()

    # write-port conflicts, merges and scalar-wins, with and without splits
    layouts = [
        (0x1, 10, 12, 1),   # x against y of another even row: conflict
        (0x1, 10, 12, 0),   # x against x of another row: conflict
        (0xC, 10, 12, 2),   # zw against z: conflict
        (0x3, 10, 12, 2),   # xy against z: other memory
        (0x7, 10, 11, 0),   # other bank
        (0x7, 10, 10, 3),   # xyz + w to one register: merge
        (0x7, 10, 10, 1),   # same component of one register: scalar wins
        (0xF, 10, 10, 2),   # all four set, scalar z wins
        (0x9, 11, 13, 3),   # odd rows: xw against w, conflict
        (0x6, 11, 13, 0),   # odd rows: yz against x, conflict
    ]
    for vmask, vd, sd, comp in layouts:
        for k_read in (1, 2, 3, 6):
            vd2, sd2 = vd + 40, sd + 40
            srcs = rng.sample(even, k_read)
            srcs += [srcs[0]] * (6 - k_read)
            b.pair(0, vmask=vmask, vdst=vd2, sdst=sd2, scomp=comp,
                   vsrc=[b.reg_vsrc(0, p) for p in srcs[:3]], ssrc=[b.reg_ssrc(0, p) for p in srcs[3:]])
            b.readback(vd2, release=b.cycle + rng.randrange(0, 3))
            b.readback(sd2)
    settle()

    # a pair reads what its other operation writes
    for p in (20, 21):
        b.pair(0, vmask=0x7, vdst=p, sdst=p + 2, scomp=0,
               vsrc=[b.reg_vsrc(0, p + 2), b.const_vsrc(3)], ssrc=[b.reg_ssrc(0, p, 0), b.reg_ssrc(0, p, 1)])
        b.pair(0, vmask=0x1, vdst=p + 4, sdst=p, scomp=3,
               vsrc=[b.reg_vsrc(0, p, (3, 3, 3))], ssrc=[b.reg_ssrc(0, p, 3), b.reg_ssrc(0, p + 4, 0)])
        settle()
        for q in (p, p + 2, p + 4):
            b.readback(q)
    settle()

    # operations off, sources unused, scalar write off, modifiers
    b.pair(0, vec=False, sca=False, vdst=30, sdst=30, vsrc=[b.reg_vsrc(0, 2)], ssrc=[b.reg_ssrc(0, 3)])
    b.pair(0, vec=False, sca=True, vdst=30, sdst=31, scomp=2, vsrc=[b.reg_vsrc(0, 4)], ssrc=[b.reg_ssrc(0, 5)])
    b.pair(0, vec=True, sca=False, vdst=32, sdst=30, vsrc=[b.reg_vsrc(0, 6)], ssrc=[b.reg_ssrc(0, 7)])
    b.pair(0, vec=True, sca=True, vdst=33, sdst=34, scomp=1, vsrc=[], ssrc=[])
    b.pair(0, vec=True, sca=True, vdst=35, sdst=35, swe=0, scomp=0,
           vsrc=[b.reg_vsrc(0, 8, neg=1, absolute=0), b.reg_vsrc(0, 9, neg=0, absolute=1),
                 b.const_vsrc(4, neg=1, absolute=1)],
           ssrc=[b.reg_ssrc(0, 8, 2, 1, 1), b.const_ssrc(5, 1, 1, 0), b.const_ssrc(6, 2, 0, 1)])
    settle()
    for p in range(30, 36):
        b.readback(p)
    settle()

    # split-heavy random pairs, back to back
    for _ in range(500):
        b.random_pair(regs[:24], consts, p_const=0.3, p_unused=0.05, p_same=0.3, dests=regs[:24])
    b.drain()
    for p in regs[:24]:
        b.readback(p)
    b.drain()
    b.write(out, command)


def case_masks(out, command):
    b = Builder('masks', 17)
    rng = b.rng
    consts = list(range(16))
    regs = list(range(64))
    b.setup(consts, regs)

    def settle():
        b.drain(8)

    # every mask, with the scalar on another register and on the same one
    for vmask in range(16):
        for same in (False, True):
            p = 70 + 2 * vmask + int(same)
            sd = p if same else 200 + vmask
            b.pair(0, vmask=vmask, vdst=p, sdst=sd, scomp=vmask & 3,
                   vsrc=[b.reg_vsrc(0, rng.choice(regs)) for _ in range(3)],
                   ssrc=[b.const_ssrc(rng.choice(consts))])
            b.readback(p)
    settle()
    for vmask in range(16):
        b.readback(200 + vmask)
    settle()

    # every mask again, back to back, with split sources and scalar-wins
    for vmask in range(16):
        p = 2 * rng.randrange(20)
        b.pair(0, vmask=vmask, vdst=p, sdst=p, scomp=rng.randrange(4),
               vsrc=[b.reg_vsrc(0, q) for q in rng.sample(regs, 3)], ssrc=[b.const_ssrc(rng.choice(consts))])
    b.drain()
    for p in range(0, 40, 2):
        b.readback(p)
    b.drain()
    b.write(out, command)


def case_interlock(out, command):
    b = Builder('interlock', 23)
    rng = b.rng
    consts = list(range(16))
    regs = list(range(48))
    b.setup(consts, regs)
    filler_regs = list(range(32, 48))

    def filler(cycles):
        # independent pairs that take the given number of issue cycles
        while cycles > 0:
            k = min(cycles, rng.choice([1, 1, 2, 3]))
            srcs = rng.sample([p for p in filler_regs if p % 2 == 0], k) if k > 1 else [filler_regs[0]]
            srcs += [srcs[0]] * (6 - len(srcs))
            b.pair(0, vmask=0x7, vdst=rng.choice(range(50, 60)), sdst=rng.choice(range(50, 60)),
                   scomp=rng.randrange(4), vsrc=[b.reg_vsrc(0, p) for p in srcs[:3]],
                   ssrc=[b.reg_ssrc(0, p) for p in srcs[3:]])
            cycles -= k

    def const_reader():
        c = rng.randrange(8)
        p = rng.choice(range(50, 60))
        b.pair(0, vmask=0x7, vdst=p, sdst=p, vsrc=[b.const_vsrc(c)], ssrc=[b.const_ssrc(c)])

    variants = ['plain', 'split_producer', 'conflict_producer', 'split_consumer', 'forced', 'masked']
    for distance in range(1, 9):
        for variant in variants:
            r = rng.choice(range(0, 24))
            if variant == 'forced':
                # constant reads in every cycle, so that the load is forced after the producer
                b.drain(0)
                b.m.add_load(15, rng.getrandbits(128))
                for _ in range(rng.randrange(max(0, 9 - distance), 9)):
                    const_reader()
            if variant == 'conflict_producer':
                b.pair(0, vmask=0x1, vdst=r, sdst=(r + 2) % 24, scomp=0,
                       vsrc=[b.reg_vsrc(0, 40), b.reg_vsrc(0, 41)], ssrc=[b.const_ssrc(2)])
            elif variant == 'split_producer':
                b.pair(0, vmask=0x7, vdst=r, sdst=r, scomp=3,
                       vsrc=[b.reg_vsrc(0, 40), b.reg_vsrc(0, 42), b.reg_vsrc(0, 44)],
                       ssrc=[b.const_ssrc(1), b.const_ssrc(2)])
            elif variant == 'masked':
                b.pair(0, vmask=0x1, vdst=r, sdst=r, scomp=0, sca=False,
                       vsrc=[b.reg_vsrc(0, 40), b.const_vsrc(3)])
            else:
                b.pair(0, vmask=0x7, vdst=r, sdst=r, scomp=3,
                       vsrc=[b.reg_vsrc(0, 40), b.const_vsrc(3)], ssrc=[b.reg_ssrc(0, 41)])
            if variant == 'forced':
                for _ in range(distance - 1):
                    const_reader()
            else:
                filler(distance - 1)
            if variant == 'split_consumer':
                b.pair(0, vmask=0x7, vdst=60, sdst=61, scomp=1,
                       vsrc=[b.reg_vsrc(0, 38), b.reg_vsrc(0, 36), b.reg_vsrc(0, r)],
                       ssrc=[b.reg_ssrc(0, r)])
            elif variant == 'masked':
                b.pair(0, vmask=0x7, vdst=62, sdst=62, scomp=3,
                       vsrc=[b.reg_vsrc(0, r, (0, 1, 2), 0, 0)], ssrc=[b.reg_ssrc(0, r, 3, 0, 0)])
            else:
                b.pair(0, vmask=0x7, vdst=61, sdst=63, scomp=2,
                       vsrc=[b.reg_vsrc(0, r), b.reg_vsrc(0, (r + 2) % 24)],
                       ssrc=[b.reg_ssrc(0, r), b.reg_ssrc(0, r)])
            if rng.random() < 0.5:
                b.drain(2)
    b.drain()

    # scalar-wins component read back at distances 6, 7 and 8, the consumer offered next or after idle cycles
    with b.own_random(231):
        for distance in (6, 7, 8):
            r = 1
            producer = b.pair(0, vmask=0x7, vdst=r, sdst=r, scomp=2,
                              vsrc=[b.reg_vsrc(0, r, (0, 1, 2), 0, 0)], ssrc=[b.reg_ssrc(0, 0, 0, 0, 0)])
            consumer = b.pair(0, vmask=0x7, vdst=61, sdst=63, scomp=1,
                              vsrc=[b.reg_vsrc(0, r, (0, 2, 2), 0, 0)], ssrc=[b.reg_ssrc(0, r, 2, 0, 0)],
                              release=b.cycle + (1 if distance == 6 else distance), hold=1)
            b.drain(4)
            assert consumer.entry.first_issue - producer.entry.first_issue == distance

    # forwarding at distances 6 and 7, every value R0, R1, R2 and S
    for distance in (6, 7, 8):
        for _ in range(4):
            r = rng.choice(range(0, 24))
            b.pair(0, vmask=0x7, vdst=r, sdst=r, scomp=3,
                   vsrc=[b.reg_vsrc(0, 40), b.const_vsrc(3)], ssrc=[b.reg_ssrc(0, 41)])
            filler(distance - 1)
            b.pair(0, vmask=0x7, vdst=61, sdst=63, scomp=2,
                   vsrc=[b.reg_vsrc(0, r, (0, 1, 2)), b.reg_vsrc(0, r, (3, 3, 0))],
                   ssrc=[b.reg_ssrc(0, r, 3)])
    b.drain()

    # dependent random chains on a small pool
    pool = list(range(0, 8))
    for _ in range(550):
        b.random_pair(pool, consts[:6], p_const=0.2, p_unused=0.05, dests=pool)
        if rng.random() < 0.03:
            b.m.add_load(rng.choice(consts[:6]), rng.getrandbits(128))
    b.drain()
    for p in regs[:24] + list(range(50, 64)):
        b.readback(p)
    b.drain()
    b.write(out, command)


def case_loads(out, command):
    b = Builder('loads', 31)
    rng = b.rng
    consts = list(range(32))
    regs = list(range(16))
    b.setup(consts, regs)

    def reader(c, dest=40, release=None):
        return b.pair(0, vmask=0x7, vdst=dest, sdst=dest + 1, scomp=rng.randrange(4),
                      vsrc=[b.const_vsrc(c)], ssrc=[b.const_ssrc(c)], release=release)

    # reloads with different data, read between them
    for c in (3, 7, 200, 255):
        for _ in range(3):
            b.m.add_load(c, rng.getrandbits(128))
            b.idle(4)
            reader(c)
            b.drain(4)

    # a load accepted one edge before a pair that reads its constant
    for gap in range(0, 4):
        c = rng.choice(consts)
        load = b.m.add_load(c, rng.getrandbits(128))
        b.pair(0, vmask=0x7, vdst=41, sdst=42, vsrc=[b.const_vsrc(c)], ssrc=[b.const_ssrc(c)],
               release=b.cycle + gap)
        b.drain(4)

    # a pair accepted before a load of its constant, reading it late in a split
    for late in range(1, 6):
        cs = rng.sample(consts, late + 1)
        b.pair(0, vmask=0x7, vdst=43, sdst=44,
               vsrc=[b.const_vsrc(c) for c in cs[:3]], ssrc=[b.const_ssrc(c) for c in cs[3:6]])
        b.m.add_load(cs[-1], rng.getrandbits(128), b.cycle + 1)
        reader(cs[-1], release=b.cycle + 2)
        b.drain(4)

    # older pair held in the skid while the input register waits on the interlock
    b.pair(0, vmask=0x7, vdst=2, sdst=2, vsrc=[b.reg_vsrc(0, 4)], ssrc=[b.const_ssrc(1)])
    b.pair(0, vmask=0x7, vdst=45, sdst=46, vsrc=[b.reg_vsrc(0, 2)], ssrc=[b.const_ssrc(9)])
    b.pair(0, vmask=0x7, vdst=47, sdst=48, vsrc=[b.const_vsrc(9)], ssrc=[b.const_ssrc(9)])
    b.m.add_load(9, rng.getrandbits(128), b.cycle + 2)
    reader(9, release=b.cycle + 3)
    b.drain(4)

    # a load accepted with a pair that goes to the skid register behind a conflict pair
    with b.own_random(311) as own:
        for c in (0, 25):
            older = b.pair(0, vmask=0x1, vdst=8, sdst=10, scomp=0,
                           vsrc=[b.reg_vsrc(0, 4), b.reg_vsrc(0, 6)], ssrc=[], hold=1)
            skid = b.pair(0, vmask=0x7, vdst=41, sdst=42, vsrc=[b.const_vsrc(c)], ssrc=[b.const_ssrc(c)],
                          release=b.cycle + 1, hold=1)
            load = b.m.add_load(c, own.getrandbits(128), b.cycle + 1)
            younger = reader(c, dest=43, release=b.cycle + 2)
            b.drain(4)
            assert older.entry.k == 3 and skid.accepted == older.accepted + 1 == load.transferred
            assert skid.entry.entered > skid.accepted and load.written > skid.entry.first_issue
            assert younger.accepted > load.transferred

    # a CONST read swept against a load of its constant entering the buffer, the port free
    with b.own_random(313) as own:
        c = 26
        for entry in range(ENTER_FIRST - 2, ENTER_LAST + 3):
            start = b.cycle
            load = b.m.add_load(c, own.getrandbits(128), start + entry - 2)
            b.access(0, const_addr(c, entry % 4), start=start, ordered=True)
            b.idle(72)
            assert load.entered == start + entry
        b.idle(REG_GAP - 72)

    # a load and two loads under constant reads in every cycle
    for loads in (1, 2, 2, 1):
        start = b.cycle
        for i in range(40):
            reader(rng.choice(consts[:8]), dest=50 + 2 * (i % 4))
        for j in range(loads):
            b.m.add_load(20 + j, rng.getrandbits(128), start + 6 + j)
        b.drain(4)
        reader(20)
        reader(21)
        b.drain(4)

    # a CONST read and a load under constant reads in every cycle
    for c in (5, 11):
        start = b.cycle
        for i in range(REG_GAP + 40):
            b.pair(0, vmask=0x7, vdst=28 + i % 4, sdst=28 + i % 4,
                   vsrc=[b.const_vsrc(i % 4)], ssrc=[b.const_ssrc(i % 4)])
        # the load is forced before the register-port request can be eight cycles old
        b.m.add_load(12 + c % 4, rng.getrandbits(128), start)
        b.access(0, const_addr(c, rng.randrange(4)), start=start + 20, flex=True)
        b.drain()

    # a CONST read that enters behind a load which two older pairs hold back
    for comp in range(4):
        c = 16 + comp
        cs = rng.sample([k for k in consts if k != c], 8)
        b.pair(0, vmask=0x7, vdst=2, sdst=2, vsrc=[b.reg_vsrc(0, 4)], ssrc=[b.reg_ssrc(0, 5)])
        first = b.pair(0, vmask=0x7, vdst=3, sdst=3, vsrc=[b.const_vsrc(k) for k in cs[:3]],
                       ssrc=[b.const_ssrc(cs[3]), b.const_ssrc(c), b.reg_ssrc(0, 2)])
        second = b.pair(0, vmask=0x7, vdst=6, sdst=6, vsrc=[b.const_vsrc(k) for k in cs[4:7]],
                        ssrc=[b.const_ssrc(cs[7]), b.const_ssrc(c), b.reg_ssrc(0, 3)])
        while first.accepted is None:
            b.m.step()
        # offered with the second pair, so that it is transferred at the edge that accepts it
        load = b.m.add_load(c, rng.getrandbits(128))
        b.m.step()
        b.m.step()
        assert load.transferred == second.accepted and load.entered is not None
        b.access(0, const_addr(c, comp), start=load.entered - ENTER_FIRST + 1, ordered=True)
        b.drain(4)
        b.idle(REG_GAP)

    # back-to-back loads without constant reads, then under them
    b.load_consts(rng.sample(consts, 12))
    b.drain(4)
    start = b.cycle
    for i in range(60):
        reader(rng.choice(consts[:8]), dest=50 + 2 * (i % 4))
    for c in rng.sample(consts[8:], 6):
        b.m.add_load(c, rng.getrandbits(128), start + 3)
    b.drain(4)

    # random order of pairs and loads on a few constants
    few = consts[:4]
    for _ in range(450):
        roll = rng.random()
        if roll < 0.2:
            b.m.add_load(rng.choice(few), rng.getrandbits(128), b.cycle + rng.randrange(0, 3))
        b.random_pair(regs, few, p_const=0.6, p_unused=0.05, dests=regs)
        if rng.random() < 0.4:
            b.m.step()
    b.drain()
    for c in few:
        reader(c)
    for p in regs:
        b.readback(p)
    b.drain()
    b.write(out, command)


def case_regport(out, command):
    b = Builder('regport', 41)
    rng = b.rng
    consts = list(range(16))
    regs = list(range(32))
    b.setup(consts, regs)
    b.idle(40)

    # every space while quiet
    addrs = [0x0000, 0x0001, 0x0002, 0x0003]
    addrs += [0x0100 + g for g in (0, 5, 15)]
    addrs += [const_addr(c, j) for c, j in ((0, 0), (5, 3), (15, 2), (9, 1))]
    addrs += [reg_addr(s, lane, p, j) for s, lane, p, j in
              ((0, 0, 0, 0), (1, 2, 7, 3), (2, 3, 30, 1), (3, 1, 17, 2), (3, 3, 31, 3))]
    addrs += [0x0004, 0x00FF, 0x0110, 0x0800, 0x1400, 0x7FFF, 0xC000, 0xFFFF]
    b.quiet_reads(addrs)

    # writes to read-only and unmapped words have no effect
    for addr in (0x0000, 0x0001, 0x0002, const_addr(5, 3), reg_addr(1, 2, 7, 3), 0x0004, 0xC000):
        b.access(1, addr, rng.getrandbits(32))
        b.idle(REG_GAP)
    b.quiet_reads([0x0000, 0x0001, 0x0002, const_addr(5, 3), reg_addr(1, 2, 7, 3), 0x0004, 0xC000])

    # pairs counter and its clear
    b.access(1, 0x0003, 0x1234)
    b.idle(REG_GAP)
    b.reg_read(0x0003)
    b.idle(REG_GAP)
    for i in range(9):
        b.readback(regs[i])
    b.drain()
    b.quiet_reads([0x0003])

    # bases at both ends and the middle: write, read back, bit 0 not stored
    for g in (0, 1, 7, 8, 14, 15):
        b.access(1, 0x0100 + g, rng.getrandbits(32) | 1)
        b.idle(REG_GAP)
        b.reg_read(0x0100 + g)
        b.idle(REG_GAP)
    for g in (0, 1, 7, 8, 14, 15):
        b.access(1, 0x0100 + g, 0)
        b.idle(REG_GAP)
    b.drain()

    # pairs of group 3 in flight keep the old base when it changes
    b.access(1, 0x0103, 0)
    b.idle(REG_GAP)
    b.pair(3, vmask=0x7, vdst=4, sdst=4, vsrc=[b.reg_vsrc(3, 0), b.reg_vsrc(3, 2), b.reg_vsrc(3, 6)],
           ssrc=[b.reg_ssrc(3, 8), b.reg_ssrc(3, 10), b.reg_ssrc(3, 12)])
    b.pair(3, vmask=0x7, vdst=5, sdst=5, vsrc=[b.reg_vsrc(3, 14), b.reg_vsrc(3, 16), b.reg_vsrc(3, 18)],
           ssrc=[b.reg_ssrc(3, 20), b.reg_ssrc(3, 22), b.reg_ssrc(3, 24)])
    b.m.step()
    b.m.step()
    b.access(1, 0x0103, 16)
    for i in range(REG_GAP):
        b.pair(1, vmask=0x7, vdst=26 + i % 4, sdst=26 + i % 4, vsrc=[b.reg_vsrc(1, 1)], ssrc=[b.const_ssrc(2)])
        b.m.step()
    b.pair(3, vmask=0x7, vdst=6, sdst=6, vsrc=[b.reg_vsrc(3, 0)], ssrc=[b.reg_ssrc(3, 2)])
    b.drain()
    for p in (4, 5, 6, 20, 21, 22):
        b.readback(p)
    b.drain()
    b.access(1, 0x0103, 0)
    b.idle(REG_GAP)

    # REG reads on the edge of writes to the same row: x is written every cycle, y never
    target = 10
    for comp, lane in ((1, 0), (0, 5), (2, 10), (0, 15)):
        start = b.cycle
        for i in range(REG_GAP + 30):
            b.pair(0, vmask=0x1, vdst=target, sdst=target, sca=False,
                   vsrc=[b.reg_vsrc(0, 1 + 2 * (i % 5)), b.const_vsrc(i % 8)])
        b.access(0, reg_addr(lane // 4, lane % 4, target, comp), start=start + 12)
        b.drain()
        b.readback(target)
        b.drain()

    # REG reads of x written in every other cycle, so that some come from the second forwarding register
    for lane in (3, 6, 9, 12):
        start = b.cycle
        for i in range(REG_GAP + 30):
            b.pair(0, vmask=0x1, vdst=target + 2 * (i % 2), sdst=target, sca=False,
                   vsrc=[b.reg_vsrc(0, 1 + 2 * (i % 5)), b.const_vsrc(i % 8)])
        b.access(0, reg_addr(lane // 4, lane % 4, target, 0), start=start + 12 + lane % 2)
        b.drain()

    # a pair write of x at r = b - 1 against a REG read of every component
    for comp in range(4):
        start = b.cycle
        for i in range(REG_GAP + 30):
            b.pair(0, vmask=0x8 if comp != 3 else 0x1, vdst=12, sdst=12, sca=False,
                   vsrc=[b.reg_vsrc(0, 3 + 2 * (i % 5)), b.const_vsrc(i % 8)])
        b.access(0, reg_addr(2, 1, 12, comp), start=start + 10)
        b.drain()

    # a REG read of the odd bank while every pair reads the even bank and a constant
    with b.own_random(43):
        start = b.cycle
        for i in range(REG_GAP + 40):
            b.pair(0, vmask=0x7, vdst=28 + 2 * (i % 2), sdst=28 + 2 * (i % 2),
                   vsrc=[b.reg_vsrc(0, 2 * (i % 5))], ssrc=[b.const_ssrc(1)])
        b.access(0, reg_addr(2, 2, 13, 1), start=start + 12)
        b.drain()

    # a REG read with both banks read in every cycle
    start = b.cycle
    for i in range(REG_GAP + 40):
        b.pair(0, vmask=0x7, vdst=28 + i % 4, sdst=28 + i % 4,
               vsrc=[b.reg_vsrc(0, 2 * (i % 5)), b.reg_vsrc(0, 1 + 2 * (i % 5))],
               ssrc=[b.const_ssrc(1)])
    b.access(0, reg_addr(1, 3, 14, 2), start=start + 12, flex=True)
    b.drain()

    # STATUS and PAIRS while split pairs stream
    for addr in (0x0002, 0x0003, 0x0002):
        start = b.cycle
        for i in range(REG_GAP // 2 + 20):
            b.pair(0, vmask=0x7, vdst=24 + i % 4, sdst=24 + i % 4,
                   vsrc=[b.reg_vsrc(0, 0), b.reg_vsrc(0, 2)], ssrc=[b.const_ssrc(3)])
        b.access(0, addr, start=start + 10)
        b.drain()
        b.idle(REG_GAP)
    for p in range(24, 32):
        b.readback(p)
    b.drain()
    b.write(out, command)


def case_resets(out, command):
    b = Builder('resets', 53)
    rng = b.rng
    consts = list(range(8))
    regs = list(range(24))
    b.setup(consts, regs)

    def traffic(count):
        for _ in range(count):
            b.random_pair(regs, consts, p_const=0.3, dests=regs)
            if rng.random() < 0.08:
                b.m.add_load(rng.choice(consts), rng.getrandbits(128))
            if rng.random() < 0.3:
                b.m.step()

    def restore():
        # rewrite what the lost pairs and loads may have left
        lost_consts = [c for c in consts if b.m.const_value(c, b.cycle + 100) is None]
        b.load_consts(lost_consts)
        lost = sorted({p for p in regs for comp in range(4) if b.m.reg_value(p, comp, b.cycle + 100)[0] is None})
        b.init_regs(lost)

    # core reset in mid-traffic; the next pair and load are offered inside the reset
    for length in (24, 30, 40):
        traffic(100)
        for _ in range(rng.randrange(20, 60)):
            b.m.step()
        assert_at = b.cycle
        align = b.m.core_reset(length)
        first = assert_at + 10
        b.pair(0, vmask=0x7, vdst=regs[0], sdst=regs[0], vsrc=[b.const_vsrc(1)], ssrc=[b.const_ssrc(1)],
               release=first)
        b.m.add_load(2, rng.getrandbits(128), first)
        while b.cycle < align + 2:
            b.m.step()
        b.drain()
        restore()
        b.drain()
        traffic(60)
        b.drain()

    # register-port reset in mid-traffic with an access in progress, then an access at once
    for length in (30, 60):
        b.access(0, const_addr(3, 1), start=b.cycle + 8, abort=True)
        start = b.cycle
        for i in range(length + 150):
            b.pair(0, vmask=0x7, vdst=rng.choice(regs), sdst=rng.choice(regs), scomp=rng.randrange(4),
                   vsrc=[b.reg_vsrc(0, rng.choice(regs)), b.reg_vsrc(0, rng.choice(regs))],
                   ssrc=[b.reg_ssrc(0, rng.choice(regs))])
        release = b.m.reg_reset(length, start + 24)
        b.access(0, 0x0000, start=release)
        b.access(0, reg_addr(1, 1, 5, 2), start=release + REG_GAP, optional=True)
        b.drain()
        b.idle(REG_GAP * 2)
    b.drain()

    # register-port reset at points of a REG read that the core has taken and not answered yet
    # The sweep starts before the core takes the read, so that some resets
    # withdraw it while the core serves it, however the port's latency moves.
    for delay in range(0, 26, 2):
        start = b.cycle
        b.access(0, reg_addr(delay % 4, (delay // 4) % 4, rng.choice(regs), delay % 3), start=start, abort=True)
        release = b.m.reg_reset(18, start + delay)
        b.access(0, 0x0100, start=release)
        b.idle(delay + 18 + REG_GAP)
    b.drain()

    # register-port reset swept over a BASE write and its acknowledge; the next write sees it made or not
    group = 9
    before = b.m.base[group]
    for delay in [5, 8, 11] + list(range(14, 34)) + [36, 39, 42]:
        start = b.cycle
        cut = 0x40 + 2 * delay
        after = 0x90 + 2 * delay
        b.access(1, 0x0100 + group, cut, start=start, abort=True)
        release = b.m.reg_reset(12, start + delay)
        b.access(1, 0x0100 + group, after, start=release, choices=[before, cut])
        before = after
        # the next write waits for the handshake to leave reset and the cut
        # access's acknowledge to fall
        b.idle(delay + 12 + 84)
    b.reg_read(0x0100 + group)
    b.idle(REG_GAP)
    b.drain()

    # core reset while the acknowledge of a register read is on its way
    for delay in range(0, 26, 2):
        addr = const_addr(rng.choice(consts), rng.randrange(4)) if delay % 4 else reg_addr(
            rng.randrange(4), rng.randrange(4), rng.choice(regs), rng.randrange(4))
        start = b.cycle
        b.access(0, addr, start=start, span=30)
        b.idle(delay)
        b.m.core_reset(24)
        b.idle(REG_GAP + 60)
    b.drain()
    restore()
    b.drain()
    traffic(100)
    b.drain()
    for p in regs:
        b.readback(p)
    b.drain()
    b.write(out, command)


def case_reset_pulses(out, command):
    b = Builder('reset_pulses', 59)
    rng = b.rng
    consts = list(range(8))
    targets = list(range(32))
    steady = list(range(40, 48))
    b.setup(consts, targets + steady)

    def stream(count, masked):
        # one register per pair, even and odd in turn, so that every memory has writes in flight
        for i in range(count):
            p = targets[i % len(targets)]
            c = rng.choice(consts)
            q = rng.choice(steady)
            src = [b.const_vsrc(c), b.reg_vsrc(0, q)]
            if masked:
                comp = i % 4
                b.pair(0, vmask=1 << comp, vdst=p, sdst=p, scomp=3 - comp, vsrc=src,
                       ssrc=[b.const_ssrc(c)], hold=1)
            else:
                b.pair(0, vmask=0x7, vdst=p, sdst=p, scomp=3, vsrc=src, ssrc=[b.reg_ssrc(0, q)], hold=1)

    # a short core reset with a pair issuing in every cycle, so that the reset meets writes in flight
    # The shortest reset is 5 cycles, because the model's first cycle after it must come after the
    # 6 cycles in which the reset takes effect.
    for length, masked in ((5, False), (6, False), (7, False), (8, False), (5, True), (6, True), (9, True)):
        first = len(b.m.stim)
        stream(len(targets), masked)
        meet = b.m.stim[first + 16 + rng.randrange(3)]
        while meet.accepted is None:
            b.m.step()
        before = dict(b.m.coverage)
        align = b.m.core_reset(length)
        while b.cycle < align + 2:
            b.m.step()
        for memory in range(4):
            name = 'write lost to a core reset, memory %d' % memory
            if b.m.coverage.get(name, 0) <= before.get(name, 0):
                raise ValueError('reset_pulses: the reset of length %d meets no write of memory %d'
                                 % (length, memory))
        b.drain(4)
        for p in targets:
            b.readback(p)
        b.drain()
        lost = sorted({p for p in targets for comp in range(4) if b.m.reg_value(p, comp, b.cycle + 100)[0] is None})
        b.init_regs(lost)
        b.drain()
    for p in steady:
        b.readback(p)
    b.drain()
    b.write(out, command)


def case_pairs(out, command):
    b = Builder('pairs', 61)
    rng = b.rng
    regs = list(range(16))
    b.setup(range(4), regs)
    even = regs[::2]
    tail = 36

    def stream(cycles, lengths):
        spent = 0
        while spent < cycles:
            k = rng.choice(lengths)
            if k == 1:
                b.pair(rng.randrange(16), vec=False, sca=False, hold=1)
            else:
                b.pair(0, sca=False, vmask=0x0, vsrc=[b.reg_vsrc(0, p) for p in rng.sample(even, k)], hold=1)
            spent += k

    # PAIRS writes into streams of pairs, each between a clear and a read made while idle
    # One pair ends in every cycle of the first round. In the second the pairs take 1 to 3 issue cycles,
    # so that the write meets their ends at every phase.
    rounds = [[(1,)], [(2,), (3,), (1, 2), (1, 3), (2, 3), (1, 2, 3)]]
    first = True
    for mixes in rounds:
        for offset in rng.sample(range(20, 51), 31):
            b.access(1, 0x0003, rng.getrandbits(32), conserve=not first)
            first = False
            b.idle(REG_GAP)
            stream(offset + tail, rng.choice(mixes))
            b.idle(offset)
            write = b.access(1, 0x0003, rng.getrandbits(32))
            b.drain()
            b.idle(max(0, write.start + REG_GAP - b.cycle))
            b.reg_read(0x0003, conserve=True)
            b.idle(REG_GAP)
    b.write(out, command)


def case_stress(seed, out, command):
    # dense loads, register reads and resets at random points; for seeds beyond the bench runs
    b = Builder('stress_%d' % seed, 5000 + seed)
    rng = b.rng
    consts = rng.sample(range(256), 6)
    regs = sorted(rng.sample(range(256), 12))
    b.setup(consts, regs)
    next_access = b.cycle + 100
    resets = sorted(rng.sample(range(200, 1400), 2))
    for n in range(1500):
        if resets and n == resets[0]:
            resets.pop(0)
            for _ in range(rng.randrange(0, 12)):
                b.m.step()
            pending = b.m.stim[b.m.next_pair:] + b.m.loads[b.m.next_load:]
            last_access = max([a.start for a in b.m.accesses] or [0])
            while any(item.release >= b.cycle for item in pending) or b.cycle < last_access + REG_GAP:
                b.m.step()
            align = b.m.core_reset(rng.randrange(20, 40))
            while b.cycle < align + 2:
                b.m.step()
            b.drain(0)
            lost_consts = [c for c in consts if b.m.const_value(c, b.cycle + 100) is None]
            b.load_consts(lost_consts)
            b.drain(0)
            lost = sorted({p for p in regs for comp in range(4)
                           if b.m.reg_value(p, comp, b.cycle + 100)[0] is None})
            b.init_regs(lost)
            b.drain(0)
            next_access = b.cycle + 20
        b.random_pair(regs, consts, release=b.cycle + rng.randrange(0, 3) if rng.random() < 0.1 else None,
                      p_const=0.5, p_unused=0.05, dests=regs)
        if rng.random() < 0.25:
            b.m.add_load(rng.choice(consts), rng.getrandbits(128), b.cycle + rng.randrange(0, 3))
        if rng.random() < 0.3:
            b.m.step()
        if b.cycle >= next_access:
            roll = rng.random()
            if roll < 0.4:
                b.access(0, reg_addr(rng.randrange(4), rng.randrange(4), rng.choice(regs), rng.randrange(4)),
                         optional=True)
            elif roll < 0.6:
                b.access(0, const_addr(rng.choice(consts), rng.randrange(4)), optional=True)
            elif roll < 0.8:
                b.access(0, 0x0003)
            else:
                b.access(0, 0x0002)
            next_access = b.cycle + REG_GAP
    b.drain()
    for p in regs:
        b.readback(p)
    b.drain()
    b.write(out, command)


CASES = {
    'random': None,
    'workload': case_workload,
    'splits': case_splits,
    'masks': case_masks,
    'interlock': case_interlock,
    'loads': case_loads,
    'regport': case_regport,
    'resets': case_resets,
    'reset_pulses': case_reset_pulses,
    'pairs': case_pairs,
    'stress': None,
}
RANDOM_SEEDS = (1, 2, 3)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--out', default=os.path.join(os.path.dirname(os.path.abspath(__file__)),
                                                      '..', 'tests', 'cases'))
    parser.add_argument('--seeds', help='random seeds, such as 4-20, in place of the committed ones')
    parser.add_argument('cases', nargs='*')
    args = parser.parse_args()
    seeds = RANDOM_SEEDS
    if args.seeds:
        first, _, last = args.seeds.partition('-')
        seeds = range(int(first), int(last or first) + 1)
    command = 'python3 model/gen_cases.py' + (' ' + ' '.join(args.cases) if args.cases else '')
    os.makedirs(args.out, exist_ok=True)
    names = args.cases or [name for name in CASES if name != 'stress']
    for name in names:
        if name == 'random':
            for seed in seeds:
                case_random(seed, args.out, command)
        elif name == 'stress':
            for seed in seeds:
                case_stress(seed, args.out, command)
        else:
            CASES[name](args.out, command)


if __name__ == '__main__':
    main()
