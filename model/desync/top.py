from .grant import GrantTracker
from .partition import REF_RESTART, Partition, Settings
from .xgem import FlowRow, XgemParser

PARTITIONS = 4


class DesyncTop:
    def __init__(self, taps=8, loop="2.0"):
        self.parser = XgemParser()
        self.grants = GrantTracker()
        self.partitions = [Partition(Settings(taps=taps, loop=loop)) for _ in range(PARTITIONS)]
        self.ref_valid = 0

    def write_flow(self, index, value):
        self.parser.flow[index] = FlowRow.from_register(value & 0x80FFFFFF)

    def map_entry(self, data, sof, ref_count, ref_valid=1):
        self.reference(ref_valid)
        self.grants.entry(data, sof, ref_count, ref_valid)

    def reference(self, valid):
        # the top restarts every partition's reference once as STATUS.ref_valid rises
        if valid and not self.ref_valid:
            for partition in self.partitions:
                partition.write(REF_RESTART, 0)
        self.ref_valid = valid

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
