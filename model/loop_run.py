#!/usr/bin/env python3
import argparse
import dataclasses
import math
import multiprocessing
import random
import sys
import time
from dataclasses import dataclass
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from desync import REF_RESTART, Partition, RequestQueue, Settings  # noqa: E402
import loop_design  # noqa: E402
from loop_design import TAPS, VISIT_HZ  # noqa: E402

STAMP_HZ = 77.76e6
SEED = 20
VISITS = 1 << 20
WINDOW = 4096
RATES = {"E1": 64000.0, "T1": 48250.0}
OFFSETS = {"E1": (-50, 0, 50), "T1": (-32, 0, 32)}
BUDGET_WORDS = 6
UI_PER_WORD = 32
PATTERNS = {"1": [1], "2": [2], "4": [4], "8": [8], "1,2,3": [1, 2, 3], "7,8,6": [7, 8, 6]}

# criteria
SETTLE_FROM = 0.5
TAIL = 0.25
FILL_BAND = 1.0
RATE_PPM = 0.1
PHASE_UI = 1.5
GAP_RATE_PPM = 1.0
FLOOR_SIGMAS = 3
STEP_TOLERANCE = 0.25

# events in mid-run
EVENT_AT = 0.5
GAP = 0.05
INVALID = 0.002

# egress holds
HOLD_FRACTION = 0.3
GAP_HOLD_US = 2000
LONG_HOLD_US = 500
OTHER_TRIBUTARIES = 63
COLD_FRACTIONS = (0.0, 0.05, 0.1, 0.2, 0.3)


@dataclass
class Case:
    name: str
    pattern: str
    kind: str
    ppm: float
    jitter: bool
    event: str = ""
    step_ppm: float = 0.0
    visits: int = VISITS
    loop: str = "2.0"
    kp: int = None
    ki: int = None
    floor: bool = False
    seed: int = None
    judged: tuple = None
    origin_step: int = None
    hold: float = 0.0
    hold_us: float = 0.0
    hold_at: float = None
    drops: bool = False

    def label(self):
        # the name without its holds seeds the source, so a case meets the same packets with and without them
        label = self.name
        if self.hold_us:
            label += f", hold {self.hold_us:.0f} us ({self.hold_us * 1e-6 * RATES[self.kind]:.2f} words)"
        if self.hold:
            label += f", holds {self.hold:.0%}"
        return label


class Source:
    def __init__(self, case, rng):
        self.case = case
        self.rng = rng
        self.lengths = PATTERNS[case.pattern]
        self.nominal = RATES[case.kind]
        self.rate = self.nominal * (1 + case.ppm * 1e-6)
        self.step_rate = self.nominal * (1 + (case.ppm + case.step_ppm) * 1e-6)
        self.start = rng.uniform(0, 2 * max(self.lengths) / self.nominal)
        self.latency = rng.uniform(0.25e-3, 2e-3)
        self.rtp_origin = rng.getrandbits(32)
        self.arrival_origin = rng.getrandbits(32)
        self.seq = rng.getrandbits(16)
        self.index = 0
        self.restarted = False
        self.words = 0
        self.last_arrival = 0.0
        self.event_at = EVENT_AT * case.visits / VISITS
        self.step_at = self.event_at if case.event == "step" else math.inf
        self.step_words = (self.step_at - self.start) * self.rate

    def word_time(self, words):
        if words <= self.step_words:
            return self.start + words / self.rate
        return self.step_at + (words - self.step_words) / self.step_rate

    def formed(self, t):
        # words formed by time t, the source's phase
        if t <= self.step_at:
            return (t - self.start) * self.rate
        return self.step_words + (t - self.step_at) * self.step_rate

    def rate_at_end(self):
        return self.step_rate if self.case.event == "step" else self.rate

    def packets(self):
        case = self.case
        rng = self.rng
        budget = BUDGET_WORDS / self.nominal
        while True:
            slots = self.lengths[self.index % len(self.lengths)]
            self.index += 1
            self.words += 2 * slots
            departure = self.word_time(self.words)
            seq = self.seq
            self.seq = (self.seq + 1) & 0xFFFF

            if case.event == "gap" and self.event_at <= departure < self.event_at + GAP:
                continue
            if case.event == "origin" and departure >= self.event_at and not self.restarted:
                # new rtp origin, sequence kept; the transit moves by a whole number of
                # 2^16 units plus the given steps of 32, or at random without a step
                self.restarted = True
                if case.origin_step is None:
                    self.rtp_origin = rng.getrandbits(32)
                else:
                    self.rtp_origin = (self.rtp_origin - (rng.randrange(1, 1 << 16) << 16)
                                       - case.origin_step * 32) & 0xFFFFFFFF
            if case.event == "restart" and departure >= self.event_at and not self.restarted:
                # new sequence at least 8 away from the expected number, new rtp origin
                self.restarted = True
                seq = (seq + rng.randrange(8, 248)) & 0xFFFF
                self.seq = (seq + 1) & 0xFFFF
                self.rtp_origin = rng.getrandbits(32)

            deviation = rng.uniform(-budget, budget) if case.jitter else 0.0
            arrival = max(departure + self.latency + deviation, self.last_arrival)
            self.last_arrival = arrival
            deviation = arrival - departure - self.latency

            ts_valid = 1
            origin = self.arrival_origin
            if case.event == "reference" and arrival >= self.event_at:
                if arrival < self.event_at + INVALID:
                    ts_valid = 0
                origin = self.new_arrival_origin
            rtp_ts = (int(departure * STAMP_HZ) + self.rtp_origin) & 0xFFFFFFFF
            arr_ts = (int(arrival * STAMP_HZ) + origin) & 0xFFFFFFFF
            yield arrival, departure, seq, slots, rtp_ts, arr_ts if ts_valid else 0, ts_valid, deviation * self.nominal


