#!/usr/bin/env python3
import argparse
import cmath
import functools
import math
import multiprocessing
import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from desync import Settings  # noqa: E402

CLOCK_HZ = 130e6
VISIT_CYCLES = 128
VISIT_HZ = CLOCK_HZ / VISIT_CYCLES
LATENCY_CYCLES = 11
TAPS = 4
QUEUE_WORDS = 32
STAMP_HZ = 77.76e6
TRANSIT_UNITS = 32
RATES = {"E1": 64000.0, "T1": 48250.0}
STEP_BAND = 0.05
PHASE_BAND = 0.125
RATE_WINDOW = 0.25


def gains(settings):
    # detector in LSB of y per word, nco in words/s per LSB
    detector = (1 << settings.fill_shift) * sum(settings.coef[:settings.taps]) / (1 << 15)
    nco = VISIT_HZ / (1 << 28)
    return detector, nco


def continuous(settings):
    detector, nco = gains(settings)
    wn = math.sqrt(detector * nco * VISIT_HZ / (1 << settings.ki))
    zeta = detector * nco * (1 << settings.kp) / (2 * wn)
    # closed-loop -3 dB point of (2 zeta wn s + wn^2) / (s^2 + 2 zeta wn s + wn^2)
    a = 1 + 2 * zeta ** 2
    w3 = wn * math.sqrt(a + math.sqrt(a * a + 1))
    return wn, zeta, w3 / (2 * math.pi)


def open_loop(settings, w):
    # fill error to fill error over one visit, with the prefilter, the pi
    # filter, the visit's accumulation and the latency as a fractional delay
    detector, nco = gains(settings)
    z = cmath.exp(1j * w / VISIT_HZ)
    prefilter = sum(c * z ** -k for k, c in enumerate(settings.coef[:settings.taps])) / (1 << 15)
    filter_gain = (1 << settings.kp) + 2.0 ** -settings.ki / (1 - 1 / z)
    plant = (1 / z) / (1 - 1 / z) / (1 << 28)
    delay = cmath.exp(-1j * w * LATENCY_CYCLES / CLOCK_HZ)
    return (1 << settings.fill_shift) * prefilter * filter_gain * plant * delay


def phase_margin(settings):
    low, high = 1e-3, VISIT_HZ
    for _ in range(200):
        middle = math.sqrt(low * high)
        if abs(open_loop(settings, middle)) > 1:
            low = middle
        else:
            high = middle
    crossover = math.sqrt(low * high)
    margin = 180 + math.degrees(cmath.phase(open_loop(settings, crossover)))
    return crossover, margin


def polynomial_roots(coefficients):
    # Durand-Kerner on a polynomial given from the highest power down
    lead = coefficients[0]
    monic = [c / lead for c in coefficients]
    degree = len(monic) - 1
    roots = [(0.4 + 0.9j) ** k for k in range(degree)]
    for _ in range(2000):
        moved = 0
        for i in range(degree):
            value = 0
            for c in monic:
                value = value * roots[i] + c
            denominator = 1
            for j in range(degree):
                if j != i:
                    denominator *= roots[i] - roots[j]
            step = value / denominator
            roots[i] -= step
            moved = max(moved, abs(step))
        if moved < 1e-15:
            break
    return roots


def discrete_poles(settings):
    # 1 + G = 0 with w = 1/z: (1 - w)^2 + g w B(w) (2^KP (1 - w) + 2^-KI) = 0
    g = (1 << settings.fill_shift) / (1 << 15) / (1 << 28)
    taps = [c for c in settings.coef[:settings.taps]]
    b = [0.0] + [g * c for c in taps]
    pi = [(1 << settings.kp) + 2.0 ** -settings.ki, -float(1 << settings.kp)]
    product = [0.0] * (len(b) + len(pi) - 1)
    for i, x in enumerate(b):
        for j, y in enumerate(pi):
            product[i + j] += x * y
    square = [1.0, -2.0, 1.0]
    size = max(len(product), len(square))
    total = [(square[k] if k < len(square) else 0) + (product[k] if k < len(product) else 0) for k in range(size)]
    while abs(total[-1]) == 0:
        total.pop()
    poles = []
    for w in polynomial_roots(total[::-1]):
        if abs(w) > 1e-12:
            z = 1 / w
            s = cmath.log(z) * VISIT_HZ
            poles.append((z, s))
    poles.sort(key=lambda pole: abs(pole[1]))
    return poles


