#!/usr/bin/env python3
import argparse
import math
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from gather_core import run_occasion

LEVELS = (1, 2, 4, 8, 16)
DATA_SC = (0, 2, 3, 4, 6, 7, 8, 10, 11)
DATA_INDEX = {sc: d for d, sc in enumerate(DATA_SC)}
HASH_A = (39827, 39829, 39839)
SIZE_CODES = (2, 3, 6)
MAX_RB = 270
MAX_USED_CCES = 56
MAX_CANDIDATES = 36
SLOTS_PER_FRAME = 20
CCE_SLOTS = 54

# REPORT CODES
DONE, DROPPED, ABORTED, SKIPPED, MISSED, REJECTED = range(6)
EVENT_NAMES = ("DONE", "DROPPED", "ABORTED", "SKIPPED", "MISSED", "REJECTED")

# STATUS FLAGS
FIFO_OVERFLOW = 0x01
PDSCH_DROP = 0x02
CFG_ERROR = 0x04
PDSCH_MISSED = 0x08
OCCASION_SKIPPED = 0x10
OCCASION_REJECTED = 0x20
OCCASION_MISSED = 0x40
OCCASION_LOST = 0x80
REPORT_FLAG = {DROPPED: OCCASION_LOST, ABORTED: OCCASION_LOST, SKIPPED: OCCASION_SKIPPED,
               MISSED: OCCASION_MISSED, REJECTED: OCCASION_REJECTED}

# PACKET TYPES AND LENGTHS
CORESET_ENTRY, SEARCH_SPACE_ENTRY, RATE_MATCH_ENTRY, OCCASION_COMMAND, PDSCH_COMMAND, CLEAR_FLAGS = range(1, 7)
PACKET_WORDS = {1: 3, 2: 2, 3: 2, 4: 2, 5: 3, 6: 1}

# METAL-ONLY REVISION: the flag mask packet (type 7, one word), known only with the flag-mask option
FLAG_MASK = 7
# With the option, a flag event that the model cannot place to the cycle (every source but the
# configuration stream) must lie this many core cycles away from a mask change or a clear of its
# flag, and no flag may change this many core cycles before a core reset, whose flags are checked.
MASK_MARGIN = 200


class CaseError(Exception):
    pass


def signed16(value):
    return value - 0x10000 if value & 0x8000 else value


def round_component(value):
    return max(-128, min(127, (signed16(value) + 128) >> 8))


def round_re(data):
    stored = 0
    for antenna in range(4):
        i = round_component((data >> (32 * antenna)) & 0xFFFF)
        q = round_component((data >> (32 * antenna + 16)) & 0xFFFF)
        stored |= (i & 0xFF) << (16 * antenna)
        stored |= (q & 0xFF) << (16 * antenna + 8)
    return stored


def block_time(slot, symbol):
    return (14 * slot + symbol) % 280


def is_past(a, b):
    return 1 <= (a - b) % 280 <= 139


def field(word, high, low):
    return (word >> low) & ((1 << (high - low + 1)) - 1)


# TABLE ENTRIES

