import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

from desync import FlowRow, Frame, XgemParser, add_hec, build_burst, ces_payload, hec_ok, hec_remainder, make_header  # noqa: E402

POLY_TERMS = [12, 10, 8, 5, 4, 3, 0]


def long_division(header):
    dividend = [(header >> bit) & 1 for bit in range(63, 12, -1)] + [0] * 12
    divisor = [1 if power in POLY_TERMS else 0 for power in range(12, -1, -1)]
    for i in range(len(dividend) - 12):
        if dividend[i]:
            for j, bit in enumerate(divisor):
                dividend[i + j] ^= bit
    return int("".join(str(b) for b in dividend[-12:]), 2)


def parser_with(*rows):
    parser = XgemParser()
    for port_id, trib in rows:
        parser.flow[port_id & 0xFF] = FlowRow(1, port_id, trib)
    return parser


def ces_frame(port_id, seq, rtp, words):
    return Frame(port_id, ces_payload(seq, rtp, words))


# hec

def test_hec_single_bit_13():
    # x^12 mod g(x) is g(x) without its leading term, 0x539, and the header then has seven ones
    assert hec_remainder(1) == 0x539
    assert add_hec(1 << 13) == 0x2A73


def test_hec_single_bit_14():
    assert hec_remainder(2) == 0xA72
    assert add_hec(1 << 14) == 0x54E5


def test_hec_all_ones_is_a_codeword():
    assert hec_ok(0xFFFFFFFFFFFFFFFF)
    assert add_hec(0xFFFFFFFFFFFFE000) == 0xFFFFFFFFFFFFFFFF


def test_hec_by_long_division():
    header = make_header(pli=80, port_id=0x1234, last=1)
    fields = header >> 13
    assert fields == (80 << 37) | (0x1234 << 19) | 1
    check = long_division(header)
    assert (header >> 1) & 0xFFF == check
    assert bin(header).count("1") % 2 == 0


def test_hec_check_rejects_every_single_bit_error():
    header = make_header(pli=40, port_id=0x0A05)
    assert hec_ok(header)
    for bit in range(64):
        assert not hec_ok(header ^ (1 << bit))


def test_hec_vectors_file():
    path = Path(__file__).resolve().parents[1] / "cases" / "hec_vectors.txt"
    lines = [line for line in path.read_text().splitlines() if not line.startswith("#")]
    assert len(lines) == 32
    for line in lines:
        header = int(line, 16)
        assert hec_ok(header)
        assert (header >> 1) & 0xFFF == long_division(header)


# frame walking

def test_burst_at_byte_zero():
    parser = parser_with((0x0105, 0x45))
    first = [0x1111111122222222, 0x3333333344444444]
    second = [0x5555555566666666]
    words = build_burst([ces_frame(0x0105, 7, 0xDEADBEEF, first), ces_frame(0x0105, 8, 0xDEADBF00, second)])
    assert len(words) == 9
    packets = parser.parse(words, arr_ts=0x100, ts_valid=1)
    assert [(p.trib, p.seq, p.rtp_ts, p.words, p.aborted) for p in packets] == [
        (0x45, 7, 0xDEADBEEF, first, False),
        (0x45, 8, 0xDEADBF00, second, False),
    ]
    assert packets[0].arr_ts == 0x100 and packets[0].ts_valid == 1
    assert parser.counters == type(parser.counters)()


def test_burst_at_byte_four_with_straddling_header():
    parser = parser_with((0x0203, 0x83))
    tdm = [0x0011223344556677, 0x8899AABBCCDDEEFF, 0x0123456789ABCDEF]
    pad = Frame(0x0777, bytes(4))
    words = build_burst([pad, ces_frame(0x0203, 0xBEEF, 0x01020304, tdm)])
    header = make_header(pli=16 + 24, port_id=0x0203)
    assert words[1] & 0xFFFFFFFF == header >> 32
    assert words[2] >> 32 == header & 0xFFFFFFFF
    packets = parser.parse(words)
    assert len(packets) == 1
    assert packets[0].seq == 0xBEEF
    assert packets[0].rtp_ts == 0x01020304
    assert packets[0].words == tdm
    assert parser.counters.unknown_port == 1
    assert parser.counters.len_err == 0


def test_tail_bytes_after_last_frame_ignored():
    parser = parser_with((0x0010, 1))
    words = build_burst([Frame(0x0999, bytes(4)), ces_frame(0x0010, 1, 0, [5])])
    assert len(words) * 8 - 12 - 32 == 4
    assert len(parser.parse(words)) == 1
    assert parser.counters.hec_err == 0 and parser.counters.unknown_port == 1


def test_port_lookup_compares_all_sixteen_bits():
    parser = parser_with((0x0142, 3))
    words = build_burst([ces_frame(0x0242, 1, 0, [1]), ces_frame(0x0142, 2, 0, [2])])
    packets = parser.parse(words)
    assert [p.seq for p in packets] == [2]
    assert parser.counters.unknown_port == 1


def test_length_and_fragment_checks():
    parser = parser_with((0x0020, 9))
    frames = [
        Frame(0x0020, ces_payload(1, 0, [])),
        Frame(0x0020, ces_payload(2, 0, list(range(9)))),
        Frame(0x0020, ces_payload(3, 0, [1]) + bytes(4)),
        Frame(0x0020, ces_payload(4, 0, [1]), last=0),
        ces_frame(0x0020, 5, 0, list(range(8))),
    ]
    packets = parser.parse(build_burst(frames))
    assert [p.seq for p in packets] == [5]
    assert parser.counters.len_err == 4


