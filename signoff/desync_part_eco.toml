include = ["signoff/desync_part.limits.toml", "signoff/desync_part_eco.frozen.toml"]
design = "designs/desync_part_eco.json"
patience = 3

[files]
synth = "build/desync_part_eco/synth/desync_part.v"
def = "build/desync_part_eco/final/desync_part.def"
gds = "build/desync_part_eco/final/desync_part.gds"

[[mode]]
name = "func"
sdc = ["constraints/desync_part.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/desync_part.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

# the flow table's memory, simulated in the top's bench that tests the partition where it stands
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after the floorplan, so the RTL's scan outputs are tied low"

# Port budgets of the partition: every port is registered on both sides, and
# the top's flop-to-flop paths leave 4.6 ns outside the partition (see the
# derivation in the partition's constraints).
[[timing.port]]
name = "scan_in*"
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_out*"
modes = ["shift"]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "*"
input_ns = [0.0, 4.6]
output_ns = [0.0, 4.6]
driver = "sg13g2_buf_4"
load_ff = 20

[[allow]]
what = "unread_input"
names = ["in_seq[8]", "in_seq[9]", "in_seq[10]", "in_seq[11]", "in_seq[12]", "in_seq[13]", "in_seq[14]", "in_seq[15]", "test_mode"]
reason = "the expected sequence number keeps only the low 8 bits, and the partition has no reset synchronizer for test_mode to bypass"

[[allow]]
what = "unread_input"
names = ["in_arr_ts[16]", "in_arr_ts[17]", "in_arr_ts[18]", "in_arr_ts[19]", "in_arr_ts[20]", "in_arr_ts[21]", "in_arr_ts[22]", "in_arr_ts[23]", "in_arr_ts[24]", "in_arr_ts[25]", "in_arr_ts[26]", "in_arr_ts[27]", "in_arr_ts[28]", "in_arr_ts[29]", "in_arr_ts[30]", "in_arr_ts[31]", "in_rtp_ts[16]", "in_rtp_ts[17]", "in_rtp_ts[18]", "in_rtp_ts[19]", "in_rtp_ts[20]", "in_rtp_ts[21]", "in_rtp_ts[22]", "in_rtp_ts[23]", "in_rtp_ts[24]", "in_rtp_ts[25]", "in_rtp_ts[26]", "in_rtp_ts[27]", "in_rtp_ts[28]", "in_rtp_ts[29]", "in_rtp_ts[30]", "in_rtp_ts[31]"]
reason = "the loop keeps each packet's transit modulo 2^16 timestamp units (11 steps of 32 units), so only the low 16 bits of both timestamps enter it; the ports keep the 32-bit timestamps of the interface"


# ECO bounds. Every cell that moved or left is listed in the [frozen] table,
# and the bounds hold the patch to its measured size (1,555 new cells and
# 547 repair buffers, 1,153 cells removed, 23 cells at the patch's edge moved
# by their sizing, 3,876 nets routed again) with 5% to spare, but none for
# moved cells.
[[goal]]
figure = "cells_added"
max = 2210

[[goal]]
figure = "cells_removed"
max = 1210

[[goal]]
figure = "cells_moved"
max = 23

[[goal]]
figure = "nets_rerouted"
max = 4070
