import os
import re

MASK32 = 0xFFFFFFFF


def load_package(path=None):
    if path is None:
        here = os.path.dirname(os.path.abspath(__file__))
        path = os.path.join(here, '..', 'rtl', 'common', 'kelowna_pkg.sv')
    values = {}
    with open(path) as handle:
        text = handle.read()
    for name, expr in re.findall(r'localparam\s+int\s+(\w+)\s*=\s*([^;]+);', text):
        values[name] = eval(expr.replace('/', '//'), {'__builtins__': {}}, dict(values))
    return values


PKG = load_package()
LANES = PKG['SLICES'] * PKG['PIXELS']
SLOTS = PKG['SLOTS']
INTERLOCK = PKG['INTERLOCK_DISTANCE']
FORCE_WAIT = PKG['FORCE_WAIT']
ALU_LATENCY = PKG['ALU_LATENCY']
# the model counts a pair's issue cycles from the cycle in which it sits in the
# pair input register; the issue register follows a clock later, and its
# operands load 8 edges after that
DELIVERY_EDGE = 9
RESULT_EDGE = DELIVERY_EDGE + ALU_LATENCY

ID_VALUE = 0x4B524601
PARAMS_VALUE = PKG['LANES'] | (ALU_LATENCY << 8) | (PKG['SLICES'] << 16)

# register-port bounds, clk_reg cycles; windows in clk cycles assume 0.833 ns against 5 ns
ACK_BOUND = 12
ACK_WINDOW = 80
# cycles from the assertion of rst_n within which the core reset takes effect
RESET_EFFECT = 6
# cycles from an access's start to the edge at which the core takes it, for ordered CONST reads
ENTER_FIRST = 9
ENTER_LAST = 21

UNKNOWN = None


def rotl(value, amount):
    return ((value << amount) | (value >> (32 - amount))) & MASK32


def alu_value(x, y, z, lane, which):
    key = (0x9E3779B9 * (4 * lane + which + 1)) & MASK32
    return ((x ^ rotl(y, 7)) + rotl(z, 13) + key) & MASK32


def alu(lane, operands):
    vec = [alu_value(operands[j], operands[3 + j], operands[6 + j], lane, j) for j in range(3)]
    return vec + [alu_value(operands[9], operands[10], operands[11], lane, 3)]


def modify(value, neg, absolute):
    if absolute:
        value &= 0x7FFFFFFF
    if neg:
        value ^= 0x80000000
    return value


def checksum_step(value, word, position):
    return ((rotl(value, 5) ^ word) + position) & MASK32


def mask_targets(mask):
    comps = [c for c in range(4) if (mask >> c) & 1][:3]
    return [(comp, result) for result, comp in enumerate(comps)]


def bits(value, low, width):
    return (value >> low) & ((1 << width) - 1)


class Source:
    def __init__(self, field, vector):
        self.used = bits(field, PKG['SRC_USED'], 1)
        self.const = bits(field, PKG['SRC_CONST'], 1)
        self.index = bits(field, PKG['SRC_INDEX'], PKG['INDEX_W'])
        base = PKG['SRC_SWIZZLE']
        if vector:
            self.swizzle = [bits(field, base + 2 * j, 2) for j in range(3)]
            self.neg = bits(field, PKG['VSRC_NEG'], 1)
            self.abs = bits(field, PKG['VSRC_ABS'], 1)
        else:
            self.swizzle = [bits(field, base, 2)]
            self.neg = bits(field, PKG['SSRC_NEG'], 1)
            self.abs = bits(field, PKG['SSRC_ABS'], 1)


class Pair:
    def __init__(self, word):
        self.word = word
        self.group = bits(word, PKG['PAIR_GROUP'], PKG['GROUP_W'])
        self.vec_en = bits(word, PKG['PAIR_VEC_EN'], 1)
        self.sca_en = bits(word, PKG['PAIR_SCA_EN'], 1)
        self.vmask = bits(word, PKG['PAIR_VDST_MASK'], 4)
        self.vdst = bits(word, PKG['PAIR_VDST_REG'], PKG['INDEX_W'])
        self.sdst_en = bits(word, PKG['PAIR_SDST_EN'], 1)
        self.sdst_comp = bits(word, PKG['PAIR_SDST_COMP'], 2)
        self.sdst = bits(word, PKG['PAIR_SDST_REG'], PKG['INDEX_W'])
        vw, sw = PKG['VSRC_W'], PKG['SSRC_W']
        self.vsrc = [Source(bits(word, PKG['PAIR_VSRC'] + vw * i, vw), True) for i in range(3)]
        self.ssrc = [Source(bits(word, PKG['PAIR_SSRC'] + sw * i, sw), False) for i in range(3)]

    def sources(self):
        # (first slot, source) for every source that is read
        found = []
        if self.vec_en:
            found += [(3 * i, s) for i, s in enumerate(self.vsrc) if s.used]
        if self.sca_en:
            found += [(9 + i, s) for i, s in enumerate(self.ssrc) if s.used]
        return found


