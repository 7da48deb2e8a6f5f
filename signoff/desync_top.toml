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
