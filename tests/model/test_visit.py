import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from desync import FILLER_WORD, REF_RESTART, DesyncTop, LoopState, Partition, Settings, Transit, visit_step  # noqa: E402

NOM_E1 = 0x1021C6C
NOM_T1 = 0x0C2976D
SETTINGS = Settings(taps=4)


def running(**fields):
    # a started loop that saw its last 1-slot commit at the visit before
    values = dict(run=1, len_last=1, wp_last=1, ref_ok=1, ref=100)
    values.update(fields)
    return LoopState(**values)


def visit(state, fill=16, write_pointer=1, transit=None, epoch=0, settings=SETTINGS, t1=0):
    return visit_step(state, fill, write_pointer, transit or Transit(tr=100), epoch, settings, t1)[0]


def commit(partition, trib, seq, slots, rtp_ts=0, arr_ts=0, ts_valid=0):
    return partition.receive(trib, seq & 0xFFFF, [0x0123456789ABCDEF] * slots, rtp_ts, arr_ts, ts_valid)


# registers

def test_reset_values_and_register_widths():
    settings = Settings()
    assert (settings.kp, settings.ki, settings.fill_target, settings.fill_shift) == (10, 7, 16, 4)
    settings.write(0x04, 0x1F)
    assert settings.read(0x04) == 0xF
    settings.write(0x03, 0x1234)
    assert settings.read(0x03) == 0
    release_1_1 = Settings(loop="1.1")
    assert (release_1_1.kp, release_1_1.ki) == (4, 10)
    release_1_1.write(0x03, 0x1234)
    assert release_1_1.read(0x03) == 0x1234


def test_ref_restart_toggles_epoch_and_reads_zero():
    partition = Partition()
    partition.write(REF_RESTART, 0)
    assert partition.settings.epoch == 1 and partition.read(REF_RESTART) == 0
    partition.write(REF_RESTART, 0xFFFFFFFF)
    assert partition.settings.epoch == 0


def test_top_restarts_reference_as_ref_valid_rises():
    top = DesyncTop(taps=4)
    top.reference(0)
    top.reference(1)
    top.reference(1)
    assert [p.settings.epoch for p in top.partitions] == [1] * 4
    top.reference(0)
    top.reference(1)
    assert [p.settings.epoch for p in top.partitions] == [0] * 4


# transit flops

def test_transit_written_at_commit():
    partition = Partition()
    commit(partition, 3, 10, 1, rtp_ts=0xFFFFFF00, arr_ts=0x00012345, ts_valid=1)
    # T = 0x12445, T[18:5] = 0x922
    assert partition.transit[3] == Transit(rtog=0, tsc=1, tr=0x922)
    commit(partition, 3, 11, 1, rtp_ts=0, arr_ts=0x7FFFF, ts_valid=0)
    assert partition.transit[3] == Transit(rtog=0, tsc=1, tr=0x922)
    commit(partition, 3, 12, 1, rtp_ts=0, arr_ts=0x7FFFF, ts_valid=1)
    assert partition.transit[3].flops() == 0x3FFF


def test_restart_toggles_rtog_in_the_same_write():
    partition = Partition()
    commit(partition, 0, 100, 1)
    commit(partition, 0, 109, 1, rtp_ts=0, arr_ts=64, ts_valid=1)
    assert partition.transit[0] == Transit(rtog=1, tsc=1, tr=2)
    commit(partition, 0, 115, 1)
    assert partition.transit[0].rtog == 1
    commit(partition, 0, 3, 1)
    assert partition.transit[0] == Transit(rtog=0, tsc=1, tr=2)


def test_dropped_and_aborted_packets_write_nothing():
    partition = Partition()
    commit(partition, 0, 0, 8)
    commit(partition, 0, 1, 8)
    commit(partition, 0, 20, 1, rtp_ts=0, arr_ts=320, ts_valid=1)
    assert partition.counters.overflow == 1
    partition.receive(0, 21, [1], 0, 320, 1, aborted=True)
    assert partition.transit[0] == Transit()


# start and wait

def test_waiting_tributary_plays_ais_without_pop():
    settings = Settings(taps=4, nom_e1=(1 << 28) - 1)
    partition = Partition(settings)
    commit(partition, 0, 0, 8)
    for _ in range(20):
        partition.visit(0)
    assert partition.loops[0].run == 0
    assert partition.queues[0].fill() == 16
    assert partition.played[0] == [FILLER_WORD] * 19
    assert partition.counters.underflow == 0
    assert partition.loops[0].integral == 0


