ENGINES = 5
WINDOW = 4
ROB_ENTRIES = 128
LANE_QUEUE = 3
TAG_QUEUE = 4
NO_ENGINE = 7


class GatherJob:
    # one occasion as the engines see it: the ctx_* inputs and the RE slots
    def __init__(self, occasion):
        self.occasion = occasion
        self.tag = occasion.tag
        self.per_engine = []
        for level_index in range(ENGINES):
            candidates = []
            for cand in occasion.candidates:
                if cand.level_index == level_index:
                    slots = occasion.candidate_slots(cand)
                    candidates.append((cand.number, slots, occasion.bundles_of(cand)))
            self.per_engine.append(candidates)


class Engine:
    def __init__(self, index):
        self.index = index
        self.q = 0
        self.window = []
        self.reset_job()

    def reset_job(self):
        self.stream = []           # (slot, candidate number or None, length)
        self.position = 0
        self.offer_from = None
        self.pending_grants = 0

    def load(self, candidates, start_cycle, tag):
        self.reset_job()
        if not candidates:
            return
        self.offer_from = start_cycle + 2 * candidates[0][2] + 4
        for number, slots, _ in candidates:
            for position, slot in enumerate(slots):
                first = (number, tag, len(slots)) if position == 0 else None
                self.stream.append((slot, first))
        self.pending_grants = len(self.stream)


class Lane:
    def __init__(self):
        self.rdptr = 0
        self.written = [False] * ROB_ENTRIES
        self.data = [0] * ROB_ENTRIES
        self.queue = []
        self.last_issue = None
        self.tags = []
        self.issued_in_candidate = 0


