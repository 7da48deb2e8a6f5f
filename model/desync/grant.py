from dataclasses import dataclass, field

MAP_DELAY_RESET = 0x980
MAP_ENTRIES = 256


def map_entry(parity, alloc_id, size, start):
    return ((parity & 1) << 63) | ((alloc_id & 0x3FFF) << 48) | ((size & 0xFFFF) << 16) | (start & 0xFFFF)


@dataclass
class GrantTracker:
    map_delay: int = MAP_DELAY_RESET
    rows: dict = field(default_factory=dict)
    count: list = field(default_factory=lambda: [0, 0])
    base: list = field(default_factory=lambda: [0, 0])
    base_valid: list = field(default_factory=lambda: [0, 0])
    parity: int = None
    bmap_drop: int = 0
    map_miss: int = 0

    def entry(self, data, sof, ref_count, ref_valid=1):
        # the map in progress takes its parity from its first entry
        if sof:
            self.parity = data >> 63
            self.count[self.parity] = 0
            self.base[self.parity] = (ref_count + self.map_delay) & 0xFFFFFFFF
            self.base_valid[self.parity] = ref_valid
        elif self.parity is None or self.count[self.parity] >= MAP_ENTRIES:
            self.bmap_drop += 1
            return

        index = self.count[self.parity]
        start = data & 0xFFFF
        timestamp = (self.base[self.parity] * 4 + start) & 0xFFFFFFFF
        self.rows[(self.parity, index)] = timestamp
        self.count[self.parity] = index + 1

    def lookup(self, frame, alloc, ref_valid=1):
        # a burst that starts while STATUS.ref_valid is low has no valid timestamp either
        valid = alloc < self.count[frame] and self.base_valid[frame] and ref_valid
        if not valid:
            self.map_miss += 1
            return 0, 0
        return self.rows[(frame, alloc)], 1
