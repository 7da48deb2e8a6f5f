from dataclasses import dataclass, field

MIN_TAPS = 4
MAX_TAPS = 10
PHASE_BITS = 28
CREDIT_MAX = 255

# release 2.0
TRANSIT_BITS = 11
TRANSIT_SHIFT = 5
RAIL = 512
AGE_MAX = 1023
SAMPLES = 256
RATE_SCALE = (216, 163)
AGE_SCALE = (516, 389)


def saturate(value, width):
    high = (1 << (width - 1)) - 1
    low = -(1 << (width - 1))
    return max(low, min(high, value))


def signed(value, width):
    value &= (1 << width) - 1
    if value >> (width - 1):
        value -= 1 << width
    return value


def unsigned(value, width):
    return value & ((1 << width) - 1)


def latency_deviation(arrival, rtp, lat_target):
    return saturate(signed(arrival - rtp - lat_target, 32), 16)


def sample(fill, deviation, fill_target, fill_shift):
    return saturate(((fill - fill_target) << fill_shift) + deviation, 16)


def fill_sample(fill, owed, fill_target, fill_shift):
    # release 2.0's and 2.1's x, with owed 0 for release 2.0
    return saturate((fill - owed - fill_target) << fill_shift, 16)


def transit_step(arrival, rtp):
    return (((arrival - rtp) & 0xFFFFFFFF) >> TRANSIT_SHIFT) & ((1 << TRANSIT_BITS) - 1)


@dataclass
class Transit:
    # restart and sample are pending flags, set by their events and cleared
    # by the tributary's next visit
    restart: int = 0
    sample: int = 0
    tr: int = 0
    length: int = 1

    def flops(self):
        return self.restart << 15 | self.sample << 14 | (self.length - 1 & 7) << 11 | self.tr


