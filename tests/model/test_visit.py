import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from desync import FILLER_WORD, REF_RESTART, DesyncTop, LoopState, Partition, Settings, Transit, visit_step  # noqa: E402

NOM_E1 = 0x1021C6C
NOM_T1 = 0x0C2976D
SETTINGS = Settings(taps=4)


def visit(state, fill=16, write_pointer=0, transit=None, settings=SETTINGS, t1=0):
    return visit_step(state, fill, write_pointer, transit or Transit(), settings, t1)[0]


def fresh(d=0, fill=16, t1=0, fill_shift=4, **fields):
    # a 1-slot commit seen by this visit, after 1-slot packets, against a reference at 100
    values = dict(ref_ok=1, ref=100)
    values.update(fields)
    settings = Settings(taps=4, fill_shift=fill_shift)
    return visit(LoopState(**values), fill, 1, Transit(tr=(100 + d) & 0x7FF, length=1), settings=settings, t1=t1)


def idle(age, fill=16, t1=0, fill_shift=4, longest=1, **fields):
    # no commit since the last visit and no reference
    settings = Settings(taps=4, fill_shift=fill_shift)
    return visit(LoopState(age=age, longest_m1=longest - 1, **fields), fill, 0, settings=settings, t1=t1)


def commit(partition, trib, seq, slots, rtp_ts=0, arr_ts=0, ts_valid=0):
    return partition.receive(trib, seq & 0xFFFF, [0x0123456789ABCDEF] * slots, rtp_ts, arr_ts, ts_valid)


# registers

def test_reset_values_and_register_widths():
    settings = Settings()
    assert (settings.kp, settings.ki, settings.fill_target, settings.fill_shift) == (11, 5, 16, 4)
    settings.write(0x04, 0x1F)
    settings.write(0x05, 0x3F)
    assert (settings.read(0x04), settings.read(0x05)) == (0xF, 0x1F)
    settings.write(0x03, 0x1234)
    assert settings.read(0x03) == 0
    release_1_1 = Settings(loop="1.1")
    assert (release_1_1.kp, release_1_1.ki) == (4, 10)
    release_1_1.write(0x03, 0x1234)
    assert release_1_1.read(0x03) == 0x1234


def test_ref_restart_sets_every_restart_flag_and_reads_zero():
    partition = Partition()
    partition.write(0x0A, 0)
    assert all(transit.restart for transit in partition.transit) and partition.read(0x0A) == 0
    # a second write before the visits keeps the flags set
    partition.write(0x0A, 0xFFFFFFFF)
    assert all(transit.restart for transit in partition.transit) and REF_RESTART == 0x0A
    partition.visit(5)
    assert partition.transit[5].restart == 0 and partition.transit[4].restart == 1


def test_top_restarts_reference_as_ref_valid_rises():
    top = DesyncTop(taps=4)
    top.reference(0)
    top.reference(1)
    assert all(transit.restart for p in top.partitions for transit in p.transit)
    for p in top.partitions:
        p.visit(0)
    top.reference(1)
    assert [p.transit[0].restart for p in top.partitions] == [0] * 4
    top.reference(0)
    top.reference(1)
    assert [p.transit[0].restart for p in top.partitions] == [1] * 4


# transit register

def test_transit_reset_reads_zero():
    assert Transit().flops() == 0


def test_transit_written_at_commit():
    partition = Partition()
    commit(partition, 3, 10, 3, rtp_ts=0xFFFFFF00, arr_ts=0x00012345, ts_valid=1)
    # T = 0x12445, T[15:5] = 0x122, len_m1 = 2
    assert partition.transit[3].flops() == 0x4000 | 2 << 11 | 0x122
    commit(partition, 3, 11, 8, rtp_ts=0, arr_ts=0x7FFFF, ts_valid=0)
    assert partition.transit[3].flops() == 0x4000 | 7 << 11 | 0x122
    commit(partition, 3, 12, 1, rtp_ts=0, arr_ts=0x7FFFF, ts_valid=1)
    assert partition.transit[3].flops() == 0x4000 | 0x07FF
    partition.visit(3)
    assert partition.transit[3].flops() == 0x07FF


