import random
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from desync import FILLER_WORD, LoopState, Partition, RequestQueue, Settings, Transit, fill_sample, visit_step  # noqa: E402
import loop_run  # noqa: E402

NOM_E1 = 0x1021C6C
RELEASE_2_0 = Settings(taps=4)
RELEASE_2_1 = Settings(taps=4, loop="2.1")


def visit(state, fill=16, write_pointer=0, settings=RELEASE_2_1, queued=0, pacer_ready=True):
    return visit_step(state, fill, write_pointer, Transit(), settings, 0, pacer_ready, queued)[0]


def running(**fields):
    values = dict(run=1, ref_ok=1, loop_2_0=1)
    values.update(fields)
    return LoopState(**values)


def fast_settings(loop="2.1"):
    # y moves the nco by a few LSB only, so it carries at every visit from a full phase
    return Settings(taps=4, loop=loop, nom_e1=(1 << 28) - 1, kp=0, ki=31)


def fast_partition(loop="2.1", others=0.0, run=1):
    partition = Partition(fast_settings(loop), RequestQueue(others))
    partition.loops[0] = running(run=run, phase=(1 << 28) - 1)
    return partition


# the sample

def test_sample_takes_off_the_credit_and_the_queued_requests():
    # x = (fill - credit - queued - 16) << 4
    assert visit(LoopState(credit=3), fill=20).taps[0] == (20 - 3 - 16) << 4
    assert visit(LoopState(credit=3), fill=20, queued=2).taps[0] == (20 - 5 - 16) << 4
    assert visit(LoopState(credit=3), fill=20, queued=2, settings=RELEASE_2_0).taps[0] == (20 - 16) << 4


def test_credit_is_read_before_the_visits_carry_and_release():
    state = LoopState(credit=0, phase=(1 << 28) - 1)
    new, release = visit_step(state, 20, 0, Transit(), RELEASE_2_1, 0, False, 0)
    assert new.taps[0] == (20 - 16) << 4 and new.credit == 1 and not release
    new, release = visit_step(new, 20, 0, Transit(), RELEASE_2_1, 0, True, 0)
    assert new.taps[0] == (20 - 1 - 16) << 4 and new.credit == 0 and release


def test_fill_sample_is_the_visits_x():
    assert fill_sample(20, 5, 16, 4) == -16 and fill_sample(0, 241, 16, 7) == -32768
    assert fill_sample(32, 0, 0, 7) == 4096 and fill_sample(0, 0, 63, 7) == -8064


def test_sample_saturates_to_16_bits():
    # an empty queue with 241 credits at FILL_SHIFT 7 is -32,896, which wraps to +32,640 unsaturated
    settings = Settings(taps=4, loop="2.1", fill_shift=7)
    assert visit(LoopState(credit=241), fill=0, settings=settings).taps[0] == -32768
    assert visit(LoopState(credit=240), fill=0, settings=settings).taps[0] == -32768
    assert visit(LoopState(credit=239), fill=0, settings=settings).taps[0] == -(255 << 7)
    settings = Settings(taps=4, loop="2.1", fill_shift=7, fill_target=0)
    assert visit(LoopState(), fill=32, settings=settings, queued=-300).taps[0] == 32767


def test_without_credit_or_queued_requests_both_releases_agree():
    rng = random.Random(21)
    for _ in range(300):
        fields = dict(run=rng.getrandbits(1), ref_ok=1, ref=100, integral=rng.randrange(-50000, 50000),
                      age=rng.randrange(0, 1022), longest_m1=rng.randrange(8), phase=rng.getrandbits(28),
                      taps=[rng.randrange(-256, 257) for _ in range(4)] + [0] * 6, output=rng.randrange(-40, 40))
        fill = rng.randrange(0, 33)
        pointer = rng.randrange(32)
        transit = Transit(tr=rng.randrange(60, 140), length=rng.randrange(1, 9))
        old = visit_step(LoopState(**fields), fill, pointer, transit, RELEASE_2_0, 0)
        new = visit_step(LoopState(**fields), fill, pointer, transit, RELEASE_2_1, 0)
        assert old == new


