# Release 3.1: the top with the west ports and the AXI4-Lite handshake
# mend, and its partition, laid out anew.
include = ["signoff/desync_top.limits.toml", "signoff/desync_top.setup.toml"]
design = "designs/desync_top.json"

[files]
synth = "build/desync_top/synth/desync_top.v"
def = "build/desync_top/final/desync_top.def"
gds = "build/desync_top/final/desync_top.gds"

[[macro]]
name = "desync_part"
lef = "build/desync_part/views/desync_part.lef"
gds = "build/desync_part/final/desync_part.gds"
report = "build/signoff/desync_part/report.json"
lib = { slow = "build/desync_part/views/desync_part_slow.lib", typical = "build/desync_part/views/desync_part_typ.lib", fast = "build/desync_part/views/desync_part_fast.lib" }