def window_means(values, window):
    means = [0.0] * len(values)
    total = 0.0
    for n, value in enumerate(values):
        total += value
        if n >= window:
            total -= values[n - window]
        means[n] = total / min(n + 1, window)
    return means


def simulate(case):
    # release 2.1 meets release 2.0's packets and holds
    seed = SEED if case.seed is None else case.seed
    sources = "2.0" if case.loop == "2.1" else case.loop
    key = f"{seed}:{case.name}:{sources}"
    rng = random.Random(key)
    source = Source(case, rng)
    source.new_arrival_origin = rng.getrandbits(32)
    settings = Settings(taps=TAPS, loop=case.loop, type_lo=1 if case.kind == "T1" else 0)
    if case.kp is not None:
        settings.kp = case.kp
    if case.ki is not None:
        settings.ki = case.ki
    # random holds stand for the other tributaries' requests themselves
    others = 0.0 if case.hold else OTHER_TRIBUTARIES * RATES[case.kind] / VISIT_HZ
    partition = Partition(settings, RequestQueue(others))
    queue = partition.queues[0]
    requests = partition.requests
    counters = partition.counters
    release_1_1 = case.loop == "1.1"

    packets = source.packets()
    arrival, *packet = next(packets)
    deviation = 0.0

    # Random holds leave the pacer without room at the given fraction of the
    # visits, and a hold of a given length starts at the event or, in a gap
    # case, at the last packet before the gap.
    holds = random.Random(f"hold:{seed}:{case.hold}:{case.name}") if case.hold else None
    hold_visits = round(case.hold_us * 1e-6 * VISIT_HZ)
    hold_from = None
    if case.event == "hold":
        # the hold ends one visit after a packet arrives, the worst phase for the queue's headroom
        twin_rng = random.Random(key)
        twin = Source(case, twin_rng)
        twin.new_arrival_origin = twin_rng.getrandbits(32)
        start = twin.event_at if case.hold_at is None else case.hold_at
        due = next(a for a, *_ in twin.packets() if a >= start + case.hold_us * 1e-6)
        hold_from = math.ceil(due * VISIT_HZ) - hold_visits + 1
    held_visits = 0
    restart_write = source.event_at + INVALID if case.event == "reference" else math.inf

    # the top restarts the references when the timing reference turns valid
    partition.write(REF_RESTART, 0)

    phases = [0.0] * case.visits
    frequencies = [0] * case.visits
    runs = bytearray(case.visits)
    ref_ok = bytearray(case.visits)
    late = bytearray(case.visits)
    commits = []
    underflows = []
    overflows = []
    for n in range(case.visits):
        t = n / VISIT_HZ
        while arrival <= t:
            departure, seq, slots, rtp_ts, arr_ts, ts_valid, words_late = packet
            overflow = counters.overflow
            partition.receive(0, seq, [0] * slots, rtp_ts, arr_ts, ts_valid)
            if counters.overflow != overflow:
                overflows.append(n)
            else:
                deviation = words_late
                commits.append((n, departure))
            arrival, *packet = next(packets)
            if hold_visits and case.event == "gap" and departure < source.event_at <= packet[0]:
                hold_from = n
        if t >= restart_write:
            partition.write(REF_RESTART, 0)
            restart_write = math.inf

        fill = queue.fill()
        underflow = counters.underflow
        held_visits += not requests.room()
        partition.visit(0)
        if holds:
            held = full = holds.random() < case.hold
        else:
            held = hold_from is not None and hold_from <= n < hold_from + hold_visits
            full = False
        partition.drain(held, full)
        if counters.underflow != underflow:
            underflows.append(n)
        state = partition.loops[0]
        phases[n] = fill + deviation
        frequencies[n] = state.frequency
        runs[n] = 1 if release_1_1 and commits else state.run
        ref_ok[n] = state.ref_ok
        if n & 0xFFFF == 0:
            partition.played[0].clear()

    case, figures, checks = judge(case, source, settings, phases, frequencies, runs, ref_ok, late, commits, underflows,
                                  overflows, hold_from)
    if case.hold:
        figures["no room %"] = held_visits / case.visits * 100
    return case, figures, checks