def encode_vsrc(used=1, const=0, index=0, swizzle=(0, 1, 2), neg=0, absolute=0):
    field = (used << PKG['SRC_USED']) | (const << PKG['SRC_CONST']) | (index << PKG['SRC_INDEX'])
    for j, comp in enumerate(swizzle):
        field |= comp << (PKG['SRC_SWIZZLE'] + 2 * j)
    return field | (neg << PKG['VSRC_NEG']) | (absolute << PKG['VSRC_ABS'])


def encode_ssrc(used=1, const=0, index=0, comp=0, neg=0, absolute=0):
    field = (used << PKG['SRC_USED']) | (const << PKG['SRC_CONST']) | (index << PKG['SRC_INDEX'])
    field |= comp << PKG['SRC_SWIZZLE']
    return field | (neg << PKG['SSRC_NEG']) | (absolute << PKG['SSRC_ABS'])


def encode_pair(group=0, vec_en=1, sca_en=1, vmask=0x7, vdst=0, sdst_en=1, sdst_comp=3,
                sdst=0, vsrc=(0, 0, 0), ssrc=(0, 0, 0)):
    word = group << PKG['PAIR_GROUP']
    word |= vec_en << PKG['PAIR_VEC_EN']
    word |= sca_en << PKG['PAIR_SCA_EN']
    word |= vmask << PKG['PAIR_VDST_MASK']
    word |= vdst << PKG['PAIR_VDST_REG']
    word |= sdst_en << PKG['PAIR_SDST_EN']
    word |= sdst_comp << PKG['PAIR_SDST_COMP']
    word |= sdst << PKG['PAIR_SDST_REG']
    for i, field in enumerate(vsrc):
        word |= field << (PKG['PAIR_VSRC'] + PKG['VSRC_W'] * i)
    for i, field in enumerate(ssrc):
        word |= field << (PKG['PAIR_SSRC'] + PKG['SSRC_W'] * i)
    return word


