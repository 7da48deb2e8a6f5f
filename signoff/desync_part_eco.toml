# Release 2.1: the partition from the ECO on release 2.0's routed database,
# against the resynthesized patched RTL.
include = ["signoff/desync_part.limits.toml", "signoff/desync_part.setup.toml", "signoff/desync_part_eco.frozen.toml"]
name = "desync_part_eco"
design = "designs/desync_part_eco.json"

[files]
synth = "build/release21/build/desync_part_eco/synth/desync_part.v"
def = "build/release21/build/desync_part_eco/final/desync_part.def"
gds = "build/release21/build/desync_part_eco/final/desync_part.gds"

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