def test_hec_error_discards_rest_of_burst():
    parser = parser_with((0x0030, 2))
    frames = [ces_frame(0x0030, 1, 0, [1]), Frame(0x0030, ces_payload(2, 0, [2]), corrupt=1 << 40),
              ces_frame(0x0030, 3, 0, [3])]
    packets = parser.parse(build_burst(frames))
    assert [p.seq for p in packets] == [1]
    assert parser.counters.hec_err == 1
    assert parser.counters.len_err == 0


def test_truncated_after_tdm_start_aborts():
    parser = parser_with((0x0040, 4))
    tdm = [0xA0, 0xA1, 0xA2, 0xA3]
    words = build_burst([ces_frame(0x0040, 1, 0, [1]), ces_frame(0x0040, 2, 0, tdm)], length=4 + 3 + 2)
    packets = parser.parse(words)
    # 0xA1 completes only in the last word, where the truncation is seen
    assert [(p.seq, p.aborted, p.words) for p in packets] == [(1, False, [1]), (2, True, [0xA0])]
    assert parser.counters.len_err == 1


def test_truncated_at_byte_four_keeps_whole_words_only():
    parser = parser_with((0x0040, 4))
    tdm = [0xB0, 0xB1, 0xB2]
    words = build_burst([Frame(0x0888, bytes(4)), ces_frame(0x0040, 9, 0, tdm)], length=7)
    packets = parser.parse(words)
    assert [(p.aborted, p.words) for p in packets] == [(True, [0xB0])]
    assert parser.counters.len_err == 1


def test_truncated_with_first_word_in_last_word_counts_only():
    parser = parser_with((0x0040, 4))
    tdm = [0xB0, 0xB1, 0xB2]
    words = build_burst([Frame(0x0888, bytes(4)), ces_frame(0x0040, 9, 0, tdm)], length=6)
    assert parser.parse(words) == []
    assert parser.counters.len_err == 1


def test_truncated_before_tdm_start_counts_only():
    parser = parser_with((0x0040, 4))
    words = build_burst([ces_frame(0x0040, 2, 0, [1, 2])], length=2)
    assert parser.parse(words) == []
    assert parser.counters.len_err == 1


def test_truncated_unknown_frame_counts_unknown_port():
    parser = XgemParser()
    words = build_burst([Frame(0x0050, bytes(64))], length=3)
    assert parser.parse(words) == []
    assert parser.counters.unknown_port == 1
    assert parser.counters.len_err == 0


# idle frames

def test_idle_frames_count_nowhere():
    parser = parser_with((0x0060, 6))
    frames = [Frame(0xFFFF, bytes(12)), ces_frame(0x0060, 1, 0, [0x61]), Frame(0xFFFF, bytes(0)),
              Frame(0xFFFF, bytes(20))]
    packets = parser.parse(build_burst(frames))
    assert [(p.seq, p.words) for p in packets] == [(1, [0x61])]
    assert parser.counters == type(parser.counters)()


def test_idle_port_id_never_hits_the_flow_table():
    parser = parser_with((0xFFFF, 7))
    words = build_burst([ces_frame(0xFFFF, 1, 0, [1, 2])])
    assert parser.parse(words) == []
    assert parser.counters == type(parser.counters)()


def test_unprovisioned_port_next_to_idle_still_counts():
    parser = parser_with((0x00FE, 8))
    words = build_burst([Frame(0xFFFE, bytes(8)), Frame(0xFFFF, bytes(8)), Frame(0x01FF, bytes(4))])
    assert parser.parse(words) == []
    assert parser.counters.unknown_port == 2


def test_truncated_idle_frame_counts_nowhere():
    parser = XgemParser()
    words = build_burst([Frame(0xFFFF, bytes(64))], length=3)
    assert parser.parse(words) == []
    assert parser.counters == type(parser.counters)()


# burst cut off by the next xgem_sob

def test_cut_after_tdm_start_aborts_with_every_whole_word():
    parser = parser_with((0x0040, 4))
    tdm = [0xC0, 0xC1, 0xC2, 0xC3]
    words = build_burst([ces_frame(0x0040, 3, 0, tdm)], length=5)
    packets = parser.parse(words, eob=False)
    # without xgem_eob the word that completes 0xC1 is not known to be the last
    assert [(p.seq, p.aborted, p.words) for p in packets] == [(3, True, [0xC0, 0xC1])]
    assert parser.counters.len_err == 1


def test_cut_before_tdm_start_counts_only():
    parser = parser_with((0x0040, 4))
    words = build_burst([ces_frame(0x0040, 3, 0, [1, 2])], length=2)
    assert parser.parse(words, eob=False) == []
    assert parser.counters.len_err == 1


def test_cut_at_packet_end_is_a_whole_packet():
    parser = parser_with((0x0040, 4))
    words = build_burst([ces_frame(0x0040, 3, 0, [1, 2])])
    packets = parser.parse(words, eob=False)
    assert [(p.aborted, p.words) for p in packets] == [(False, [1, 2])]
    assert parser.counters.len_err == 0


def test_cut_unknown_frame_counts_unknown_port_only():
    parser = XgemParser()
    words = build_burst([Frame(0x0050, bytes(64))], length=3)
    assert parser.parse(words, eob=False) == []
    assert parser.counters.unknown_port == 1
    assert parser.counters.len_err == 0
