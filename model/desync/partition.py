from dataclasses import dataclass, field

from .loop import LoopState, MAX_TAPS, MIN_TAPS, latency_deviation, sample, step

QUEUE_WORDS = 16
FILLER_WORD = 0xFFFFFFFF
TRIBUTARIES = 64
GAP_RESTART = 8


@dataclass
class Settings:
    taps: int = 8
    fill_target: int = 16
    fill_shift: int = 4
    lat_target: int = 0
    kp: int = 4
    ki: int = 10
    nom_e1: int = 0x1021C6C
    nom_t1: int = 0x0C2976D
    type_lo: int = 0
    type_hi: int = 0
    coef: list = field(default_factory=lambda: [0x1000] * MAX_TAPS)

    def __post_init__(self):
        assert MIN_TAPS <= self.taps <= MAX_TAPS
        self.coef = [c if i < self.taps else 0 for i, c in enumerate(self.coef)]

    def is_t1(self, trib):
        word = self.type_hi if trib >= 32 else self.type_lo
        return (word >> (trib % 32)) & 1

    def write(self, address, value):
        value &= 0xFFFFFFFF
        fields = {
            0x01: ("fill_target", 0x3F),
            0x02: ("fill_shift", 0x7),
            0x03: ("lat_target", 0xFFFFFFFF),
            0x04: ("kp", 0x1F),
            0x05: ("ki", 0x1F),
            0x06: ("nom_e1", 0xFFFFFFF),
            0x07: ("nom_t1", 0xFFFFFFF),
            0x08: ("type_lo", 0xFFFFFFFF),
            0x09: ("type_hi", 0xFFFFFFFF),
        }
        if address in fields:
            name, mask = fields[address]
            setattr(self, name, value & mask)
        elif 0x10 <= address < 0x10 + self.taps:
            self.coef[address - 0x10] = value & 0xFFFF

    def read(self, address):
        names = {0x01: "fill_target", 0x02: "fill_shift", 0x03: "lat_target", 0x04: "kp",
                 0x05: "ki", 0x06: "nom_e1", 0x07: "nom_t1", 0x08: "type_lo", 0x09: "type_hi"}
        if address in names:
            return getattr(self, names[address])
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

        queue.expected = (seq + 1) & 0xFFFF
        queue.started = True
        if not fits:
            return False

        # commit at eop
        for k in range(filler + length):
            slot = (queue.write + k) % QUEUE_WORDS
            queue.filler[slot] = k < filler
            if k >= filler:
                queue.slots[slot] = words[k - filler]
        queue.write = (queue.write + filler + length) % 32
        if ts_valid:
            self.deviation[trib] = latency_deviation(arr_ts, rtp_ts, self.settings.lat_target)
        return True

    def visit(self, trib, pacer_ready=True):
        settings = self.settings
        queue = self.queues[trib]
        x = sample(queue.fill(), self.deviation[trib], settings.fill_target, settings.fill_shift)
        state, release = step(self.loops[trib], x, settings, settings.is_t1(trib), pacer_ready)
        self.loops[trib] = state
        self.visits[trib] += 1
        if release:
            word, underflow = queue.play()
            self.counters.underflow += underflow
            self.played[trib].append(word)
        return state.s0_row(), state.s1_row()