def dominant_damping(settings):
    z, s = discrete_poles(settings)[0]
    wn = abs(s)
    return wn, -s.real / wn, abs(z)


def linear_response(settings, seconds, phase_step=0.0, rate_step=0.0):
    # linear loop on the visit grid: e is the fill error in words, the
    # source's rate step in words per visit; returns e and the played rate
    # error in words/s at each visit
    detector, nco = gains(settings)
    coefs = [c / (1 << 15) for c in settings.coef[:settings.taps]]
    taps = [0.0] * len(coefs)
    integral = 0.0
    error = phase_step
    errors = []
    rates = []
    per_visit = rate_step / VISIT_HZ
    for _ in range(int(seconds * VISIT_HZ)):
        taps = [error * (1 << settings.fill_shift)] + taps[:-1]
        y = sum(c * t for c, t in zip(coefs, taps))
        integral += y
        control = integral / (1 << settings.ki) + y * (1 << settings.kp)
        played = control / (1 << 28)
        errors.append(error)
        rates.append((played - per_visit) * VISIT_HZ)
        error += per_visit - played
    return errors, rates


def settle_time(values, band):
    last = None
    for n, value in enumerate(values):
        if abs(value) > band:
            last = n
    return 0.0 if last is None else (last + 1) / VISIT_HZ


def step_figures(settings, rate_step, seconds=1.0):
    # frequency step: overshoot of the played rate over the step, and the
    # time after which it stays within 5% of the step
    _, rates = linear_response(settings, seconds, rate_step=rate_step)
    played = [rate + rate_step for rate in rates]
    overshoot = max(played) / rate_step - 1
    settle = settle_time(rates, STEP_BAND * abs(rate_step))
    errors, _ = linear_response(settings, seconds, rate_step=rate_step)
    return overshoot, settle, max(errors, key=abs)


def absorbed_deviation(fill_target, slots):
    # The loop holds the fill at the target half a packet after each commit
    # and half a packet before the next, so a late packet empties the queue
    # below target - L and an early one overflows above 32 - L - target. The
    # start waits for this phase, so the margin holds from the start.
    late = fill_target - slots
    early = QUEUE_WORDS - slots - fill_target
    return late, early


@functools.lru_cache(maxsize=None)
def bandwidth_of(kp, ki, fill_shift, coefs):
    return noise_bandwidth(Settings(taps=len(coefs), kp=kp, ki=ki, fill_shift=fill_shift,
                                    coef=list(coefs) + [0] * (10 - len(coefs))))


def noise_bandwidth(settings, points=4000):
    # one-sided noise bandwidth (Hz) from a phase error added at the detector
    # to the nco phase; it enters after the prefilter, so the prefilter
    # stays in the feedback path only
    total = 0.0
    low, high = 0.01, VISIT_HZ / 2
    ratio = (high / low) ** (1 / points)
    f = low
    detector, _ = gains(settings)
    for _ in range(points):
        w = 2 * math.pi * f
        z = cmath.exp(1j * w / VISIT_HZ)
        prefilter = sum(c * z ** -k for k, c in enumerate(settings.coef[:settings.taps])) / (1 << 15)
        loop = open_loop(settings, w)
        gain = abs(loop / ((1 << settings.fill_shift) * prefilter) * detector / (1 + loop)) ** 2
        total += gain * f * (ratio - 1)
        f *= ratio
    return total


def rate_floor(settings, kind, slots):
    # Standard deviation (ppm) of the mean played rate over 0.25 s from the
    # per-packet errors of the phase detector: the transit step and the
    # visit that first sees the commit, each uniform and held for a packet.
    rate = RATES[kind]
    step_words = TRANSIT_UNITS / STAMP_HZ * rate
    visit_words = rate / VISIT_HZ
    variance = (step_words ** 2 + visit_words ** 2) / 12
    interval = 2 * slots / rate
    bandwidth = bandwidth_of(settings.kp, settings.ki, settings.fill_shift, tuple(settings.coef[:settings.taps]))
    phase = math.sqrt(2 * variance * interval * bandwidth)
    return math.sqrt(2) * phase / (RATE_WINDOW * rate) * 1e6, phase, step_words, visit_words


