from dataclasses import dataclass, field

HEC_POLY = 0x1539
HEC_WIDTH = 12
MAX_TDM_WORDS = 8
IDLE_PORT_ID = 0xFFFF


def hec_remainder(fields):
    # fields holds header bits 63:13 as a 51-bit number, bit 63 highest
    remainder = fields << HEC_WIDTH
    for power in range(50 + HEC_WIDTH, HEC_WIDTH - 1, -1):
        if remainder >> power & 1:
            remainder ^= HEC_POLY << (power - HEC_WIDTH)
    return remainder


def add_hec(header):
    fields = header >> 13
    header = (fields << 13) | (hec_remainder(fields) << 1)
    parity = bin(header).count("1") & 1
    return header | parity


def hec_ok(header):
    fields = header >> 13
    check = (header >> 1) & 0xFFF
    even = bin(header).count("1") % 2 == 0
    return check == hec_remainder(fields) and even


def make_header(pli, port_id, last=1, key=0, options=0):
    header = (pli & 0x3FFF) << 50
    header |= (key & 3) << 48
    header |= (port_id & 0xFFFF) << 32
    header |= (options & 0x3FFFF) << 14
    header |= (last & 1) << 13
    return add_hec(header)


def header_fields(header):
    return {
        "pli": header >> 50,
        "key": (header >> 48) & 3,
        "port_id": (header >> 32) & 0xFFFF,
        "options": (header >> 14) & 0x3FFFF,
        "last": (header >> 13) & 1,
        "hec": header & 0x1FFF,
    }


def ces_payload(seq, rtp_ts, words, control_high=0, rtp_header=0, ssrc=0):
    payload = bytearray()
    payload += ((control_high << 16) | (seq & 0xFFFF)).to_bytes(4, "big")
    payload += rtp_header.to_bytes(4, "big")
    payload += (rtp_ts & 0xFFFFFFFF).to_bytes(4, "big")
    payload += ssrc.to_bytes(4, "big")
    for word in words:
        payload += word.to_bytes(8, "big")
    return bytes(payload)


@dataclass
class Frame:
    port_id: int
    payload: bytes
    last: int = 1
    pli: int = None
    key: int = 0
    options: int = 0
    corrupt: int = 0

    def encode(self):
        pli = len(self.payload) if self.pli is None else self.pli
        header = make_header(pli, self.port_id, self.last, self.key, self.options)
        header ^= self.corrupt
        body = header.to_bytes(8, "big") + self.payload
        return body + bytes(-len(body) % 4)


def build_burst(frames, length=None):
    # length in words cuts the burst short or pads it with zero bytes
    data = b"".join(frame.encode() for frame in frames)
    data += bytes(-len(data) % 8)
    if length is not None:
        data = data[:8 * length] + bytes(max(0, 8 * length - len(data)))
    return [int.from_bytes(data[i:i + 8], "big") for i in range(0, len(data), 8)]


def burst_bytes(words):
    return b"".join(word.to_bytes(8, "big") for word in words)


@dataclass
class FlowRow:
    valid: int = 0
    port_id: int = 0
    trib: int = 0

    def register(self):
        return (self.valid << 31) | (self.port_id << 8) | self.trib

    @classmethod
    def from_register(cls, value):
        return cls((value >> 31) & 1, (value >> 8) & 0xFFFF, value & 0xFF)


@dataclass
class Packet:
    trib: int
    seq: int
    rtp_ts: int
    words: list
    arr_ts: int = 0
    ts_valid: int = 0
    aborted: bool = False


@dataclass
class ParserCounters:
    hec_err: int = 0
    unknown_port: int = 0
    len_err: int = 0


@dataclass
class XgemParser:
    flow: list = field(default_factory=lambda: [FlowRow() for _ in range(256)])
    counters: ParserCounters = field(default_factory=ParserCounters)

    def lookup(self, port_id):
        row = self.flow[port_id & 0xFF]
        if row.valid and row.port_id == port_id:
            return row
        return None

    def parse(self, words, arr_ts=0, ts_valid=0, eob=True):
        # eob is False for a burst cut off by the next xgem_sob
        data = burst_bytes(words)
        packets = []
        position = 0

        while position + 8 <= len(data):
            header = int.from_bytes(data[position:position + 8], "big")
            if not hec_ok(header):
                self.counters.hec_err += 1
                break

            pli = header >> 50
            last = (header >> 13) & 1
            payload_start = position + 8
            truncated = payload_start + pli > len(data)
            port_id = (header >> 32) & 0xFFFF
            row = self.lookup(port_id)

            # frame checks
            if port_id == IDLE_PORT_ID:
                pass
            elif row is None:
                self.counters.unknown_port += 1
            elif not last or (pli - 16) % 8 or not 1 <= (pli - 16) // 8 <= MAX_TDM_WORDS:
                self.counters.len_err += 1
            elif truncated:
                self.counters.len_err += 1
                # the abort needs a tdm word that was complete ahead of the eob word
                delivered = data[:len(data) - 8] if eob else data
                packet = self.ces_packet(delivered, payload_start, pli, row, arr_ts, ts_valid)
                if packet.words:
                    packet.aborted = True
                    packets.append(packet)
            else:
                packets.append(self.ces_packet(data, payload_start, pli, row, arr_ts, ts_valid))

            if truncated:
                break
            position = payload_start + pli + (-pli % 4)

        return packets

    @staticmethod
    def ces_packet(data, start, pli, row, arr_ts, ts_valid):
        # a truncated packet keeps only the tdm words that arrived whole
        seq = int.from_bytes(data[start + 2:start + 4], "big") if start + 4 <= len(data) else 0
        rtp = int.from_bytes(data[start + 8:start + 12], "big") if start + 12 <= len(data) else 0
        words = []
        for k in range((pli - 16) // 8):
            begin = start + 16 + 8 * k
            if begin + 8 > len(data):
                break
            words.append(int.from_bytes(data[begin:begin + 8], "big"))
        return Packet(row.trib, seq, rtp, words, arr_ts, ts_valid)
