import random
from collections import deque
from dataclasses import dataclass, field

from .loop import LoopState, MAX_TAPS, MIN_TAPS, Transit, latency_deviation, sample, step, transit_step, visit_step

QUEUE_WORDS = 16
FILLER_WORD = 0xFFFFFFFF
TRIBUTARIES = 64
GAP_RESTART = 8
LOOPS = ("2.0", "2.1", "1.1")
REF_RESTART = 0x0A

# pacer
REQUEST_DEPTH = 16
ROOM_ENTRIES = 6
OUTPUT_DEPTH = 4
POP_CYCLES = 8
VISIT_CYCLES = 128


@dataclass
class Settings:
    taps: int = 8
    fill_target: int = 16
    fill_shift: int = 4
    lat_target: int = 0
    kp: int = None
    ki: int = None
    nom_e1: int = 0x1021C6C
    nom_t1: int = 0x0C2976D
    type_lo: int = 0
    type_hi: int = 0
    coef: list = field(default_factory=lambda: [0x1000] * MAX_TAPS)
    loop: str = "2.0"

    def __post_init__(self):
        assert MIN_TAPS <= self.taps <= MAX_TAPS
        assert self.loop in LOOPS
        self.coef = [c if i < self.taps else 0 for i, c in enumerate(self.coef)]
        if self.kp is None:
            self.kp = 4 if self.loop == "1.1" else 11
        if self.ki is None:
            self.ki = 10 if self.loop == "1.1" else 5

    def is_t1(self, trib):
        word = self.type_hi if trib >= 32 else self.type_lo
        return (word >> (trib % 32)) & 1

    def fields(self):
        fields = {
            0x01: ("fill_target", 0x3F),
            0x02: ("fill_shift", 0x7),
            0x04: ("kp", 0xF),
            0x05: ("ki", 0x1F),
            0x06: ("nom_e1", 0xFFFFFFF),
            0x07: ("nom_t1", 0xFFFFFFF),
            0x08: ("type_lo", 0xFFFFFFFF),
            0x09: ("type_hi", 0xFFFFFFFF),
        }
        if self.loop == "1.1":
            fields[0x03] = ("lat_target", 0xFFFFFFFF)
            fields[0x04] = ("kp", 0x1F)
        return fields

    def write(self, address, value):
        value &= 0xFFFFFFFF
        fields = self.fields()
        if address in fields:
            name, mask = fields[address]
            setattr(self, name, value & mask)
        elif 0x10 <= address < 0x10 + self.taps:
            self.coef[address - 0x10] = value & 0xFFFF

    def read(self, address):
        fields = self.fields()
        if address in fields:
            return getattr(self, fields[address][0])
        if 0x10 <= address < 0x10 + self.taps:
            return self.coef[address - 0x10]
        return 0


@dataclass
class TributaryQueue:
    slots: list = field(default_factory=lambda: [0] * QUEUE_WORDS)
    filler: list = field(default_factory=lambda: [False] * QUEUE_WORDS)
    write: int = 0
    read: int = 0
    half: int = 0
    expected: int = 0
    started: bool = False

    def used(self):
        return (self.write - self.read) % 32

    def fill(self):
        return 2 * self.used() - self.half

    def free(self):
        return QUEUE_WORDS - self.used()

    def play(self):
        # returns the played word and whether it was an underflow
        if self.fill() == 0:
            return FILLER_WORD, True
        slot = self.read % QUEUE_WORDS
        if self.filler[slot]:
            word = FILLER_WORD
        elif self.half:
            word = self.slots[slot] & 0xFFFFFFFF
        else:
            word = self.slots[slot] >> 32
        if self.half:
            self.read = (self.read + 1) % 32
        self.half ^= 1
        return word, False


@dataclass
class PartitionCounters:
    overflow: int = 0
    underflow: int = 0
    seq_gap: int = 0
    aborted: int = 0


@dataclass
class Request:
    trib: int
    ais: bool
    take: bool


class RequestQueue:
    # The pacer's request queue seen from one tributary, stepped over its
    # visit interval of 128 cycles. The interval's other 63 visits come every
    # second cycle and add a request (None) while the rest of the partition
    # has credit and the queue has room. One request pops at a time, every
    # POP_CYCLES or a cycle later when its payload bank is written, drawn at
    # random so that the pops do not lock to the order of the visits, into an
    # output queue of four words that the egress empties a word a cycle unless
    # it is held.

    def __init__(self, others=0.0, seed=0):
        self.entries = deque()
        self.others = others
        self.waiting = 0.0
        self.output = 0
        self.busy = 0
        self.banks = random.Random(seed)

    def room(self):
        return len(self.entries) <= ROOM_ENTRIES

    def owed(self, trib):
        return sum(1 for entry in self.entries if entry is not None and entry.trib == trib and entry.take)

    def push(self, trib, ais, take):
        assert len(self.entries) < REQUEST_DEPTH
        self.entries.append(Request(trib, ais, take))

    def advance(self, held=False, full=False):
        # returns the requests of sourced tributaries popped in the interval
        self.waiting += self.others

        # A queue held full stands for a hold that passes the room within the
        # interval: the requests already queued pop, as the testbench sees in
        # its loop runs, and those of other tributaries then fill the queue
        # and the output queue.
        if full:
            popped = [entry for entry in self.entries if entry is not None]
            self.entries = deque([None] * (ROOM_ENTRIES + 1))
            self.output = OUTPUT_DEPTH
            return popped

        # a free egress and few requests: every one pops within the interval
        if not held and (len(self.entries) + self.waiting) * (POP_CYCLES + 1) + self.busy < VISIT_CYCLES:
            self.waiting -= int(self.waiting)
            popped = [entry for entry in self.entries if entry is not None]
            self.entries.clear()
            self.output = 0
            self.busy = 0
            return popped

        # a held egress with its output queue full and no request to take in
        if held and self.output == OUTPUT_DEPTH and (self.waiting < 1 or not self.room()):
            self.busy = max(self.busy - VISIT_CYCLES, 0)
            return []

        popped = []
        for cycle in range(VISIT_CYCLES):
            if cycle and cycle % 2 == 0 and self.waiting >= 1 and self.room():
                self.entries.append(None)
                self.waiting -= 1
            if not held and self.output:
                self.output -= 1
            if self.busy:
                self.busy -= 1
            if not self.busy and self.entries and self.output < OUTPUT_DEPTH:
                entry = self.entries.popleft()
                if entry is not None:
                    popped.append(entry)
                self.busy = POP_CYCLES + self.banks.getrandbits(1)
                self.output += 1
        return popped