def test_length_counts_the_packet_not_the_filler():
    partition = Partition()
    commit(partition, 0, 0, 1)
    commit(partition, 0, 3, 2)
    # two missing packets of 2 slots each are filled ahead of the packet
    assert partition.queues[0].write == 1 + 4 + 2
    assert partition.transit[0].flops() >> 11 & 7 == 1


def test_restart_sets_the_restart_flag_in_the_same_write():
    partition = Partition()
    commit(partition, 0, 100, 1)
    commit(partition, 0, 109, 1, rtp_ts=0, arr_ts=64, ts_valid=1)
    assert partition.transit[0].flops() == 0xC002
    commit(partition, 0, 115, 1)
    assert partition.transit[0].restart == 1
    # a second restart before the visit keeps the flag set
    commit(partition, 0, 3, 4)
    assert partition.transit[0].flops() == 0xD802
    partition.visit(0)
    assert partition.transit[0].flops() == 0x1802


def test_dropped_packet_sets_the_restart_flag_and_aborted_writes_nothing():
    partition = Partition()
    commit(partition, 0, 0, 8)
    commit(partition, 0, 1, 8)
    commit(partition, 0, 2, 1, rtp_ts=0, arr_ts=320, ts_valid=1)
    assert partition.counters.overflow == 1
    assert partition.transit[0].flops() == 0x8000 | 7 << 11
    partition.receive(0, 3, [1], 0, 320, 1, aborted=True)
    assert partition.transit[0].flops() == 0x8000 | 7 << 11
    commit(partition, 0, 4, 1)
    assert partition.counters.overflow == 2
    assert partition.transit[0].flops() == 0x8000 | 7 << 11


# state rows

def place(fields):
    row = 0
    for low, width, value in fields:
        assert 0 <= value < 1 << width
        row |= value << low
    return row


def test_t_rows_layout():
    state = LoopState(taps=[1, -2, 3, 4] + [0] * 6, wp_last=21, age=513, longest_m1=5, ref=0x5A3, sum=-3,
                      count=0x82, ref_ok=1)
    t0, t1 = state.t_rows()
    assert t0 == place([(0, 16, 1), (16, 16, 0xFFFE), (32, 5, 21), (37, 10, 513), (47, 3, 0), (50, 3, 5)])
    assert t1 == place([(0, 16, 3), (16, 11, 0x5A3), (27, 19, (1 << 19) - 3), (46, 8, 0x82), (54, 1, 1)])


def test_t_rows_leave_top_bits_zero():
    state = LoopState(taps=[-1] * 10, wp_last=31, age=1023, longest_m1=7, ref=0x7FF, sum=-1, count=255, ref_ok=1)
    t0, t1 = state.t_rows()
    assert t0 == (1 << 53) - 1 - (7 << 47)
    assert t1 == (1 << 55) - 1


def test_s0_row_carries_run_and_31_bit_y():
    state = LoopState(run=1, output=-2, integral=-5, loop_2_0=1)
    assert state.s0_row() == 1 << 63 | 0x7FFFFFFE << 32 | 0xFFFFFFFB
    state = LoopState(run=0, output=-(1 << 30), integral=7, loop_2_0=1)
    assert state.s0_row() == 0x40000000 << 32 | 7


# packets, age and longest packet

def test_longest_packet_is_kept_at_the_visits_that_see_a_commit():
    state = visit(LoopState(), write_pointer=8, transit=Transit(length=8))
    assert state.longest_m1 == 7
    state = visit(state, write_pointer=9, transit=Transit(length=1))
    assert state.longest_m1 == 7
    state = visit(LoopState(longest_m1=2, wp_last=4), write_pointer=4, transit=Transit(length=8))
    assert state.longest_m1 == 2


def test_longest_packet_taken_anew_at_a_reference_event():
    state = LoopState(longest_m1=7, wp_last=4)
    assert visit(state, write_pointer=5, transit=Transit(restart=1, length=2)).longest_m1 == 1
    assert visit(state, write_pointer=4, transit=Transit(restart=1)).longest_m1 == 0


