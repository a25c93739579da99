#!/usr/bin/env python3
import argparse
import os
import random
import sys
import textwrap

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from redm_model import (CaseError, Coreset, OccasionCommand, Occasion, RateMatch, Redm, SearchSpace,
                        clear_packet, coreset_packet, flag_mask_packet, occasion_packet, pdsch_packet,
                        rate_match_packet, search_space_packet)
from gather_core import LANE_QUEUE, ROB_ENTRIES, GatherCore, GatherJob, dict_memory, run_occasion

NB = 16
MAX_GAP = 255


class Word:
    def __init__(self, wait, first, last, data):
        self.wait = wait
        self.first = first
        self.last = last
        self.data = data


class Re:
    def __init__(self, gap, first, carrier, slot, symbol, data):
        self.gap = gap
        self.first = first
        self.carrier = carrier
        self.slot = slot
        self.symbol = symbol
        self.data = data


class Event:
    def __init__(self, kind, at, length, scan=False):
        self.kind = kind
        self.at = at
        self.length = length
        self.scan = scan

    def file_kind(self):
        # the model sees a scan-mode core reset as a plain one
        return SCAN_CORE_RESET if self.scan else self.kind


SCAN_CORE_RESET = 10


# CASE BUILDER

class Case:
    def __init__(self, name, note, seed):
        self.name = name
        self.note = note
        self.random = random.Random(seed)
        self.cfg = []
        self.res = []
        self.events = []
        self.blocks = 0
        self.lead_idle = 0
        self.last_block = None
        self.flag_mask = False          # made with the model's flag-mask option (metal-only revision)
        self.overflows = []             # runs of short blocks that overflow the input FIFO (first, last RE)

    def send(self, words, first=True, last=True):
        # one packet, sent once the blocks added so far have started
        for position, data in enumerate(words):
            self.cfg.append(Word(self.blocks, first and position == 0,
                                 last and position == len(words) - 1, data))

    def word(self, data, first, last):
        self.cfg.append(Word(self.blocks, first, last, data))

    def idle(self, fft_cycles):
        # the FFT pauses before the last REs of the previous block, or before a leading filler block
        if not self.res:
            self.lead_idle += fft_cycles
            return
        index = len(self.res) - 1
        while fft_cycles > 0:
            if self.res[index].first:
                raise CaseError("%s: block too short for the idle time" % self.name)
            extra = min(MAX_GAP - self.res[index].gap, fft_cycles)
            self.res[index].gap += extra
            fft_cycles -= extra
            index -= 1

    def block(self, carrier, slot, symbol, nrb, res=None):
        if self.lead_idle:
            count = -(-self.lead_idle // MAX_GAP)
            for k in range(count):
                self.res.append(Re(MAX_GAP, k == 0, carrier, (slot - 1) % 20, 13, 0))
            self.lead_idle = 0
            self.blocks += 1
        count = res if res is not None else 12 * nrb
        start = len(self.res)
        for k in range(count):
            data = self.random.getrandbits(128)
            self.res.append(Re(0, k == 0, carrier, slot, symbol, data))
        self.blocks += 1
        self.last_block = (carrier, slot, symbol)
        return start

    def symbol(self, slot, symbol, sizes):
        # one block per carrier, in carrier order
        return {carrier: self.block(carrier, slot, symbol, nrb) for carrier, nrb in sizes.items()}

    def event(self, kind, at, length, scan=False):
        self.events.append(Event(kind, at, length, scan))

    def finish(self, fft_cycles):
        # a short block of the last carrier and slot at symbol 13 carries the idle time for the lanes
        carrier, slot, _ = self.last_block
        count = -(-fft_cycles // MAX_GAP)
        for k in range(count):
            self.res.append(Re(MAX_GAP, k == 0, carrier, slot, 13, self.random.getrandbits(128)))
        self.blocks += 1


def occasion_for(coreset, sets, carrier, slot, first, coreset_id, rnti):
    command = OccasionCommand(carrier, slot, first, coreset_id, coreset, sets, rnti)
    return Occasion(command, NB)


def search_rnti(coreset, sets, slot, coreset_id, accept, start=1):
    # first RNTI whose candidates meet the condition
    for rnti in range(start, 65536):
        occasion = occasion_for(coreset, sets, 0, slot, 0, coreset_id, rnti)
        if occasion.reason in (None, "more than 56 used CCEs") and accept(occasion):
            return rnti
    raise CaseError("no RNTI found")


def distinct(occasion):
    starts = [(c.level, c.start) for c in occasion.candidates]
    return len(set(starts)) == len(starts)


def head_waits(occasion):
    # sequence numbers at which a lane had room to read but found its head entry unwritten,
    # for the occasion gathered alone after reset with every lane ready
    core = GatherCore(NB, dict_memory(occasion, NB))
    core.start(GatherJob(occasion))
    total = [sum(len(slots) for _, slots, _ in core.job.per_engine[lane]) for lane in range(5)]
    issued = [0] * 5
    waits = [set() for _ in range(5)]
    while not (core.gather_done() and core.drained()):
        for index, lane in enumerate(core.lanes):
            room = len(lane.queue) + (lane.last_issue is not None) < LANE_QUEUE
            if issued[index] < total[index] and room and not lane.written[lane.rdptr % ROB_ENTRIES]:
                waits[index].add(issued[index])
        before = [lane.rdptr for lane in core.lanes]
        core.step()
        for index, lane in enumerate(core.lanes):
            issued[index] += (lane.rdptr - before[index]) % 256
    return waits


# FULL-LOAD OCCASION

# Set 1 is common: two UE-specific sets share Y, so set 1's candidates would repeat set 0's
# and the two sets would cover at most 51 CCEs.
FULL_CORESET = Coreset(bitmap=(1 << 28) - 1, duration=2, interleaved=True, bundle=2, interleave=3, shift=7)
FULL_UE = SearchSpace(False, (8, 8, 4, 2, 1))
FULL_COMMON = SearchSpace(True, (4, 4, 2, 2, 1))
FULL_SLOT = 2
FULL_RNTI = search_rnti(FULL_CORESET, [FULL_UE, FULL_COMMON], FULL_SLOT, 0,
                        lambda o: len(o.used) == 56 and distinct(o), start=0x4601)

NEXT_CORESET = Coreset(bitmap=(1 << 10) - 1, duration=2, interleaved=False, bundle=6, interleave=2, shift=0)
NEXT_UE = SearchSpace(False, (2, 2, 1, 1, 0))
NEXT_RNTI = search_rnti(NEXT_CORESET, [NEXT_UE], FULL_SLOT, 1,
                        lambda o: 15 <= len(o.used) <= 19 and distinct(o), start=0x1201)


def full_load_occasion(nb):
    command = OccasionCommand(0, FULL_SLOT, 0, 0, FULL_CORESET, [FULL_UE, FULL_COMMON], FULL_RNTI)
    occasion = Occasion(command, nb)
    rng = random.Random(11)
    occasion.stored = {}
    for cand in occasion.candidates:
        for slot in occasion.candidate_slots(cand):
            occasion.stored.setdefault(slot, rng.getrandbits(64))
    return occasion


def configure_full_load(case, carrier_next=1):
    case.send(coreset_packet(0, FULL_CORESET))
    case.send(coreset_packet(1, NEXT_CORESET))
    case.send(search_space_packet(0, FULL_UE))
    case.send(search_space_packet(1, FULL_COMMON))
    case.send(search_space_packet(2, NEXT_UE))
    case.send(occasion_packet(0, FULL_SLOT, 0, 0, 0, 1, FULL_RNTI))
    case.send(occasion_packet(carrier_next, FULL_SLOT, 0, 1, 2, None, NEXT_RNTI))


def case_workload():
    case = Case("workload", "The full-load occasion (56 CCEs, 36 candidates) on carrier 0 while all four "
                "carriers stream at the full FFT rate, and the next occasion (carrier 1, at most 19 CCEs) "
                "written during the gather. Carrier 0's PDSCH allocation covers the CORESET, which a "
                "rate-matching pattern removes from it. Lanes always ready. The run that measures "
                "gather_re_per_cycle.", seed=1)
    case.send(rate_match_packet(0, RateMatch(12, 12, 0b0000000001100)))
    case.send(rate_match_packet(1, RateMatch(0, 168, 0b0000000000011)))
    configure_full_load(case)
    case.send(pdsch_packet(0, FULL_SLOT, 0, 14, 0b0010, 0, 168, 0b00000000000100))
    case.send(pdsch_packet(2, FULL_SLOT, 0, 14, 0, 0, 48, 0b00000000000100))
    case.send(pdsch_packet(3, FULL_SLOT, 0, 14, 1, 0, 48, 0b00000000001000))
    sizes = {0: 24, 1: 24, 2: 24, 3: 24}
    for symbol in (11, 12, 13):
        case.symbol(FULL_SLOT - 1, symbol, sizes)
    sizes = {0: 168, 1: 72, 2: 48, 3: 48}
    for symbol in range(4):
        case.symbol(FULL_SLOT, symbol, sizes)
    case.finish(600)
    return case


def case_guard():
    rnti = search_rnti(FULL_CORESET, [FULL_UE, FULL_COMMON], FULL_SLOT, 0,
                       lambda o: len(o.used) == 56 and distinct(o) and held_at_three(gather_alone(o)[1]),
                       start=0x4601)
    case = Case("guard", "A 56-CCE occasion alone on carrier 0, with no other CORESET, so the writer is idle from "
                "gather_start on and the gather runs as in the cycle model. It takes the full-load CORESET and "
                "sets with the first RNTI from 0x4601 up (0x%04x) whose gather has a starved engine refused by "
                "another starved engine and winning the next cycle over round robin, which only a count held at 3 "
                "does. Lanes always ready. Each beat must come out in the core cycle, counted from the occasion's "
                "first beat, that the guarded cycle model gives in lcycleI.hex. Only the guarded revision's bench "
                "runs it." % rnti, seed=13)
    case.send(coreset_packet(0, FULL_CORESET))
    case.send(search_space_packet(0, FULL_UE))
    case.send(search_space_packet(1, FULL_COMMON))
    case.send(occasion_packet(0, FULL_SLOT, 0, 0, 0, 1, rnti))
    case.idle(2200)
    for symbol in range(2):
        case.block(0, FULL_SLOT, symbol, 168)
    case.finish(3000)
    return case


def pick(coreset, sets, slot, coreset_id, low, high, start=1):
    return search_rnti(coreset, sets, slot, coreset_id,
                       lambda o: low <= len(o.used) <= high and distinct(o), start)


def bitmap(first_rb, count):
    return ((1 << (count // 6)) - 1) << (first_rb // 6)


def case_lanes():
    case = Case("lanes", "Back-to-back occasions on all four carriers and one DROPPED occasion (carrier 1, "
                "its block ends at RB 60 inside a 96-RB CORESET), then a second occasion of carrier 0 in the "
                "next slot, together with carrier 2's non-interleaved CORESET of five 6-RB groups. Checks every beat and tag (pdcch_occ, pdcch_cand, first, last) while the testbench "
                "toggles every lane's ready at random.", seed=2)
    three = Coreset(bitmap(0, 36), 3, True, 3, 2, 5)
    wide = Coreset(bitmap(0, 96), 1, False, 6, 2, 0)
    pair = Coreset(bitmap(0, 48), 2, True, 6, 2, 3)
    fine = Coreset(bitmap(0, 72), 2, True, 2, 6, 11)
    five = Coreset(bitmap(0, 30), 1, False, 6, 2, 0)
    small = SearchSpace(False, (2, 2, 2, 1, 1))
    most = SearchSpace(False, (4, 4, 2, 1, 1))
    common = SearchSpace(True, (0, 0, 1, 1, 0))
    narrow = SearchSpace(False, (2, 1, 1, 0, 0))
    for ident, coreset in ((2, three), (3, wide), (4, pair), (5, fine)):
        case.send(coreset_packet(ident, coreset))
    case.send(search_space_packet(3, small))
    case.send(search_space_packet(5, most))
    case.send(search_space_packet(6, common))
    case.send(occasion_packet(0, 0, 0, 2, 3, 6, pick(three, [small, common], 0, 2, 1, 18)))
    case.send(occasion_packet(1, 0, 0, 3, 3, None, pick(wide, [small], 0, 3, 1, 16)))
    case.send(occasion_packet(3, 0, 0, 5, 5, None, pick(fine, [most], 0, 5, 20, 24)))
    case.send(occasion_packet(2, 0, 1, 4, 3, None, pick(pair, [small], 0, 4, 1, 16, start=300)))
    case.idle(4500)
    for symbol in range(3):
        case.symbol(0, symbol, {0: 36, 1: 60, 2: 48, 3: 72})
    case.send(occasion_packet(0, 1, 0, 2, 3, 6, pick(three, [small, common], 1, 2, 1, 18, start=900)))
    case.send(coreset_packet(6, five))
    case.send(search_space_packet(7, narrow))
    case.send(occasion_packet(2, 1, 1, 6, 7, None, pick(five, [narrow], 1, 6, 1, 5)))
    case.symbol(0, 3, {0: 36, 1: 24, 2: 48, 3: 24})
    case.idle(3000)
    for symbol in range(4):
        case.symbol(1, symbol, {0: 36, 1: 24, 2: 36, 3: 24})
    case.finish(4000)
    return case


def case_overlap():
    case = Case("overlap", "Carrier 0 arms the 56-CCE occasion, so carrier 1's 20-CCE occasion in the same "
                "symbols finds no ring room and is SKIPPED and flagged. Carrier 1's occasion of the next slot "
                "is gathered. Two occasions of carrier 2 whose CORESETs share RBs 24 to 47 in symbol 1 are "
                "both armed and gathered. Last, two occasions of carrier 3 in slot 6 whose CORESETs cover RBs 0 "
                "to 47 and 0 to 167 in symbols 0 and 1 use 16 and 40 CCEs, 56 in all, and are both "
                "gathered.", seed=3)
    configure = [(0, FULL_CORESET)]
    twenty = Coreset(bitmap(0, 60), 2, False, 6, 2, 0)
    low = Coreset(bitmap(0, 48), 2, True, 6, 2, 1)
    high = Coreset(bitmap(24, 48), 2, True, 2, 2, 9)
    for ident, coreset in configure + [(1, twenty), (2, low), (3, high)]:
        case.send(coreset_packet(ident, coreset))
    spread = SearchSpace(False, (0, 0, 1, 0, 1))
    small = SearchSpace(False, (2, 2, 1, 1, 0))
    case.send(search_space_packet(0, FULL_UE))
    case.send(search_space_packet(1, FULL_COMMON))
    case.send(search_space_packet(2, spread))
    case.send(search_space_packet(3, small))
    full_rnti = search_rnti(FULL_CORESET, [FULL_UE, FULL_COMMON], 4, 0, lambda o: len(o.used) == 56)
    case.send(occasion_packet(0, 4, 0, 0, 0, 1, full_rnti))
    case.send(occasion_packet(1, 4, 0, 1, 2, None, pick(twenty, [spread], 4, 1, 20, 20)))
    case.idle(2200)
    for symbol in range(3):
        case.symbol(4, symbol, {0: 168, 1: 60})
    case.send(occasion_packet(1, 5, 1, 1, 2, None, pick(twenty, [spread], 5, 1, 20, 20)))
    case.send(occasion_packet(2, 5, 0, 2, 3, None, pick(low, [small], 5, 2, 1, 16)))
    case.send(occasion_packet(2, 5, 1, 3, 3, None, pick(high, [small], 5, 3, 1, 16, start=77)))
    case.symbol(4, 3, {0: 24, 1: 24})
    case.idle(4000)
    for symbol in range(4):
        case.symbol(5, symbol, {0: 24, 1: 60, 2: 72})

    # carrier 3's CORESETs on RBs 0 to 47 and 0 to 167 share both symbols, and every CCE of the
    # smaller one and 40 of the larger one are used, 56 in all
    whole = SearchSpace(False, (2, 2, 1, 1, 1))
    case.send(search_space_packet(4, whole))
    case.send(occasion_packet(3, 6, 0, 2, 4, None, pick(low, [whole], 6, 2, 16, 16)))
    case.send(occasion_packet(3, 6, 0, 0, 0, None, pick(FULL_CORESET, [FULL_UE], 6, 0, 40, 40)))
    case.idle(3000)
    for symbol in range(3):
        case.symbol(6, symbol, {3: 168})
    case.finish(3000)
    return case


def case_credit():
    case = Case("credit", "pdcch_ready[4] is held low (event kind 9) from the first RE after the 32-CCE "
                "occasion of carrier 0 closes until lane 4's reorder buffer has filled and engine 4 has "
                "stalled, while carrier 1's occasion is written into the grid, then released.", seed=4)
    wide = Coreset(bitmap(0, 96), 2, True, 6, 2, 6)
    other = Coreset(bitmap(0, 60), 2, False, 6, 2, 0)
    case.send(coreset_packet(0, wide))
    case.send(coreset_packet(1, other))
    common = SearchSpace(True, (0, 0, 1, 1, 1))
    heavy = SearchSpace(False, (2, 2, 2, 1, 1))
    light = SearchSpace(False, (2, 2, 1, 1, 0))
    case.send(search_space_packet(0, common))
    case.send(search_space_packet(1, heavy))
    case.send(search_space_packet(2, light))
    case.send(occasion_packet(0, 7, 0, 0, 0, 1, pick(wide, [common, heavy], 7, 0, 28, 32)))
    case.send(occasion_packet(1, 7, 0, 1, 2, None, pick(other, [light], 7, 1, 1, 19)))
    case.send(pdsch_packet(1, 7, 0, 14, 0, 60, 36, 0b100))
    case.idle(2200)
    case.symbol(7, 0, {0: 96, 1: 96})
    case.block(0, 7, 1, 96)
    start = case.block(1, 7, 1, 96)
    case.event(9, start, 900)
    for symbol in (2, 3):
        case.symbol(7, symbol, {0: 48, 1: 96})
    case.finish(3000)
    return case


def case_big_coreset():
    case = Case("big_coreset", "A 2-symbol CORESET of 270 RBs (90 CCEs, L = 6, R = 6) on carrier 0 whose "
                "21 candidates use at most 56 CCEs, gathered, and an occasion on carrier 1 whose candidates "
                "use 57 CCEs of the same CORESET, REJECTED and flagged. The gathered occasion's RNTI makes lane 3 "
                "wait for reorder-buffer entry 31 after the buffer has wrapped, and lane 4 for entry 89.", seed=6)
    whole = Coreset((1 << 45) - 1, 2, True, 6, 6, 200)
    spread = SearchSpace(False, (6, 6, 4, 3, 2))
    many = SearchSpace(False, (8, 8, 6, 4, 2))
    case.send(coreset_packet(0, whole))
    case.send(search_space_packet(0, spread))
    case.send(search_space_packet(1, many))
    # Lane 3 must wait on entry 31 after its buffer has wrapped and lane 4 on entry 89, where a
    # written bit left set by the previous pass, or set by a write to another entry, would let
    # the read go ahead of the write.
    def waits_on_entries(occasion):
        waits = head_waits(occasion)
        return any(q >= ROB_ENTRIES and q % ROB_ENTRIES == 31 for q in waits[3]) and \
            any(q % ROB_ENTRIES == 89 for q in waits[4])
    rnti = search_rnti(whole, [spread], 9, 0,
                       lambda o: 48 <= len(o.used) <= 56 and distinct(o) and waits_on_entries(o), start=700)
    case.send(occasion_packet(0, 9, 0, 0, 0, None, rnti))
    case.send(occasion_packet(1, 9, 0, 0, 1, None,
                              search_rnti(whole, [many], 9, 0, lambda o: len(o.used) == 57)))
    case.idle(4500)
    for symbol in range(2):
        case.symbol(9, symbol, {0: 270, 1: 24})
    case.symbol(9, 2, {0: 24, 1: 24})
    case.finish(3000)
    return case


def case_pdsch_stall():
    case = Case("pdsch_stall", "PDSCH on RBs 24 to 119 of carrier 0 over a 2-symbol CORESET on RBs 0 to 47, so "
                "RBs 24 to 47 are both stored and forwarded. pdsch_ready is held low (event kind 4) for 16 "
                "core cycles in symbol 0, which loses nothing, and for 64 in symbol 1, which drops the rest of "
                "that block's PDSCH REs (truncate set) and sets pdsch_drop. The occasion is gathered "
                "intact.", seed=7)
    coreset = Coreset(bitmap(0, 48), 2, True, 6, 2, 2)
    space = SearchSpace(False, (2, 2, 2, 1, 0))
    case.send(coreset_packet(0, coreset))
    case.send(search_space_packet(0, space))
    case.send(occasion_packet(0, 3, 0, 0, 0, None, pick(coreset, [space], 3, 0, 1, 16)))
    case.send(pdsch_packet(0, 3, 0, 14, 0, 24, 96, 0b0100))
    case.idle(2200)
    within = case.block(0, 3, 0, 120)
    case.event(4, within + 60 * 12, 16)
    beyond = case.block(0, 3, 1, 120)
    case.event(4, beyond + 60 * 12, 64)
    for symbol in (2, 3):
        case.block(0, 3, symbol, 120)
    case.finish(1500)
    return case


def case_reset_fft():
    case = Case("reset_fft", "fft_rst_n alone for 8 fft_clk cycles 700 REs into carrier 1's symbol 1, inside its CORESET RBs, while "
                "carrier 1's occasion is ARMED (reported ABORTED) and carrier 0's 32-CCE occasion is CLOSED "
                "and being gathered (reported DONE, every beat delivered). The FFT resumes with the next RE "
                "of the block, which is discarded. In slot 3 a second FFT reset comes 600 REs into carrier 0's "
                "symbol 0, after its occasion on a one-symbol CORESET at RBs 168 to 215 was armed and before "
                "its first RE, and the occasion is reported ABORTED. Carrier 1's occasion of slot 3, still "
                "pending then, is gathered. In slot 4 the 56-CCE occasion of carrier 0 and a 19-CCE occasion "
                "of carrier 1 are armed together and gathered, which needs all 75 CCEs of the ring. Then 44 "
                "blocks of two REs each arrive at the full rate and overflow the input FIFO. A clear packet "
                "removes fifo_overflow, and the PDSCH block of slot 5 that follows a short pause is forwarded "
                "whole.",
                seed=8)
    wide = Coreset(bitmap(0, 96), 2, True, 6, 2, 6)
    other = Coreset(bitmap(48, 48), 2, True, 6, 2, 0)
    common = SearchSpace(True, (0, 0, 1, 1, 1))
    heavy = SearchSpace(False, (2, 2, 2, 1, 1))
    light = SearchSpace(False, (2, 2, 1, 1, 0))
    case.send(coreset_packet(0, wide))
    case.send(coreset_packet(1, other))
    case.send(search_space_packet(0, common))
    case.send(search_space_packet(1, heavy))
    case.send(search_space_packet(2, light))
    case.send(occasion_packet(0, 2, 0, 0, 0, 1, pick(wide, [common, heavy], 2, 0, 28, 32)))
    case.send(occasion_packet(1, 2, 0, 1, 2, None, pick(other, [light], 2, 1, 1, 16)))
    case.send(occasion_packet(1, 3, 0, 1, 2, None, pick(other, [light], 3, 1, 1, 16, start=500)))
    case.send(pdsch_packet(1, 2, 0, 14, 0, 0, 48, 0b1000))
    upper = Coreset(bitmap(168, 48), 1, True, 2, 2, 5)
    case.send(coreset_packet(2, upper))
    case.send(occasion_packet(0, 3, 0, 2, 2, None, pick(upper, [light], 3, 2, 1, 8)))
    case.idle(3200)
    case.symbol(2, 0, {0: 96, 1: 96})
    case.block(0, 2, 1, 96)
    start = case.block(1, 2, 1, 96)
    case.event(1, start + 700, 8)
    for symbol in (2, 3):
        case.symbol(2, symbol, {0: 24, 1: 96})
    case.idle(1000)

    # carrier 0's one-symbol CORESET on RBs 168 to 215 is armed at the block start and aborted
    # 600 REs later, before its first RE, while carrier 1's occasion of the slot is still pending
    start = case.block(0, 3, 0, 216)
    case.event(1, start + 600, 8)
    case.block(1, 3, 0, 96)
    for symbol in (1, 2):
        case.symbol(3, symbol, {0: 24, 1: 96})

    # 56 and 19 CCEs armed together fill the ring's 75 CCEs, so both fit only if the aborted
    # occasions gave back every slot
    case.send(coreset_packet(3, FULL_CORESET))
    case.send(coreset_packet(4, NEXT_CORESET))
    case.send(search_space_packet(3, FULL_UE))
    case.send(search_space_packet(4, FULL_COMMON))
    nineteen = SearchSpace(False, (2, 2, 1, 0, 1))
    case.send(search_space_packet(5, nineteen))
    case.send(occasion_packet(0, 4, 0, 3, 3, 4, pick(FULL_CORESET, [FULL_UE, FULL_COMMON], 4, 3, 56, 56,
                                                      start=0x4601)))
    case.send(occasion_packet(1, 4, 0, 4, 5, None, pick(NEXT_CORESET, [nineteen], 4, 4, 19, 19)))
    case.idle(2200)
    for symbol in (0, 1, 2):
        case.symbol(4, symbol, {0: 168, 1: 60})
    case.idle(3000)

    # Two-RE blocks at the full rate take more block starts than the FIFO can absorb, so REs are
    # lost and later entries carry the gap bit. They hold no PDSCH or CORESET RE, so the ports
    # only show that the next block, after a pause, is forwarded whole.
    case.send(pdsch_packet(0, 5, 0, 14, 0, 0, 24, 0b1))
    for symbol in range(3, 14):
        for carrier in range(4):
            case.block(carrier, 4, symbol, 0, res=2)
    case.idle(100)
    case.block(0, 5, 0, 24)
    case.finish(2500)
    case.send(clear_packet(0x01))
    return case


def small_setup(case, slot, symbol, rnti_start=1):
    coreset = Coreset(bitmap(0, 48), 1, False, 6, 2, 0)
    space = SearchSpace(False, (2, 2, 1, 1, 0))
    case.send(coreset_packet(0, coreset))
    case.send(search_space_packet(0, space))
    case.send(pdsch_packet(0, slot, 0, 14, 0, 0, 96, 0b0100))
    case.send(occasion_packet(0, slot, symbol, 0, 0, None, pick(coreset, [space], slot, 0, 1, 8, rnti_start)))


def case_reset_core():
    case = Case("reset_core", "core_rst_n alone for 8 fft_clk cycles twice. The first lands 300 REs into a "
                "PDSCH block while a CORESET packet is half sent: its later words are discarded without a "
                "flag, the flags set before the reset are cleared and occasion counts restart at 0. The "
                "second lands while eight PDSCH commands fill the table and hold cfg_ready low, so the next packet's first "
                "word is accepted in the first cycle after the reset ends. Between the two, a core reset 6 REs "
                "into a block cuts a CORESET packet for CORESET 5 after its second word, and its third word "
                "is held with cfg_valid high through the reset. It must be discarded, so a later command "
                "that names CORESET 5 is REJECTED. A full occasion is gathered after each reset. A third "
                "core reset, 200 REs into a PDSCH block with scan_mode high (event kind 10), must act at "
                "once and clear the cfg_error flag set just before it. A fourth, also with scan_mode high, "
                "cuts an occasion command after its first word and holds the second through the reset. No "
                "command may come of it, so the next occasion is gathered with count 0.", seed=9)
    small_setup(case, 1, 0)
    case.send([7 << 28, 0])
    case.idle(2200)
    for symbol in range(3):
        case.symbol(1, symbol, {0: 96, 1: 24})
    case.idle(1200)
    start = case.block(0, 1, 3, 96)
    case.send(coreset_packet(3, Coreset(bitmap(0, 24), 1, False, 6, 2, 0))[:1], last=False)
    case.event(2, start + 300, 8)
    case.block(0, 1, 4, 96)
    case.word(coreset_packet(3, Coreset(bitmap(0, 24), 1, False, 6, 2, 0))[1], False, False)
    case.word(coreset_packet(3, Coreset(bitmap(0, 24), 1, False, 6, 2, 0))[2], False, True)

    # Words due at a block start are accepted one a cycle, so with the reset 6 REs into the block
    # the first 14 are taken before it and the 15th is held through it (the 14th with a reset
    # that acts on the second edge, which leaves the same outcome). The held word is the third
    # of a CORESET packet, and its shift of 260 makes it read as a CORESET header.
    start = case.block(0, 1, 5, 24)
    for ident in range(8, 14):
        case.send(search_space_packet(ident, SearchSpace(False, (1, 1, 1, 0, 0))))
    case.send(coreset_packet(5, Coreset(bitmap(0, 48), 1, False, 6, 2, 260)))
    case.event(2, start + 6, 8)
    case.block(0, 1, 6, 24)
    small_setup(case, 2, 0, rnti_start=40)
    case.send(occasion_packet(1, 2, 0, 5, 0, None, 7))
    case.idle(2200)
    for symbol in range(3):
        case.symbol(2, symbol, {0: 96, 1: 24})
    case.idle(1200)
    case.block(0, 3, 0, 96)
    start = case.block(0, 3, 1, 96)
    for carrier in range(4):
        for slot in (5, 6):
            case.send(pdsch_packet(carrier, slot, 0, 14, 0, 0, 24, 0))
    small_setup(case, 4, 1, rnti_start=90)
    case.event(2, start + 400, 8)
    case.block(0, 3, 2, 96)
    case.idle(2200)
    for symbol in range(3):
        case.symbol(4, symbol, {0: 96, 1: 24})
    case.send([7 << 28, 0])
    case.idle(1500)
    start = case.block(0, 4, 3, 96)
    case.event(2, start + 200, 8, scan=True)
    case.block(0, 4, 4, 96)

    # A scan-mode reset acts on the first edge, so 8 REs into the block the 17th word due at its
    # start is held. That is the second word of an occasion command.
    start = case.block(0, 4, 5, 24)
    for ident in range(5, 10):
        case.send(coreset_packet(ident, Coreset(bitmap(0, 48), 1, False, 6, 2, 0)))
    case.send(occasion_packet(0, 5, 0, 5, 0, None, 9))
    case.event(2, start + 8, 8, scan=True)
    case.block(0, 4, 6, 24)
    small_setup(case, 5, 0, rnti_start=130)
    case.idle(2200)
    for symbol in range(3):
        case.symbol(5, symbol, {0: 96, 1: 24})
    case.finish(1500)
    return case


def case_reset_both():
    case = Case("reset_both", "Both resets together for 8 fft_clk cycles, four times, at REs 40 to 43 of a "
                "PDSCH block so that they meet the FIFO transfer in different cycles. Each is followed by a "
                "new configuration, clean traffic and an occasion gathered with occasion count 0.", seed=10)
    for repeat in range(4):
        slot = 2 * repeat + 1
        small_setup(case, slot, 1, rnti_start=1 + 50 * repeat)
        case.idle(2200)
        for symbol in range(3):
            case.block(0, slot, symbol, 48)
        case.idle(1000)
        start = case.block(0, slot, 3, 48)
        case.event(3, start + 40 + repeat, 8)
        case.block(0, slot, 4, 24)
    case.finish(500)
    return case


def case_slots():
    case = Case("slots", "Commands for slots 4 and 6 of carrier 0 queued in slot 3. Slot 4 arms the first, "
                "slot 5's CORESET symbol arms neither, slot 6 arms the second. Carrier 1's commands for slots "
                "4, 6 and 8, queued with them, see no block of their carrier and are MISSED, and the last "
                "waits for a free context. A command for slot 7 accepted "
                "during slot 7 is MISSED. Two PDSCH commands for slot 5 are forwarded only in slot 5. Where "
                "both cover an RE it is forwarded once, marked DMRS if either command says so, and the second "
                "command's rate-matching pattern removes RBs 30 to 35 only from that command. A PDSCH command "
                "for slot 4 sent in slot 6 is removed with pdsch_missed. Last, eight PDSCH commands fill the table, "
                "one for each carrier in slots 9 and 10, with eight different DMRS symbol sets, and every symbol "
                "of both slots is sent on all four carriers.", seed=11)
    coreset = Coreset(bitmap(0, 48), 1, True, 2, 3, 2)
    space = SearchSpace(False, (2, 2, 1, 1, 0))
    case.send(coreset_packet(0, coreset))
    case.send(search_space_packet(0, space))
    case.send(rate_match_packet(1, RateMatch(30, 6, 0b0110)))
    case.send(pdsch_packet(0, 5, 0, 4, 0, 0, 48, 0b1000))
    case.send(pdsch_packet(0, 5, 2, 2, 0b0010, 24, 24, 0b0100))
    case.block(0, 3, 0, 48)
    case.send(occasion_packet(0, 4, 1, 0, 0, None, pick(coreset, [space], 4, 0, 1, 8)))
    case.send(occasion_packet(0, 6, 1, 0, 0, None, pick(coreset, [space], 6, 0, 1, 8)))
    for slot in (4, 6, 8):
        case.send(occasion_packet(1, slot, 0, 0, 0, None, pick(coreset, [space], slot, 0, 1, 8)))
    for symbol in (1, 2, 3):
        case.block(0, 3, symbol, 48)
    for symbol in range(4):
        case.block(0, 4, symbol, 48)
    for symbol in range(4):
        case.block(0, 5, symbol, 48)
    case.block(0, 6, 0, 48)
    case.block(0, 6, 1, 48)
    case.send(pdsch_packet(0, 4, 0, 4, 0, 0, 48, 0))
    for symbol in (2, 3):
        case.block(0, 6, symbol, 48)
    for symbol in range(3):
        case.block(0, 7, symbol, 48)
    case.send(occasion_packet(0, 7, 1, 0, 0, None, pick(coreset, [space], 7, 0, 1, 8)))
    for symbol in (3, 4, 5):
        case.block(0, 7, symbol, 48)
    case.block(0, 8, 0, 48)

    # two commands for each carrier fill the table, each with its own DMRS symbols
    dmrs = (0x0004, 0x0808, 0x0110, 0x2044, 0x1101, 0x0622, 0x0184, 0x0410)
    for carrier in range(4):
        for slot in (9, 10):
            entry = 2 * carrier + slot - 9
            first = entry % 3
            case.send(pdsch_packet(carrier, slot, first, 14 - first, 0, 2 + entry % 3, 6 + entry % 4, dmrs[entry]))
    for slot in (9, 10):
        for symbol in range(14):
            case.symbol(slot, symbol, {0: 12, 1: 12, 2: 12, 3: 12})
    case.finish(1500)
    return case


def case_config():
    case = Case("config", "Packets with an unknown type, a wrong length, a field out of range and cfg_first "
                "inside a packet, each discarded with cfg_error. A command for carrier 1 that names the "
                "CORESET the short packet failed to write is REJECTED, and so are carrier 3's commands for a "
                "3-symbol CORESET starting at symbol 12 and for search-space sets with no candidates. Carrier "
                "0's command of slot 1 keeps "
                "the CORESET it copied when CORESET 0 is rewritten, and its command of slot 2 uses the new "
                "entry. A clear removes cfg_error and occasion_rejected, and the last error sets cfg_error "
                "again.", seed=12)
    old = Coreset(bitmap(0, 48), 1, False, 6, 2, 0)
    new = Coreset(bitmap(24, 48), 2, True, 6, 2, 4)
    later = Coreset(bitmap(0, 36), 3, True, 3, 6, 1)
    space = SearchSpace(False, (2, 2, 1, 1, 0))
    case.send(coreset_packet(0, old))
    case.send(search_space_packet(0, space))
    case.send([7 << 28, 0])
    case.send(coreset_packet(1, old)[:2])
    case.send(occasion_packet(0, 25, 0, 0, 0, None, 5))
    case.send(occasion_packet(1, 1, 0, 1, 0, None, 5))
    case.send(occasion_packet(0, 1, 0, 0, 0, None, pick(old, [space], 1, 0, 1, 8)))
    case.send(coreset_packet(0, new))
    case.send(occasion_packet(0, 2, 0, 0, 0, None, pick(new, [space], 2, 0, 1, 16, start=60)))
    case.send(coreset_packet(2, later))
    case.send(search_space_packet(3, SearchSpace(False, (0, 0, 0, 0, 0))))
    case.send(occasion_packet(3, 2, 12, 2, 0, None, 5))
    case.send(occasion_packet(3, 2, 0, 0, 3, None, 5))
    case.idle(4500)
    for symbol in range(4):
        case.block(0, 0, symbol, 72)
    case.send(clear_packet(0x24))
    case.send(search_space_packet(1, space)[:1], last=False)
    case.send(occasion_packet(2, 2, 0, 2, 0, None, pick(later, [space], 2, 2, 1, 18, start=30)))
    case.idle(2200)
    for slot in (1, 2):
        for symbol in range(3):
            case.symbol(slot, symbol, {0: 72, 2: 36})
    case.finish(2500)
    return case


# METAL-ONLY REVISION CASE

FM_CORESET = Coreset(bitmap(0, 48), 1, False, 6, 2, 0)     # 8 CCEs on RBs 0 to 47, one symbol
FM_SPACE = SearchSpace(False, (0, 0, 0, 1, 0))            # one candidate at AL 8, which uses every CCE
EMPTY_CORESET = 15                                        # never written, so a command naming it is REJECTED


def bad_packet(kind):
    # one word of an unknown type, discarded with cfg_error
    return [kind << 28]


def flag_events(case, slot, bad=True):
    # Raises every flag once, with the words due at the block just added (symbol 12 of slot - 1).
    # Each event's cycle depends on the block starts, the candidate generation or the FIFO's fill, so
    # the mask must stand through the whole sequence.
    #   pdsch_missed        carrier 3's PDSCH command for slot - 1, removed at (slot, 0); carrier 3 never streams
    #   occasion_missed     carrier 1's command for symbol 0 of slot - 1, pending after generation, MISSED at
    #                       (slot, 0)
    #   occasion_skipped    the third of three carrier 0 commands for (slot, 0), SKIPPED as two are ARMED
    #   occasion_lost       both ARMED ones, DROPPED at (slot, 1), as block (slot, 0) holds 12 of their 48 RBs
    #   occasion_rejected   carrier 2's command for CORESET 15, generated once (slot, 0) frees a context
    #   pdsch_drop          pdsch_ready low for 64 cycles in block (slot, 1), whose RBs 12 to 119 are PDSCH
    #   fifo_overflow       44 blocks of two REs at the full rate, as in reset_fft
    #   cfg_error           a one-word packet of type 0, when bad
    case.send(coreset_packet(0, FM_CORESET))
    case.send(search_space_packet(0, FM_SPACE))
    case.send(pdsch_packet(3, slot - 1, 0, 14, 0, 0, 12, 0))
    case.send(pdsch_packet(0, slot, 1, 1, 0, 12, 108, 0))
    case.send(occasion_packet(1, slot - 1, 0, 0, 0, None, 1))
    for rnti in (1, 2, 3):
        case.send(occasion_packet(0, slot, 0, 0, 0, None, rnti))
    case.send(occasion_packet(2, slot, 0, EMPTY_CORESET, 0, None, 4))
    if bad:
        case.send(bad_packet(0))
    case.idle(4300)
    case.block(0, slot, 0, 12)
    start = case.block(0, slot, 1, 120)
    case.event(4, start + 60 * 12, 64)
    first = len(case.res)
    for symbol in range(2, 13):
        for carrier in range(4):
            case.block(carrier, slot, symbol, 0, res=2)
    case.overflows.append((first, len(case.res) - 1))


def flag_checkpoint(case, slot):
    # A core reset 150 REs into a block. The flags just before it are checked (rflags.hex), and it
    # must clear flags and mask.
    case.idle(100)
    start = case.block(0, slot, 13, 24)
    case.event(2, start + 150, 8)


def case_flag_mask():
    case = Case("flag_mask", "The metal-only revision's flag mask (packet type 7), in seven parts. The first six "
                "each raise all eight flags, or all but cfg_error, under a mask, and end in a core reset (event "
                "kind 2) before which status_flags is checked (rflags.hex, in event order). 1: mask 55 followed in "
                "the next cycle by a packet of unknown type, which the new mask hides, so only flags 1, 3, 5 and 7 "
                "rise (aa). 2: no valid mask after the reset, which must have cleared mask 55; a mask packet with "
                "bit 27 set and one with bit 8 set are discarded with cfg_error, and every flag rises (ff). 3: "
                "pdsch_missed rises, then mask cc loads and a two-word mask packet is discarded; pdsch_missed "
                "stays set, and flags 0, 1, 4 and 5 rise (3b). 4: mask 33, then a two-word mask packet, "
                "discarded with cfg_error, then the events without a bad packet (cc). 5: mask 0f is the "
                "cfg_first word that cuts an unfinished packet, whose cfg_error the old mask judges, so it rises "
                "(f4). 6: cfg_error rises, mask f4 loads and a clear of cfg_error clears it though it is masked "
                "(0b). 7: mask 24 hides a bad packet two cycles later and a REJECTED report, then mask 00 unmasks "
                "them, a bad packet in the next cycle and a later REJECTED report raise cfg_error and "
                "occasion_rejected (24 at the end). The runs of short blocks overflow the input FIFO, which the model takes as one "
                "fifo_overflow event each. Only this revision's config run reads the case.", seed=14)
    case.flag_mask = True

    # 1: a valid mask, and a bad packet in the cycle after it
    case.block(0, 1, 12, 2)
    case.send(flag_mask_packet(0x55))
    case.send(bad_packet(0))
    flag_events(case, 2)
    flag_checkpoint(case, 2)

    # 2: the reset has cleared the mask; bits 27 and 8 outside the mask field
    case.block(0, 3, 12, 2)
    case.send([7 << 28 | 1 << 27 | 0xFF])
    case.send([7 << 28 | 1 << 8 | 0xFF])
    flag_events(case, 4)
    flag_checkpoint(case, 4)

    # 3: a mask over a flag already set, and a mask packet of two words
    case.block(0, 6, 10, 1)
    case.send(pdsch_packet(3, 5, 0, 14, 0, 0, 12, 0))
    case.block(0, 6, 11, 1)
    case.idle(200)
    case.block(0, 6, 12, 2)
    case.send(flag_mask_packet(0xCC))
    case.send([7 << 28 | 0x33, 0x33])
    flag_events(case, 7)
    flag_checkpoint(case, 7)

    # 4: the two-word packet's cfg_error alone
    case.block(0, 8, 12, 2)
    case.send(flag_mask_packet(0x33))
    case.send([7 << 28 | 0xCC, 0xCC])
    flag_events(case, 9, bad=False)
    flag_checkpoint(case, 9)

    # 5: the mask packet discards an unfinished packet
    case.block(0, 10, 12, 2)
    case.send(search_space_packet(1, FM_SPACE)[:1], last=False)
    case.send(flag_mask_packet(0x0F))
    flag_events(case, 11, bad=False)
    flag_checkpoint(case, 11)

    # 6: a clear of a masked flag
    case.block(0, 12, 12, 2)
    case.send(bad_packet(8))
    case.send(flag_mask_packet(0xF4))
    case.send(clear_packet(0x04))
    flag_events(case, 13)
    flag_checkpoint(case, 13)

    # 7: a mask that a later one lifts
    case.block(0, 15, 0, 2)
    case.send(flag_mask_packet(0x24))
    case.send(clear_packet(0x00))
    case.send(bad_packet(15))
    case.idle(200)
    case.block(0, 15, 1, 2)
    case.send(occasion_packet(2, 16, 0, EMPTY_CORESET, 0, None, 5))
    case.idle(1600)
    case.block(0, 15, 2, 2)
    case.send(flag_mask_packet(0x00))
    case.send(bad_packet(15))
    case.idle(200)
    case.block(0, 15, 3, 2)
    case.send(occasion_packet(2, 16, 0, EMPTY_CORESET, 0, None, 6))
    case.idle(1600)
    case.block(0, 15, 4, 2)
    case.finish(200)
    return case


def case_type7():
    # Packet type 7 in the base and guarded revisions, where it is an unknown type
    case = Case("type7", "Packet type 7 in the base and guarded revisions, where it has no meaning: each "
                "one-word type-7 packet (the metal-only revision's flag mask) is discarded with cfg_error and "
                "masks nothing. CORESET 0 covers RBs 0 to 47 in one symbol and the common set has one AL-8 "
                "candidate. A type-7 word with every mask bit set comes between the search-space packet and "
                "carrier 2's command for CORESET 15, which is never written, so it is REJECTED and "
                "occasion_rejected rises; carrier 0's command for slot 2, symbol 0, sent in the next cycle, is "
                "gathered in full from a 48-RB block. A clear of cfg_error is followed by a type-7 word with "
                "no mask bit set, which sets cfg_error again (flags 24). The metal-only revision would end "
                "with no flag set.", seed=15)
    case.block(0, 1, 12, 2)
    case.send(coreset_packet(0, FM_CORESET))
    case.send(search_space_packet(0, FM_SPACE))
    case.send(flag_mask_packet(0xFF))
    case.send(occasion_packet(2, 2, 0, EMPTY_CORESET, 0, None, 4))
    case.send(occasion_packet(0, 2, 0, 0, 0, None, 1))
    case.idle(4300)
    case.block(0, 2, 0, 48)
    case.block(0, 2, 1, 12)
    case.send(clear_packet(0x04))
    case.send(flag_mask_packet(0x00))
    case.idle(400)
    case.block(0, 2, 2, 12)
    case.finish(2500)
    return case


# BLOCK-START AND WRITER CASES

def case_fifo_hold():
    case = Case("fifo_hold", "Blocks of 72 REs (RBs 0 to 5) back to back at the full FFT rate on carrier 0, slot 1, "
                "symbols 0 to 6, then 12 REs of slot 2. A 3-symbol CORESET on RBs 0 to 5 whose 3 CCEs are all used "
                "is armed twice at symbol 0 (two writes an RE in symbols 0 to 2) and once more at symbol 3, so the "
                "symbol-3 block start waits for the write pipeline to drain and for an arming while REs keep "
                "arriving. PDSCH covers every RE. Every PDSCH RE must be forwarded, the three occasions are DONE "
                "and no flag is raised.", seed=20)
    coreset = Coreset(bitmap(0, 6), 3, False, 6, 2, 0)
    space = SearchSpace(True, (8, 0, 0, 0, 0))
    case.send(coreset_packet(0, coreset))
    case.send(search_space_packet(0, space))
    case.send(pdsch_packet(0, 1, 0, 14, 0, 0, 6, 0x924))
    case.send(occasion_packet(0, 1, 0, 0, 0, None, 0x11))
    case.send(occasion_packet(0, 1, 0, 0, 0, None, 0x12))
    case.send(occasion_packet(0, 1, 3, 0, 0, None, 0x13))
    case.idle(3500)
    for symbol in range(7):
        case.block(0, 1, symbol, 6)
    case.block(0, 2, 0, 1)
    case.finish(2500)
    return case


PAIR_LOW = Coreset(bitmap(0, 60), 2, True, 2, 2, 7)
PAIR_HIGH = Coreset(bitmap(0, 60), 2, True, 6, 2, 101)
PAIR_UE = SearchSpace(False, (2, 2, 1, 1, 0))
PAIR_COMMON = SearchSpace(True, (2, 2, 1, 1, 0))


def case_fifo_pair():
    case = Case("fifo_pair", "Carrier 3 arms two occasions (CORESET 0 with the common set and CORESET 1 with the "
                "UE-specific set, both on RBs 0 to 59 in symbols 2 and 3) with one 720-RE block, once in each of "
                "slots 0 to 15. Each arming block comes after the previous pair has been gathered and reported, and "
                "its first RE 0 to 15 idle fft_clk cycles (the slot number) after the last RE before it. PDSCH "
                "covers every RB of each slot. Every PDSCH RE must be forwarded, every occasion is DONE and no "
                "flag is raised.", seed=21)
    case.send(coreset_packet(0, PAIR_LOW))
    case.send(coreset_packet(1, PAIR_HIGH))
    case.send(search_space_packet(0, PAIR_UE))
    case.send(search_space_packet(1, PAIR_COMMON))
    case.send(pdsch_packet(3, 0, 0, 14, 0, 0, 60, 0b1000))
    for slot in range(16):
        case.send(occasion_packet(3, slot, 2, 0, 1, None, 0x300 + slot))
        case.send(occasion_packet(3, slot, 2, 1, 0, None, pick(PAIR_HIGH, [PAIR_UE], slot, 1, 1, 20, 0x300 + slot)))
        case.idle(2200 if slot == 0 else 4400)
        start = case.block(3, slot, 2, 60)
        case.res[start].gap = slot
        case.block(3, slot, 3, 60)
        if slot < 15:
            case.send(pdsch_packet(3, slot + 1, 0, 14, 0, 0, 60, 0b1000))
    case.finish(2000)
    return case


def case_fifo_rb():
    case = Case("fifo_rb", "Blocks of exactly 12 REs (RB 0) back to back at the full FFT rate on carrier 0, slot 1, "
                "symbols 0 to 5. Two occasions on a 2-symbol CORESET of RBs 0 to 5 are ARMED in symbols 0 and 1, "
                "so the writer takes 18 writes for the 12 REs of each of those blocks. PDSCH covers RB 0 in every "
                "symbol. Every PDSCH RE must be forwarded and fifo_overflow stays clear. Both occasions are "
                "DROPPED at symbol 2, since their CCEs reach beyond RB 0.", seed=22)
    coreset = Coreset(bitmap(0, 6), 2, False, 6, 2, 0)
    space = SearchSpace(True, (2, 0, 0, 0, 0))
    case.send(coreset_packet(0, coreset))
    case.send(search_space_packet(0, space))
    case.send(pdsch_packet(0, 1, 0, 14, 0, 0, 1, 0x4))
    case.send(occasion_packet(0, 1, 0, 0, 0, None, 0x21))
    case.send(occasion_packet(0, 1, 0, 0, 0, None, 0x22))
    case.idle(2200)
    for symbol in range(6):
        case.block(0, 1, symbol, 1)
    case.finish(1000)
    return case


def last_rb(occasion):
    # highest RB with a stored RE in the occasion's last CORESET symbol
    return max(rb for rb in occasion.rbs if occasion.slot_of(rb, occasion.n - 1, 0) is not None)


def case_shared_close():
    case = Case("shared_close", "Occasions X (CORESET 0, UE-specific set) and Y (CORESET 1 on the same RBs 0 to 59, "
                "common set, 10 CCEs) of carrier 1 share every RE of symbols 0 and 1, in eight rounds in slots 7 to "
                "14. The first round is X with RNTI 0x47 (13 CCEs, 702 REs) and Y with RNTI 0x57 (540 REs). In "
                "each round Y stores its last RE during symbol 1, before X does, and closes while the writer may "
                "be between the two writes of a shared RE. X must still store the rest of the block and be DONE. "
                "A block of carrier 3 follows each round.", seed=23)
    case.send(coreset_packet(0, PAIR_LOW))
    case.send(coreset_packet(1, PAIR_HIGH))
    case.send(search_space_packet(0, PAIR_UE))
    case.send(search_space_packet(1, PAIR_COMMON))
    closing = last_rb(occasion_for(PAIR_HIGH, [PAIR_COMMON], 1, 7, 0, 1, 0x57))
    rnti = 0x47
    for slot in range(7, 15):
        if slot > 7:
            rnti = search_rnti(PAIR_LOW, [PAIR_UE], slot, 0, lambda o: last_rb(o) > closing + 2, start=rnti + 1)
        case.send(occasion_packet(1, slot, 0, 0, 0, None, rnti))
        case.send(occasion_packet(1, slot, 0, 1, 1, None, 0x57))
        case.idle(4400)
        case.block(1, slot, 0, 60)
        case.block(1, slot, 1, 60)
        case.block(3, slot, 2, 60)
    case.finish(2500)
    return case


def case_bundle_tail():
    case = Case("bundle_tail", "A 2-symbol CORESET on RBs 0 to 11, not interleaved, with one candidate at AL 1 (CCE "
                "0, RBs 0 to 2), on carrier 0, slot 1. The symbol-0 block holds 37 REs (RBs 0 to 2 and subcarrier "
                "0 of RB 3, which starts the next bundle) and the symbol-1 block of 36 REs follows at once, then "
                "a block of carrier 1. The occasion must be DONE.", seed=24)
    coreset = Coreset(bitmap(0, 12), 2, False, 6, 2, 0)
    space = SearchSpace(True, (1, 0, 0, 0, 0))
    case.send(coreset_packet(0, coreset))
    case.send(search_space_packet(0, space))
    case.send(occasion_packet(0, 1, 0, 0, 0, None, 0x31))
    case.idle(1200)
    case.block(0, 1, 0, 0, res=37)
    case.block(0, 1, 1, 3)
    case.block(1, 1, 2, 3)
    case.finish(1000)
    return case


def case_ring_release():
    case = Case("ring_release", "Occasion A (carrier 0, slot 2, symbols 0 and 1, the 168-RB CORESET with L = 2, "
                "R = 3 and shift 5, 56 CCEs) gets only 1,200 of the 2,016 REs of symbol 1. Occasion B (carrier 1, "
                "slot 2, symbol 2, a 60-RB CORESET, 20 CCEs) starts with the next block. At that block start A is "
                "DROPPED and, as the oldest, releases its 56 CCEs before B is armed, so the ring has 75 free CCEs "
                "and B is armed and DONE. In slot 4 two occasions, A1 (carrier 2, 19 CCEs, the oldest) and A2 "
                "(carrier 0, 56 CCEs), both get short blocks and are DROPPED at the block start that arms B "
                "(carrier 1, 20 CCEs), which fits only once both have been released.", seed=25)
    wide = Coreset((1 << 28) - 1, 2, True, 2, 3, 5)
    narrow = Coreset(bitmap(0, 60), 2, True, 2, 2, 7)
    ue = SearchSpace(False, (8, 8, 4, 2, 1))
    common = SearchSpace(True, (4, 4, 2, 2, 1))
    spread = SearchSpace(False, (8, 6, 3, 1, 1))
    case.send(coreset_packet(1, wide))
    case.send(coreset_packet(2, narrow))
    case.send(search_space_packet(1, ue))
    case.send(search_space_packet(2, common))
    case.send(search_space_packet(3, spread))
    case.send(occasion_packet(0, 2, 0, 1, 1, 2, 0x4601))
    case.send(occasion_packet(1, 2, 2, 2, 3, None, 0x0001))
    case.idle(2200)
    case.block(0, 2, 0, 168)
    case.block(0, 2, 1, 0, res=1200)
    case.block(1, 2, 2, 60)
    case.block(1, 2, 3, 60)

    # Two drops at one block start: A1 (19 CCEs) is the oldest and A2 (56 CCEs) the next, so B's 20
    # CCEs fit only once both have been released.
    nineteen = SearchSpace(False, (2, 2, 1, 0, 1))
    case.send(coreset_packet(4, NEXT_CORESET))
    case.send(search_space_packet(4, nineteen))
    case.send(occasion_packet(2, 4, 0, 4, 4, None, pick(NEXT_CORESET, [nineteen], 4, 4, 19, 19)))
    case.send(occasion_packet(0, 4, 0, 1, 1, 2, search_rnti(wide, [ue, common], 4, 1, lambda o: len(o.used) == 56,
                                                            start=0x4601)))
    case.send(occasion_packet(1, 4, 2, 2, 3, None, search_rnti(narrow, [spread], 4, 2,
                                                               lambda o: len(o.used) == 20)))
    case.block(1, 2, 4, 2)
    case.idle(4400)
    case.block(2, 4, 0, 0, res=300)
    case.block(0, 4, 0, 168)
    case.block(0, 4, 1, 0, res=1200)
    case.block(1, 4, 2, 60)
    case.block(1, 4, 3, 60)
    case.finish(3000)
    return case


CHAIN_CORESET = Coreset(bitmap(0, 6), 3, False, 6, 2, 0)
CHAIN_SPACE = SearchSpace(True, (1, 0, 0, 0, 0))


def case_pair_chain():
    case = Case("pair_chain", "Blocks of exactly 12 REs (RB 0) back to back at the full FFT rate on carrier 0, slot "
                "1, symbols 0 to 13, after a leading filler block of slot 0 that nothing uses. CORESET 0 covers RBs "
                "0 to 5 in 3 symbols, not interleaved, and the common set has one AL-1 candidate, so each occasion "
                "uses CCE 0 (RBs 0 and 1). Occasions A (RNTI 0x11) and B (0x21) start at symbol 0 and C (0x31) and D "
                "(0x41) at symbol 3, and all four are generated before the first RE of slot 1. Each pair shares "
                "every data RE of its three blocks, and the symbol-3 block start drops A and B, releases them and "
                "arms C and D. PDSCH covers RBs 0 to 272 in every symbol (DMRS in symbols 2, 5, 8 and 11). Every "
                "PDSCH RE must be forwarded and fifo_overflow stays clear. A and B are DROPPED at symbol 3 and C "
                "and D at symbol 6, since their CCE reaches RB 1 (flag 80).", seed=26)
    case.send(coreset_packet(0, CHAIN_CORESET))
    case.send(search_space_packet(0, CHAIN_SPACE))
    case.send(pdsch_packet(0, 1, 0, 14, 0, 0, 273, 0x924))
    for first, rnti in ((0, 0x11), (0, 0x21), (3, 0x31), (3, 0x41)):
        case.send(occasion_packet(0, 1, first, 0, 0, None, rnti))
    case.idle(4400)
    for symbol in range(14):
        case.block(0, 1, symbol, 1)
    return case


# Two pairs a round, each as (carrier, slot, first symbol). The last round runs its pairs on two carriers at once.
CHAIN_ROUNDS = [((0, 1, 0), (0, 1, 3)), ((0, 2, 5), (0, 2, 8)), ((0, 3, 8), (0, 3, 11)),
                ((0, 4, 11), (0, 5, 0)), ((0, 6, 2), (1, 6, 2))]
CHAIN_PAUSE = 1500      # fft_clk cycles at the end of each of three blocks before the next round


def chain_blocks():
    # one block a symbol on carrier 0 in slots 1 to 6, and on carrier 1 as well in slot 6
    blocks = []
    for slot in range(1, 7):
        for symbol in range(14):
            blocks.append((0, slot, symbol))
            if slot == 6:
                blocks.append((1, slot, symbol))
    return blocks


def case_pair_chain_long():
    case = Case("pair_chain_long", "Five rounds of two pairs of occasions on the CORESET and set of pair_chain, in "
                "blocks of exactly 12 REs (RB 0) on carrier 0 in slots 1 to 6 and on carrier 1 as well in slot 6. "
                "In each round both occasions of a pair share every data RE of its three blocks. The first four "
                "rounds arm their second pair at the block start that drops the first, at symbols 0 and 3 of slot "
                "1, 5 and 8 of slot 2, 8 and 11 of slot 3 (the second pair dropped at symbol 0 of slot 4) and "
                "symbol 11 of slot 4 and symbol 0 of slot 5. The last round arms a pair on each of carriers 0 and "
                "1 at symbol 2 of slot 6, and they are dropped at two block starts in a row. A round's commands "
                "are sent three blocks after the block start that frees their contexts, so the report of the "
                "command four before on the same carrier comes first. A context is free only once its pair is "
                "reported, and candidate generation may take 2,000 core cycles a command, one at a time, so no "
                "more than two pairs can follow each other without a pause. The FFT therefore pauses for 1,500 "
                "fft_clk cycles at the end of each of the three blocks that follow the next round's last commands "
                "(4,500 in all) and sends its blocks back to back otherwise. PDSCH covers RBs 0 to 272 in every "
                "symbol (DMRS in symbols 2, 5, 8 and 11). Every PDSCH RE must be forwarded and fifo_overflow "
                "stays clear. All 20 occasions are DROPPED (flag 80).", seed=27)
    case.send(coreset_packet(0, CHAIN_CORESET))
    case.send(search_space_packet(0, CHAIN_SPACE))
    blocks = chain_blocks()

    # packets sent after each block start
    sends = {}
    pauses = set()
    for slot in range(2, 7):
        carriers = (0, 1) if slot == 6 else (0,)
        sends[blocks.index((0, slot - 1, 2))] = [pdsch_packet(c, slot, 0, 14, 0, 0, 273, 0x924) for c in carriers]
    for number, pairs in enumerate(CHAIN_ROUNDS):
        commands = []
        for position, (carrier, slot, first) in enumerate(pairs):
            for k in range(2):
                rnti = (number + 1) << 8 | 2 * position + k
                commands.append(occasion_packet(carrier, slot, first, 0, 0, None, rnti))
        if number == 0:
            case.send(pdsch_packet(0, 1, 0, 14, 0, 0, 273, 0x924))
            for packet in commands:
                case.send(packet)
            continue
        for position, (carrier, slot, first) in enumerate(CHAIN_ROUNDS[number - 1]):
            freed = blocks.index((carrier, slot, first + 2)) + 1
            sends.setdefault(freed + 3, []).extend(commands[2 * position:2 * position + 2])
        pauses.update(range(freed + 3, freed + 6))

    case.idle(4400)
    for index, (carrier, slot, symbol) in enumerate(blocks):
        case.block(carrier, slot, symbol, 1)
        for packet in sends.get(index, []):
            case.send(packet)
        if index in pauses:
            case.idle(CHAIN_PAUSE)
    return case


CASES = [case_workload, case_lanes, case_overlap, case_credit, case_big_coreset, case_pdsch_stall,
         case_reset_fft, case_reset_core, case_reset_both, case_slots, case_config, case_fifo_hold, case_fifo_pair,
         case_fifo_rb, case_shared_close, case_bundle_tail, case_ring_release, case_pair_chain,
         case_pair_chain_long, case_type7]



# FILE WRITERS

def hex_line(value, digits):
    return "%0*x\n" % (digits, value)


def write_list(path, values, digits, valid_bit, terminate=True):
    with open(path, "w") as out:
        for value in values:
            out.write(hex_line(value | 1 << valid_bit, digits))
        if terminate:
            out.write(hex_line(0, digits))


def lane_word(beat):
    first, last, cand, occ, data = beat[:5]
    return int(first) << 75 | int(last) << 74 | cand << 68 | occ << 64 | data


def write_top_case(folder, case, result):
    os.makedirs(folder, exist_ok=True)
    write_list(os.path.join(folder, "cfg.hex"),
               [w.wait << 34 | int(w.first) << 33 | int(w.last) << 32 | w.data for w in case.cfg], 13, 50)
    write_list(os.path.join(folder, "fft.hex"),
               [r.gap << 140 | int(r.first) << 139 | r.carrier << 137 | r.slot << 132 | r.symbol << 128 | r.data
                for r in case.res], 38, 148)
    write_list(os.path.join(folder, "event.hex"),
               [e.file_kind() << 40 | e.at << 16 | e.length for e in case.events], 12, 44)
    for lane in range(5):
        write_list(os.path.join(folder, "lane%d.hex" % lane),
                   [lane_word(b) for b in result["lanes"][lane]], 20, 76)
    write_list(os.path.join(folder, "pdsch.hex"),
               [int(tr) << 136 | int(first) << 135 | int(dmrs) << 134 | carrier << 132 | symbol << 128 | data
                for tr, first, dmrs, carrier, symbol, data in result["pdsch"]], 35, 137)
    write_list(os.path.join(folder, "status.hex"),
               [event << 4 | carrier << 2 | count for event, carrier, count in result["status"]], 2, 7)
    with open(os.path.join(folder, "flags.hex"), "w") as out:
        out.write(hex_line(result["flags"], 2))
    if "reset_flags" in result:
        write_list(os.path.join(folder, "rflags.hex"), result["reset_flags"], 3, 8)


def write_note(folder, text):
    with open(os.path.join(folder, "NOTE.txt"), "w") as out:
        out.write("Generated by model/make_cases.py.\n\n")
        out.write(textwrap.fill(text, 78) + "\n")


# TIMING VARIANTS
#
# A case must give the same outputs whatever the candidate generation time (up to the
# stated 2,000 cycles a command), the input latency, a slower gather under lane stalls and
# the core edge on which a core reset acts.
VARIANTS = [dict(latency=6, generation_cycles=2000, gather_scale=1.0, reset_edge=3),
            dict(latency=4, generation_cycles=20, gather_scale=1.0, reset_edge=2),
            dict(latency=12, generation_cycles=2000, gather_scale=3.0, reset_edge=2),
            dict(latency=8, generation_cycles=200, gather_scale=2.0, reset_edge=3)]


def run_case(case, debug=False):
    results = []
    for variant in VARIANTS:
        model = Redm(NB, flag_mask=case.flag_mask, **variant)
        try:
            results.append((model.run(case), model))
        finally:
            if debug:
                print(variant)
                for time, text in model.log:
                    print("%8d  %s" % (time, text))
    first = results[0][0]
    for result, _ in results[1:]:
        for key in first:
            if result[key] != first[key]:
                raise CaseError("%s: %s depends on timing" % (case.name, key))
    return first, results[0][1]


# GATHER UNIT CASE

def gather_inputs(model):
    # the full-load occasion's slots, then the next occasion's writes before and after gather_start
    _, start, _, first_core = model.gathers[0]
    occasion = first_core.job.occasion
    early = [(s, v) for time, owner, s, v in model.writes if owner is not occasion and time < start]
    late = [(time - start, s, v) for time, owner, s, v in model.writes if owner is not occasion and time >= start]
    writes = {}
    for cycle, item in enumerate(sorted(occasion.stored.items()) + early):
        writes[cycle] = item
    p = len(writes) + 2
    for offset, s, v in late:
        writes[p + offset] = (s, v)
    return occasion, writes, p


class Arbitration:
    # one cycle of the arbiter: its requests and state before the cycle, and the grants
    def __init__(self, core, write):
        self.requests = [engine.window[0][1] if engine.window else None for engine in core.engines]
        self.writer_bank = write[0] % core.nb if write is not None else None
        self.refusals = list(core.refusals)
        self.pointers = list(core.pointer)
        self.grants = {}

    def refused(self, engine):
        return self.requests[engine] is not None and engine not in self.grants

    def round_robin(self, bank):
        # the base revision's pick from the same requests and pointer
        if bank == self.writer_bank:
            return None
        for step in range(5):
            engine = (self.pointers[bank] + step) % 5
            if self.requests[engine] == bank:
                return engine
        return None

    def starved(self, bank):
        return [e for e in range(5) if self.requests[e] == bank and self.refusals[e] == 3]

    def decided(self):
        # grants that the guard gives to another engine than round robin would
        return [(e, bank) for e, bank in self.grants.items() if self.round_robin(bank) != e]


def observed_step(core, write, ready, log):
    arbitration = Arbitration(core, write)
    granted = core.step(write, ready)
    arbitration.grants = {engine: bank for bank, engine in granted.items()}
    log.append(arbitration)
    return granted


def simulate_gather(occasion, writes, p, nb, ready, guard=False, log=None):
    core = GatherCore(nb, guard=guard)
    for t in range(p):
        core.step(writes.get(t), record=False)
    core.start(GatherJob(occasion))
    log = log if log is not None else []
    readies = []
    t = p
    while not (core.gather_done() and core.drained() and t >= max(writes) + 2):
        readies.append(ready(t))
        observed_step(core, writes.get(t), readies[-1], log)
        t += 1
    for _ in range(8):
        readies.append((1, 1, 1, 1, 1))
        observed_step(core, writes.get(t), readies[-1], log)
        t += 1
    return core, readies


def write_gather_case(folder, occasion, writes, p, core, readies):
    trace_cycles = len(readies)
    os.makedirs(folder, exist_ok=True)
    write_list(os.path.join(folder, "gparams.hex"), [p, trace_cycles, NB], 8, 31)
    write_list(os.path.join(folder, "gctx.hex"), occasion.engine_inputs(), 34, 135)
    with open(os.path.join(folder, "gwrite.hex"), "w") as out:
        for cycle in range(p + trace_cycles):
            item = writes.get(cycle)
            value = 0
            if item is not None:
                s, v = item
                value = 1 << 77 | (s % NB) << 72 | (s // NB) << 64 | v
            out.write(hex_line(value, 20))
    with open(os.path.join(folder, "gready.hex"), "w") as out:
        for ready in readies:
            out.write(hex_line(1 << 7 | sum(bit << i for i, bit in enumerate(ready)), 2))
    with open(os.path.join(folder, "gtrace.hex"), "w") as out:
        for write_bank, engines in core.trace:
            value = 0
            if write_bank is not None:
                value = 1 << 59 | write_bank << 54
            for bank in range(18):
                engine = engines[bank] if bank < NB else 7
                value |= engine << (3 * bank)
            out.write(hex_line(value, 15))
    expected = [[] for _ in range(5)]
    for cand in occasion.candidates:
        slots = occasion.candidate_slots(cand)
        for position, s in enumerate(slots):
            expected[cand.level_index].append((position == 0, position == len(slots) - 1, cand.number,
                                               occasion.tag, occasion.stored[s]))
    for lane in range(5):
        beats = [b[:5] for b in core.beats[lane]]
        if beats != expected[lane]:
            raise CaseError("%s: lane %d beats differ from the transaction model" % (folder, lane))
        write_list(os.path.join(folder, "glane%d.hex" % lane), [lane_word(b) for b in beats], 20, 76)
    return sum(len(b) for b in expected)


def gather_full(model, folder, guard=False):
    occasion, writes, p = gather_inputs(model)
    rng = random.Random(5)
    log = []
    core, readies = simulate_gather(occasion, writes, p, NB,
                                    lambda t: tuple(1 if rng.random() < 0.7 else 0 for _ in range(5)), guard, log)
    res = write_gather_case(folder, occasion, writes, p, core, readies)
    rate = res / (core.last_grant - core.first_grant + 1)
    note = ("The full-load occasion's slots prefilled by writer requests, gather_start in cycle P, "
            "then the next occasion's writes at the cycles the workload case issues them, lanes ready at "
            "random (seed 5, 70 percent). %d REs in %d cycles from the first grant to the last (%.3f REs "
            "a cycle)." % (res, core.last_grant - core.first_grant + 1, rate))
    if guard:
        starved = sum(1 for a in log for e in a.grants if a.refusals[e] == 3)
        decided = [t for t, a in enumerate(log) if a.decided()]
        note += (" With the starvation guard: %d grants go to a starved engine, and in %d of them round robin "
                 "would have granted another engine, the first in cycle S+%d." %
                 (starved, sum(len(log[t].decided()) for t in decided), decided[0]))
    write_note(folder, note)
    return rate


def pointer_decides(log, bank, engine):
    # The first cycle in which the bank's grant would differ had its pointer stayed in place after a grant
    # to the engine, or None. Up to that cycle the requests are those of the log.
    held = 0
    for t, a in enumerate(log):
        pick = None
        if bank != a.writer_bank:
            pick = next((e for e in ((held + k) % 5 for k in range(5)) if a.requests[e] == bank), None)
        if pick != next((e for e, b in a.grants.items() if b == bank), None):
            return t
        if pick is not None and pick != engine:
            held = (pick + 1) % 5
    return None


POINTER_ENGINE = 2


def gather_pointer(model, folder):
    # The full-load trace of gather_full leaves banks whose pointer move after a grant to engine 2 never
    # decides a later grant. The first ready seed from 1 at which it decides one at every bank is taken.
    occasion, writes, p = gather_inputs(model)
    for seed in range(1, 100):
        rng = random.Random(seed)
        log = []
        core, readies = simulate_gather(occasion, writes, p, NB,
                                        lambda t: tuple(1 if rng.random() < 0.7 else 0 for _ in range(5)),
                                        False, log)
        decided = [pointer_decides(log, bank, POINTER_ENGINE) for bank in range(NB)]
        if None not in decided:
            break
    else:
        raise CaseError("gather_pointer: no ready seed decides the pointer at every bank")
    write_gather_case(folder, occasion, writes, p, core, readies)
    latest = max(range(NB), key=lambda bank: decided[bank])
    write_note(folder, "The inputs of gather_full with the lanes ready at random by seed %d (70 percent), the "
               "first seed from 1 at which every bank's pointer move after a grant to engine %d decides a later "
               "grant. Had the pointer stayed in place, bank %d would grant otherwise in cycle S+%d, the latest "
               "of the sixteen banks." % (seed, POINTER_ENGINE, latest, decided[latest]))
    return seed, decided


# GUARDED REVISION CASES

GUARD_GATHER = "guard_gather"
WRITER_ROW = 255                # above every slot of the guard occasion, so no lane reads a writer's data


def guard_occasion():
    coreset = Coreset(bitmap(0, 48), 2, True, 6, 2, 3)
    space = SearchSpace(False, (2, 2, 1, 1, 1))
    occasion = occasion_for(coreset, [space], 0, 3, 0, 0, pick(coreset, [space], 3, 0, 16, 16))
    rng = random.Random(17)
    for cand in occasion.candidates:
        for slot in occasion.candidate_slots(cand):
            occasion.stored.setdefault(slot, rng.getrandbits(64))
    return occasion


def writer_search(occasion, accept, limit=400):
    # The writer takes the bank with the most requests in 80 percent of cycles from gather_start, at random by
    # seed, and stops at the first grant that the guard decides. The first seed whose log accept() takes wins.
    for seed in range(5000):
        rng = random.Random(seed)
        core = GatherCore(NB, guard=True)
        core.start(GatherJob(occasion))
        log = []
        banks = {}
        while core.cycle < limit and not (core.gather_done() and core.drained()):
            requested = [engine.window[0][1] for engine in core.engines if engine.window]
            write = None
            if requested and rng.random() < 0.8:
                most = max(requested.count(bank) for bank in requested)
                banks[core.cycle] = rng.choice([bank for bank in requested if requested.count(bank) == most])
                write = (WRITER_ROW * NB + banks[core.cycle], 0)
            observed_step(core, write, (1, 1, 1, 1, 1), log)
            if log[-1].decided():
                if accept(log):
                    return banks
                break
    raise CaseError("no writer traffic found for a guard case")


# Each test takes the log up to the first grant that the guard decides and returns what happened, or None.

def exactly_three(log):
    # refused in exactly the three cycles before, by the writer and by another engine
    t = len(log) - 1
    if t < 3:
        return None
    for engine, bank in log[t].decided():
        by_writer = [a.writer_bank == a.requests[engine] for a in log[t - 3:t]]
        if log[t - 3].refusals[engine] == 0 and any(by_writer) and not all(by_writer):
            return ("Engine %d is refused in cycles S+%d to S+%d (%s) and wins bank %d in S+%d over engine %d." %
                    (engine, t - 3, t - 1, ", ".join("writer" if w else "engine" for w in by_writer), bank, t,
                     log[t].round_robin(bank)))
    return None


def writer_over_starved(log):
    # the writer takes the bank of a starved engine, which wins the next cycle
    t = len(log) - 1
    for engine, bank in log[t].decided():
        if log[t - 1].refusals[engine] == 3 and log[t - 1].writer_bank == log[t - 1].requests[engine]:
            return ("In cycle S+%d the writer takes bank %d from engine %d, which is starved. The engine wins "
                    "bank %d in S+%d over engine %d." % (t - 1, log[t - 1].writer_bank, engine, bank, t,
                                                        log[t].round_robin(bank)))
    return None


def cleared_by_grant(log):
    # Refused twice, granted, refused twice, then beaten by round robin. The counts are replayed as if a grant
    # left them standing, and the first grant that this changes must be that engine's win at that cycle.
    standing = [0] * 5
    for t, a in enumerate(log):
        picks = {}
        for bank in set(b for b in a.requests if b is not None and b != a.writer_bank):
            requesting = [e for e in range(5) if a.requests[e] == bank]
            starved = [e for e in requesting if standing[e] == 3]
            for step in range(5):
                engine = (a.pointers[bank] + step) % 5
                if engine in (starved or requesting):
                    picks[engine] = bank
                    break
        if picks != a.grants:
            for engine, bank in picks.items():
                if a.grants.get(engine) == bank or t < 5 or a.grants.get(a.round_robin(bank)) != bank:
                    continue
                window = log[t - 5:t]
                if (window[0].refusals[engine] == 0 and window[0].refused(engine) and window[1].refused(engine) and
                        engine in window[2].grants and window[3].refused(engine) and window[4].refused(engine)):
                    return ("Engine %d is refused in cycles S+%d and S+%d, granted in S+%d, refused in S+%d and "
                            "S+%d, and in S+%d loses bank %d to engine %d." %
                            (engine, t - 5, t - 4, t - 3, t - 2, t - 1, t, bank, a.round_robin(bank)))
            return None
        for engine in range(5):
            if a.requests[engine] is None:
                standing[engine] = 0
            elif a.refused(engine):
                standing[engine] = min(3, standing[engine] + 1)
    return None


def two_starved(log):
    # two starved engines on one bank, where the pointer picks the higher-numbered one
    t = len(log) - 1
    for engine, bank in log[t].decided():
        starved = log[t].starved(bank)
        if len(starved) >= 2 and min(starved) < engine:
            return ("In cycle S+%d engines %s are starved at bank %d, whose pointer is %d. Engine %d wins over "
                    "engine %d, which round robin would grant." %
                    (t, " and ".join(str(e) for e in starved), bank, log[t].pointers[bank], engine,
                     log[t].round_robin(bank)))
    return None


GUARD_CASES = [
    ("starved_wins", exactly_three,
     "An engine refused in exactly three cycles, by the writer and by another engine, wins its bank in the fourth "
     "over an engine that round robin would grant."),
    ("writer_first", writer_over_starved,
     "The writer takes the bank of a starved engine, which is refused again with its count held at 3, and the "
     "engine wins its bank in the next cycle over an engine that round robin would grant."),
    ("count_clears", cleared_by_grant,
     "An engine is refused twice, granted, refused twice again and then loses its bank to the engine that round "
     "robin grants, because the grant cleared its count. A count left at 2 would reach 3 and win."),
    ("two_starved", two_starved,
     "Two starved engines request one bank, together with an engine that round robin would grant. The bank "
     "grants the starved engine that comes first from its pointer, which is the higher-numbered of the two."),
]


def guard_gather_case(folder, occasion, accept, text):
    banks = writer_search(occasion, accept)
    writes = {cycle: item for cycle, item in enumerate(sorted(occasion.stored.items()))}
    p = len(writes) + 2
    for t, bank in banks.items():
        writes[p + t] = (WRITER_ROW * NB + bank, 0)
    log = []
    core, readies = simulate_gather(occasion, writes, p, NB, lambda t: (1, 1, 1, 1, 1), True, log)
    write_gather_case(folder, occasion, writes, p, core, readies)
    decided = [t for t, a in enumerate(log) if a.decided()]
    first = decided[0]
    event = accept(log[:first + 1])
    if event is None:
        raise CaseError("%s: the prefilled run departs from the search" % folder)
    engine, bank = log[first].decided()[0]
    write_note(folder, "The guard occasion (16 CCEs, one candidate at each of AL 4, 8 and 16 and two at AL 1 and "
               "2), lanes always ready, and writer requests to row %d in %d of the cycles from S to S+%d. %s %s "
               "The first grant that the guard decides is in cycle S+%d, where bank %d grants engine %d instead "
               "of engine %d, so the base revision's trace differs there. The guard decides %d grants in all." %
               (WRITER_ROW, len(banks), max(banks), text, event, first, bank, engine,
                log[first].round_robin(bank), sum(len(log[t].decided()) for t in decided)))
    return first


def gather_alone(occasion):
    # the guarded gather of one occasion from reset, lanes always ready and the writer idle
    core = GatherCore(NB, dict_memory(occasion, NB), guard=True)
    core.start(GatherJob(occasion))
    log = []
    while not (core.gather_done() and core.drained()):
        observed_step(core, None, (1, 1, 1, 1, 1), log)
    return core, log


def held_at_three(log):
    # a starved engine refused, then granted by the guard in the next cycle
    return [(t + 1, engine) for t in range(len(log) - 1) for engine in range(5)
            if log[t].refusals[engine] == 3 and log[t].refused(engine) and
            engine in (e for e, _ in log[t + 1].decided())]


def write_beat_cycles(folder, model):
    # every lane beat's core cycle from the occasion's first beat, by the guarded cycle model
    _, start, _, core = model.gathers[0]
    occasion = core.job.occasion
    if len(model.gathers) != 1 or any(time >= start for time, _, _, _ in model.writes):
        raise CaseError("guard: the writer must be idle once the gather starts")
    guarded, log = gather_alone(occasion)
    origin = min(beats[0][-1] for beats in guarded.beats if beats)
    for lane in range(5):
        write_list(os.path.join(folder, "lcycle%d.hex" % lane), [b[-1] - origin for b in guarded.beats[lane]], 8, 31)
    decided = [t for t, a in enumerate(log) if a.decided()]
    held = held_at_three(log)
    return ("The guard decides %d grants, the first in cycle S+%d. Engine %d, starved and refused in S+%d, wins "
            "in S+%d." % (sum(len(log[t].decided()) for t in decided), decided[0], held[0][1], held[0][0] - 1,
                          held[0][0]))


def check_credit(model):
    # lane 4 held low for the event's length from gather_start must exhaust engine 4's credit
    _, _, _, core = model.gathers[0]
    occasion = core.job.occasion
    hold = next(e.length for e in model.case.events if e.kind == 9)
    stalled = run_occasion(occasion, NB, ready=lambda t: (1, 1, 1, 1, 0) if t < hold else (1, 1, 1, 1, 1))
    if stalled.credit_stalls[4] == 0:
        raise CaseError("credit: lane 4 hold does not fill its reorder buffer")
    return stalled.credit_stalls[4]


def throughput_rows(guard=False):
    # the full-load occasion alone, and with the workload's next-occasion writes where the ring holds both
    case = case_workload()
    model = Redm(NB, **VARIANTS[0])
    model.run(case)
    _, writes, p = gather_inputs(model)
    late = {t - p: item for t, item in writes.items() if t >= p}
    rows = []
    for nb in (12, 14, 16, 18):
        occasion = full_load_occasion(nb)
        res = sum(len(occasion.candidate_slots(c)) for c in occasion.candidates)
        rates = []
        for traffic in ({}, late):
            if traffic and max(s for s, _ in traffic.values()) >= nb * 256:
                rates.append(None)
                continue
            core = GatherCore(nb, guard=guard)
            core.memory = [occasion.stored.get(s, 0) for s in range(nb * 256)]
            core.start(GatherJob(occasion))
            while not (core.gather_done() and core.drained()):
                core.step(traffic.get(core.cycle))
            rates.append((core.last_grant - core.first_grant + 1, res / (core.last_grant - core.first_grant + 1)))
        rows.append((nb, res, rates[0], rates[1]))
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    parser.add_argument("--only", nargs="*")
    parser.add_argument("--debug", action="store_true")
    args = parser.parse_args()
    for make in CASES:
        case = make()
        if args.only and case.name not in args.only:
            continue
        result, model = run_case(case, args.debug)
        if case.name == "credit":
            check_credit(model)
        folder = os.path.join(args.out, case.name)
        write_top_case(folder, case, result)
        write_note(folder, case.note)
        print("%-12s %6d REs %4d words %5d beats %6d PDSCH %2d reports flags %02x" %
              (case.name, len(case.res), len(case.cfg), sum(len(l) for l in result["lanes"]),
               len(result["pdsch"]), len(result["status"]), result["flags"]))
        if case.name == "workload":
            rate = gather_full(model, os.path.join(args.out, "gather_full"))
            print("%-12s %.3f REs a cycle" % ("gather_full", rate))
            seed, decided = gather_pointer(model, os.path.join(args.out, "gather_pointer"))
            print("%-12s ready seed %d, pointer after engine %d decides by S+%d" %
                  ("gather_pointer", seed, POINTER_ENGINE, max(decided)))
            rate = gather_full(model, os.path.join(args.out, GUARD_GATHER, "full_load"), guard=True)
            print("%-12s %.3f REs a cycle with the guard" % ("full_load", rate))

    # guarded revision
    if not args.only or "guard" in args.only:
        case = case_guard()
        result, model = run_case(case, args.debug)
        folder = os.path.join(args.out, case.name)
        write_top_case(folder, case, result)
        figures = write_beat_cycles(folder, model)
        write_note(folder, case.note + " " + figures)
        print("%-12s %6d REs %4d words %5d beats. %s" %
              (case.name, len(case.res), len(case.cfg), sum(len(l) for l in result["lanes"]), figures))
    # metal-only revision
    if not args.only or "flag_mask" in args.only:
        case = case_flag_mask()
        result, model = run_case(case, args.debug)
        folder = os.path.join(args.out, case.name)
        write_top_case(folder, case, result)
        write_note(folder, case.note)
        print("%-12s %6d REs %4d words %2d reports flags %02x, before each core reset %s" %
              (case.name, len(case.res), len(case.cfg), len(result["status"]), result["flags"],
               " ".join("%02x" % f for f in result["reset_flags"])))
    if not args.only or GUARD_GATHER in args.only:
        occasion = guard_occasion()
        for name, accept, text in GUARD_CASES:
            first = guard_gather_case(os.path.join(args.out, GUARD_GATHER, name), occasion, accept, text)
            print("%-12s guard decides first in cycle S+%d" % (name, first))
    return 0


if __name__ == "__main__":
    sys.exit(main())