@functools.lru_cache(maxsize=None)
def integrator_bandwidth(kp, ki, fill_shift, coefs, points=4000):
    # integral of |H|^2 (1/s^2) from a phase error in words at the detector
    # to the integrator's rate in words/s, the detector noise entering after
    # the prefilter as in noise_bandwidth
    settings = Settings(taps=len(coefs), kp=kp, ki=ki, fill_shift=fill_shift,
                        coef=list(coefs) + [0] * (10 - len(coefs)))
    detector, nco = gains(settings)
    total = 0.0
    low, high = 0.01, VISIT_HZ / 2
    ratio = (high / low) ** (1 / points)
    f = low
    for _ in range(points):
        z = cmath.exp(2j * math.pi * f / VISIT_HZ)
        loop = open_loop(settings, 2 * math.pi * f)
        y = detector / (1 + loop)
        rate = y * 2.0 ** -ki / (1 - 1 / z) * nco
        total += abs(rate) ** 2 * f * (ratio - 1)
        f *= ratio
    return total


def held_floor(settings, kind, slots):
    # Standard deviation (ppm) of the rate that holdover plays, the
    # integrator's own noise from the same per-packet errors as rate_floor
    rate = RATES[kind]
    step_words = TRANSIT_UNITS / STAMP_HZ * rate
    visit_words = rate / VISIT_HZ
    variance = (step_words ** 2 + visit_words ** 2) / 12
    interval = 2 * slots / rate
    gain = integrator_bandwidth(settings.kp, settings.ki, settings.fill_shift, tuple(settings.coef[:settings.taps]))
    return math.sqrt(2 * variance * interval * gain) / rate * 1e6


def drain_rate(settings, kind, slots, gap=0.05):
    # Mean rate over a gap (ppm) from one LSB of y left at the last packet.
    # The age term holds y while the queue drains, so the proportional term
    # acts for the drain and the integrator ramps, and holdover keeps the ramp.
    rate = RATES[kind]
    lsb_ppm = VISIT_HZ / (1 << 28) / rate * 1e6
    drain = (settings.fill_target + slots) / rate * VISIT_HZ
    visits = gap * VISIT_HZ
    lsb = ((1 << settings.kp) * drain + drain * 2.0 ** -settings.ki * (visits - drain / 2)) / visits
    return lsb * lsb_ppm


def source_phase(case_and_settings):
    # Criterion (a)'s own quantity with an ideal nco, from the run's own
    # source and seed. The loop zeroes the mean of fill + age * rate - L/2
    # + d against its reference, with L the longest packet less one word, so
    # the criterion's fill + d differs from the target by L/2 - age * rate
    # (the bias, with the pattern's own offset) and by the reference's own
    # error; the rest is the arrival pattern in each 4,096-visit window.
    import loop_run

    case, settings = case_and_settings
    rng = random.Random(f"{loop_run.SEED}:{case.name}:{case.loop}")
    source = loop_run.Source(case, rng)
    source.new_arrival_origin = rng.getrandbits(32)
    packets = source.packets()
    arrival, _, _, slots, _, _, _, late = next(packets)
    nominal = RATES[case.kind] / VISIT_HZ
    words = 0
    deviation = 0.0
    age = 0
    longest = 0
    samples = []
    criterion = [0.0] * case.visits
    loop = [0.0] * case.visits
    for n in range(case.visits):
        t = n / VISIT_HZ
        fresh = False
        while arrival <= t:
            words += 2 * slots
            deviation = late
            longest = max(longest, slots)
            fresh = True
            arrival, _, _, slots, _, _, _, late = next(packets)
        if fresh and len(samples) < 256:
            samples.append(deviation)
        age = 0 if fresh else age + 1
        phase = words - source.formed(t)
        criterion[n] = phase + deviation
        loop[n] = phase + deviation + age * nominal - (longest - 0.5)
    first = int(0.5 * VISIT_HZ * case.visits / (1 << 20))
    reference = sum(samples) / len(samples)
    offset = sum(loop[first:]) / (case.visits - first) - reference
    total = sum(criterion[first:]) / (case.visits - first) - offset
    means = loop_run.window_means([value - offset for value in criterion], loop_run.WINDOW)
    worst = max(abs(value) for value in means[first:])
    spread = max(abs(value - total) for value in means[first:])
    return case.name, total - reference, reference, spread, worst


