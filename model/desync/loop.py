from dataclasses import dataclass, field

MIN_TAPS = 4
MAX_TAPS = 10
PHASE_BITS = 28
CREDIT_MAX = 255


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


@dataclass
class LoopState:
    taps: list = field(default_factory=lambda: [0] * MAX_TAPS)
    integral: int = 0
    output: int = 0
    frequency: int = 0
    phase: int = 0
    credit: int = 0

    def s0_row(self):
        return (unsigned(self.output, 32) << 32) | unsigned(self.integral, 32)

    def s1_row(self):
        return (self.credit << 56) | (self.frequency << 28) | self.phase

    def tap_rows(self, taps):
        rows = [0, 0, 0]
        for j in range(taps):
            rows[j // 4] |= unsigned(self.taps[j], 16) << (16 * (j % 4))
        return rows


def prefilter(taps, coefs):
    total = sum(signed(coef, 16) * tap for coef, tap in zip(coefs, taps))
    return saturate(total >> 15, 32)


def step(state, x, settings, tributary_type_t1, pacer_ready=True):
    # returns the new state and whether a word is released
    count = settings.taps
    taps = [x] + state.taps[:count - 1] + [0] * (MAX_TAPS - count)

    y = prefilter(taps[:count], settings.coef[:count])

    integral = saturate(state.integral + (y >> settings.ki), 32)
    offset = saturate((y >> settings.kp) + integral, 32)

    nominal = settings.nom_t1 if tributary_type_t1 else settings.nom_e1
    frequency = min(max(nominal + offset, 0), (1 << PHASE_BITS) - 1)
    total = state.phase + frequency
    phase = total & ((1 << PHASE_BITS) - 1)
    credit = state.credit
    if total >> PHASE_BITS:
        credit = min(credit + 1, CREDIT_MAX)

    release = credit > 0 and pacer_ready
    if release:
        credit -= 1

    new_state = LoopState(taps, integral, y, frequency, phase, credit)
    return new_state, release