class GatherCore:
    def __init__(self, nb, memory=None, guard=False):
        self.nb = nb
        self.guard = guard
        self.refusals = [0] * ENGINES
        self.ns = nb * 256
        self.memory = memory if memory is not None else [0] * self.ns
        self.pointer = [0] * nb
        self.engines = [Engine(e) for e in range(ENGINES)]
        self.lanes = [Lane() for _ in range(ENGINES)]
        self.cycle = 0
        self.pending_writes = []   # (cycle applied, slot, data)
        self.pending_reads = []    # (cycle read, engine, q, slot)
        self.rob_writes = []       # (cycle written, engine, q, data)
        self.job = None
        self.last_grant = None
        self.first_grant = None
        self.granted_reads = 0
        self.beats = [[] for _ in range(ENGINES)]
        self.credit_stalls = [0] * ENGINES
        self.trace = []

    def start(self, job):
        self.job = job
        self.first_grant = None
        self.last_grant = None
        self.granted_reads = 0
        for engine in self.engines:
            engine.load(job.per_engine[engine.index], self.cycle, job.tag)

    def gather_done(self):
        return self.job is not None and all(e.pending_grants == 0 for e in self.engines)

    def drained(self):
        busy = any(e.window or e.position < len(e.stream) for e in self.engines)
        busy = busy or self.pending_reads or self.rob_writes
        for lane in self.lanes:
            busy = busy or lane.queue or lane.last_issue or any(lane.written)
        return not busy

    def step(self, write=None, ready=(1, 1, 1, 1, 1), record=True):
        t = self.cycle

        # BANK PORTS: writes and reads of grants from the previous cycle
        for item in [w for w in self.pending_writes if w[0] == t]:
            self.memory[item[1]] = item[2]
        self.pending_writes = [w for w in self.pending_writes if w[0] != t]
        for item in [r for r in self.pending_reads if r[0] == t]:
            _, engine, q, slot = item
            self.rob_writes.append((t + 3, engine, q, self.memory[slot]))
        self.pending_reads = [r for r in self.pending_reads if r[0] != t]

        # REQUESTS AND ARBITRATION
        write_bank = None
        if write is not None:
            write_bank = write[0] % self.nb
            self.pending_writes.append((t + 1, write[0], write[1]))
        requests = {}
        for engine in self.engines:
            if engine.window:
                requests.setdefault(engine.window[0][1], []).append(engine.index)
        granted = {}
        for bank in range(self.nb):
            if bank == write_bank or bank not in requests:
                continue
            eligible = requests[bank]
            # starvation guard of the late change: three refusals in a row win the bank
            starved = [e for e in eligible if self.refusals[e] == 3]
            if self.guard and starved:
                eligible = starved
            for step in range(ENGINES):
                candidate = (self.pointer[bank] + step) % ENGINES
                if candidate in eligible:
                    granted[bank] = candidate
                    self.pointer[bank] = (candidate + 1) % ENGINES
                    break
        winners = set(granted.values())
        for engine in self.engines:
            if engine.window and engine.index not in winners:
                self.refusals[engine.index] = min(3, self.refusals[engine.index] + 1)
            else:
                self.refusals[engine.index] = 0
        if record:
            self.trace.append((write_bank, [granted.get(b, NO_ENGINE) for b in range(self.nb)]))

        # WINDOWS AND CREDIT
        rdptr_start = [lane.rdptr for lane in self.lanes]
        tag_full = [len(lane.tags) >= TAG_QUEUE for lane in self.lanes]
        tag_pushes = []
        engine_of_bank = {engine: bank for bank, engine in granted.items()}
        for engine in self.engines:
            if engine.window:
                head = engine.window.pop(0)
                if engine.index in engine_of_bank:
                    self.pending_reads.append((t + 1, engine.index, head[2], head[0]))
                    engine.pending_grants -= 1
                    self.granted_reads += 1
                    if self.first_grant is None:
                        self.first_grant = t
                    self.last_grant = t
                else:
                    engine.window.append(head)
            if len(engine.window) >= WINDOW or engine.offer_from is None:
                continue
            if t < engine.offer_from or engine.position >= len(engine.stream):
                continue
            slot, first = engine.stream[engine.position]
            if first is not None and tag_full[engine.index]:
                continue
            if (engine.q - rdptr_start[engine.index]) % 256 >= ROB_ENTRIES:
                self.credit_stalls[engine.index] += 1
                continue
            engine.window.append((slot, slot % self.nb, engine.q))
            engine.q = (engine.q + 1) % 256
            engine.position += 1
            if first is not None:
                tag_pushes.append((engine.index, first))

        # LANES
        for index, lane in enumerate(self.lanes):
            occupancy = len(lane.queue)
            pop = occupancy > 0 and ready[index]
            in_flight = 1 if lane.last_issue is not None else 0
            issue = None
            entry = lane.rdptr % ROB_ENTRIES
            if lane.written[entry] and occupancy + in_flight < LANE_QUEUE:
                number, tag, length = lane.tags[0]
                first = lane.issued_in_candidate == 0
                last = lane.issued_in_candidate == length - 1
                issue = (first, last, number, tag, lane.data[entry])
                lane.written[entry] = False
                lane.rdptr = (lane.rdptr + 1) % 256
                lane.issued_in_candidate += 1
                if last:
                    lane.tags.pop(0)
                    lane.issued_in_candidate = 0
            if pop:
                self.beats[index].append(lane.queue.pop(0) + (t,))
            if lane.last_issue is not None:
                lane.queue.append(lane.last_issue)
            lane.last_issue = issue

        # REORDER BUFFER WRITES
        for item in [w for w in self.rob_writes if w[0] == t]:
            _, engine, q, data = item
            lane = self.lanes[engine]
            assert not lane.written[q % ROB_ENTRIES], "reorder buffer entry overwritten"
            lane.written[q % ROB_ENTRIES] = True
            lane.data[q % ROB_ENTRIES] = data
        self.rob_writes = [w for w in self.rob_writes if w[0] != t]

        for engine_index, first in tag_pushes:
            self.lanes[engine_index].tags.append(first)

        self.cycle += 1
        return granted


def run_occasion(occasion, nb, writes=None, ready=None, limit=200000, guard=False):
    # gather one occasion from cycle 0 with optional writer traffic and readies
    core = GatherCore(nb, dict_memory(occasion, nb), guard)
    core.start(GatherJob(occasion))
    writes = writes or {}
    while not (core.gather_done() and core.drained()):
        t = core.cycle
        core.step(writes.get(t), ready(t) if ready else (1, 1, 1, 1, 1))
        if t > limit:
            raise RuntimeError("gather did not finish")
    return core


def dict_memory(occasion, nb):
    memory = [0] * (nb * 256)
    for slot, value in occasion.stored.items():
        memory[slot % (nb * 256)] = value
    return memory