# the age at its cap

def test_integrator_and_proportional_term_hold_at_the_age_cap():
    state = running(age=1022, integral=3200, credit=40, wp_last=5)
    new = visit(state, fill=16, write_pointer=5)
    assert new.age == 1023 and new.run == 1
    assert new.integral == 3200 and new.frequency == NOM_E1 + (3200 >> 5)
    held = visit(new, fill=16, write_pointer=5)
    assert held.integral == 3200 and held.frequency == NOM_E1 + (3200 >> 5)
    # release 2.0 winds on, and a commit ends the hold
    assert visit(state, fill=16, write_pointer=5, settings=RELEASE_2_0).integral != 3200
    assert visit(new, fill=16, write_pointer=6).integral != 3200


def test_age_below_its_cap_keeps_both_terms():
    new = visit(running(age=1021, integral=3200, wp_last=5), fill=24, write_pointer=5)
    assert new.age == 1022 and new.integral == 3200 + new.output
    assert new.frequency == NOM_E1 + (new.integral >> 5) + (new.output << 11)


# the pacer's request queue

def test_release_pops_its_word_at_the_pacer():
    partition = fast_partition()
    partition.receive(0, 1, [0x0102030405060708])
    partition.visit(0)
    assert partition.played[0] == [] and partition.requests.owed(0) == 1 and partition.queues[0].fill() == 2
    partition.drain()
    assert partition.played[0] == [0x01020304] and partition.requests.owed(0) == 0
    assert partition.queues[0].fill() == 1


def test_held_egress_keeps_the_word_in_the_fill_and_the_sample_sees_it_owed():
    partition = fast_partition()
    partition.receive(0, 1, [0x0102030405060708] * 4)
    partition.requests.output = 4
    partition.visit(0)
    partition.drain(held=True)
    assert partition.played[0] == [] and partition.queues[0].fill() == 8
    partition.visit(0)
    assert partition.loops[0].taps[0] == (8 - 1 - 16) << 4
    partition.drain(held=True)
    assert partition.requests.owed(0) == 2
    partition.drain()
    assert len(partition.played[0]) == 2 and partition.queues[0].fill() == 6


def test_output_queue_takes_four_words_of_a_held_egress():
    requests = RequestQueue()
    for trib in range(6):
        requests.push(trib, False, True)
    popped = requests.advance(held=True)
    assert [request.trib for request in popped] == [0, 1, 2, 3]
    assert requests.advance(held=True) == [] and len(requests.entries) == 2
    assert [request.trib for request in requests.advance()] == [4, 5]


def test_room_ends_past_six_waiting_requests_and_the_credit_waits():
    partition = fast_partition()
    partition.receive(0, 1, [0] * 8)
    requests = partition.requests
    requests.output = 4
    for _ in range(6):
        requests.push(None, False, True)
    partition.visit(0)
    assert len(requests.entries) == 7 and partition.loops[0].credit == 0
    partition.visit(0)
    assert len(requests.entries) == 7 and partition.loops[0].credit == 1
    assert partition.loops[0].taps[0] == (16 - 0 - 1 - 16) << 4
    partition.visit(0)
    assert partition.loops[0].credit == 2 and partition.loops[0].taps[0] == (16 - 1 - 1 - 16) << 4


def test_other_tributaries_fill_a_held_queue_to_its_room():
    requests = RequestQueue(others=4.0)
    requests.advance(held=True)
    assert len(requests.entries) == 0 and requests.output == 4
    requests.advance(held=True)
    assert len(requests.entries) == 4
    requests.advance(held=True)
    assert len(requests.entries) == 7 and requests.waiting == 1 and not requests.room()
    while requests.waiting or requests.entries:
        requests.advance()
    assert requests.room() and requests.output == 0


def test_queue_held_full_pops_what_waits_and_leaves_no_room():
    partition = fast_partition()
    partition.receive(0, 1, [0] * 2)
    partition.visit(0)
    partition.drain(held=True, full=True)
    assert not partition.requests.room() and partition.played[0] == [0]
    partition.visit(0)
    assert partition.loops[0].credit == 1 and partition.requests.owed(0) == 0
    partition.drain(held=True, full=True)
    partition.visit(0)
    assert partition.loops[0].credit == 2 and partition.played[0] == [0]
    partition.drain()
    partition.visit(0)
    assert partition.requests.owed(0) == 1 and partition.loops[0].credit == 2
    partition.drain()
    assert partition.played[0] == [0, 0] and partition.requests.room()