@dataclass
class LoopState:
    taps: list = field(default_factory=lambda: [0] * MAX_TAPS)
    integral: int = 0
    output: int = 0
    frequency: int = 0
    phase: int = 0
    credit: int = 0
    run: int = 0
    wp_last: int = 0
    len_last: int = 0
    age: int = 0
    ref: int = 0
    sum: int = 0
    count: int = 0
    ref_ok: int = 0
    loop_2_0: int = 0
    longest_m1: int = 0

    def s0_row(self):
        if self.loop_2_0:
            return self.run << 63 | unsigned(self.output, 31) << 32 | unsigned(self.integral, 32)
        return (unsigned(self.output, 32) << 32) | unsigned(self.integral, 32)

    def s1_row(self):
        return (self.credit << 56) | (self.frequency << 28) | self.phase

    def tap_rows(self, taps):
        rows = [0, 0, 0]
        for j in range(taps):
            rows[j // 4] |= unsigned(self.taps[j], 16) << (16 * (j % 4))
        return rows

    def t_rows(self):
        # TAPS 4 only: the three newest taps are stored, two in T0 and one in T1,
        # and bits 47 to 49 of T0 are written as zero
        t0 = unsigned(self.taps[0], 16) | unsigned(self.taps[1], 16) << 16
        t0 |= self.wp_last << 32 | self.age << 37 | self.longest_m1 << 50
        t1 = unsigned(self.taps[2], 16) | self.ref << 16 | unsigned(self.sum, 19) << 27
        t1 |= self.count << 46 | self.ref_ok << 54
        return t0, t1


def prefilter(taps, coefs):
    total = sum(signed(coef, 16) * tap for coef, tap in zip(coefs, taps))
    return saturate(total >> 15, 32)


def nco(state, frequency, pacer_ready):
    total = state.phase + frequency
    phase = total & ((1 << PHASE_BITS) - 1)
    credit = state.credit
    if total >> PHASE_BITS:
        credit = min(credit + 1, CREDIT_MAX)
    release = credit > 0 and pacer_ready
    if release:
        credit -= 1
    return phase, credit, release


def step(state, x, settings, tributary_type_t1, pacer_ready=True):
    # release 1.1's filter; returns the new state and whether a word is released
    count = settings.taps
    taps = [x] + state.taps[:count - 1] + [0] * (MAX_TAPS - count)

    y = prefilter(taps[:count], settings.coef[:count])

    integral = saturate(state.integral + (y >> settings.ki), 32)
    offset = saturate((y >> settings.kp) + integral, 32)

    nominal = settings.nom_t1 if tributary_type_t1 else settings.nom_e1
    frequency = min(max(nominal + offset, 0), (1 << PHASE_BITS) - 1)
    phase, credit, release = nco(state, frequency, pacer_ready)

    new_state = LoopState(taps, integral, y, frequency, phase, credit)
    return new_state, release


def visit_step(state, fill, write_pointer, transit, settings, tributary_type_t1, pacer_ready=True, queued=0):
    # Release 2.0's or 2.1's visit; returns the new state and whether a word
    # is released. The caller clears the transit's pending flags after it.
    t1 = 1 if tributary_type_t1 else 0
    release_2_1 = settings.loop == "2.1"

    # commits since the last visit
    new = (write_pointer - state.wp_last) % 32
    age = 0 if new else min(state.age + 1, AGE_MAX)

    # reference events and a new sample, pending since the last visit
    event = transit.restart
    sampled = transit.sample

    # deviation, from the reference as read
    deviation = signed(transit.tr - state.ref, TRANSIT_BITS)
    rail = state.ref_ok and abs(deviation) >= RAIL

    # longest packet since the last reference event, less one
    longest_m1 = 0 if event else state.longest_m1
    if new:
        longest_m1 = max(longest_m1, transit.length - 1)
    longest = longest_m1 + 1

    # A waiting tributary whose queue runs dry within a packet interval while
    # its last y said too full cannot start, as after an unseen transit step
    # beyond the queue's margin, so its reference is taken anew like at a rail.
    interval = longest * (40 if t1 else 32)
    stuck = state.ref_ok and not state.run and fill == 0 and not new and state.output > 16 and age < interval
    rail = rail or stuck
    if not state.ref_ok or event or rail:
        deviation = 0

    # acquisition
    ok, count, total, ref = state.ref_ok, state.count, state.sum, state.ref
    if event or rail:
        ok = 0
        count = 0
    if sampled and not ok:
        if count == 0:
            ref = transit.tr
            total = 0
            count = 1
        else:
            total += signed(transit.tr - ref, TRANSIT_BITS)
            if count == SAMPLES - 1:
                ref = (ref + (total >> 8)) & ((1 << TRANSIT_BITS) - 1)
                ok = 1
                count = 0
                total = 0
            else:
                count += 1

    # Phase error in y's scale: the fill that the queue held just after the
    # last packet (the words due since then at the nominal rate added back)
    # against the target plus half the longest packet less half a word, with
    # the packet's deviation. It does not ripple with the packets nor step
    # with their lengths. A slot being played still counts as used, so a
    # packet always fits below 31 words, and this centres the fill's excursion
    # for every pattern within 0 to 31 words. Release 2.1 takes off what the
    # NCO has given and the pacer has not yet played (the credit as read and
    # the tributary's requests that wait for their word), so that a held
    # egress does not read as phase error.
    owed = state.credit + queued if release_2_1 else 0
    taps_used = settings.taps
    x = fill_sample(fill, owed, settings.fill_target, settings.fill_shift)
    taps = [x] + state.taps[:taps_used - 1] + [0] * (MAX_TAPS - taps_used)
    y_fill = prefilter(taps[:taps_used], settings.coef[:taps_used])
    correction = deviation * RATE_SCALE[t1] + age * AGE_SCALE[t1] - ((2 * longest - 1) << 12)
    y = y_fill + ((correction << settings.fill_shift) >> 14)

    # mode
    if state.run:
        run = 0 if event or rail or (fill == 0 and not new) else 1
    else:
        run = 1 if ok and fill != 0 and -1 <= y <= 1 else 0

    # PI filter. With the age at its cap the age term no longer adds back the
    # words due, so release 2.1 holds the integrator and drops the
    # proportional term there, or a held egress in a gap would wind them.
    frozen = release_2_1 and age == AGE_MAX
    integral = saturate(state.integral + y, 32) if run and not frozen else state.integral
    proportional = y << settings.kp if fill != 0 and not frozen else 0
    nominal = settings.nom_t1 if t1 else settings.nom_e1
    frequency = min(max(nominal + (integral >> settings.ki) + proportional, 0), (1 << PHASE_BITS) - 1)
    phase, credit, release = nco(state, frequency, pacer_ready)

    new_state = LoopState(taps, integral, y, frequency, phase, credit, run, write_pointer, 0, age,
                          ref, total, count, ok, 1, longest_m1)
    return new_state, release