def test_age_counts_visits_without_commit_and_saturates():
    assert visit(LoopState(age=40, wp_last=5), write_pointer=6, transit=Transit(length=1)).age == 0
    assert visit(LoopState(age=40, wp_last=5), write_pointer=5).age == 41
    assert visit(LoopState(age=1022)).age == 1023
    assert visit(LoopState(age=1023)).age == 1023


def test_wrapped_write_pointer_is_a_commit():
    state = visit(LoopState(age=9, wp_last=30), write_pointer=2, transit=Transit(length=4))
    assert (state.age, state.wp_last) == (0, 2)


# phase error

def test_age_scaling_floors():
    # floor((age' * K_a - 4096) / 1024) at FILL_SHIFT 4, floor((age' * K_a - 4096) / 128) at 7,
    # the 4096 being half a 1-slot packet less half a word
    assert idle(0).output == -4
    assert idle(1).output == -3
    assert idle(999, fill_shift=7).output == 3999
    assert idle(999, fill_shift=7, t1=1).output == 3007
    assert idle(1023, fill_shift=7).output == 4091
    assert idle(1023, fill_shift=7, t1=1).output == 3076


def test_half_the_longest_packet_is_subtracted():
    # (10 * 516 - 15 * 4096) / 1024 = -54.96
    assert idle(9, longest=8).output == -55
    assert idle(9, longest=8, fill_shift=7).output == -440


def test_deviation_scaling_floors():
    # floor((d * K_d - 4096) * 2^FILL_SHIFT / 2^14), the 4096 being half a 1-slot packet less half a word
    assert fresh(0).output == -4
    assert fresh(5).output == -3
    assert fresh(-5).output == -6
    assert fresh(500).output == 101
    assert fresh(-500).output == -110
    assert fresh(500, t1=1).output == 75
    assert fresh(-500, t1=1).output == -84
    assert fresh(500, fill_shift=7).output == 811
    assert fresh(500, fill_shift=7, t1=1).output == 604
    assert fresh(500, fill_shift=0).output == 6


def test_fill_adds_through_the_prefilter():
    state = fresh(0, fill=20, taps=[64, 64, 64] + [0] * 7)
    assert state.output == 32 - 4
    assert state.taps[:4] == [64, 64, 64, 64]


def test_deviation_not_used_without_reference():
    assert fresh(300, ref_ok=0).output == -4
    assert fresh(-300, ref_ok=0).output == -4


# reference acquisition

def acquire(transits, state=None, restart=0):
    # one sample a visit, restart pending at the first
    state = state or LoopState()
    outputs = []
    for tr in transits:
        write_pointer = (state.wp_last + 1) % 32
        state = visit(state, 16, write_pointer, Transit(restart=restart, sample=1, tr=tr & 0x7FF, length=1))
        outputs.append(state.output)
        restart = 0
    return state, outputs


def test_reference_is_mean_of_256_samples():
    state, outputs = acquire([1000] + [1003] * 254)
    assert (state.ref_ok, state.count, state.ref, state.sum) == (0, 255, 1000, 3 * 254)
    assert outputs == [-4] * 255
    state, _ = acquire([1003], state)
    # 765 >>> 8 = 2
    assert (state.ref_ok, state.count, state.ref, state.sum) == (1, 0, 1002, 0)


def test_reference_mean_floors_and_wraps():
    state, _ = acquire([1000] + [997] * 255)
    assert state.ref == 997 and state.ref_ok
    # 2 - 2040 is +10 steps in 11 bits, 2550 >>> 8 = 9
    state, _ = acquire([2040] + [2] * 255)
    assert state.ref == 1 and state.ref_ok


def test_sum_holds_the_widest_acquisition():
    state, _ = acquire([0] + [1023] * 254)
    assert state.sum == 1023 * 254 and not state.ref_ok
    state, _ = acquire([0] + [1024] * 254)
    assert state.sum == -1024 * 254
    assert state.t_rows()[1] >> 27 & (1 << 19) - 1 == (1 << 19) - 1024 * 254


