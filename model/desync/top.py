from .grant import GrantTracker
from .partition import Partition, Settings
from .xgem import FlowRow, XgemParser

PARTITIONS = 4


class DesyncTop:
    def __init__(self, taps=8):
        self.parser = XgemParser()
        self.grants = GrantTracker()
        self.partitions = [Partition(Settings(taps=taps)) for _ in range(PARTITIONS)]

    def write_flow(self, index, value):
        self.parser.flow[index] = FlowRow.from_register(value & 0x80FFFFFF)

    def map_entry(self, data, sof, ref_count, ref_valid=1):
        self.grants.entry(data, sof, ref_count, ref_valid)

    def burst(self, words, alloc, frame, ref_valid=1, eob=True):
        arr_ts, ts_valid = self.grants.lookup(frame, alloc, ref_valid)
        packets = self.parser.parse(words, arr_ts, ts_valid, eob)
        for packet in packets:
            partition = self.partitions[packet.trib >> 6]
            partition.receive(packet.trib & 0x3F, packet.seq, packet.words, packet.rtp_ts,
                              packet.arr_ts, packet.ts_valid, packet.aborted)
        return packets

    def egress_words(self, trib):
        return self.partitions[trib >> 6].played[trib & 0x3F]
