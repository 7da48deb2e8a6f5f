from .grant import GrantTracker, map_entry
from .loop import LoopState, Transit, latency_deviation, prefilter, sample, saturate, signed, step, transit_step, visit_step
from .partition import FILLER_WORD, REF_RESTART, Partition, RequestQueue, Settings, TributaryQueue
from .xgem import Frame, FlowRow, Packet, XgemParser, add_hec, build_burst, ces_payload, hec_ok, hec_remainder, make_header
from .top import DesyncTop