def test_start_at_target_plus_packet_length():
    partition = Partition(Settings(taps=4))
    for seq in range(5):
        commit(partition, 0, seq, 2)
        partition.visit(0)
        # start level 16 + 2 is first reached at fill 20, by the fifth packet
        assert partition.loops[0].run == (seq == 4)
    assert partition.loops[0].len_last == 2 and partition.loops[0].wp_last == 10
    assert partition.queues[0].fill() == 20


def test_no_start_before_any_commit():
    settings = Settings(taps=4, fill_target=0)
    state = visit(LoopState(), fill=0, write_pointer=0)
    assert state.run == 0
    state = visit(LoopState(), fill=2, write_pointer=1, settings=settings)
    assert state.run == 1 and state.len_last == 1


def test_gap_filler_counts_in_the_length():
    partition = Partition(Settings(taps=4))
    commit(partition, 0, 0, 1)
    partition.visit(0)
    commit(partition, 0, 3, 1)
    partition.visit(0)
    assert partition.loops[0].len_last == 3


# late, freeze and holdover

def test_late_freezes_integrator_and_drops_proportional():
    state = running(integral=5000, age=31, wp_last=1)
    fresh = visit(state, fill=20, write_pointer=1)
    assert fresh.age == 32
    # y = 8 per word of fill error once all four taps hold it
    assert fresh.integral == 5000 + fresh.output
    assert fresh.frequency == NOM_E1 + (fresh.integral >> SETTINGS.ki) + (fresh.output << SETTINGS.kp)

    late = visit(fresh, fill=20, write_pointer=1)
    assert late.age == 33 and late.run == 1
    assert late.integral == fresh.integral
    assert late.frequency == NOM_E1 + (fresh.integral >> SETTINGS.ki)


def test_t1_interval_and_age_saturation():
    state = running(integral=-5000, age=42, len_last=1)
    assert visit(state, fill=20, t1=1).integral == -5000 + 8
    state = running(integral=-5000, age=43, len_last=1)
    late = visit(state, fill=20, t1=1)
    assert late.integral == -5000 and late.frequency == NOM_T1 + (-5000 >> SETTINGS.ki)
    assert visit(running(age=1023, len_last=8), fill=20).age == 1023


def test_empty_while_late_goes_back_to_wait():
    state = running(integral=-7000, age=40, len_last=1)
    assert visit(state, fill=0).run == 0
    assert visit(running(age=10, len_last=1), fill=0).run == 1
    assert visit(running(age=40, len_last=1), fill=2).run == 1


def test_holdover_resumes_from_held_integrator():
    settings = Settings(taps=4, nom_e1=NOM_E1)
    partition = Partition(settings)
    for seq in range(5):
        commit(partition, 0, seq, 2)
        partition.visit(0)
    assert partition.loops[0].run == 1

    # drain with no commits until the queue is empty and the loop late
    visits = 0
    while partition.loops[0].run:
        partition.visit(0)
        visits += 1
        assert visits < 2000
    held = partition.loops[0].integral
    underflow = partition.counters.underflow
    assert partition.queues[0].fill() == 0
    assert partition.loops[0].frequency == NOM_E1 + (held >> settings.ki)

    # waits playing ais at the held frequency, then resumes at the start level
    for _ in range(50):
        partition.visit(0)
    assert partition.loops[0].integral == held and partition.loops[0].run == 0
    assert partition.counters.underflow == underflow and partition.played[0][-1] == FILLER_WORD
    for seq in range(5, 10):
        commit(partition, 0, seq, 2)
        partition.visit(0)
        assert partition.loops[0].run == (seq == 9)


# reference acquisition

def acquire(transits, state=None, epoch=0):
    state = state or LoopState()
    tsc = state.tsc_last
    deviations = []
    for tr in transits:
        tsc ^= 1
        state = visit(state, fill=16, write_pointer=0, transit=Transit(tsc=tsc, tr=tr), epoch=epoch)
        deviations.append(state.output)
    return state, deviations


def test_reference_is_mean_of_256_samples():
    state, deviations = acquire([1000] + [1003] * 254)
    assert (state.ref_ok, state.count, state.ref, state.sum) == (0, 255, 1000, 3 * 254)
    assert deviations == [0] * 255
    state, _ = acquire([1003], state)
    # (0 + 255 * 3) / 256 floors to 2
    assert (state.ref_ok, state.count, state.ref, state.sum) == (1, 0, 1002, 0)


def test_reference_mean_floors_and_wraps():
    state, _ = acquire([1000] + [997] * 255)
    assert state.ref == 997 and state.ref_ok
    state, _ = acquire([16380] + [2] * 255)
    assert state.ref == 1 and state.ref_ok