class Partition:
    def __init__(self, settings=None, requests=None):
        self.settings = settings or Settings()
        self.requests = requests
        self.queues = [TributaryQueue() for _ in range(TRIBUTARIES)]
        self.loops = [LoopState() for _ in range(TRIBUTARIES)]
        self.deviation = [0] * TRIBUTARIES
        self.transit = [Transit() for _ in range(TRIBUTARIES)]
        self.visits = [0] * TRIBUTARIES
        self.counters = PartitionCounters()
        self.played = [[] for _ in range(TRIBUTARIES)]

    def receive(self, trib, seq, words, rtp_ts=0, arr_ts=0, ts_valid=0, aborted=False):
        queue = self.queues[trib]
        length = len(words)
        assert 1 <= length <= 8

        # sequence check at sop
        gap = 0
        if queue.started:
            gap = (seq - queue.expected) % 256
        restart = queue.started and gap >= GAP_RESTART
        filler = gap * length if 1 <= gap < GAP_RESTART else 0
        fits = filler + length <= queue.free()

        # an aborted packet counts only as aborted
        if aborted:
            self.counters.aborted += 1
            return False

        if filler:
            self.counters.seq_gap += gap
        if not fits:
            self.counters.overflow += 1

        # a dropped packet takes the reference anew, as a sequence restart does
        queue.expected = (seq + 1) & 0xFFFF
        queue.started = True
        if not fits:
            if self.settings.loop != "1.1":
                self.transit[trib].restart = 1
            return False

        # commit at eop
        for k in range(filler + length):
            slot = (queue.write + k) % QUEUE_WORDS
            queue.filler[slot] = k < filler
            if k >= filler:
                queue.slots[slot] = words[k - filler]
        queue.write = (queue.write + filler + length) % 32
        if self.settings.loop == "1.1":
            if ts_valid:
                self.deviation[trib] = latency_deviation(arr_ts, rtp_ts, self.settings.lat_target)
            return True

        # transit flops
        transit = self.transit[trib]
        if restart:
            transit.restart = 1
        transit.length = length
        if ts_valid:
            transit.tr = transit_step(arr_ts, rtp_ts)
            transit.sample = 1
        return True

    def write(self, address, value):
        # any write of REF_RESTART restarts the reference of every tributary
        if address == REF_RESTART and self.settings.loop != "1.1":
            for transit in self.transit:
                transit.restart = 1
        self.settings.write(address, value)

    def read(self, address):
        return self.settings.read(address)

    def visit(self, trib, pacer_ready=True, queued=None):
        # Without a request queue a release plays its word at once. With one,
        # the release waits in it for room and its word for a pop (drain),
        # and queued, the tributary's requests that wait, defaults to its count.
        settings = self.settings
        queue = self.queues[trib]
        fill = queue.fill()
        requests = self.requests
        if requests is not None:
            pacer_ready = pacer_ready and requests.room()
            if queued is None:
                queued = requests.owed(trib)
        if settings.loop == "1.1":
            x = sample(fill, self.deviation[trib], settings.fill_target, settings.fill_shift)
            state, release = step(self.loops[trib], x, settings, settings.is_t1(trib), pacer_ready)
            run = 1
        else:
            transit = self.transit[trib]
            state, release = visit_step(self.loops[trib], fill, queue.write, transit, settings, settings.is_t1(trib),
                                        pacer_ready, queued or 0)
            transit.restart = 0
            transit.sample = 0
            run = state.run
        self.loops[trib] = state
        self.visits[trib] += 1

        # A waiting tributary plays AIS, and its queue is read all the same if
        # the visit found it not empty, so that a packet that commits later
        # keeps its first word for the start.
        if release:
            take = run or fill != 0
            if requests is None:
                self.play(trib, not run, take)
            else:
                requests.push(trib, not run, take)
        return state.s0_row(), state.s1_row()

    def play(self, trib, ais, take):
        queue = self.queues[trib]
        word = FILLER_WORD
        if take and queue.fill():
            word, _ = queue.play()
            if ais:
                word = FILLER_WORD
        elif not ais:
            self.counters.underflow += 1
        self.played[trib].append(word)

    def drain(self, held=False, full=False):
        # the pacer over one visit interval
        for request in self.requests.advance(held, full):
            self.play(request.trib, request.ais, request.take)

