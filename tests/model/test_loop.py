import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from desync import LoopState, Partition, Settings, latency_deviation, prefilter, sample, step  # noqa: E402

RELEASE_1_1 = Settings(loop="1.1")
import gen_cases  # noqa: E402

CASES = Path(__file__).resolve().parents[1] / "cases"


def records(name):
    text = (CASES / name).read_text().splitlines()
    return [line.split() for line in text if not line.startswith("#")]


# hand-worked steps

def test_first_visit_of_idle_e1():
    # x = (0 - 16) << 4 = -256, y = -256 * 4096 >> 15 = -32 with age 1 and half a packet of the
    # reset length of 1 slot less half a word adding floor((516 - 4096) / 1024) = -4, and a waiting
    # loop keeps I at 0 with no proportional term on an empty queue
    partition = Partition()
    s0, s1 = partition.visit(0)
    assert s0 == 0x7FFFFFDC_00000000
    assert s1 == 0x1021C6C << 28 | 0x1021C6C


def test_first_visit_of_idle_e1_release_1_1():
    # I = -32 >> 10 = -1, offset = (-32 >> 4) - 1 = -3
    partition = Partition(Settings(loop="1.1"))
    s0, s1 = partition.visit(0)
    assert s0 == 0xFFFFFFE0_FFFFFFFF
    assert s1 == (0x1021C6C - 3) << 28 | (0x1021C6C - 3)


def test_step_with_carry_and_held_pacer():
    state = LoopState(taps=[100, 200, -300, 0, 0, 0, 0, 50, 0, 0], integral=1000, phase=0xFFFFFF0, credit=3)
    x = sample(fill=20, deviation=-5, fill_target=16, fill_shift=4)
    assert x == 59
    new, release = step(state, x, RELEASE_1_1, tributary_type_t1=0, pacer_ready=False)
    assert new.taps[:8] == [59, 100, 200, -300, 0, 0, 0, 0]
    assert new.output == 7
    assert new.integral == 1000
    assert new.frequency == 0x1022054
    assert new.phase == 0x1022044
    assert new.credit == 4 and not release
    assert new.s0_row() == 0x00000007_000003E8
    assert new.s1_row() == 0x04 << 56 | 0x1022054 << 28 | 0x1022044


def test_release_spends_credit():
    state = LoopState(credit=3)
    new, release = step(state, 0, RELEASE_1_1, 0, pacer_ready=True)
    assert release and new.credit == 2
    new, release = step(LoopState(), 0, RELEASE_1_1, 0, pacer_ready=True)
    assert not release and new.credit == 0


def test_t1_uses_its_own_nominal():
    settings = Settings(type_hi=1 << 5, loop="1.1")
    assert settings.is_t1(37) and not settings.is_t1(5)
    new, _ = step(LoopState(), 0, settings, settings.is_t1(37))
    assert new.frequency == 0x0C2976D


# tap counts

def idle_outputs(taps, visits):
    partition = Partition(Settings(taps=taps))
    outputs = []
    for _ in range(visits):
        s0, _ = partition.visit(0)
        assert s0 >> 63 == 0
        y = s0 >> 32 & 0x7FFFFFFF
        outputs.append(y - (y >> 30 << 31))
    return outputs, partition.loops[0]


def test_four_taps():
    # each visit without a commit adds 516 / 1024 LSB of age, and half a 1-slot packet less half
    # a word is -4
    outputs, state = idle_outputs(4, 6)
    assert outputs == [-36, -67, -99, -130, -130, -129]
    assert state.tap_rows(4) == [0xFF00FF00FF00FF00, 0, 0]


def test_ten_taps():
    outputs, state = idle_outputs(10, 12)
    ages = [0, 1, 1, 2, 2, 3, 3, 4, 4, 5, 5, 6]
    assert outputs == [-32 * min(k, 10) + age - 4 for k, age in zip(range(1, 13), ages)]
    assert state.tap_rows(10) == [0xFF00FF00FF00FF00, 0xFF00FF00FF00FF00, 0x00000000FF00FF00]


def test_coefficients_beyond_taps_read_zero():
    settings = Settings(taps=4)
    settings.write(0x15, 0x1234)
    assert settings.read(0x13) == 0x1000
    assert settings.read(0x15) == 0


# saturation

def test_sample_saturates():
    assert sample(32, 32767, 0, 7) == 32767
    assert sample(0, -32768, 63, 7) == -32768
    assert sample(0, 0, 63, 7) == -8064


def test_latency_deviation_wraps_and_saturates():
    assert latency_deviation(0x00000010, 0xFFFFFFF0, 0) == 0x20
    assert latency_deviation(0x7FFFFFFF, 0, 0) == 32767
    assert latency_deviation(0x80000000, 0, 0) == -32768
    assert latency_deviation(1000, 900, 150) == -50


def test_prefilter_negative_coefficients_floor():
    assert prefilter([1, 0, 0, 0], [0xFFFF, 0, 0, 0]) == -1
    assert prefilter([-32768] * 10, [0x8000] * 10) == 10 * 32768


def test_integrator_and_offset_saturate():
    settings = Settings(ki=0, kp=0, loop="1.1")
    state = LoopState(taps=[32767] * 10, integral=0x7FFFFFF0)
    new, _ = step(state, 32767, settings, 0)
    assert new.integral == 0x7FFFFFFF
    assert new.frequency == (1 << 28) - 1

    state = LoopState(taps=[-32768] * 10, integral=-0x7FFFFFF0)
    new, _ = step(state, -32768, settings, 0)
    assert new.integral == -(1 << 31)
    assert new.frequency == 0
    assert new.phase == 0 and new.s0_row() & 0xFFFFFFFF == 0x80000000


def test_credit_saturates():
    state = LoopState(phase=(1 << 28) - 1, credit=255)
    new, release = step(state, 0, RELEASE_1_1, 0, pacer_ready=False)
    assert new.credit == 255 and not release


# expected results

def test_snapshot_default_matches_model():
    rows = records("snapshot_default.txt")
    assert len(rows) == 4096
    partition = Partition(Settings(taps=gen_cases.TAPS))
    for n, (visit, s0, s1) in enumerate(rows):
        assert int(visit, 16) == n
        assert partition.visit(0) == (int(s0, 16), int(s1, 16))
    # each tap of -256 at 0x1000 gives -32, the age saturated at 1023 adds 515 and half a
    # 1-slot packet less half a word -4
    assert int(rows[-1][1][:8], 16) == 515 - 4 - 32 * gen_cases.TAPS


def test_snapshot_custom_steady_state():
    [[x, y]] = records("snapshot_custom.txt")
    # x = -20 << 3, and y = -160 times the sum of the used coefficients / 32768
    coefficients = [0x2000, -0x1000, 0x1800, 0x0800, 0x0400, -0x0400, 0x0200, 0x0100]
    assert int(x, 16) == 0x10000 - 160
    assert int(y, 16) == (1 << 32) + (-160 * sum(coefficients[:gen_cases.TAPS])) // 32768