def test_visit_without_new_sample_keeps_count():
    state, _ = acquire([500] * 10)
    again = visit(state, 16, state.wp_last, Transit(tr=900))
    assert (again.count, again.sum, again.ref) == (10, 0, 500)


def test_deviation_used_once_reference_taken():
    state, _ = acquire([1000] * 256)
    state, outputs = acquire([1100, 1100, 900], state)
    # floor((100 * 216 - 8192) / 1024) and floor((-100 * 216 - 8192) / 1024)
    assert outputs == [17, 17, -26]
    assert state.ref == 1000 and state.ref_ok


def test_restart_restarts_acquisition_with_same_visit_sample():
    state, _ = acquire([1000] * 256)
    state, outputs = acquire([1500], state, restart=1)
    assert outputs == [-4]
    assert (state.ref_ok, state.count, state.ref) == (0, 1, 1500)


def test_restart_without_sample_clears_reference():
    state, _ = acquire([1000] * 256)
    state = visit(state, 16, state.wp_last, Transit(restart=1, tr=1000))
    assert (state.ref_ok, state.count, state.ref) == (0, 0, 1000)


def test_event_during_acquisition_starts_it_again():
    state, _ = acquire([700] * 10)
    state = visit(state, 16, state.wp_last, Transit(restart=1, tr=700))
    assert (state.ref_ok, state.count, state.sum) == (0, 0, 0)
    state, _ = acquire([1200], state)
    assert (state.count, state.ref) == (1, 1200)


def test_sequence_restart_restarts_acquisition():
    state, _ = acquire([1000] * 256)
    transit = Transit(restart=1, sample=1, tr=1900, length=1)
    state = visit(state, 16, state.wp_last + 1, transit)
    assert (state.ref_ok, state.count, state.ref, state.output) == (0, 1, 1900, -4)


def test_rail_restarts_acquisition():
    state, _ = acquire([1000] * 256)
    state, outputs = acquire([1000 + 511, 1000 - 511], state)
    assert state.ref_ok and outputs == [103, -112]
    state, outputs = acquire([1000 - 512], state)
    assert outputs == [-4]
    assert (state.ref_ok, state.count, state.ref) == (0, 1, 488)
    state, _ = acquire([1000] * 256)
    state, outputs = acquire([1000 + 512], state)
    assert outputs == [-4] and (state.ref_ok, state.ref) == (0, 1512)


def test_rail_without_sample_clears_reference():
    state = LoopState(ref=0, ref_ok=1)
    state = visit(state, 16, 1, Transit(tr=600, length=1))
    assert (state.ref_ok, state.count, state.output) == (0, 0, -4)


# several events between two visits

def referenced_partition():
    partition = Partition(Settings(taps=4))
    partition.loops[0] = LoopState(run=1, ref_ok=1, ref=100)
    return partition


def test_two_ref_restart_writes_between_two_visits_restart_the_reference():
    partition = referenced_partition()
    partition.write(REF_RESTART, 0)
    partition.write(REF_RESTART, 0)
    partition.visit(0)
    assert (partition.loops[0].ref_ok, partition.loops[0].run) == (0, 0)


def test_two_dropped_packets_between_two_visits_restart_the_reference():
    partition = referenced_partition()
    commit(partition, 0, 0, 8)
    commit(partition, 0, 1, 8)
    commit(partition, 0, 2, 1)
    commit(partition, 0, 3, 1)
    assert partition.counters.overflow == 2
    partition.visit(0)
    assert partition.loops[0].ref_ok == 0


def test_two_sequence_restarts_between_two_visits_restart_the_reference():
    partition = referenced_partition()
    commit(partition, 0, 10, 1)
    commit(partition, 0, 30, 1)
    commit(partition, 0, 50, 1)
    partition.visit(0)
    assert partition.loops[0].ref_ok == 0


