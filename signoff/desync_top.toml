include = "signoff/desync_top.limits.toml"
design = "designs/desync_top.json"
patience = 4

[files]
synth = "build/desync_top/synth/desync_top.v"
def = "build/desync_top/final/desync_top.def"
gds = "build/desync_top/final/desync_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/desync_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/desync_top.shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_64x64_c2_bm_bist"

[[macro]]
name = "desync_part"
lef = "build/desync_part/views/desync_part.lef"
gds = "build/desync_part/final/desync_part.gds"
lib = { slow = "build/desync_part/views/desync_part_slow.lib", typical = "build/desync_part/views/desync_part_typ.lib", fast = "build/desync_part/views/desync_part_fast.lib" }

[[crossing]]
scheme = "synchroniser"
from = ["ref_rst_n"]
reason = "timing reference reset, asynchronous to clk, enters through its own two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ref_counter.*"]
reason = "Gray-coded reference count into clk through a three-stage synchronizer"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped and stitched after the floorplan, so the RTL's scan outputs are tied low"

# Scan ports carry functional timing in func, since scan_in and scan_out
# share their edge with the core's own ports.
[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 20

# In shift the functional ports keep their functional budgets.
[[timing.port]]
name = "xgem_*"
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "bmap_*"
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "egr_*"
modes = ["shift"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "axil_*"
modes = ["shift"]
input_ns = [0.0, 6.2]
output_ns = [0.0, 6.2]
driver = "sg13g2_buf_4"
load_ff = 20

# The tester drives the resets as data in shift.
[[timing.port]]
name = "*rst_n"
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "aresetn"
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_4"
load_ff = 20

# clocks, and the resets in func, which are bounded as asynchronous inputs
[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 20