class Coreset:
    def __init__(self, bitmap=0, duration=0, interleaved=False, bundle=2, interleave=2, shift=0):
        self.bitmap = bitmap
        self.duration = duration
        self.interleaved = interleaved
        self.bundle = bundle
        self.interleave = interleave
        self.shift = shift

    def copy(self):
        return Coreset(self.bitmap, self.duration, self.interleaved, self.bundle, self.interleave, self.shift)

    def has_rb(self, rb):
        return rb < MAX_RB and (self.bitmap >> (rb // 6)) & 1


class SearchSpace:
    def __init__(self, common=False, counts=(0, 0, 0, 0, 0)):
        self.common = common
        self.counts = tuple(counts)


class RateMatch:
    def __init__(self, first_rb=0, count=0, symbols=0):
        self.first_rb = first_rb
        self.count = count
        self.symbols = symbols

    def covers(self, rb, symbol):
        return self.first_rb <= rb < self.first_rb + self.count and (self.symbols >> symbol) & 1


class OccasionCommand:
    def __init__(self, carrier, slot, first, coreset_id, coreset, sets, rnti):
        self.carrier = carrier
        self.slot = slot
        self.first = first
        self.coreset_id = coreset_id
        self.coreset = coreset
        self.sets = sets
        self.rnti = rnti
        self.count = 0


class PdschCommand:
    def __init__(self, carrier, slot, first, length, patterns, first_rb, count, dmrs):
        self.carrier = carrier
        self.slot = slot
        self.first = first
        self.length = length
        self.patterns = patterns
        self.first_rb = first_rb
        self.count = count
        self.dmrs = dmrs
        self.started = False
        self.end_time = block_time(slot, 13)

    def covers(self, rb, symbol):
        if not (self.first <= symbol < self.first + self.length):
            return False
        if not (self.first_rb <= rb < self.first_rb + self.count):
            return False
        return not any(p.covers(rb, symbol) for p in self.patterns)


# PACKET ENCODING

def coreset_packet(ident, coreset):
    w2 = (coreset.bitmap >> 32) | (coreset.duration << 13) | (int(coreset.interleaved) << 15)
    w2 |= SIZE_CODES.index(coreset.bundle) << 16 | SIZE_CODES.index(coreset.interleave) << 18
    w2 |= coreset.shift << 20
    return [CORESET_ENTRY << 28 | ident, coreset.bitmap & 0xFFFFFFFF, w2]


def search_space_packet(ident, space):
    w1 = int(space.common)
    for level_index, count in enumerate(space.counts):
        w1 |= count << (4 + 4 * level_index)
    return [SEARCH_SPACE_ENTRY << 28 | ident, w1]


def rate_match_packet(index, pattern):
    return [RATE_MATCH_ENTRY << 28 | index,
            pattern.first_rb | pattern.count << 9 | pattern.symbols << 18]


def occasion_packet(carrier, slot, first, coreset_id, set0, set1=None, rnti=0):
    w0 = OCCASION_COMMAND << 28 | carrier << 26 | slot << 21 | first << 17 | coreset_id << 13 | set0 << 9
    if set1 is not None:
        w0 |= set1 << 5 | 1 << 4
    return [w0, rnti]


def pdsch_packet(carrier, slot, first, length, mask, first_rb, count, dmrs):
    w0 = PDSCH_COMMAND << 28 | carrier << 26 | slot << 21 | first << 17 | length << 13 | mask
    return [w0, first_rb | count << 9, dmrs]


def clear_packet(flags):
    return [CLEAR_FLAGS << 28 | flags]


def flag_mask_packet(mask):
    return [FLAG_MASK << 28 | mask]


# OCCASION GEOMETRY AND CANDIDATES

class Candidate:
    def __init__(self, number, level_index, start):
        self.number = number
        self.level_index = level_index
        self.level = LEVELS[level_index]
        self.start = start


def hash_y(rnti, slot, coreset_id):
    y = rnti
    for _ in range(slot + 1):
        y = (HASH_A[coreset_id % 3] * y) % 65537
    return y


def reject_reason(command):
    coreset = command.coreset
    if coreset.bitmap == 0:
        return "empty bitmap"
    if coreset.duration < 1 or command.first + coreset.duration - 1 > 13:
        return "symbols beyond 13"
    n = coreset.duration
    allowed = (3, 6) if n == 3 else (2, 6)
    if coreset.bundle not in allowed or (not coreset.interleaved and coreset.bundle != 6):
        return "bundle size"
    ncce = bin(coreset.bitmap).count("1") * n
    nbun = ncce * 6 // coreset.bundle
    if coreset.interleaved and nbun % coreset.interleave:
        return "bundle count"
    total = 0
    for level_index, level in enumerate(LEVELS):
        count = sum(space.counts[level_index] for space in command.sets)
        total += count
        if count and level > ncce:
            return "level beyond the CORESET"
    if total > MAX_CANDIDATES:
        return "too many candidates"
    if total == 0:
        return "no candidates"
    return None


class Occasion:
    def __init__(self, command, nb):
        self.command = command
        self.carrier = command.carrier
        self.slot = command.slot
        self.first = command.first
        self.tag = command.carrier << 2 | command.count
        self.ns = nb * 256
        self.reason = reject_reason(command)
        self.candidates = []
        self.used = []
        self.rank = {}
        self.base = 0
        self.stored = {}
        if self.reason is not None:
            return
        coreset = command.coreset
        self.n = coreset.duration
        self.bundle = coreset.bundle
        self.interleaved = coreset.interleaved
        self.interleave = coreset.interleave if coreset.interleaved else 1
        self.rbs = [rb for rb in range(MAX_RB) if coreset.has_rb(rb)]
        self.rank_of_rb = {rb: rank for rank, rb in enumerate(self.rbs)}
        self.nreg = len(self.rbs) * self.n
        self.ncce = self.nreg // 6
        self.nbun = self.nreg // self.bundle
        self.columns = self.nbun // self.interleave
        self.shift = coreset.shift % self.nbun if self.interleaved else 0
        self.per_bundle_rbs = self.bundle // self.n
        self.bundles_per_cce = 6 // self.bundle
        self.generate()

    def generate(self):
        number = 0
        command = self.command
        for level_index, level in enumerate(LEVELS):
            for space in command.sets:
                count = space.counts[level_index]
                if count == 0:
                    continue
                y = 0 if space.common else hash_y(command.rnti, command.slot, command.coreset_id)
                for m in range(count):
                    start = level * ((y + (m * self.ncce) // (level * count)) % (self.ncce // level))
                    self.candidates.append(Candidate(number, level_index, start))
                    number += 1
        used = set()
        for cand in self.candidates:
            used.update(range(cand.start, cand.start + cand.level))
        self.used = sorted(used)
        self.rank = {cce: rank for rank, cce in enumerate(self.used)}
        if len(self.used) > MAX_USED_CCES:
            self.reason = "more than 56 used CCEs"

    @property
    def slots_needed(self):
        return len(self.used) * CCE_SLOTS

    # TS 38.211 clause 7.3.2.2 interleaver and its inverse
    def physical_bundle(self, x):
        if not self.interleaved:
            return x
        r = x % self.interleave
        c = x // self.interleave
        return (r * self.columns + c + self.shift) % self.nbun

    def logical_bundle(self, b):
        if not self.interleaved:
            return b
        shifted = (b - self.shift) % self.nbun
        return (shifted % self.columns) * self.interleave + shifted // self.columns

    # writer side: one data RE of the CORESET to its slot, or None
    def slot_of(self, rb, t, sc):
        rbr = self.rank_of_rb[rb]
        b = rbr // self.per_bundle_rbs
        x = self.logical_bundle(b)
        j = x // self.bundles_per_cce
        if j not in self.rank:
            return None
        g = (x % self.bundles_per_cce) * self.bundle + (rbr % self.per_bundle_rbs) * self.n + t
        return (self.base + CCE_SLOTS * self.rank[j] + 9 * g + DATA_INDEX[sc]) % self.ns

    def bundles_of(self, cand):
        return cand.level * self.bundles_per_cce

    # engine side: the RE sequence of one candidate in slots
    def candidate_slots(self, cand):
        x0 = cand.start * self.bundles_per_cce
        entries = []
        for x in range(x0, x0 + self.bundles_of(cand)):
            entry = self.base + CCE_SLOTS * self.rank[x // self.bundles_per_cce]
            entry += 9 * self.bundle * (x % self.bundles_per_cce)
            entries.append((self.physical_bundle(x), entry))
        entries.sort()
        slots = []
        for t in range(self.n):
            for _, entry in entries:
                for k in range(self.per_bundle_rbs):
                    for d in range(9):
                        slots.append((entry + 9 * (k * self.n + t) + d) % self.ns)
        return slots

    # direct TS 38.211 order, used to check the two paths above
    def candidate_res(self, cand):
        regs = set()
        for j in range(cand.start, cand.start + cand.level):
            for i in range(self.bundles_per_cce):
                b = self.physical_bundle(j * self.bundles_per_cce + i)
                regs.update(range(b * self.bundle, (b + 1) * self.bundle))
        places = sorted((reg % self.n, reg // self.n) for reg in regs)
        return [(self.first + t, self.rbs[rbr] * 12 + sc) for t, rbr in places for sc in DATA_SC]

    def engine_inputs(self):
        values = [self.base, self.n, self.bundle, self.interleave, self.columns, self.nbun,
                  self.shift, int(self.interleaved), self.tag]
        for level_index in range(5):
            numbers = [c.number for c in self.candidates if c.level_index == level_index]
            values += [numbers[0] if numbers else 0, len(numbers)]
        starts = [c.start for c in self.candidates] + [0] * (MAX_CANDIDATES - len(self.candidates))
        values += starts
        mask = sum(1 << cce for cce in self.used)
        values.append(mask)
        values += [sum(1 for cce in self.used if cce < 8 * i) for i in range(17)]
        return values


# OCCASION CONTEXTS

FREE, PENDING, ARMED, CLOSED, ENDED = ("FREE", "PENDING", "ARMED", "CLOSED", "ENDED")


class Context:
    def __init__(self, index):
        self.index = index
        self.state = FREE
        self.occasion = None
        self.free_since = 0


class Redm:
    def __init__(self, nb=16, latency=6, generation_cycles=2000, gather_scale=1.0, reset_edge=3, flag_mask=False):
        self.nb = nb
        # The flag-mask option is the model of the metal-only revision. With it, every flag event,
        # clear, mask load and core reset is kept with its core cycle, and the flags are replayed
        # in time order at the end (see flag_replay).
        self.flag_mask = flag_mask
        self.flag_ops = []
        self.ns = nb * 256
        self.latency = latency
        self.generation_cycles = generation_cycles
        self.gather_scale = gather_scale
        self.reset_edge = reset_edge
        self.lanes = [[] for _ in range(5)]
        self.pdsch_blocks = []
        self.reports = []
        self.log = []
        self.writes = []
        self.gathers = []
        self.lanes_busy_until = 0
        self.shared_res = 0
        self.core_reset(0)

    def note(self, time, text):
        self.log.append((time, text))

    # CORE RESET
    def core_reset(self, time):
        self.coresets = [Coreset() for _ in range(16)]
        self.spaces = [SearchSpace() for _ in range(16)]
        self.patterns = [RateMatch() for _ in range(4)]
        self.queue = []
        self.pdsch_table = []
        self.contexts = [Context(i) for i in range(4)]
        self.counts = [0] * 4
        self.flags = 0
        self.alloc_pointer = 0
        self.held = []
        self.ring = {}
        self.generator_busy = 0
        self.gather = None
        self.last_gather_end = -10
        self.packet = None
        self.accepted = 0
        self.wait_first = True
        self.discard = True
        self.block = None

    def set_flag(self, mask, time=None, source="unit", until=None):
        # source "cfg": the configuration stream, whose cycles the model knows exactly relative to a
        # mask packet. until: the end of an event window (the FIFO overflow of a short-block run).
        if self.flag_mask:
            self.flag_ops.append((time, len(self.flag_ops), "raise", mask, source, until))
        else:
            self.flags |= mask

    def report(self, time, ctx, event):
        occasion = ctx.occasion
        self.reports.append((event, occasion.carrier, occasion.command.count))
        self.note(time, "ctx %d %s carrier %d count %d" % (ctx.index, EVENT_NAMES[event],
                                                           occasion.carrier, occasion.command.count))
        if event in REPORT_FLAG:
            self.set_flag(REPORT_FLAG[event], time)

    def end(self, time, ctx, event):
        self.report(time, ctx, event)
        ctx.state = ENDED
        ctx.event = event
        if ctx not in self.held:
            ctx.state = FREE
            ctx.free_since = time
        self.release(time)

    def release(self, time):
        # slots are freed strictly in arming order
        while self.held and self.held[0].state == ENDED:
            ctx = self.held.pop(0)
            ctx.state = FREE
            ctx.free_since = time
            self.note(time, "ctx %d released" % ctx.index)

    def free_slots(self):
        return self.ns - sum(ctx.occasion.slots_needed for ctx in self.held)

    # CONFIGURATION DECODER
    def cfg_word(self, time, first, last, data):
        if self.wait_first and not first:
            return
        self.wait_first = False
        if first:
            if self.packet is not None:
                self.set_flag(CFG_ERROR, time, "cfg")
            self.packet = [data]
        elif self.packet is None:
            self.set_flag(CFG_ERROR, time, "cfg")
            return
        else:
            self.packet.append(data)
        if last:
            packet, self.packet = self.packet, None
            if not self.apply_packet(time, packet):
                self.set_flag(CFG_ERROR, time, "cfg")

    def apply_packet(self, time, words):
        kind = words[0] >> 28
        length = 1 if kind == FLAG_MASK and self.flag_mask else PACKET_WORDS.get(kind)
        if length != len(words):
            return False
        w = words + [0, 0]
        if kind == CORESET_ENTRY:
            duration = field(w[2], 14, 13)
            codes = (field(w[2], 17, 16), field(w[2], 19, 18))
            shift = field(w[2], 28, 20)
            if field(w[0], 27, 4) or field(w[2], 31, 29) or not 1 <= duration <= 3:
                return False
            if max(codes) > 2 or shift > 274:
                return False
            bitmap = w[1] | field(w[2], 12, 0) << 32
            self.coresets[field(w[0], 3, 0)] = Coreset(bitmap, duration, bool(field(w[2], 15, 15)),
                                                       SIZE_CODES[codes[0]], SIZE_CODES[codes[1]], shift)
        elif kind == SEARCH_SPACE_ENTRY:
            counts = [field(w[1], 7 + 4 * i, 4 + 4 * i) for i in range(5)]
            if field(w[0], 27, 4) or field(w[1], 3, 1) or field(w[1], 31, 24) or max(counts) > 8:
                return False
            self.spaces[field(w[0], 3, 0)] = SearchSpace(bool(w[1] & 1), counts)
        elif kind == RATE_MATCH_ENTRY:
            if field(w[0], 27, 2):
                return False
            self.patterns[field(w[0], 1, 0)] = RateMatch(field(w[1], 8, 0), field(w[1], 17, 9),
                                                         field(w[1], 31, 18))
        elif kind == OCCASION_COMMAND:
            slot = field(w[0], 25, 21)
            first = field(w[0], 20, 17)
            if field(w[0], 3, 0) or field(w[1], 31, 16) or slot >= SLOTS_PER_FRAME or first > 13:
                return False
            coreset_id = field(w[0], 16, 13)
            sets = [self.spaces[field(w[0], 12, 9)]]
            if field(w[0], 4, 4):
                sets.append(self.spaces[field(w[0], 8, 5)])
            command = OccasionCommand(field(w[0], 27, 26), slot, first, coreset_id,
                                      self.coresets[coreset_id].copy(), sets, field(w[1], 15, 0))
            command.count = self.counts[command.carrier]
            self.counts[command.carrier] = (command.count + 1) % 4
            self.accepted += 1
            command.order = self.accepted
            command.accepted = time
            self.queue.append(command)
            self.note(time, "command carrier %d slot %d count %d accepted" %
                      (command.carrier, slot, command.count))
        elif kind == PDSCH_COMMAND:
            slot = field(w[0], 25, 21)
            first = field(w[0], 20, 17)
            length = field(w[0], 16, 13)
            if field(w[0], 12, 4) or field(w[1], 31, 18) or field(w[2], 31, 14):
                return False
            if slot >= SLOTS_PER_FRAME or first > 13 or not 1 <= length <= 14 or first + length > 14:
                return False
            patterns = [RateMatch(p.first_rb, p.count, p.symbols)
                        for i, p in enumerate(self.patterns) if (w[0] >> i) & 1]
            command = PdschCommand(field(w[0], 27, 26), slot, first, length, patterns,
                                   field(w[1], 8, 0), field(w[1], 17, 9), field(w[2], 13, 0))
            if sum(1 for c in self.pdsch_table if c.carrier == command.carrier) >= 2:
                raise CaseError("more than two PDSCH commands of carrier %d" % command.carrier)
            block = self.block
            if block is not None and block["carrier"] == command.carrier and block["slot"] == slot:
                raise CaseError("PDSCH command accepted inside a block of its own slot")
            self.pdsch_table.append(command)
        elif kind == CLEAR_FLAGS:
            if field(w[0], 27, 8):
                return False
            if self.flag_mask:
                self.flag_ops.append((time, len(self.flag_ops), "clear", field(w[0], 7, 0), "cfg", None))
            else:
                self.flags &= ~field(w[0], 7, 0)
        elif kind == FLAG_MASK and self.flag_mask:
            if field(w[0], 27, 8):
                return False
            self.flag_ops.append((time, len(self.flag_ops), "mask", field(w[0], 7, 0), "cfg", None))
            self.note(time, "flag mask %02x" % field(w[0], 7, 0))
        else:
            return False
        return True

    def cfg_ready(self):
        return len(self.queue) < 4 and len(self.pdsch_table) < 8

    # CANDIDATE GENERATION, GATHER AND RELEASE
    def advance(self, time):
        progress = True
        while progress:
            progress = False
            if self.queue and any(c.state == FREE for c in self.contexts):
                command = self.queue[0]
                free_since = min(c.free_since for c in self.contexts if c.state == FREE)
                done = max(command.accepted, self.generator_busy, free_since) + self.generation_cycles
                if done <= time:
                    self.queue.pop(0)
                    self.generator_busy = done
                    ctx = next(c for c in self.contexts if c.state == FREE)
                    ctx.occasion = Occasion(command, self.nb)
                    if ctx.occasion.reason is not None:
                        self.note(done, "rejected: " + ctx.occasion.reason)
                        self.end(done, ctx, REJECTED)
                    else:
                        ctx.state = PENDING
                    progress = True
            if self.gather is not None and self.gather[1] <= time:
                ctx, end_time = self.gather
                self.gather = None
                self.last_gather_end = end_time
                self.end(end_time, ctx, DONE)
                progress = True
            if self.gather is None and self.held and self.held[0].state == CLOSED:
                ctx = self.held[0]
                start = max(ctx.closed_at + 1, self.last_gather_end + 2)
                if start <= time:
                    self.start_gather(start, ctx)
                    progress = True

    def start_gather(self, start, ctx):
        occasion = ctx.occasion
        core = run_occasion(occasion, self.nb)
        duration = math.ceil((core.last_grant + 1) * self.gather_scale)
        drain = math.ceil((core.cycle - core.last_grant) * self.gather_scale)
        self.gather = (ctx, start + duration)
        self.lanes_busy_until = start + duration + drain + 64
        self.gathers.append((ctx.index, start, start + duration, core))
        self.note(start, "ctx %d gather start, %d cycles" % (ctx.index, duration))
        for cand in occasion.candidates:
            slots = occasion.candidate_slots(cand)
            places = occasion.candidate_res(cand)
            for position, slot in enumerate(slots):
                value = self.ring[slot]
                if value != round_re(ctx.grid[places[position]]):
                    raise CaseError("slot mapping and TS 38.211 order disagree")
                self.lanes[cand.level_index].append(
                    (position == 0, position == len(slots) - 1, cand.number, occasion.tag, value))

    # CLASSIFIER AND WRITER
    def block_start(self, time, carrier, slot, symbol):
        now = block_time(slot, symbol)
        self.block = dict(carrier=carrier, slot=slot, symbol=symbol, k=0, pdsch=None)
        for ctx in self.contexts:
            if ctx.state != ARMED:
                continue
            occasion = ctx.occasion
            if ctx.last_started or is_past(now, block_time(occasion.slot, occasion.first + occasion.n - 1)):
                self.note(time, "ctx %d closing with %d of %d REs" %
                          (ctx.index, ctx.stored, occasion.slots_needed))
                self.end(time, ctx, DROPPED)
        pending = sorted((c for c in self.contexts if c.state == PENDING), key=lambda c: c.occasion.command.order)
        for ctx in pending:
            occasion = ctx.occasion
            if occasion.carrier != carrier or occasion.slot != slot or occasion.first != symbol:
                continue
            armed = sum(1 for c in self.contexts if c.state == ARMED and c.occasion.carrier == carrier)
            if self.free_slots() >= occasion.slots_needed and armed < 2:
                occasion.base = self.alloc_pointer
                self.alloc_pointer = (self.alloc_pointer + occasion.slots_needed) % self.ns
                ctx.state = ARMED
                ctx.stored = 0
                ctx.last_started = False
                ctx.grid = {}
                self.held.append(ctx)
                self.note(time, "ctx %d armed at base %d, %d CCEs" %
                          (ctx.index, occasion.base, len(occasion.used)))
            else:
                self.end(time, ctx, SKIPPED)
        for ctx in self.contexts:
            if ctx.state == PENDING and is_past(now, block_time(ctx.occasion.slot, ctx.occasion.first)):
                self.end(time, ctx, MISSED)
        for ctx in self.contexts:
            occasion = ctx.occasion
            if ctx.state == ARMED and occasion.carrier == carrier and occasion.slot == slot \
                    and symbol == occasion.first + occasion.n - 1:
                ctx.last_started = True
        kept = []
        for command in self.pdsch_table:
            if is_past(now, command.end_time):
                if not command.started:
                    self.set_flag(PDSCH_MISSED, time)
                continue
            if command.carrier == carrier and command.slot == slot:
                command.started = True
            kept.append(command)
        self.pdsch_table = kept

    def classify(self, time, data, index):
        block = self.block
        carrier, slot, symbol = block["carrier"], block["slot"], block["symbol"]
        k = block["k"]
        block["k"] += 1
        rb, sc = divmod(k, 12)
        owners = 0
        for ctx in self.contexts:
            occasion = ctx.occasion
            if ctx.state != ARMED or occasion.carrier != carrier:
                continue
            t = symbol - occasion.first
            if not (0 <= t < occasion.n) or not occasion.command.coreset.has_rb(rb):
                continue
            ctx.grid[(symbol, k)] = data
            if sc in DATA_INDEX:
                target = occasion.slot_of(rb, t, sc)
                if target is not None:
                    owners += 1
                    if owners == 2:
                        self.shared_res += 1
                    self.ring[target] = round_re(data)
                    occasion.stored[target] = round_re(data)
                    self.writes.append((time, occasion, target, round_re(data)))
                    ctx.stored += 1
                    if ctx.stored == occasion.slots_needed:
                        if index in self.late:
                            raise CaseError("occasion closes on an RE that a reset may lose")
                        ctx.state = CLOSED
                        ctx.closed_at = time
                        self.note(time, "ctx %d closed" % ctx.index)
        covering = [c for c in self.pdsch_table
                    if c.carrier == carrier and c.slot == slot and c.covers(rb, symbol)]
        if not covering:
            return
        if block["pdsch"] is None:
            block["pdsch"] = dict(carrier=carrier, symbol=symbol, res=[], times=[], truncate=False)
            self.pdsch_blocks.append(block["pdsch"])
        dmrs = any((c.dmrs >> symbol) & 1 for c in covering)
        block["pdsch"]["res"].append((dmrs, data))
        block["pdsch"]["times"].append(time)

    # FFT-SIDE RESET SEEN IN THE CORE
    def fft_reset(self, time):
        for ctx in self.contexts:
            if ctx.state == ARMED:
                self.end(time, ctx, ABORTED)
        self.discard = True

    # WHOLE CASE
    def run(self, case):
        events, self.word_due, self.reset_windows = self.schedule(case)
        self.case = case
        # The model does not simulate the FIFO's fill. A case marks each run of short blocks that
        # overflows it (first and last RE), and with the flag-mask option the run is one
        # fifo_overflow event that lasts from its first RE to its last.
        self.overflow_runs = {first for first, _ in getattr(case, "overflows", [])}
        self.overflow_ends = {last for _, last in getattr(case, "overflows", [])}
        self.next_word = 0
        self.word_time = 0
        self.blocked_until = 0
        for time, order, kind, payload in events:
            self.deliver_words(time)
            self.advance(time)
            if kind == "re":
                index, epoch = payload
                if epoch != self.epoch:
                    continue
                re = case.res[index]
                if self.flag_mask and index in self.overflow_runs:
                    self.overflow_start = time
                if self.flag_mask and index in self.overflow_ends:
                    self.set_flag(FIFO_OVERFLOW, self.overflow_start, "fifo", time)
                if re.first:
                    self.discard = False
                    self.block_start(time, re.carrier, re.slot, re.symbol)
                elif self.discard:
                    continue
                self.classify(time, re.data, index)
            elif kind == "reset":
                reset_kind, start = payload
                self.note(time, "reset kind %d" % reset_kind)
                self.epoch += 1
                if reset_kind & 2:
                    if self.gather is not None or self.lanes_busy_until > time:
                        raise CaseError("core reset while the lanes still carry an occasion")
                    if any(c.state != FREE for c in self.contexts) or self.queue:
                        raise CaseError("core reset with an occasion in flight")
                    if self.flag_mask:
                        self.flag_ops.append((time, len(self.flag_ops), "reset", 0, start, None))
                    self.core_reset(time)
                if reset_kind & 1:
                    self.fft_reset(time)
                self.truncate_near(start, time)
            elif kind == "stall":
                self.stalls.append(payload)
            self.blocked_until = max(self.blocked_until, time + 1)
        self.deliver_words(1 << 40)
        if self.next_word < len(case.cfg):
            raise CaseError("configuration words left unsent")
        self.advance(1 << 40)
        if self.gather is not None or any(c.state != FREE for c in self.contexts):
            states = [c.state for c in self.contexts]
            raise CaseError("case ends with occasions in flight: %s" % states)
        if self.lanes_busy_until > self.end_time:
            raise CaseError("case ends before the lanes drain (%d > %d)" %
                            (self.lanes_busy_until, self.end_time))
        self.compact()
        return self.results()

    def deliver_words(self, upto):
        # a word waits for its block count, for cfg_ready and for the end of a core reset
        while self.next_word < len(self.case.cfg):
            time = max(self.word_time + 1, self.word_due[self.next_word], self.blocked_until)
            for low, high in self.reset_windows:
                if low <= time < high:
                    time = high
            if time > upto:
                return
            self.advance(time)
            if not self.cfg_ready():
                self.blocked_until = upto + 1
                return
            word = self.case.cfg[self.next_word]
            if time != max(self.word_time + 1, self.word_due[self.next_word]):
                self.note(time, "word %d held until cfg_ready" % self.next_word)
            self.cfg_word(time, word.first, word.last, word.data)
            self.word_time = time
            self.next_word += 1

    def truncate_near(self, start, time):
        for block in self.pdsch_blocks:
            if block["times"] and block["times"][-1] >= start - 64:
                block["truncate"] = True

    def schedule(self, case):
        # times in core cycles: an RE sent in fft cycle f reaches the classifier at 2 f + latency
        self.epoch = 0
        self.stalls = []
        events = []
        f = 0
        block_times = []
        epoch = 0
        reset_windows = []
        quiet_until = -1
        by_at = {}
        for event in case.events:
            by_at.setdefault(event.at, []).append(event)
        for index, re in enumerate(case.res):
            f += re.gap
            for event in by_at.get(index, []):
                if event.kind in (1, 2, 3):
                    events.append((2 * f + 3, 0, "reset", (event.kind, 2 * f)))
                    epoch += 1
                    if event.kind & 2:
                        # Words are still accepted until the synchronized reset acts on the second or
                        # third core edge after the input falls, or on the first in scan mode.
                        acts = 1 if event.scan else self.reset_edge
                        reset_windows.append((2 * f + acts, 2 * (f + event.length) + 4))
                    f += event.length
                    quiet_until = f + 4
            for event in by_at.get(index, []):
                if event.kind == 4:
                    events.append((2 * f, 1, "stall", (2 * f + self.latency, event.length)))
            if re.first:
                if f < quiet_until:
                    raise CaseError("block start %d too close after a reset" % index)
                block_times.append(2 * f)
            events.append([2 * f + self.latency, 2, "re", (index, epoch)])
            f += 1
        # an RE sent before a reset is taken as arriving before it, and marked late if it might not
        reset_times = sorted(e[0] for e in events if e[2] == "reset")
        late = set()
        for event in events:
            if event[2] != "re":
                continue
            index, re_epoch = event[3]
            if re_epoch < len(reset_times) and event[0] >= reset_times[re_epoch] - 1:
                event[0] = reset_times[re_epoch] - 1
                late.add(index)
        for index in late:
            if case.res[index].first:
                raise CaseError("block start %d may be lost to a reset" % index)
        self.late = late
        events = [tuple(e) for e in events]
        self.end_time = 2 * f + self.latency
        due = [0 if word.wait == 0 else block_times[word.wait - 1] + 1 for word in case.cfg]
        events.sort(key=lambda e: (e[0], e[1]))
        return events, due, reset_windows

    def compact(self):
        # PDSCH output buffer of 16 REs under the ready stalls of the case
        arrivals = []
        for block in self.pdsch_blocks:
            for time in block["times"]:
                arrivals.append((time, block))
        arrivals.sort(key=lambda a: a[0])
        low = set()
        for start, length in self.stalls:
            low.update(range(start, start + length))
        occupancy = 0
        last = arrivals[0][0] if arrivals else 0
        position = 0
        cycle = last
        while position < len(arrivals):
            arriving = []
            while position < len(arrivals) and arrivals[position][0] == cycle:
                arriving.append(arrivals[position][1])
                position += 1
            start_occupancy = occupancy
            for block in arriving:
                if block.get("dropping"):
                    continue
                if start_occupancy >= 16:
                    block["dropping"] = True
                    block["truncate"] = True
                    self.set_flag(PDSCH_DROP, cycle)
                else:
                    occupancy += 1
            if start_occupancy > 0 and cycle not in low:
                occupancy -= 1
            cycle += 1

    def results(self):
        pdsch = []
        for block in self.pdsch_blocks:
            for position, (dmrs, data) in enumerate(block["res"]):
                pdsch.append((block["truncate"], position == 0, dmrs, block["carrier"], block["symbol"], data))
        if not self.flag_mask:
            return dict(lanes=self.lanes, pdsch=pdsch, status=sorted(self.reports), flags=self.flags)
        flags, reset_flags = self.flag_replay()
        return dict(lanes=self.lanes, pdsch=pdsch, status=sorted(self.reports), flags=flags,
                    reset_flags=reset_flags)

    def flag_replay(self):
        # The flag-mask option's flags, replayed cycle by cycle. In one cycle, a clear acts, events
        # raise their flags unless the mask as it stood before the cycle masks them, and a mask
        # packet then loads, so a flag set and cleared in one cycle stays set and an event in the
        # cycle of a mask load is judged by the old mask. A core reset clears flags and mask, and
        # the flags just before it are returned for the testbench's check. Returns the final flags
        # and the flags before each core reset.
        ops = sorted(self.flag_ops, key=lambda op: (op[0], op[1]))
        flags = mask = 0
        reset_flags = []
        changes = []
        index = 0
        while index < len(ops):
            time = ops[index][0]
            cycle = []
            while index < len(ops) and ops[index][0] == time:
                cycle.append(ops[index])
                index += 1
            raised = cleared = 0
            for op in cycle:
                if op[2] == "raise":
                    raised |= op[3]
                elif op[2] == "clear":
                    cleared |= op[3]
            flags = (flags & ~cleared) | (raised & ~mask)
            if cleared:
                changes.append((time, cleared))
            for op in cycle:
                if op[2] == "mask":
                    if op[3] != mask:
                        changes.append((time, op[3] ^ mask))
                    mask = op[3]
                elif op[2] == "reset":
                    reset_flags.append(flags)
                    if mask:
                        changes.append((time, mask))
                    flags = mask = 0
        # Events that the model places only roughly must keep clear of every change to their flag.
        for time, _, kind, bits, source, until in ops:
            if kind != "raise" or source == "cfg":
                continue
            end = until if until is not None else time
            for when, changed in changes:
                if changed & bits and time - MASK_MARGIN <= when <= end + MASK_MARGIN:
                    raise CaseError("flag event %02x at %d lies within %d cycles of a mask change or clear at %d" %
                                    (bits, time, MASK_MARGIN, when))
        # The flags before a core reset are sampled as its input falls, so they must be still by then.
        for time, _, kind, _, start, _ in ops:
            if kind != "reset":
                continue
            for other in ops:
                other_end = other[5] if other[5] is not None else other[0]
                if other[2] != "reset" and start - MASK_MARGIN <= other_end and other[0] <= time:
                    raise CaseError("flag change at %d within %d cycles before the core reset at %d" %
                                    (other[0], MASK_MARGIN, start))
        return flags, reset_flags


def main():
    # the cycle model's throughput on the full-load occasion
    parser = argparse.ArgumentParser()
    parser.add_argument("--throughput", action="store_true", help="print the throughput table (the default)")
    parser.add_argument("--guard", action="store_true", help="add the starvation guard of the late change")
    args = parser.parse_args()
    from make_cases import throughput_rows
    print("NB  REs   cycles  REs/cycle  cycles with writes  REs/cycle with writes")
    for nb, res, alone, shared in throughput_rows(args.guard):
        shared_text = "%6d  %.3f" % shared if shared is not None else "     -      -"
        print("%-3d %-5d %6d  %.3f      %s" % (nb, res, alone[0], alone[1], shared_text))
    return 0


if __name__ == "__main__":
    sys.exit(main())