def test_two_samples_between_two_visits_give_one_sample_of_the_latest_packet():
    partition = Partition(Settings(taps=4))
    commit(partition, 0, 0, 1, rtp_ts=0, arr_ts=1000 << 5, ts_valid=1)
    commit(partition, 0, 1, 1, rtp_ts=0, arr_ts=1010 << 5, ts_valid=1)
    partition.visit(0)
    assert (partition.loops[0].count, partition.loops[0].ref) == (1, 1010)
    partition.visit(0)
    assert partition.loops[0].count == 1


def test_two_packets_a_visit_take_the_reference_at_the_256th_visit():
    partition = Partition(Settings(taps=4))
    queue = partition.queues[0]
    for n in range(256):
        assert partition.loops[0].ref_ok == 0
        for k in range(2):
            commit(partition, 0, 2 * n + k, 1, rtp_ts=0, arr_ts=(1000 + n % 2) << 5, ts_valid=1)
        partition.visit(0)
        # the test drains the queue, so that no packet is dropped
        queue.read, queue.half = queue.write, 0
    assert partition.counters.overflow == 0
    assert (partition.loops[0].ref_ok, partition.loops[0].ref) == (1, 1000)


# start and running

def waiting(d=0, fill=18, **fields):
    return fresh(d, fill=fill, run=0, **fields)


def test_start_window_is_one_lsb():
    # y = 2 * (fill - 16) + floor((d * 216 - 4096) / 1024) with one tap written
    assert waiting(5, 17).output == -1 and waiting(5, 17).run == 1
    assert waiting(5, 18).output == 1 and waiting(5, 18).run == 1
    assert waiting(0, 18).output == 0 and waiting(0, 18).run == 1
    assert waiting(0, 19).output == 2 and waiting(0, 19).run == 0
    assert waiting(0, 17).output == -2 and waiting(0, 17).run == 0


def test_no_start_without_reference_or_with_empty_queue():
    assert waiting(0, 18, ref_ok=0).run == 0
    # an empty queue and 72 visits without a commit: y = -32 + floor((72 * 516 - 4096) / 1024) = 0
    assert idle(71, fill=0, ref_ok=1).output == 0
    assert idle(71, fill=0, ref_ok=1).run == 0
    assert idle(67, fill=1, ref_ok=1).output == 0
    assert idle(67, fill=1, ref_ok=1).run == 1


def test_start_on_the_visit_that_takes_the_reference():
    state, _ = acquire([1000] * 255)
    transit = Transit(sample=1, tr=1000, length=1)
    started = visit(state, 18, state.wp_last + 1, transit)
    assert (started.ref_ok, started.run, started.output) == (1, 1, 0)


def test_start_visit_adds_to_the_integrator():
    state = waiting(0, 18, integral=100)
    assert state.run == 1 and state.integral == 100
    state = waiting(5, 18, integral=100)
    assert state.integral == 101


def test_running_tributary_stays_with_large_error():
    state = fresh(0, fill=32, run=1, integral=0, age=700)
    assert state.run == 1 and state.output == 32 - 4 and state.integral == 28
    state = idle(700, fill=20, run=1, ref_ok=1, integral=-3)
    assert state.run == 1 and state.integral == -3 + 8 + 349


def test_event_sends_running_tributary_back_to_wait():
    state = visit(LoopState(run=1, ref_ok=1, ref=100, integral=640), 20, 0, Transit(tr=100, restart=1))
    assert (state.run, state.ref_ok, state.integral) == (0, 0, 640)
    state = visit(LoopState(run=1, ref_ok=1, ref=100, integral=640), 20, 0, Transit(tr=100 + 600))
    assert (state.run, state.ref_ok, state.integral) == (0, 0, 640)


def test_waiting_tributary_that_runs_dry_too_full_takes_its_reference_anew():
    # the queue empty 20 visits after an 8-slot packet while the last y was 17
    state = idle(19, fill=0, longest=8, ref_ok=1, ref=300, output=17)
    assert (state.ref_ok, state.count) == (0, 0)
    # not at y 16, nor 256 visits after the packet as in a gap, nor while running
    assert idle(19, fill=0, longest=8, ref_ok=1, output=16).ref_ok == 1
    assert idle(255, fill=0, longest=8, ref_ok=1, output=17).ref_ok == 1
    assert idle(19, fill=0, longest=8, ref_ok=1, output=17, run=1).ref_ok == 1
    # a T1 packet of 8 slots lasts 320 visits
    assert idle(318, fill=0, longest=8, ref_ok=1, output=17, t1=1).ref_ok == 0


