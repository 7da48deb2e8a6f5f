import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from desync import DesyncTop, Frame, build_burst, ces_payload, map_entry  # noqa: E402


def top_with_flow():
    top = DesyncTop(taps=4)
    top.write_flow(0x41, (1 << 31) | (0x0141 << 8) | 0x45)
    top.map_entry(map_entry(0, 1, 4, 0), sof=1, ref_count=0x100)
    return top


def ces_frame(seq, words):
    return Frame(0x0141, ces_payload(seq, 0, words))


def test_cut_packet_is_aborted_and_next_burst_parsed():
    top = top_with_flow()
    cut = build_burst([ces_frame(20, [0xD0, 0xD1, 0xD2])], length=5)
    top.burst(cut, alloc=0, frame=0, eob=False)
    top.burst(build_burst([ces_frame(21, [0xE0])]), alloc=0, frame=0)
    partition = top.partitions[1]
    queue = partition.queues[0x05]
    assert partition.counters.aborted == 1
    assert partition.counters.seq_gap == 0
    assert top.parser.counters.len_err == 1
    assert queue.used() == 1 and queue.slots[0] == 0xE0
    assert queue.expected == 22


def test_cut_packet_leaves_expected_number():
    top = top_with_flow()
    top.burst(build_burst([ces_frame(5, [1])]), alloc=0, frame=0)
    top.burst(build_burst([ces_frame(6, [2, 3])], length=4), alloc=0, frame=0, eob=False)
    queue = top.partitions[1].queues[0x05]
    assert top.partitions[1].counters.aborted == 1
    assert queue.expected == 6
    assert queue.used() == 1
