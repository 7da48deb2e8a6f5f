import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from desync import DesyncTop, Frame, GrantTracker, build_burst, ces_payload, map_entry  # noqa: E402


def test_timestamps_from_frame_base():
    tracker = GrantTracker()
    tracker.entry(map_entry(1, 0x100, 20, 0x0010), sof=1, ref_count=0x1000)
    tracker.entry(map_entry(1, 0x101, 20, 0x2000), sof=0, ref_count=0x9999)
    base = 0x1000 + 0x980
    assert tracker.lookup(1, 0) == (base * 4 + 0x10, 1)
    assert tracker.lookup(1, 1) == (base * 4 + 0x2000, 1)
    assert tracker.lookup(1, 2) == (0, 0)
    assert tracker.lookup(0, 0) == (0, 0)
    assert tracker.map_miss == 2


def test_timestamp_wraps():
    tracker = GrantTracker(map_delay=0x10)
    tracker.entry(map_entry(0, 1, 1, 0xFFFF), sof=1, ref_count=0x3FFFFFF8)
    assert tracker.lookup(0, 0) == ((0x40000008 * 4 + 0xFFFF) % (1 << 32), 1)


def test_parity_banks_are_independent():
    tracker = GrantTracker()
    tracker.entry(map_entry(0, 1, 1, 5), sof=1, ref_count=100)
    tracker.entry(map_entry(1, 1, 1, 6), sof=1, ref_count=200)
    assert tracker.lookup(0, 0)[0] == (100 + 0x980) * 4 + 5
    assert tracker.lookup(1, 0)[0] == (200 + 0x980) * 4 + 6
    tracker.entry(map_entry(0, 1, 1, 7), sof=1, ref_count=300)
    assert tracker.lookup(1, 0)[0] == (200 + 0x980) * 4 + 6


def test_drops():
    tracker = GrantTracker()
    tracker.entry(map_entry(0, 1, 1, 0), sof=0, ref_count=0)
    assert tracker.bmap_drop == 1
    tracker.entry(map_entry(0, 1, 1, 0), sof=1, ref_count=0)
    for index in range(1, 258):
        tracker.entry(map_entry(0, 1, 1, index), sof=0, ref_count=0)
    assert tracker.bmap_drop == 3
    assert tracker.lookup(0, 255) == (0x980 * 4 + 255, 1)


def test_invalid_reference_marks_timestamps_invalid():
    tracker = GrantTracker()
    tracker.entry(map_entry(0, 1, 1, 0), sof=1, ref_count=0, ref_valid=0)
    assert tracker.lookup(0, 0) == (0, 0)
    tracker.entry(map_entry(0, 1, 1, 0), sof=1, ref_count=0, ref_valid=1)
    assert tracker.lookup(0, 0, ref_valid=0) == (0, 0)
    assert tracker.map_miss == 2


def test_silent_onu_does_not_shift_later_bursts():
    top = DesyncTop()
    top.write_flow(0x11, 1 << 31 | 0x0311 << 8 | 0x81)
    top.map_entry(map_entry(0, 10, 40, 0x0100), sof=1, ref_count=0x500)
    top.map_entry(map_entry(0, 11, 40, 0x0200), sof=0, ref_count=0x500)
    top.map_entry(map_entry(0, 12, 40, 0x0300), sof=0, ref_count=0x500)
    words = build_burst([Frame(0x0311, ces_payload(1, 0x1234, [7]))])
    packets = top.burst(words, alloc=2, frame=0)
    assert packets[0].arr_ts == (0x500 + 0x980) * 4 + 0x300
    assert top.partitions[2].queues[1].used() == 1