def test_waiting_request_that_finds_the_queue_empty_plays_ais_without_underflow():
    partition = fast_partition(run=0)
    partition.receive(0, 1, [0x0102030405060708])
    partition.requests.output = 4
    for _ in range(3):
        partition.visit(0)
    assert [request.take for request in partition.requests.entries] == [True, True, True]
    partition.drain()
    assert partition.played[0] == [FILLER_WORD] * 3
    assert partition.counters.underflow == 0 and partition.queues[0].fill() == 0


def test_waiting_release_from_an_empty_queue_keeps_a_later_packet_whole():
    partition = fast_partition(run=0)
    partition.requests.output = 4
    partition.visit(0)
    assert [request.take for request in partition.requests.entries] == [False]
    partition.receive(0, 1, [0x0102030405060708])
    partition.drain()
    assert partition.played[0] == [FILLER_WORD] and partition.queues[0].fill() == 2


def test_running_request_that_finds_the_queue_empty_counts_an_underflow():
    partition = fast_partition()
    partition.receive(0, 1, [0x0102030405060708])
    partition.requests.output = 4
    for _ in range(3):
        partition.visit(0)
    partition.drain()
    assert partition.played[0] == [0x01020304, 0x05060708, FILLER_WORD]
    assert partition.counters.underflow == 1


def test_no_hold_plays_every_word_before_the_next_visit():
    partition = fast_partition(others=63 * 64000 / loop_run.VISIT_HZ)
    partition.receive(0, 1, [0] * 8)
    for n in range(12):
        partition.visit(0)
        partition.drain()
        assert len(partition.played[0]) == n + 1 and partition.requests.owed(0) == 0


# the judge of a hold

def judge_hold(rate_ppm, drops=False, overflows=()):
    # a settled record whose played rate departs by rate_ppm over the 50 ms from the hold
    case = loop_run.Case("E1 +0 ppm, packets 1, deviation 0", "1", "E1", 0, False, "hold", hold_us=200, drops=drops)
    source = loop_run.Source(case, random.Random(1))
    visits = case.visits
    nominal = source.rate * (1 << 28) / loop_run.VISIT_HZ
    begin = loop_run.visit_at(0.5)
    frequencies = [nominal] * visits
    for n in range(begin, begin + loop_run.visit_at(loop_run.GAP)):
        frequencies[n] = nominal * (1 + rate_ppm * 1e-6)
    settings = Settings(taps=loop_run.TAPS)
    phases = [float(settings.fill_target)] * visits
    runs = bytearray([1]) * visits
    ref_ok = bytearray([1]) * visits
    if overflows:
        for n in range(overflows[0], overflows[0] + 5000):
            ref_ok[n] = 0
    return loop_run.judge(case, source, settings, phases, frequencies, runs, ref_ok, bytearray(visits), [], [],
                          list(overflows), begin)


def test_hold_rate_is_judged_against_one_ppm():
    _, figures, checks = judge_hold(2.0)
    assert abs(figures["hold rate ppm"] - 2.0) < 0.01
    assert not checks["hold rate"] and checks["b"] and checks["c"] and checks["settled"]
    _, figures, checks = judge_hold(0.5)
    assert abs(figures["hold rate ppm"] - 0.5) < 0.01 and all(checks.values())


def test_hold_past_the_headroom_must_drop_and_take_the_reference_anew():
    begin = loop_run.visit_at(0.5)
    _, figures, checks = judge_hold(0.0, drops=True, overflows=[begin + 250])
    assert checks["drop"] and abs(figures["first drop us"] - 250 / loop_run.VISIT_HZ * 1e6) < 1e-6
    _, figures, checks = judge_hold(0.0, drops=True)
    assert not checks["drop"] and figures["first drop us"] is None