class Entry:
    """A pair after acceptance, with its reads, writes and progress."""

    def __init__(self, number, pair, accepted, base):
        self.number = number
        self.pair = pair
        self.accepted = accepted
        self.base = base
        self.entered = None
        self.first_issue = None
        self.issued = 0
        self.even, self.odd, self.consts = [], [], []
        self.reads = []
        self.read_comps = set()
        for slot, source in pair.sources():
            if source.const:
                lists, key = self.consts, source.index
            else:
                key = (base + source.index) & 0xFF
                lists = self.odd if key & 1 else self.even
                for comp in source.swizzle:
                    self.read_comps.add((key, comp))
            if key not in lists:
                lists.append(key)
            self.reads.append((slot, source, key, lists.index(key)))
        self.k_read = max(1, len(self.even), len(self.odd), len(self.consts))
        self.const_cycle = {c: n for n, c in enumerate(self.consts)}

        self.vec_writes = []
        self.sca_write = None
        self.vreg = (base + pair.vdst) & 0xFF
        self.sreg = (base + pair.sdst) & 0xFF
        if pair.vec_en:
            self.vec_writes = mask_targets(pair.vmask)
        if pair.sca_en and pair.sdst_en:
            self.sca_write = (self.sreg, pair.sdst_comp)
        self.conflict = 0
        if self.vec_writes and self.sca_write:
            if self.vreg == self.sreg:
                self.vec_writes = [(c, r) for c, r in self.vec_writes if c != pair.sdst_comp]
            elif (self.vreg & 1) == (self.sreg & 1):
                halves = {c // 2 for c, _ in self.vec_writes}
                if pair.sdst_comp // 2 in halves:
                    self.conflict = 1
        self.k = self.k_read + self.conflict
        self.vec_delivery = self.k_read - 1 if pair.vec_en else None
        self.sca_delivery = self.k_read - 1 + self.conflict if pair.sca_en else None
        self.first_look = None
        self.distance = None

    def part_way(self):
        return 0 < self.issued < self.k

    def const_pending(self, const):
        return const in self.const_cycle and self.issued <= self.const_cycle[const]

    def dest_comps(self):
        comps = [(self.vreg, c) for c, _ in self.vec_writes]
        if self.sca_write:
            comps.append(self.sca_write)
        return comps


class Load:
    def __init__(self, number, addr, data, release):
        self.number = number
        self.addr = addr
        self.data = data
        self.release = release
        self.transferred = None
        self.entered = None
        self.written = None
        self.withdrawn = None


class Stimulus:
    def __init__(self, number, word, release, hold):
        self.number = number
        self.word = word
        self.release = release
        self.hold = hold
        self.accepted = None
        self.withdrawn = None
        self.entry = None


class Access:
    def __init__(self, number, start, write, addr, data, flex, abort, span):
        self.number = number
        self.start = start
        self.write = write
        self.addr = addr
        self.data = data
        self.flex = flex
        self.abort = abort
        self.span = span
        self.kind = 3
        self.expect = 0
        self.mask = 0
        self.candidates = []
        self.bound = ACK_BOUND + span
        self.conserve = False


class Cycle:
    """What the block shows and does in one model cycle."""

    def __init__(self, cycle):
        self.cycle = cycle
        self.stall = 1
        self.ready = 0
        self.check_stall = 0
        self.check_ready = 0
        self.check_out = 0
        self.flex = 0
        self.align = 0
        self.rst_n = 1
        self.rst_reg_n = 1
        self.window = 0
        self.junk = 0
        self.valid = 0
        self.slots = [None] * SLOTS
        self.write = None
        self.load_written = None
        self.checksum = 0
        self.deliver_pair = None
        self.latency = 0
        self.reference = 0
        self.forward = 0
        self.issue = None
        self.even_busy = False
        self.odd_busy = False
        self.const_busy = False
        self.status = set()
        self.pairs_count = 0
        self.forced = False
        self.accepted = None
        self.transferred = None


class Model:
    def __init__(self, name):
        self.name = name
        self.cycle = 0
        self.cycles = []
        self.stim = []
        self.loads = []
        self.accesses = []
        self.next_pair = 0
        self.next_load = 0
        self.core_resets = []
        self.reg_resets = []
        self.windows = []
        self.flex_expected = 0
        self.coverage = {}
        self.forced_cycles = []

        # architectural state
        self.history = {}
        self.written_by = {}
        self.row_writes = {}
        self.scalar_won = set()
        self.const_history = {}
        self.base = [0] * PKG['GROUPS']
        self.pairs_count = 0
        self.pairs_writes = []

        # pipeline state
        self.inreg = None
        self.skid = None
        self.buffer = []
        self.pipe = None
        self.last_write = {}
        self.stall = 1
        self.ready = 0
        self.in_reset = True
        self.reset_assert = 0
        self.image = [[None] * SLOTS for _ in range(LANES)]
        self.core_resets.append((0, 20))
        self.reg_resets.append((0, 20))

    # stimulus

    def add_pair(self, word, release=None, hold=1):
        stim = Stimulus(len(self.stim), word, self.cycle if release is None else release, hold)
        self.stim.append(stim)
        return stim

    def add_load(self, addr, data, release=None):
        load = Load(len(self.loads), addr, data, self.cycle if release is None else release)
        self.loads.append(load)
        return load

    def add_access(self, write, addr, data=0, start=None, flex=False, abort=False, span=0, optional=False,
                   ordered=False, choices=None, conserve=False):
        access = Access(len(self.accesses), self.cycle if start is None else start, write,
                        addr, data, flex, abort, span)
        access.optional = optional
        access.ordered = ordered
        access.choices = choices
        if conserve:
            if addr != 0x0003 or len(self.pairs_writes) < 2:
                raise ValueError('%s: a conserved access needs two PAIRS writes before it' % self.name)
            access.conserve = True
            access.clear, access.after = self.pairs_writes[-2:]
        if 0x0100 <= addr < 0x0110:
            access.base_value = self.base[addr - 0x100]
            if write:
                self.base[addr - 0x100] = data & 0xFE
        access.pairs_before = self.pairs_count
        if write and addr == 0x0003:
            self.pairs_count = 0
            self.pairs_writes.append(access)
        self.accesses.append(access)
        return access

    def core_reset(self, length, start=None):
        begin = self.cycle if start is None else start
        self.core_resets.append((begin, begin + length))
        return begin + length + 1

    def reg_reset(self, length, start=None):
        begin = self.cycle if start is None else start
        self.reg_resets.append((begin, begin + length))
        return begin + length

    def window(self, begin, end):
        self.windows.append((begin, end))

    # register and constant values

    def reg_value(self, p, comp, t):
        entries = self.history.get((p, comp))
        if not entries:
            return UNKNOWN, None
        for w, values in reversed(entries):
            if w <= t - INTERLOCK:
                return values, w
        return UNKNOWN, None

    def const_value(self, c, t):
        entries = self.const_history.get(c)
        if not entries:
            return UNKNOWN
        for w, values in reversed(entries):
            if w < t:
                return values
        return UNKNOWN

    def const_entered(self, c, e):
        # left by the loads of c that entered the buffer at edge e or before
        value = UNKNOWN
        for load in self.loads:
            if load.addr == c and load.entered is not None and load.entered <= e:
                value = UNKNOWN if load.written is None else tuple(
                    (load.data >> (32 * j)) & MASK32 for j in range(4))
        return value

    def record_write(self, p, comp, w, values, result=0):
        self.history.setdefault((p, comp), []).append((w, values))
        self.last_write[(p, comp)] = w
        self.written_by[(p, comp, w)] = result
        self.row_writes.setdefault((p, w), set()).add(comp)

    def result_index(self, w, p, comp):
        return self.written_by.get((p, comp, w), 0)

    # one cycle

    def reset_level(self, windows, c):
        return 0 if any(a <= c < b for a, b in windows) else 1

    def enter_reset(self, c):
        self.in_reset = True
        self.reset_assert = c
        # A write whose edge comes before the assertion stands. One whose edge comes after the reset has taken
        # effect belongs to a lost pair and is never made, so the component keeps its older value. Between the
        # two the write may or may not be made. Pairs in the input and skid registers write nothing.
        for key, entries in self.history.items():
            kept = []
            for w, values in entries:
                edge = w + RESULT_EDGE + 1
                if edge <= c:
                    kept.append((w, values))
                elif edge <= c + RESET_EFFECT:
                    kept.append((w, UNKNOWN))
                    self.cover('write left unknown by a core reset')
                else:
                    self.cover('write lost to a core reset, memory %d' % (2 * (key[0] & 1) + key[1] // 2))
            entries[:] = kept
        for entry in (self.inreg, self.skid):
            if entry is not None:
                self.cover('pair lost in the input or skid register')
        for load in self.buffer + ([self.pipe] if self.pipe else []):
            self.const_history.setdefault(load.addr, []).append((c, UNKNOWN))
        for stim in self.stim[self.next_pair:]:
            if stim.release < c and stim.accepted is None:
                stim.withdrawn = c
        while self.next_pair < len(self.stim) and self.stim[self.next_pair].withdrawn is not None:
            self.next_pair += 1
        for load in self.loads[self.next_load:]:
            if load.release < c and load.transferred is None:
                load.withdrawn = c
        while self.next_load < len(self.loads) and self.loads[self.next_load].withdrawn is not None:
            self.next_load += 1
        self.inreg = None
        self.skid = None
        self.buffer = []
        self.pipe = None
        self.last_write = {}
        self.base = [0] * PKG['GROUPS']
        self.pairs_count = 0
        self.image = [[None] * SLOTS for _ in range(LANES)]

    def cover(self, name, amount=1):
        self.coverage[name] = self.coverage.get(name, 0) + amount

    def held_back(self, load):
        for entry in (self.inreg, self.skid):
            if entry is not None and entry.accepted <= load.transferred and entry.const_pending(load.addr):
                return True
        return False

    def waits_on_load(self, entry):
        for load in self.buffer:
            if load.transferred < entry.accepted and load.addr in entry.const_cycle:
                return True
        return False

    def interlocked(self, entry, c):
        for key in entry.read_comps:
            w = self.last_write.get(key)
            if w is not None and c - INTERLOCK < w <= c - 1:
                return True
        return False

    def step(self):
        c = self.cycle
        rec = Cycle(c)
        self.cycles.append(rec)
        rec.rst_n = self.reset_level(self.core_resets, c)
        rec.rst_reg_n = self.reset_level(self.reg_resets, c)
        rec.window = int(any(a <= c < b for a, b in self.windows))

        if not rec.rst_n and not self.in_reset:
            self.enter_reset(c)
        if self.in_reset:
            release = next((b for a, b in self.core_resets if a <= c < b + 1), None)
            if release is None:
                self.in_reset = False
                self.stall = 0
                self.ready = 1
                rec.align = 1
            else:
                for stim in self.stim[self.next_pair:]:
                    if stim.release < self.reset_assert + FORCE_WAIT and stim.release >= self.reset_assert:
                        raise ValueError('%s: pair %d offered inside the reset latency' % (self.name, stim.number))
                rec.stall = 1
                rec.ready = 0
                rec.junk = int(not rec.rst_n and c >= self.reset_assert + FORCE_WAIT)
                rec.status = {0}
                rec.pairs_count = 0
                self.cycle += 1
                return rec

        rec.stall = self.stall
        rec.ready = self.ready
        rec.check_stall = 1
        rec.check_ready = 1
        rec.check_out = 1
        rec.pairs_count = self.pairs_count

        # stimulus offered in this cycle
        offered = None
        if self.next_pair < len(self.stim) and self.stim[self.next_pair].release <= c:
            offered = self.stim[self.next_pair]
        offered_load = None
        if self.next_load < len(self.loads) and self.loads[self.next_load].release <= c:
            offered_load = self.loads[self.next_load]

        status_buffer = len(self.buffer)
        rec.status = {int(self.inreg is not None) | (int(self.skid is not None) << 1) | (status_buffer << 2),
                      int(self.inreg is not None) | (int(self.skid is not None) << 1) |
                      ((status_buffer + int(self.pipe is not None)) << 2)}

        # forced cycle
        entry = self.inreg
        part_way = entry is not None and entry.part_way()
        forced = False
        if self.buffer:
            oldest = self.buffer[0]
            if c >= oldest.entered + FORCE_WAIT and not part_way and not self.held_back(oldest):
                forced = True

        rec.forced = forced
        issued = False
        load_port_free = True
        if entry is not None and entry.issued == 0 and entry.first_look is None:
            entry.first_look = c
            writes = [self.last_write[key] for key in entry.read_comps if key in self.last_write]
            if writes and 0 < c - max(writes) <= 8:
                entry.distance = c - max(writes)
        if entry is not None and not forced:
            can = True
            if entry.issued == 0:
                interlocked = self.interlocked(entry, c)
                on_load = self.waits_on_load(entry)
                if interlocked:
                    self.cover('interlock wait cycles')
                    if self.skid is not None:
                        self.cover('interlock wait with the skid full')
                if on_load:
                    self.cover('pair waits on an older load')
                if interlocked or on_load:
                    can = False
            if can:
                issued = True
                self.issue(entry, rec, c)
                if entry.issued - 1 < len(entry.consts):
                    load_port_free = False
        if forced:
            self.forced_cycles.append(c)
            self.cover('forced cycles for loads')
            if len(self.buffer) > 1:
                self.cover('forced cycle with two loads waiting')
        if self.buffer and self.held_back(self.buffer[0]):
            self.cover('load held back by an older pair')

        # constant port for the oldest load
        if self.buffer and (forced or load_port_free):
            oldest = self.buffer[0]
            if not self.held_back(oldest):
                self.buffer.pop(0)
                oldest.written = c
                rec.load_written = oldest
                rec.const_busy = True
                if any(load.addr == oldest.addr for load in self.buffer):
                    self.cover('reload of a constant waiting behind its own load')
                self.const_history.setdefault(oldest.addr, []).append(
                    (c, tuple((oldest.data >> (32 * j)) & MASK32 for j in range(4))))
        if not load_port_free:
            rec.const_busy = True

        rec.pairs_count = self.pairs_count

        # edge c+1
        leaves = entry is not None and issued and entry.issued == entry.k
        self.stall = int(entry is not None and not (issued and entry.issued == entry.k))
        if leaves:
            self.inreg = None
            if self.skid is not None:
                self.inreg = self.skid
                self.inreg.entered = c + 1
                self.skid = None
        if offered is not None and not rec.stall:
            if offered_load is not None and rec.ready:
                self.cover('pair and load accepted at one edge')
                if offered_load.addr in {src.index for _, src in Pair(offered.word).sources() if src.const}:
                    self.cover('pair and a load of its constant accepted at one edge')
            offered.accepted = c + 1
            rec.accepted = offered.number
            new = Entry(offered.number, Pair(offered.word), c + 1, self.base[Pair(offered.word).group])
            offered.entry = new
            self.next_pair += 1
            if self.inreg is None:
                new.entered = c + 1
                self.inreg = new
            else:
                if self.skid is not None:
                    raise AssertionError('%s: skid overflow at cycle %d' % (self.name, c))
                self.skid = new
        if self.pipe is not None:
            self.pipe.entered = c + 1
            self.buffer.append(self.pipe)
            self.pipe = None
        if offered_load is not None and rec.ready:
            offered_load.transferred = c + 1
            rec.transferred = offered_load.number
            self.pipe = offered_load
            self.next_load += 1
        # the allocator sees a load one edge after the port, so a transfer at the coming edge is
        # counted as possible whenever cload_ready was high
        self.ready = int(len(self.buffer) + rec.ready <= 1)
        self.cycle += 1
        return rec

    def issue(self, entry, rec, c):
        n = entry.issued
        pair = entry.pair
        if n == 0:
            entry.first_issue = c
            writes = [self.last_write[key] for key in entry.read_comps if key in self.last_write]
            if writes and c - max(writes) <= 8 and any(max(writes) < f < c for f in self.forced_cycles[-4:]):
                self.cover('forced cycle between producer and consumer')
            if entry.distance is not None:
                self.cover('dependency distance %d' % entry.distance)
                if entry.k > 1:
                    self.cover('dependency distance %d, split consumer' % entry.distance)
            self.cover('k_read %d' % entry.k_read)
            if entry.conflict:
                self.cover('write-port conflict, k_read %d' % entry.k_read)
            if entry.vec_writes and entry.sca_write and entry.vreg == entry.sreg:
                self.cover('same-row merge')
            if pair.vec_en and pair.sca_en and pair.sdst_en and entry.vreg == entry.sreg and \
                    pair.sdst_comp in [cc for cc, _ in mask_targets(pair.vmask)]:
                self.cover('scalar wins a component' + (', split' if entry.k_read > 1 else ''))
            if pair.vec_en:
                self.cover('vec3 mask %x' % pair.vmask)
            dests = set(entry.dest_comps())
            if any((p, comp) in dests for p, comp in entry.read_comps):
                self.cover('pair reads its own destination')
        rec.issue = (entry, n)
        rec.even_busy = n < len(entry.even)
        rec.odd_busy = n < len(entry.odd)
        if n == 0:
            used = {slot for slot, _ in pair.sources()}
            for slot in range(SLOTS):
                base = slot if slot >= 9 else slot - slot % 3
                if base not in used:
                    rec.slots[slot] = ('zero', 0, 0, 0, 0, True)
                    for lane in range(LANES):
                        self.image[lane][slot] = 0
        for slot, source, key, cycle in entry.reads:
            if cycle != n:
                continue
            for j, comp in enumerate(source.swizzle):
                if source.const:
                    values = self.const_value(key, c)
                    rec.slots[slot + j] = ('const', key, comp, source.neg, source.abs, values is not UNKNOWN)
                    for lane in range(LANES):
                        self.image[lane][slot + j] = (None if values is UNKNOWN else
                                                      modify(values[comp], source.neg, source.abs))
                else:
                    values, w = self.reg_value(key, comp, c)
                    if w is not None and (key, comp, w) in self.scalar_won and c - w <= INTERLOCK + 2:
                        self.cover('scalar-wins component read at distance %d' % (c - w))
                    if w != c - INTERLOCK - 1 and comp not in self.row_writes.get((key, c - INTERLOCK - 1), {comp}):
                        self.cover('bank read of a component on the write edge of its row')
                    if w is not None and c - w == INTERLOCK:
                        rec.forward |= 1
                        self.cover('forwarded component, distance 6, value %d' % self.result_index(w, key, comp))
                    if w is not None and c - w == INTERLOCK + 1:
                        rec.forward |= 2
                        self.cover('forwarded component, distance 7, value %d' % self.result_index(w, key, comp))
                    rec.slots[slot + j] = ('reg', key, comp, source.neg, source.abs, values is not UNKNOWN)
                    for lane in range(LANES):
                        self.image[lane][slot + j] = (None if values is UNKNOWN else
                                                      modify(values[lane], source.neg, source.abs))
        vec_now = entry.vec_delivery == n
        sca_now = entry.sca_delivery == n
        if vec_now or sca_now:
            rec.valid = int(vec_now) | (int(sca_now) << 1)
            rec.deliver_pair = entry.number
            rec.latency = c + DELIVERY_EDGE - entry.accepted
            rec.reference = int(entry.first_issue == entry.entered and n == 0)
            slots = []
            if vec_now:
                slots += list(range(9))
            if sca_now:
                slots += [9, 10, 11]
            total = 0
            for lane in range(LANES):
                for slot in slots:
                    value = self.image[lane][slot]
                    if value is not None:
                        total = checksum_step(total, value, lane * 16 + slot)
            rec.checksum = total
            results = []
            for lane in range(LANES):
                operands = self.image[lane]
                known_vec = all(operands[s] is not None for s in range(9))
                known_sca = all(operands[s] is not None for s in range(9, 12))
                value = alu(lane, [v or 0 for v in operands])
                results.append((value, known_vec, known_sca))
            write = {'vreg': entry.vreg, 'vsel': [0] * 4, 'sreg': entry.sreg, 'scomp': 0, 'swe': 0}
            if vec_now:
                for comp, result in entry.vec_writes:
                    write['vsel'][comp] = result + 1
                    known = all(r[1] for r in results)
                    self.record_write(entry.vreg, comp, c,
                                      tuple(r[0][result] for r in results) if known else UNKNOWN, result)
            if sca_now and entry.sca_write:
                p, comp = entry.sca_write
                write['scomp'] = comp
                write['swe'] = 1
                known = all(r[2] for r in results)
                self.record_write(p, comp, c, tuple(r[0][3] for r in results) if known else UNKNOWN, 3)
                if p == entry.vreg and comp in [cc for cc, _ in mask_targets(pair.vmask)] and pair.vec_en:
                    self.scalar_won.add((p, comp, c))
            rec.write = write
        entry.issued += 1
        if entry.issued == entry.k:
            self.pairs_count = (self.pairs_count + 1) & MASK32

    # running

    def run(self, count):
        for _ in range(count):
            self.step()

    def busy(self):
        pending = self.next_pair < len(self.stim) or self.next_load < len(self.loads)
        return pending or self.inreg is not None or self.skid is not None or self.buffer or self.pipe

    def drain(self, settle=16, limit=100000):
        spent = 0
        while self.busy():
            self.step()
            spent += 1
            if spent > limit:
                raise RuntimeError('%s: no progress at cycle %d' % (self.name, self.cycle))
        self.run(settle)

    # register port

    def port_free(self, access, c):
        rec = self.cycles[c]
        if access.addr >= 0x8000:
            p = (access.addr >> 2) & 0xFF
            return not (rec.odd_busy if p & 1 else rec.even_busy)
        return not rec.const_busy

    def finish(self):
        kept = []
        for access in self.accesses:
            problem = self.resolve(access)
            if problem and access.optional:
                continue
            if problem:
                raise ValueError('%s: access %d at cycle %d: %s' % (self.name, access.number, access.start, problem))
            access.number = len(kept)
            kept.append(access)
        self.accesses = kept
        self.flex_expected = sum(1 for a in self.accesses if a.flex)

    def window_cycles(self, access):
        last = min(len(self.cycles) - 1, access.start + ACK_WINDOW + access.span * 7)
        return range(access.start, last + 1)

    def resolve(self, access):
        addr = access.addr
        window = self.window_cycles(access)
        needs_port = (0x1000 <= addr < 0x1400) or (0x8000 <= addr < 0xC000)
        problem = None
        if needs_port and not access.write and not access.span:
            problem = self.check_port(access, window)
        if not access.span and any(window[0] <= a <= window[-1] for a, _ in self.core_resets):
            problem = 'a core reset falls inside the access'
        if access.abort:
            access.kind = 3
            return problem
        if access.choices is not None:
            self.candidates(access, list(access.choices))
            return problem
        if access.conserve:
            return problem or self.resolve_conserved(access, window)
        if access.write:
            self.resolve_write(access, window)
            return problem
        if addr == 0x0000:
            self.exact(access, ID_VALUE)
        elif addr == 0x0001:
            self.exact(access, PARAMS_VALUE)
        elif addr == 0x0002:
            values = set()
            for c in window:
                values |= self.cycles[c].status
            self.candidates(access, sorted(values))
        elif addr == 0x0003:
            counts = [self.cycles[c].pairs_count for c in window]
            access.kind = 2
            access.expect = min(counts)
            access.mask = max(counts)
        elif 0x0100 <= addr < 0x0110:
            self.exact(access, access.base_value)
        elif 0x1000 <= addr < 0x1400:
            const, comp = (addr - 0x1000) >> 2, addr & 3
            values = []
            entries = range(access.start + ENTER_FIRST, access.start + ENTER_LAST + 1)
            for c in (entries if access.ordered else window):
                value = self.const_entered(const, c) if access.ordered else self.const_value(const, c)
                if value is UNKNOWN:
                    access.kind = 3
                    return problem
                if value[comp] not in values:
                    values.append(value[comp])
            self.candidates(access, values)
        elif 0x8000 <= addr < 0xC000:
            s, l, p, comp = (addr >> 12) & 3, (addr >> 10) & 3, (addr >> 2) & 0xFF, addr & 3
            lane = 4 * s + l
            values = []
            for c in window:
                value, _ = self.reg_value(p, comp, c)
                if value is UNKNOWN:
                    access.kind = 3
                    return problem
                if value[lane] not in values:
                    values.append(value[lane])
            self.candidates(access, values)
        else:
            self.exact(access, 0)
        return problem

    def resolve_write(self, access, window):
        # a write returns the old word, and zero for CONST, REG and unmapped words
        addr = access.addr
        if addr == 0x0000:
            self.exact(access, ID_VALUE)
        elif addr == 0x0001:
            self.exact(access, PARAMS_VALUE)
        elif addr == 0x0002:
            values = set()
            for c in window:
                values |= self.cycles[c].status
            self.candidates(access, sorted(values))
        elif addr == 0x0003:
            access.kind = 2
            access.expect = access.pairs_before
            access.mask = (access.pairs_before + max(self.cycles[c].pairs_count for c in window)) & MASK32
        elif 0x0100 <= addr < 0x0110:
            self.exact(access, access.base_value)
        else:
            self.exact(access, 0)

    def resolve_conserved(self, access, window):
        # The bench adds what the last PAIRS write returned, so the sum counts every pair since the write
        # before that one. It holds only where that earlier write and this access were made while idle.
        clear, after = access.clear, access.after
        if any(self.cycles[c].pairs_count for c in self.window_cycles(clear)):
            return 'PAIRS write %d is not made while idle' % clear.number
        counts = {self.cycles[c].pairs_count for c in window}
        if len(counts) > 1 or (access.write and counts != {0}):
            return 'PAIRS access is not made while idle'
        if any(clear.start <= a <= window[-1] for a, _ in self.core_resets):
            return 'a core reset falls between the PAIRS write and the access'
        since = access.pairs_before if access.write else counts.pop()
        self.exact(access, (after.pairs_before + since) & MASK32)
        return None

    def exact(self, access, value):
        access.kind = 0
        access.expect = value
        access.mask = MASK32

    def candidates(self, access, values):
        if len(values) == 1:
            self.exact(access, values[0])
        else:
            access.kind = 1
            access.candidates = list(values)

    def check_port(self, access, window):
        if access.flex:
            for c in window:
                if self.port_free(access, c):
                    return 'flex window finds a free port at cycle %d' % c
                # the forced cycle cannot come before the request is eight cycles old
                late = c > access.start + FORCE_WAIT
                if late and (self.cycles[c].stall or not self.cycles[c].check_stall):
                    return 'flex window has a stall at cycle %d' % c
            for c in window:
                self.cycles[c].flex = 1
            return None
        limit = len(self.cycles)
        for e in window:
            if e + FORCE_WAIT > limit:
                break
            if all(not self.port_free(access, c) for c in range(e, e + FORCE_WAIT)):
                return 'can be forced at cycle %d' % e
        if 0x1000 <= access.addr < 0x1400 and not access.ordered:
            for c in range(max(0, access.start - 2), min(limit, window[-1] + FORCE_WAIT)):
                if self.cycles[c].load_written is not None:
                    return 'races a load at cycle %d' % c
        return None

    # case files

    def write_case(self, directory, command):
        self.finish()
        cycles = []
        for rec in self.cycles:
            cycles.append(self.cycle_word(rec))
        pairs = []
        for stim in self.stim:
            word = stim.word | (stim.hold << 125) | (stim.release << 128)
            word |= (0 if stim.withdrawn is None else stim.withdrawn + 1) << 160
            pairs.append(word)
        loads = []
        for load in self.loads:
            word = load.data | (load.addr << 128) | (load.release << 160)
            word |= (0 if load.withdrawn is None else load.withdrawn + 1) << 192
            loads.append(word)
        regs = []
        cands = []
        for access in self.accesses:
            word = access.start | (access.write << 32) | (int(access.flex) << 33)
            word |= (int(access.abort) << 34) | (int(access.span > 0) << 35) | (access.kind << 36)
            word |= int(access.conserve) << 38
            word |= (access.addr << 48) | (access.data << 64)
            word |= (access.expect << 96) | (access.mask << 128)
            word |= (len(cands) << 160) | (len(access.candidates) << 176) | (access.bound << 192)
            cands += access.candidates
            regs.append(word)
        info = [len(self.cycles), len(self.stim), len(self.loads), len(self.accesses), len(cands),
                self.flex_expected]
        files = {'cycles': (cycles, 84), 'pairs': (pairs, 48), 'loads': (loads, 56),
                 'regs': (regs, 56), 'cands': (cands, 8), 'info': (info, 8)}
        for kind, (words, digits) in files.items():
            path = os.path.join(directory, '%s.%s.hex' % (self.name, kind))
            with open(path, 'w') as handle:
                handle.write('// generated by %s\n' % command)
                for word in words or [0]:
                    handle.write('%0*x\n' % (digits, word))

    def cycle_word(self, rec):
        word = rec.stall | (rec.ready << 1) | (rec.check_stall << 2) | (rec.check_ready << 3)
        word |= (rec.check_out << 4) | (rec.flex << 5) | (rec.align << 6) | (rec.rst_n << 7)
        word |= (rec.rst_reg_n << 8) | (rec.window << 9) | (rec.junk << 10) | (rec.reference << 11)
        word |= (rec.valid << 12) | (rec.forward << 14)
        if rec.deliver_pair is not None:
            word |= (rec.deliver_pair << 16) | (min(rec.latency, 255) << 48)
        if rec.write is not None:
            write = rec.write
            word |= (write['vreg'] << 64) | (write['sreg'] << 80) | (write['scomp'] << 88)
            word |= (write['swe'] << 90) | (1 << 91)
            for comp, sel in enumerate(write['vsel']):
                word |= sel << (72 + 2 * comp)
        if rec.load_written is not None:
            word |= (1 | (rec.load_written.number << 1)) << 96
        word |= rec.checksum << 112
        kinds = {'zero': 0, 'reg': 1, 'const': 2}
        for slot, desc in enumerate(rec.slots):
            if desc is None:
                continue
            kind, index, comp, neg, absolute, known = desc
            field = 1 | (int(known) << 1) | (kinds[kind] << 2) | (neg << 4) | (absolute << 5)
            field |= (comp << 6) | (index << 8)
            word |= field << (144 + 16 * slot)
        return word

    def trace(self, first=0, last=None):
        lines = []
        for rec in self.cycles[first:last]:
            issue = ''
            if rec.issue:
                entry, n = rec.issue
                issue = 'P%d %d/%d' % (entry.number, n, entry.k)
            parts = ['%6d' % rec.cycle, 'st%d rd%d' % (rec.stall, rec.ready),
                     'F' if rec.forced else ' ', '%-12s' % issue,
                     'v%d' % rec.valid if rec.valid else '  ',
                     'acc P%d' % rec.accepted if rec.accepted is not None else '',
                     'xfer L%d' % rec.transferred if rec.transferred is not None else '',
                     'wr L%d(c%d)' % (rec.load_written.number, rec.load_written.addr) if rec.load_written else '',
                     'R' if not rec.rst_n else '', 'A' if rec.align else '', 'X' if rec.flex else '']
            lines.append(' '.join(p for p in parts if p is not None))
        return '\n'.join(lines)