def test_visit_without_new_sample_keeps_count():
    state, _ = acquire([500] * 10)
    again = visit(state, fill=16, write_pointer=0, transit=Transit(tsc=state.tsc_last, tr=900))
    assert again.count == 10 and again.sum == 0 and again.ref == 500


def test_deviation_used_once_reference_taken():
    state, _ = acquire([1000] * 256)
    state, deviations = acquire([1100, 1100, 1100, 1100], state)
    # d = 100 steps: (100 * 216) << 4 >> 14 = 21, with y_fill 0 at the target
    assert deviations == [21] * 4
    assert state.ref == 1000 and state.ref_ok


def test_epoch_toggle_restarts_acquisition_with_same_visit_sample():
    state, _ = acquire([1000] * 256)
    state, deviations = acquire([3000], state, epoch=1)
    assert deviations == [0]
    assert (state.ref_ok, state.count, state.ref, state.epoch_last) == (0, 1, 3000, 1)


def test_epoch_toggle_without_sample_clears_reference():
    state, _ = acquire([1000] * 256)
    state = visit(state, fill=16, write_pointer=0, transit=Transit(tsc=state.tsc_last, tr=1000), epoch=1)
    assert (state.ref_ok, state.count, state.ref) == (0, 0, 1000)


def test_sequence_restart_restarts_acquisition():
    state, _ = acquire([1000] * 256)
    transit = Transit(rtog=1, tsc=state.tsc_last ^ 1, tr=9000)
    state = visit(state, fill=16, write_pointer=0, transit=transit)
    assert (state.ref_ok, state.count, state.ref, state.rtog_last, state.output) == (0, 1, 9000, 1, 0)


def test_rail_restarts_acquisition():
    state, _ = acquire([1000] * 256)
    state, deviations = acquire([1000 + 1023], state)
    assert state.ref_ok and deviations == [(1023 * 216 << 4) >> 14]
    state, deviations = acquire([1000 - 1024], state)
    assert deviations == [0]
    assert (state.ref_ok, state.count, state.ref) == (0, 1, 1000 - 1024)


def test_rail_without_sample_clears_reference():
    state = running(ref=0, ref_ok=1)
    state = visit(state, transit=Transit(tr=2000))
    assert (state.ref_ok, state.count, state.output) == (0, 0, 0)


# deviation scaling

def scaled(d, t1=0, fill_shift=4):
    settings = Settings(taps=4, fill_shift=fill_shift)
    state = running(ref=100)
    return visit(state, transit=Transit(tr=(100 + d) & 0x3FFF), settings=settings, t1=t1).output


def test_deviation_scaling_floors():
    assert scaled(5) == 1
    assert scaled(-5) == -2
    assert scaled(1000) == 210
    assert scaled(-1000) == -211
    assert scaled(1000, t1=1) == 159
    assert scaled(-1000, t1=1) == -160
    assert scaled(1000, fill_shift=7) == 1687
    assert scaled(1000, fill_shift=0) == 13


def test_proportional_is_a_left_shift():
    settings = Settings(taps=4, kp=15, ki=0)
    state = running(integral=0, ref=100)
    new = visit(state, transit=Transit(tr=1100), settings=settings)
    assert new.output == 210 and new.integral == 210
    assert new.frequency == NOM_E1 + 210 + (210 << 15)


def test_frequency_clamps_exact_sum():
    settings = Settings(taps=4, kp=15, ki=0)
    state = running(integral=-(1 << 31), ref=100)
    assert visit(state, transit=Transit(tr=1100), settings=settings).frequency == 0
    state = running(integral=(1 << 31) - 1, ref=100)
    new = visit(state, transit=Transit(tr=1100), settings=settings)
    assert new.integral == (1 << 31) - 1 and new.frequency == (1 << 28) - 1


# state rows

def test_t_rows_layout():
    state = LoopState(taps=[1, -2, 3, 4] + [0] * 6, run=1, wp_last=31, len_last=16, age=1023, epoch_last=1,
                      tsc_last=0, rtog_last=1, ref=0x3FFF, sum=-1, count=255, ref_ok=1)
    t0, t1 = state.t_rows()
    assert t0 == 0x0001 | 0xFFFE << 16 | 1 << 32 | 31 << 33 | 16 << 38 | 1023 << 43 | 1 << 53 | 1 << 55
    assert t1 == 0x0003 | 0x3FFF << 16 | 0x3FFFFF << 30 | 255 << 52 | 1 << 60
    assert t0 >> 56 == 0 and t1 >> 61 == 0
