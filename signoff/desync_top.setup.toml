patience = 4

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

# Each reset is asserted asynchronously and released through a two-stage
# synchronizer in its own domain. In test_mode the synchronizers are
# bypassed, so the entries hold in func only.
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_reset_core.stage"]
modes = ["func"]
reason = "core reset, released through its own two-stage synchronizer in clk"

[[crossing]]
scheme = "reset"
from = ["aresetn"]
to = ["u_reset_axi.stage"]
modes = ["func"]
reason = "AXI4-Lite reset, released through its own two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["ref_rst_n"]
to = ["u_reset_ref.stage"]
modes = ["func"]
reason = "timing reference reset, released through its own two-stage synchronizer in ref_clk"

[[crossing]]
scheme = "reset"
from = ["u_pipe_ref.stage[1]"]
to = ["u_ref_counter.u_sync_reset.stage"]
modes = ["func"]
reason = "the ref_clk domain's reset, which clk learns of through a two-stage synchronizer ahead of the Gray-coded count"

[[crossing]]
scheme = "synchroniser"
from = ["u_ref_counter.count_gray"]
to = ["u_ref_counter.u_sync_count.stage"]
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

[[allow]]
what = "unread_input"
names = ["bmap_data[16]", "bmap_data[17]", "bmap_data[18]", "bmap_data[19]", "bmap_data[20]", "bmap_data[21]", "bmap_data[22]", "bmap_data[23]", "bmap_data[24]", "bmap_data[25]", "bmap_data[26]", "bmap_data[27]", "bmap_data[28]", "bmap_data[29]", "bmap_data[30]", "bmap_data[31]", "bmap_data[32]", "bmap_data[33]", "bmap_data[34]", "bmap_data[35]", "bmap_data[36]", "bmap_data[37]", "bmap_data[38]", "bmap_data[39]", "bmap_data[40]", "bmap_data[41]", "bmap_data[42]", "bmap_data[43]", "bmap_data[44]", "bmap_data[45]", "bmap_data[46]", "bmap_data[47]", "bmap_data[48]", "bmap_data[49]", "bmap_data[50]", "bmap_data[51]", "bmap_data[52]", "bmap_data[53]", "bmap_data[54]", "bmap_data[55]", "bmap_data[56]", "bmap_data[57]", "bmap_data[58]", "bmap_data[59]", "bmap_data[60]", "bmap_data[61]", "bmap_data[62]"]
reason = "the tracker stores only the start time and the frame parity of an allocation entry, and looks entries up by index, so the grant size, Alloc-ID and spare bits are not read (interface manual, bandwidth map)"

[[allow]]
what = "unread_input"
names = ["axil_awaddr[0]", "axil_awaddr[1]", "axil_araddr[0]", "axil_araddr[1]", "axil_awprot[0]", "axil_awprot[1]", "axil_awprot[2]", "axil_arprot[0]", "axil_arprot[1]", "axil_arprot[2]", "axil_wstrb[0]", "axil_wstrb[1]", "axil_wstrb[2]", "axil_wstrb[3]"]
reason = "every write writes all 32 bits of a word register, so the byte strobes, the protection bits and address bits 1:0 are ignored (interface manual, AXI4-Lite)"

[[allow]]
what = "constant_output"
names = ["axil_bresp[0]", "axil_rresp[0]"]
reason = "a response is OKAY or SLVERR, never EXOKAY or DECERR, so bit 0 of each response is always 0"
