from dataclasses import dataclass, field

from .loop import LoopState, MAX_TAPS, MIN_TAPS, Transit, latency_deviation, sample, step, transit_step, visit_step

QUEUE_WORDS = 16
FILLER_WORD = 0xFFFFFFFF
TRIBUTARIES = 64
GAP_RESTART = 8
LOOPS = ("2.0", "1.1")
REF_RESTART = 0x0A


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
    epoch: int = 0

    def __post_init__(self):
        assert MIN_TAPS <= self.taps <= MAX_TAPS
        assert self.loop in LOOPS
        self.coef = [c if i < self.taps else 0 for i, c in enumerate(self.coef)]
        if self.kp is None:
            self.kp = 11 if self.loop == "2.0" else 4
        if self.ki is None:
            self.ki = 5 if self.loop == "2.0" else 10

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
        if address == REF_RESTART and self.loop == "2.0":
            self.epoch ^= 1
        elif address in fields:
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


class Partition:
    def __init__(self, settings=None):
        self.settings = settings or Settings()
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
            if self.settings.loop == "2.0":
                self.transit[trib].rtog ^= 1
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
            transit.rtog ^= 1
        transit.length = length
        if ts_valid:
            transit.tr = transit_step(arr_ts, rtp_ts)
            transit.tsc ^= 1
        return True

    def write(self, address, value):
        self.settings.write(address, value)

    def read(self, address):
        return self.settings.read(address)

    def visit(self, trib, pacer_ready=True):
        settings = self.settings
        queue = self.queues[trib]
        fill = queue.fill()
        if settings.loop == "1.1":
            x = sample(fill, self.deviation[trib], settings.fill_target, settings.fill_shift)
            state, release = step(self.loops[trib], x, settings, settings.is_t1(trib), pacer_ready)
            run = 1
        else:
            state, release = visit_step(self.loops[trib], fill, queue.write, self.transit[trib], settings.epoch,
                                        settings, settings.is_t1(trib), pacer_ready)
            run = state.run
        self.loops[trib] = state
        self.visits[trib] += 1

        # a waiting tributary plays ais, and its queue is read all the same
        if release:
            if run:
                word, underflow = queue.play()
                self.counters.underflow += underflow
            else:
                if queue.fill():
                    queue.play()
                word = FILLER_WORD
            self.played[trib].append(word)
        return state.s0_row(), state.s1_row()