def gap_bias(kind, pattern, budget_words=6.0, packets=200000, seed=1):
    # rate * (E[g^2] / (2 E[g]) - E[g] / 2) in words, for arrivals with the
    # deviation uniform within the budget and no packet overtaking the last
    import loop_run

    rng = random.Random(seed)
    rate = RATES[kind]
    lengths = loop_run.PATTERNS[pattern]
    budget = budget_words / rate
    departure = 0.0
    last = -math.inf
    gaps = []
    for k in range(packets):
        departure += 2 * lengths[k % len(lengths)] / rate
        arrival = max(departure + rng.uniform(-budget, budget), last)
        if last > -math.inf:
            gaps.append(arrival - last)
        last = arrival
    mean = sum(gaps) / len(gaps)
    square = sum(g * g for g in gaps) / len(gaps)
    return rate * (square / (2 * mean) - mean / 2)


def report(settings, out=print):
    detector, nco = gains(settings)
    wn, zeta, bandwidth = continuous(settings)
    crossover, margin = phase_margin(settings)
    pole_wn, pole_zeta, radius = dominant_damping(settings)
    out(f"KP {settings.kp}, KI {settings.ki}, FILL_SHIFT {settings.fill_shift}, FILL_TARGET {settings.fill_target}, "
        f"TAPS {settings.taps}")
    out(f"detector {detector:g} LSB of y per word, nco {nco:.7f} words/s per LSB")
    out(f"continuous: wn {wn:.2f} rad/s, zeta {zeta:.3f}, -3 dB bandwidth {bandwidth:.2f} Hz, "
        f"decay rate zeta*wn {zeta * wn:.2f} 1/s")
    out(f"discrete: crossover {crossover:.2f} rad/s, phase margin {margin:.2f} deg, dominant poles "
        f"wn {pole_wn:.2f} rad/s, zeta {pole_zeta:.4f}, |z| {radius:.9f}")
    out(f"noise bandwidth {noise_bandwidth(settings):.2f} Hz")
    for words in (1, 4):
        errors, _ = linear_response(settings, 1.0, phase_step=float(words))
        out(f"phase step of {words} words: within {PHASE_BAND} word after "
            f"{settle_time(errors, PHASE_BAND) * 1e3:.0f} ms")
    for kind, ppm in (("E1", 50), ("T1", 32)):
        rate_step = RATES[kind] * ppm * 1e-6
        overshoot, settle, peak = step_figures(settings, rate_step)
        out(f"{kind} step of {ppm} ppm: rate overshoot {overshoot * 100:.1f}%, within {STEP_BAND:.0%} of the step "
            f"after {settle * 1e3:.0f} ms, peak fill error {peak:+.3f} words")
    for slots in (1, 2, 4, 8):
        late, early = absorbed_deviation(settings.fill_target, slots)
        out(f"{slots} slots: deviation absorbed {late} words late, {early} words early")
    for kind in ("E1", "T1"):
        for slots in (1, 2, 4, 8):
            ppm, phase, step_words, visit_words = rate_floor(settings, kind, slots)
            held = held_floor(settings, kind, slots)
            out(f"{kind} {slots} slots: transit step {step_words:.4f} words, visit {visit_words:.4f} words, "
                f"nco phase {phase * 1e3:.2f} mword rms ({phase * 32 * 1e3:.1f} mUI), "
                f"0.25 s mean rate {ppm:.3f} ppm rms, held rate {held:.3f} ppm rms, "
                f"gap rate {drain_rate(settings, kind, slots):.2f} ppm a LSB of y")


def sources(settings, jobs, out=print):
    import loop_run

    cases = [case for case in loop_run.matrix("2.0") if case.jitter and not case.event]
    for pattern in loop_run.PATTERNS:
        out(f"gap bias, packets {pattern}: E1 {gap_bias('E1', pattern):.3f} words, "
            f"T1 {gap_bias('T1', pattern):.3f} words")
    with multiprocessing.Pool(jobs) as pool:
        for name, bias, reference, spread, worst in pool.imap(source_phase, [(case, settings) for case in cases]):
            out(f"{name}: age bias {bias:+.3f}, reference {reference:+.3f}, window spread {spread:.3f}, "
                f"criterion (a) {worst:.3f} words")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--kp", type=int)
    parser.add_argument("--ki", type=int)
    parser.add_argument("--sources", action="store_true", help="criterion (a) from the run's sources")
    parser.add_argument("-j", "--jobs", type=int, default=4)
    arguments = parser.parse_args()
    settings = Settings(taps=TAPS)
    if arguments.kp is not None:
        settings.kp = arguments.kp
    if arguments.ki is not None:
        settings.ki = arguments.ki
    report(settings)
    if arguments.sources:
        sources(settings, arguments.jobs)


if __name__ == "__main__":
    main()