def tail_figures(source, frequencies, first, last):
    # mean played rate and nco phase against the source over visits first..last,
    # the phase in ui of the line
    count = last - first
    mean = sum(frequencies[first:last]) / count
    rate = mean * VISIT_HZ / (1 << 28)
    ppm = (rate / source.rate_at_end() - 1) * 1e6
    total = 0
    low = high = None
    for n in range(first, last):
        total += frequencies[n]
        offset = total / (1 << 28) - source.formed((n + 1) / VISIT_HZ)
        low = offset if low is None else min(low, offset)
        high = offset if high is None else max(high, offset)
    return ppm, (high - low) * UI_PER_WORD


def fill_band(means, target, first, last):
    return max(abs(means[n] - target) for n in range(first, last))


def visit_at(seconds):
    return int(seconds * VISIT_HZ)


def judge(case, source, settings, phases, frequencies, runs, ref_ok, late, commits, underflows, overflows,
          hold_from=None):
    visits = case.visits
    scale = visits / VISITS
    tail = max(visit_at(TAIL * scale), WINDOW)
    target = settings.fill_target
    means = window_means(phases, WINDOW)
    start = next((n for n in range(visits) if runs[n]), None)
    figures = {"start": None if start is None else start / VISIT_HZ * 1e3}
    checks = {}

    if start is None:
        checks["started"] = False
        return case, figures, checks

    settle_from = max(visit_at(SETTLE_FROM * scale), start + WINDOW)
    event = visit_at(source.event_at)
    ppm, phase_pp = tail_figures(source, frequencies, visits - tail, visits)
    figures["rate ppm"] = ppm
    figures["phase UI"] = phase_pp
    figures["underflow"] = len(underflows)
    figures["overflow"] = len([n for n in overflows if n >= start])
    # returns to the wait after the start, which play ais for an empty queue
    waits = [n for n in range(start + 1, visits) if runs[n - 1] and not runs[n]]
    figures["waits"] = len(waits)

    # rate and gap rate against the detector's derived noise
    slots = sum(source.lengths) / len(source.lengths)
    rate_sigma = loop_design.rate_floor(settings, case.kind, slots)[0] if case.floor else None
    if case.floor and not case.event:
        figures["floor ppm"] = FLOOR_SIGMAS * rate_sigma
        checks["b"] = figures["underflow"] == 0 and figures["overflow"] == 0 and not waits
        checks["c floor"] = abs(ppm) <= figures["floor ppm"]
        return case, figures, checks

    if not case.event:
        figures["fill"] = fill_band(means, target, settle_from, visits)
        checks["a"] = figures["fill"] <= FILL_BAND
        checks["b"] = figures["underflow"] == 0 and figures["overflow"] == 0 and not waits
        if scale == 1:
            checks["c"] = abs(ppm) <= RATE_PPM
            checks["d"] = phase_pp <= PHASE_UI
        return case, figures, checks

    # settled again over the tail
    figures["fill"] = fill_band(means, target, visits - tail, visits)
    checks["settled"] = figures["fill"] <= FILL_BAND

    if case.event == "gap":
        gap_start = max(n for n, departure in commits if departure < source.event_at)
        refill = min(n for n, departure in commits if departure >= source.event_at + GAP)
        resumed = next((n for n in range(refill, visits) if runs[n]), None)
        settled = sum(frequencies[gap_start - tail:gap_start]) / tail
        during = sum(frequencies[gap_start:refill]) / (refill - gap_start)
        held = frequencies[refill - 1]
        figures["gap rate ppm"] = (during / settled - 1) * 1e6
        figures["held ppm"] = (held / settled - 1) * 1e6
        figures["resumed ms"] = None if resumed is None else (resumed - refill) / VISIT_HZ * 1e3
        checks["resumed"] = resumed is not None
        resumed = visits if resumed is None else resumed
        figures["underflow"] = len([n for n in underflows if not gap_start <= n <= resumed])
        figures["overflow"] = len([n for n in overflows if n >= start])
        figures["waits"] = len([n for n in waits if not gap_start <= n <= resumed])
        checks["b"] = figures["underflow"] == 0 and figures["overflow"] == 0 and figures["waits"] == 0
        if case.floor:
            # one LSB of y at the gap's start is the detector's quantum
            held_sigma = loop_design.held_floor(settings, case.kind, slots)
            drain = loop_design.drain_rate(settings, case.kind, slots)
            figures["floor ppm"] = FLOOR_SIGMAS * math.hypot(rate_sigma, held_sigma) + drain
            checks["gap floor"] = abs(figures["gap rate ppm"]) <= figures["floor ppm"]
            del checks["settled"]
            return case, figures, checks
        checks["gap rate"] = abs(figures["gap rate ppm"]) <= GAP_RATE_PPM
        return case, figures, checks

    if case.event in ("reference", "restart"):
        lost = next((n for n in range(event, visits) if not ref_ok[n]), None)
        taken = None if lost is None else next((n for n in range(lost, visits) if ref_ok[n]), None)
        figures["re-taken"] = None if taken is None else taken / VISIT_HZ * 1e3
        # the event itself sends the tributary back to its wait
        before = len([n for n in underflows + overflows + waits if start <= n < event])
        after = len([n for n in underflows + overflows if n >= event]) + max(0, len([n for n in waits if n >= event]) - 1)
        figures["underflow"] = len([n for n in underflows if n >= event])
        figures["overflow"] = len([n for n in overflows if n >= event])
        figures["waits"] = len([n for n in waits if n >= event])
        checks["re-taken"] = taken is not None
        checks["b"] = after == 0
        figures["drops before"] = before
        return case, figures, checks

    if case.event == "origin":
        # The transit's step is seen only modulo 2^16 units, and within the
        # rails it is taken for a latency step that the fill must absorb.
        lost = next((n for n in range(event, visits) if not ref_ok[n]), None)
        drops = sorted([n for n in underflows + overflows if n >= event] + [n for n in waits if n >= event])
        figures["underflow"] = len([n for n in underflows if n >= event])
        figures["overflow"] = len([n for n in overflows if n >= event])
        figures["waits"] = len([n for n in waits if n >= event])
        figures["re-taken"] = "yes" if lost is not None else "no"
        figures["last drop ms"] = (drops[-1] - event) / VISIT_HZ * 1e3 if drops else None
        figures["offset"] = sum(phases[visits - tail:]) / tail - target
        checks["settled"] = not drops or drops[-1] < visits - tail
        checks["c"] = abs(ppm) <= RATE_PPM
        return case, figures, checks

    if case.event == "step":
        # played rate over a centred window of 16 ms against the derivation's
        # figures; 4 ms leaves the proportional term's steps of 60 to 80 ppm
        # a visit in the mean
        smooth = 4 * WINDOW
        rates = window_means(frequencies, smooth)
        step_visit = visit_at(source.event_at)
        before = sum(frequencies[step_visit - tail:step_visit]) / tail
        after = source.step_rate * (1 << 28) / VISIT_HZ
        size = after - before
        centred = [rates[n + smooth // 2] for n in range(step_visit, visits - smooth // 2)]
        overshoot = max(centred) / size - after / size if size > 0 else min(centred) / size - after / size
        band = loop_design.STEP_BAND * abs(size)
        outside = [n for n, rate in enumerate(centred) if abs(rate - after) > band]
        settle = (outside[-1] + 1) / VISIT_HZ if outside else 0.0
        step_words = RATES[case.kind] * case.step_ppm * 1e-6
        design_overshoot, design_settle, _ = loop_design.step_figures(settings, step_words, 1.0)
        figures["overshoot %"] = overshoot * 100
        figures["design overshoot %"] = design_overshoot * 100
        figures["settle ms"] = settle * 1e3
        figures["design settle ms"] = design_settle * 1e3
        checks["overshoot"] = abs(overshoot - design_overshoot) <= STEP_TOLERANCE * design_overshoot
        checks["settle"] = abs(settle - design_settle) <= STEP_TOLERANCE * design_settle
        checks["b"] = len([n for n in underflows + overflows if n >= start]) == 0 and not waits
        return case, figures, checks

    if case.event == "hold":
        # The egress holds the pacer's pops. Under the queue's headroom nothing
        # may drop and the played rate may not follow the hold; past it the
        # next packet drops and its event takes the reference anew.
        window = visit_at(GAP * scale)
        settled = sum(frequencies[max(hold_from - tail, 0):hold_from]) / min(hold_from, tail)
        during = sum(frequencies[hold_from:hold_from + window]) / window
        drops = [n for n in overflows if n >= hold_from]
        lost = next((n for n in range(hold_from, visits) if not ref_ok[n]), None)
        taken = None if lost is None else next((n for n in range(lost, visits) if ref_ok[n]), None)
        figures["hold rate ppm"] = (during / settled - 1) * 1e6
        figures["first drop us"] = (drops[0] - hold_from) / VISIT_HZ * 1e6 if drops else None
        figures["re-taken"] = None if taken is None else (taken - hold_from) / VISIT_HZ * 1e3
        figures["fill"] = fill_band(means, target, visits - tail, visits)
        checks["settled"] = figures["fill"] <= FILL_BAND
        if case.drops:
            # judged as a sequence restart is
            checks["drop"] = bool(drops) and taken is not None
        else:
            checks["b"] = figures["underflow"] == 0 and figures["overflow"] == 0 and not waits
            checks["hold rate"] = abs(figures["hold rate ppm"]) <= GAP_RATE_PPM
            checks["c"] = abs(ppm) <= RATE_PPM
        return case, figures, checks

    raise ValueError(case.event)


def matrix(loop, kp=None, ki=None):
    cases = []
    for pattern in PATTERNS:
        for kind in ("E1", "T1"):
            for ppm in OFFSETS[kind]:
                for jitter in (False, True):
                    name = f"{kind} {ppm:+d} ppm, packets {pattern}, deviation {'random' if jitter else '0'}"
                    cases.append(Case(name, pattern, kind, ppm, jitter, loop=loop, kp=kp, ki=ki))
    extras = (("E1", 50, "50 ms gap", "gap"), ("T1", -32, "50 ms gap", "gap"),
              ("E1", 50, "reference reset", "reference"), ("T1", 32, "sequence restart", "restart"))
    for kind, ppm, title, event in extras:
        for pattern in PATTERNS:
            for jitter in (False, True):
                name = f"{kind} {ppm:+d} ppm, packets {pattern}, deviation {'random' if jitter else '0'}, {title}"
                cases.append(Case(name, pattern, kind, ppm, jitter, event, loop=loop, kp=kp, ki=ki))
    cases.append(Case("E1 0 to +50 ppm step, packets 1, deviation 0", "1", "E1", 0, False, "step", 50,
                      loop=loop, kp=kp, ki=ki))
    cases.append(Case("T1 0 to +32 ppm step, packets 1, deviation 0", "1", "T1", 0, False, "step", 32,
                      loop=loop, kp=kp, ki=ki))
    return cases


def short(loop, kp=None, ki=None):
    visits = 1 << 19
    return [
        Case("E1 +50 ppm, packets 2, deviation 0", "2", "E1", 50, False, visits=visits, loop=loop, kp=kp, ki=ki),
        Case("T1 -32 ppm, packets 7,8,6, deviation 0", "7,8,6", "T1", -32, False, visits=visits, loop=loop, kp=kp,
             ki=ki),
        Case("E1 +0 ppm, packets 1,2,3, deviation 0, sequence restart", "1,2,3", "E1", 0, False, "restart",
             visits=visits, loop=loop, kp=kp, ki=ki),
        Case("T1 +32 ppm, packets 4, deviation 0, reference reset", "4", "T1", 32, False, "reference", visits=visits,
             loop=loop, kp=kp, ki=ki),
    ]


def floor(loop, kp=None, ki=None):
    # several commits between two visits, judged at the detector's noise floor
    cases = []
    for pattern in ("1", "2", "1,2,3"):
        for kind, ppm in (("E1", 50), ("T1", -32)):
            for event, title in (("", ""), ("gap", ", 50 ms gap")):
                name = f"{kind} {ppm:+d} ppm, packets {pattern}, deviation random{title}, floor"
                cases.append(Case(name, pattern, kind, ppm, True, event, loop=loop, kp=kp, ki=ki, floor=True))
    return cases


def margin(loop, kp=None, ki=None, seeds=4):
    # the longest packets at random deviation, where the queue's margin is least
    cases = []
    for seed in range(SEED, SEED + seeds):
        for pattern in ("8", "7,8,6"):
            for kind in ("E1", "T1"):
                for ppm in OFFSETS[kind]:
                    name = f"{kind} {ppm:+d} ppm, packets {pattern}, deviation random, seed {seed}"
                    cases.append(Case(name, pattern, kind, ppm, True, loop=loop, kp=kp, ki=ki, seed=seed,
                                      judged=("b",)))
    return cases


def origin(loop, kp=None, ki=None):
    # an rtp origin change without a sequence restart
    cases = []
    for pattern in ("1", "8"):
        for step in (150, 400, 700, None):
            title = f"origin step {step}" if step is not None else "random origin"
            name = f"E1 +50 ppm, packets {pattern}, deviation 0, {title}"
            cases.append(Case(name, pattern, "E1", 50, False, "origin", loop=loop, kp=kp, ki=ki, origin_step=step))
    return cases


def with_hold(cases, fraction=0.0, burst_us=0.0, burst_at=None):
    # A burst turns a plain case into a hold case and holds a gap case's
    # egress from the gap's start. Other cases keep no burst.
    held = []
    for case in cases:
        case = dataclasses.replace(case, hold=fraction)
        if burst_us and case.event in ("", "hold"):
            case = dataclasses.replace(case, event="hold", hold_us=burst_us, hold_at=burst_at)
        elif burst_us and case.event == "gap":
            case = dataclasses.replace(case, hold_us=burst_us)
        held.append(case)
    return held


def headroom(loop, kp=None, ki=None, fill_target=16):
    # Holds of the egress against the queue's headroom at deviation 0. The
    # fill before a longest packet is about 15.5 - L words, and the packet
    # fits while that fill is at most 32 - 2 L, so a hold of 15.5 - L words
    # never drops and one of 17 - L drops at every phase of the nco.
    cases = []
    for kind, ppm in (("E1", 50), ("T1", -32)):
        for pattern in ("1", "8"):
            slots = max(PATTERNS[pattern])
            lengths = (fill_target - 0.5 - slots - 0.25, fill_target + 1 - slots + 0.25,
                       LONG_HOLD_US * 1e-6 * RATES[kind])
            for length in lengths:
                us = length / RATES[kind] * 1e6
                name = f"{kind} {ppm:+d} ppm, packets {pattern}, deviation 0"
                cases.append(Case(name, pattern, kind, ppm, False, "hold", loop=loop, kp=kp, ki=ki, hold_us=us,
                                  drops=length > fill_target - 0.5 - slots))
    return cases


def holds(loop, fractions, kp=None, ki=None):
    # the acceptance matrix at each fraction of visits without room, the
    # headroom's holds and holds that start a 50 ms gap
    cases = []
    for fraction in fractions:
        cases += with_hold(matrix(loop, kp, ki), fraction)
    cases += headroom(loop, kp, ki)
    for kind, ppm in (("E1", 50), ("T1", -32)):
        name = f"{kind} {ppm:+d} ppm, packets 1, deviation 0, 50 ms gap"
        cases.append(Case(name, "1", kind, ppm, False, "gap", loop=loop, kp=kp, ki=ki, hold_us=GAP_HOLD_US))
    return cases


def cold_start_run(arguments):
    import gen_cases

    t1, ppm, seed, loop, hold, pattern = arguments
    integrals, outputs = gen_cases.cold_start_run(t1, ppm, 1, 0, seed, loop, hold, pattern)
    return arguments, integrals, outputs


def read_pattern(path):
    # one 0 or 1 a visit, 1 where the pacer had no room
    pattern = []
    for line in Path(path).read_text().splitlines():
        line = line.split("#")[0].strip()
        if line:
            pattern.append(int(line) != 0)
    return pattern


def cold_start(loop, fractions, jobs, pattern=None, out=print):
    # The bench's cold start at each fraction of visits without room, or with
    # the pattern of held visits that the testbench recorded: the bands over
    # the model's 256 source phases and the share of phases whose last visit
    # lies outside the case file's bands as the bench checks them (I >>> KI
    # widened by half its band, y as it is).
    import gen_cases

    if pattern:
        fractions = [sum(pattern) / len(pattern)]

    kinds = [(0, 50), (0, -50), (1, 32), (1, -32)]
    bands = {}
    for line in (gen_cases.CASES / "cold_start.txt").read_text().splitlines():
        if not line.startswith("#"):
            t1, ppm, _, _, low, high, y_low, y_high = map(int, line.split())
            bands[t1, ppm] = (low, high, y_low, y_high)
    runs = [(t1, ppm, seed, loop, hold, pattern) for hold in fractions for t1, ppm in kinds
            for seed in range(gen_cases.COLD_SEEDS)]
    results = {}
    with multiprocessing.Pool(jobs) as pool:
        for (t1, ppm, seed, _, hold, _), integrals, outputs in pool.imap(cold_start_run, runs, chunksize=8):
            results.setdefault((hold, t1, ppm), []).append((integrals, outputs))
    for hold in fractions:
        passing = 1.0
        for t1, ppm in kinds:
            low, high, y_low, y_high = bands[t1, ppm]
            slack = (high - low) // 2
            phases = results[hold, t1, ppm]
            outside = sum(1 for integrals, outputs in phases
                          if not low - slack <= integrals[-1] <= high + slack or not y_low <= outputs[-1] <= y_high)
            share = outside / len(phases)
            passing *= (1 - share) ** 4
            out(f"loop {loop}, {'T1' if t1 else 'E1'} {ppm:+d} ppm, holds {hold:.1%}{' replayed' if pattern else ''}: "
                f"I >>> KI {min(min(i) for i, _ in phases)} to {max(max(i) for i, _ in phases)}, "
                f"y {min(min(y) for _, y in phases)} to {max(max(y) for _, y in phases)} "
                f"(case file {low} to {high}, {y_low} to {y_high}), "
                f"last visit outside the bench's bands at {share:.1%} of the phases")
        out(f"loop {loop}, holds {hold:.1%}{' replayed' if pattern else ''}: a run of 16 tributaries fails at "
            f"{1 - passing:.0%} of its seeds")


def line(case, figures, checks):
    def value(v):
        if v is None:
            return "never"
        if isinstance(v, float):
            return f"{v:.3f}" if abs(v) < 10 else f"{v:.1f}"
        return str(v)

    text = ", ".join(f"{key} {value(v)}" for key, v in figures.items())
    failed = [key for key, ok in checks.items() if not ok]
    verdict = "PASS" if not failed else "FAIL (" + " ".join(failed) + ")"
    return f"{case.label()}: {text}: {verdict}", not failed


def run_case(case):
    # A case that cannot be judged fails. StopIteration in particular must not
    # reach the pool, whose iterator it would end without a word.
    began = time.time()
    try:
        case, figures, checks = simulate(case)
    except Exception as error:
        return case, {"error": f"{type(error).__name__} {error}"}, {"judged": False}, time.time() - began
    if case.judged:
        checks = {key: ok for key, ok in checks.items() if key in case.judged}
    return case, figures, checks, time.time() - began


def main():
    global SEED
    parser = argparse.ArgumentParser()
    parser.add_argument("--loop", choices=("2.0", "2.1", "1.1"), default="2.0")
    parser.add_argument("--short", action="store_true")
    parser.add_argument("--floor", action="store_true", help="cases judged at the detector's noise floor")
    parser.add_argument("--margin", type=int, metavar="SEEDS", help="8 and 7,8,6 slots at random deviation")
    parser.add_argument("--origin", action="store_true", help="rtp origin changes without a sequence restart")
    parser.add_argument("--seed", type=int, default=SEED)
    parser.add_argument("-j", "--jobs", type=int, default=4)
    parser.add_argument("--kp", type=int)
    parser.add_argument("--ki", type=int)
    parser.add_argument("--only", help="run the cases whose name contains this text")
    parser.add_argument("--hold", type=float, default=0.0, metavar="FRACTION",
                        help="pacer without room at this random fraction of the visits")
    parser.add_argument("--hold-burst", type=float, default=0.0, metavar="US",
                        help="egress held this long, in plain cases after --hold-at and in gap cases from the gap")
    parser.add_argument("--hold-at", type=float, metavar="S", help="time after which a held plain case ends its hold")
    parser.add_argument("--holds", type=float, nargs="?", const=HOLD_FRACTION, metavar="FRACTION",
                        help="the matrix and its hold cases, at this fraction and at 30%%")
    parser.add_argument("--cold-start", type=float, nargs="*", metavar="FRACTION",
                        help="the bench's cold start at these fractions of visits without room")
    parser.add_argument("--hold-file", metavar="FILE",
                        help="the cold start with the pacer without room at the visits marked 1 in FILE")
    arguments = parser.parse_args()

    SEED = arguments.seed
    if arguments.cold_start is not None or arguments.hold_file:
        pattern = read_pattern(arguments.hold_file) if arguments.hold_file else None
        cold_start(arguments.loop, arguments.cold_start or COLD_FRACTIONS, arguments.jobs, pattern)
        return 0
    if arguments.margin:
        cases = margin(arguments.loop, arguments.kp, arguments.ki, arguments.margin)
    elif arguments.origin:
        cases = origin(arguments.loop, arguments.kp, arguments.ki)
    else:
        cases = (short if arguments.short else floor if arguments.floor else matrix)(arguments.loop, arguments.kp,
                                                                                     arguments.ki)
    if arguments.holds is not None:
        fractions = sorted({arguments.holds, HOLD_FRACTION})
        cases += holds(arguments.loop, fractions, arguments.kp, arguments.ki)
    if arguments.hold or arguments.hold_burst:
        cases = with_hold(cases, arguments.hold, arguments.hold_burst, arguments.hold_at)
    if arguments.only:
        cases = [case for case in cases if arguments.only in case.label()]
    settings = Settings(taps=TAPS, loop=arguments.loop)
    kp = settings.kp if arguments.kp is None else arguments.kp
    ki = settings.ki if arguments.ki is None else arguments.ki
    print(f"loop {arguments.loop}, KP {kp}, KI {ki}, {len(cases)} cases, {arguments.jobs} processes, seed {SEED}",
          flush=True)

    began = time.time()
    passes = 0
    verdicts = {}
    with multiprocessing.Pool(arguments.jobs) as pool:
        for case, figures, checks, seconds in pool.imap(run_case, cases):
            text, ok = line(case, figures, checks)
            passes += ok
            verdicts[case.label()] = checks
            print(f"{text} [{seconds:.0f} s]", flush=True)

    # a case with holds passes every criterion that it passes without them
    lost = 0
    for case in cases:
        twin = verdicts.get(case.name)
        if case.label() == case.name or twin is None:
            continue
        checks = verdicts[case.label()]
        missed = [key for key, ok in checks.items() if key in twin and twin[key] and not ok]
        if missed:
            lost += 1
            print(f"{case.label()}: misses {' '.join(missed)}, which it passes without holds")
    if lost:
        print(f"loop {arguments.loop}: {lost} cases with holds miss a criterion that they pass without them")

    failures = len(cases) - passes
    print(f"loop {arguments.loop}: {passes} of {len(cases)} cases pass, {failures} fail, "
          f"{time.time() - began:.0f} s: {'PASS' if failures == 0 else 'FAIL'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
