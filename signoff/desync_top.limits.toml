# CES desynchronizer top level, with four hardened partitions
kind = "block"
kit = "ihp-sg13g2"
cells = 60000                  # twice the planned 30,000 of the top's own logic

[limits]
ir_drop_pct = 1.0              # half of the 2% per rail; the partitions' drop adds to it

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal1" # TopMetal2 is the chip's

[timing]
max_delay_ns = 7.692           # crossings and asynchronous inputs bounded by one core period

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.692              # 130 MHz at slow_1p08V_125C
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "aclk"
modes = ["func"]
period_ns = 15.384             # 65 MHz, clk divided by 2 in the chip's clock unit
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "ref_clk"
modes = ["func"]
period_ns = 51.44              # 19.44 MHz timing reference, asynchronous
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 40.0               # scan shift at 25 MHz on every clock port
uncertainty_ns = [0.05, 0.25]

[[timing.port]]
name = "xgem_*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "bmap_*"
modes = ["func"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "egr_*"
modes = ["func"]
input_ns = [0.0, 4.2]
output_ns = [0.0, 4.2]
driver = "sg13g2_buf_4"
load_ff = 20

[[timing.port]]
name = "axil_*"
modes = ["func"]
input_ns = [0.0, 6.2]
output_ns = [0.0, 6.2]
driver = "sg13g2_buf_4"
load_ff = 20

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

[[goal]]
figure = "bench_ingress_accept_pct"
min = 100                      # one 64-bit ingress word accepted every cycle

[[goal]]
figure = "bench_loop_interval_cycles"
max = 128                      # every tributary's loop updated every 128 cycles

[[goal]]
figure = "die_area_um2"
max = 6948000                  # outline at RTL freeze, 3326.40 x 2088.66 um with the SRAMs, under the 7 mm2 cap
