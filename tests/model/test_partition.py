import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from desync import FILLER_WORD, LoopState, Partition, Settings, TributaryQueue  # noqa: E402


def play(partition, trib, count):
    queue = partition.queues[trib]
    words = []
    for _ in range(count):
        word, underflow = queue.play()
        partition.counters.underflow += underflow
        words.append(word)
    return words


def test_fill_counts_half_words():
    queue = TributaryQueue(write=3, read=1, half=1)
    assert queue.fill() == 3
    queue = TributaryQueue(write=1, read=30)
    assert queue.fill() == 6


def test_words_played_high_half_first():
    partition = Partition()
    partition.receive(2, 100, [0x1111111122222222, 0x3333333344444444])
    assert partition.queues[2].fill() == 4
    assert play(partition, 2, 5) == [0x11111111, 0x22222222, 0x33333333, 0x44444444, FILLER_WORD]
    assert partition.counters.underflow == 1


def test_gap_inserts_filler_of_packet_length():
    partition = Partition()
    partition.receive(0, 10, [0xA, 0xB])
    partition.receive(0, 13, [0xC, 0xD])
    assert partition.counters.seq_gap == 2
    assert partition.queues[0].fill() == 2 * (2 + 2 * 2 + 2)
    words = play(partition, 0, 16)
    assert words == [0, 0xA, 0, 0xB] + [FILLER_WORD] * 8 + [0, 0xC, 0, 0xD]
    assert partition.counters.underflow == 0


def test_gap_from_low_eight_bits():
    partition = Partition()
    partition.receive(1, 0x01FE, [1])
    partition.receive(1, 0x0300, [2])
    assert partition.counters.seq_gap == 1
    assert partition.queues[1].used() == 3


def test_gap_of_eight_is_a_restart():
    partition = Partition()
    partition.receive(0, 5, [1])
    partition.receive(0, 14, [2])
    partition.receive(0, 3, [3])
    assert partition.counters.seq_gap == 0
    assert partition.queues[0].used() == 3


def test_first_packet_has_no_gap():
    partition = Partition()
    partition.receive(0, 0x8000, [1])
    assert partition.counters.seq_gap == 0 and partition.queues[0].used() == 1


def test_overflow_drops_packet_and_filler():
    partition = Partition()
    for seq in range(2):
        partition.receive(0, seq, [seq] * 7)
    partition.receive(0, 4, [9])
    assert partition.counters.overflow == 1
    assert partition.counters.seq_gap == 2
    assert partition.queues[0].used() == 14
    partition.receive(0, 5, [4, 4])
    assert partition.counters.overflow == 1
    assert partition.queues[0].used() == 16


def test_abort_restores_queue_and_sequence():
    partition = Partition()
    partition.receive(0, 20, [1])
    partition.receive(0, 23, [2, 2], aborted=True)
    assert partition.counters.aborted == 1
    assert partition.counters.seq_gap == 0
    assert partition.queues[0].used() == 1
    assert partition.queues[0].expected == 21
    partition.receive(0, 21, [3])
    assert play(partition, 0, 4) == [0, 1, 0, 3]


def test_filler_mark_cleared_by_later_data():
    partition = Partition()
    partition.receive(0, 0, [1] * 4)
    partition.receive(0, 2, [2] * 4)
    play(partition, 0, 32)
    partition.receive(0, 3, [0x5555555566666666] * 8)
    partition.receive(0, 4, [0x7777777788888888] * 8)
    assert FILLER_WORD not in play(partition, 0, 32)


def test_deviation_taken_from_committed_packet_with_valid_timestamp():
    partition = Partition(Settings(lat_target=0x100, loop="1.1"))
    partition.receive(0, 1, [1], rtp_ts=0x1000, arr_ts=0x1180, ts_valid=1)
    assert partition.deviation[0] == 0x80
    partition.receive(0, 2, [1], rtp_ts=0, arr_ts=0x9999, ts_valid=0)
    partition.receive(0, 3, [1], rtp_ts=0, arr_ts=0x9999, ts_valid=1, aborted=True)
    assert partition.deviation[0] == 0x80


def test_visit_releases_in_queue_order():
    partition = Partition(Settings(nom_e1=(1 << 28) - 1, fill_target=0, fill_shift=0, coef=[0] * 10))
    partition.loops[5] = LoopState(run=1, ref_ok=1, loop_2_0=1)
    partition.receive(5, 1, [0x0102030405060708, 0x1112131415161718])
    for _ in range(5):
        partition.visit(5)
    assert partition.played[5] == [0x01020304, 0x05060708, 0x11121314, 0x15161718]
    assert partition.counters.underflow == 0