def test_empty_queue_without_commit_goes_to_holdover():
    state = idle(300, fill=0, run=1, ref_ok=1, integral=-7000)
    assert state.run == 0 and state.integral == -7000
    assert state.frequency == NOM_E1 + (-7000 >> 5)
    state = idle(300, fill=0, run=1, ref_ok=1, integral=-7000, t1=1)
    assert state.frequency == NOM_T1 - 219
    # a commit seen by the same visit keeps it running
    state = visit(LoopState(run=1, ref_ok=1, ref=0, wp_last=3), 0, 4, Transit(length=1))
    assert state.run == 1


# pi filter and nco

def test_integrator_only_when_running():
    state = waiting(0, 23, integral=1000)
    assert (state.run, state.output, state.integral) == (0, 10, 1000)
    state = fresh(0, fill=23, run=1, integral=1000)
    assert (state.run, state.output, state.integral) == (1, 10, 1010)


def test_proportional_only_with_a_non_empty_queue():
    state = waiting(0, 23, integral=1000)
    assert state.frequency == NOM_E1 + 31 + (10 << 11)
    state = idle(700, fill=0, integral=1000, ref_ok=0)
    assert state.output == 317 and state.frequency == NOM_E1 + 31


def test_frequency_is_exact_sum_then_clamp():
    settings = Settings(taps=4, kp=15, ki=0)
    state = visit(LoopState(integral=-(1 << 31)), 16, 0, settings=settings)
    assert state.frequency == 0
    state = visit(LoopState(run=1, ref_ok=1, age=1000, integral=(1 << 31) - 1), 16, 0, settings=settings)
    assert state.integral == (1 << 31) - 1 and state.frequency == (1 << 28) - 1
    state = visit(LoopState(integral=-33), 16, 0)
    assert state.output == -4 and state.frequency == NOM_E1 - 2 - (4 << 11)


# release

def running_partition(settings):
    partition = Partition(settings)
    partition.loops[0] = LoopState(run=1, ref_ok=1, loop_2_0=1)
    return partition


def test_waiting_tributary_plays_ais_and_reads_its_queue():
    partition = Partition(Settings(taps=4, nom_e1=(1 << 28) - 1))
    commit(partition, 0, 0, 2)
    fills = []
    for _ in range(6):
        fills.append(partition.queues[0].fill())
        partition.visit(0)
    assert partition.loops[0].run == 0
    assert fills == [4, 4, 3, 2, 1, 0]
    assert partition.played[0] == [FILLER_WORD] * 5
    assert partition.counters.underflow == 0


def test_running_tributary_plays_its_queue_then_waits():
    partition = running_partition(Settings(taps=4, nom_e1=(1 << 28) - 1))
    partition.receive(0, 7, [0x0102030405060708])
    partition.loops[0].credit = 1
    for _ in range(3):
        partition.visit(0)
    assert partition.played[0] == [0x01020304, 0x05060708, FILLER_WORD]
    assert partition.loops[0].run == 0
    assert partition.counters.underflow == 0


def test_holdover_plays_held_frequency():
    partition = running_partition(Settings(taps=4))
    partition.loops[0].integral = 3200
    commit(partition, 0, 0, 1)
    visits = 0
    while partition.loops[0].run:
        partition.visit(0)
        visits += 1
        assert visits < 200
    assert partition.queues[0].fill() == 0
    held = partition.loops[0].integral
    for _ in range(100):
        partition.visit(0)
        assert partition.loops[0].frequency == NOM_E1 + (held >> 5)
    assert partition.loops[0].integral == held and partition.counters.underflow == 0
    assert partition.played[0][-1] == FILLER_WORD
