#!/usr/bin/env python3
import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

from redm_model import (CaseError, Coreset, OccasionCommand, Occasion, RateMatch, Redm, SearchSpace,
                        clear_packet, coreset_packet, occasion_packet, pdsch_packet, rate_match_packet,
                        search_space_packet)
from gather_core import GatherCore, GatherJob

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
    def __init__(self, kind, at, length):
        self.kind = kind
        self.at = at
        self.length = length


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
        self.pending_gap = 0
        self.last_block = None

    def send(self, words, first=True, last=True):
        # one packet, sent once the blocks added so far have started
        for position, data in enumerate(words):
            self.cfg.append(Word(self.blocks, first and position == 0,
                                 last and position == len(words) - 1, data))

    def word(self, data, first, last):
        self.cfg.append(Word(self.blocks, first, last, data))

    def idle(self, fft_cycles):
        self.pending_gap += fft_cycles

    def block(self, carrier, slot, symbol, nrb, res=None):
        count = res if res is not None else 12 * nrb
        start = len(self.res)
        for k in range(count):
            gap = min(self.pending_gap, MAX_GAP)
            self.pending_gap -= gap
            data = self.random.getrandbits(128)
            self.res.append(Re(gap, k == 0, carrier, slot, symbol, data))
        self.blocks += 1
        self.last_block = (carrier, slot, symbol)
        return start

    def symbol(self, slot, symbol, sizes):
        # one block per carrier, in carrier order
        return {carrier: self.block(carrier, slot, symbol, nrb) for carrier, nrb in sizes.items()}

    def event(self, kind, at, length):
        self.events.append(Event(kind, at, length))

    def finish(self, fft_cycles, carrier=3, slot=19, symbol=13):
        # a short block that carries the idle time for the lanes to drain
        self.idle(fft_cycles)
        count = max(1, -(-self.pending_gap // MAX_GAP))
        self.block(carrier, slot, symbol, 1, res=count)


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


# FULL-LOAD OCCASION

FULL_CORESET = Coreset(bitmap=(1 << 28) - 1, duration=2, interleaved=True, bundle=2, interleave=3, shift=7)
FULL_COMMON = SearchSpace(True, (4, 4, 2, 2, 1))
FULL_UE = SearchSpace(False, (8, 8, 4, 2, 1))
FULL_SLOT = 2
FULL_RNTI = search_rnti(FULL_CORESET, [FULL_COMMON, FULL_UE], FULL_SLOT, 0,
                        lambda o: len(o.used) == 56 and distinct(o), start=0x4601)

NEXT_CORESET = Coreset(bitmap=(1 << 10) - 1, duration=2, interleaved=False, bundle=6, interleave=2, shift=0)
NEXT_UE = SearchSpace(False, (2, 2, 1, 1, 0))
NEXT_RNTI = search_rnti(NEXT_CORESET, [NEXT_UE], FULL_SLOT, 1,
                        lambda o: 15 <= len(o.used) <= 19 and distinct(o), start=0x1201)


def full_load_occasion(nb):
    command = OccasionCommand(0, FULL_SLOT, 0, 0, FULL_CORESET, [FULL_COMMON, FULL_UE], FULL_RNTI)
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
    case.send(search_space_packet(0, FULL_COMMON))
    case.send(search_space_packet(1, FULL_UE))
    case.send(search_space_packet(2, NEXT_UE))
    case.send(occasion_packet(0, FULL_SLOT, 0, 0, 0, 1, FULL_RNTI))
    case.send(occasion_packet(carrier_next, FULL_SLOT, 0, 1, 2, None, NEXT_RNTI))


def case_workload():
    case = Case("workload", "The full-load occasion (56 CCEs, 36 candidates) on carrier 0 while all four "
                "carriers stream at the full FFT rate, and the next occasion (carrier 1, at most 19 CCEs) "
                "written during the gather. Lanes always ready. The run that measures "
                "gather_re_per_cycle.", seed=1)
    case.send(rate_match_packet(0, RateMatch(12, 12, 0b0000000001100)))
    configure_full_load(case)
    case.send(pdsch_packet(0, FULL_SLOT, 0, 14, 0, 0, 168, 0b00000000000100))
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


CASES = [case_workload]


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
               [e.kind << 40 | e.at << 16 | e.length for e in case.events], 12, 44)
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


def write_note(folder, text):
    with open(os.path.join(folder, "NOTE.txt"), "w") as out:
        out.write("Generated by model/make_cases.py.\n\n")
        out.write(text + "\n")


# TIMING VARIANTS
#
# A case must give the same outputs whatever the candidate generation time (up to the
# stated 2,000 cycles a command), the input latency and a slower gather under lane stalls.
VARIANTS = [dict(latency=6, generation_cycles=2000, gather_scale=1.0),
            dict(latency=4, generation_cycles=20, gather_scale=1.0),
            dict(latency=12, generation_cycles=2000, gather_scale=3.0),
            dict(latency=8, generation_cycles=200, gather_scale=2.0)]


def run_case(case):
    results = []
    for variant in VARIANTS:
        model = Redm(NB, **variant)
        results.append((model.run(case), model))
    first = results[0][0]
    for result, _ in results[1:]:
        for key in first:
            if result[key] != first[key]:
                raise CaseError("%s: %s depends on timing" % (case.name, key))
    return first, results[0][1]


# GATHER UNIT CASE

def gather_full(model, case, folder):
    _, start, _, first_core = model.gathers[0]
    occasion = first_core.job.occasion
    # prefill: the full-load occasion's slots in ring order, then the next occasion's early writes
    prefill = sorted(occasion.stored.items())
    early = [(s, v) for time, owner, s, v in model.writes if owner is not occasion and time < start]
    late = [(time - start, s, v) for time, owner, s, v in model.writes if owner is not occasion and time >= start]
    writes = {}
    prefill_writes = prefill + early
    cycle = 0
    for s, v in prefill_writes:
        writes[cycle] = (s, v)
        cycle += 1
    p = cycle + 2
    for offset, s, v in late:
        writes[p + offset] = (s, v)

    core = GatherCore(NB)
    rng = random.Random(5)
    readies = []
    for t in range(p):
        core.step(writes.get(t), record=False)
    core.start(GatherJob(occasion))
    t = p
    while True:
        ready = tuple(1 if rng.random() < 0.7 else 0 for _ in range(5))
        readies.append(ready)
        core.step(writes.get(t), ready)
        t += 1
        if core.gather_done() and core.drained() and t >= max(writes) + 2:
            break
    for _ in range(8):
        readies.append((1, 1, 1, 1, 1))
        core.step(writes.get(t), (1, 1, 1, 1, 1))
        t += 1
    trace_cycles = t - p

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
            raise CaseError("gather_full: lane %d beats differ from the transaction model" % lane)
        write_list(os.path.join(folder, "glane%d.hex" % lane), [lane_word(b) for b in beats], 20, 76)
    res = sum(len(b) for b in expected)
    rate = res / (core.last_grant - core.first_grant + 1)
    write_note(folder, "The full-load occasion's slots prefilled by writer requests, gather_start in cycle P, "
               "then the next occasion's writes at the cycles the workload case issues them, lanes ready at "
               "random (seed 5, 70 percent). %d REs in %d cycles from the first grant to the last (%.3f REs "
               "a cycle)." % (res, core.last_grant - core.first_grant + 1, rate))
    return rate


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--out", default=os.path.join(os.path.dirname(__file__), "..", "tests", "cases"))
    parser.add_argument("--only", nargs="*")
    args = parser.parse_args()
    for make in CASES:
        case = make()
        if args.only and case.name not in args.only:
            continue
        result, model = run_case(case)
        folder = os.path.join(args.out, case.name)
        write_top_case(folder, case, result)
        write_note(folder, case.note)
        print("%-12s %6d REs %4d words %5d beats %6d PDSCH %2d reports flags %02x" %
              (case.name, len(case.res), len(case.cfg), sum(len(l) for l in result["lanes"]),
               len(result["pdsch"]), len(result["status"]), result["flags"]))
        if case.name == "workload" and (not args.only or "gather_full" in args.only or True):
            rate = gather_full(model, case, os.path.join(args.out, "gather_full"))
            print("%-12s %.3f REs a cycle" % ("gather_full", rate))
    return 0


if __name__ == "__main__":
    sys.exit(main())
