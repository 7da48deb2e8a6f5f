# Release 2.1: the top's own layout of release 2.0, with the partition's
# views and GDS from the ECO on its routed database, and the bench on the
# patched RTL.
include = ["signoff/desync_top.limits.toml", "signoff/desync_top.setup.toml"]
name = "desync_top_eco"
design = "designs/desync_top_eco.json"

[files]
synth = "build/release21/build/desync_top/synth/desync_top.v"
def = "build/release21/build/desync_top/final/desync_top.def"
gds = "build/release21/build/desync_top_eco/final/desync_top.gds"

[[macro]]
name = "desync_part"
lef = "build/release21/build/desync_part_eco/views/desync_part.lef"
gds = "build/release21/build/desync_part_eco/final/desync_part.gds"
report = "build/signoff/desync_part_eco/report.json"
lib = { slow = "build/release21/build/desync_part_eco/views/desync_part_slow.lib", typical = "build/release21/build/desync_part_eco/views/desync_part_typ.lib", fast = "build/release21/build/desync_part_eco/views/desync_part_fast.lib" }
