# CES desynchronizer partition, placed four times at the top
kind = "block"
kit = "ihp-sg13g2"
cells = 52000                  # twice the planned 26,000

[limits]
ir_drop_pct = 1.0              # half of the 2% per rail; the top's drop adds to it

[routing]
top_layer = "Metal5"           # signals on Metal1 to Metal5
top_supply_layer = "TopMetal1" # grid on Metal5 and TopMetal1; TopMetal2 is the chip's

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 7.692              # 130 MHz at slow_1p08V_125C
uncertainty_ns = [0.05, 0.25]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0               # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.25]

[[goal]]
figure = "bench_loop_interval_cycles"
max = 128                      # every tributary's loop updated every 128 cycles

[[goal]]
figure = "die_area_um2"
max = 1417500                  # partition outline at RTL freeze, 806.40 x 1757.70 um
