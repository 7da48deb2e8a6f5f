# Release 3.0: the partition re-implemented from release 2.1's RTL, on the
# locked bench.
include = ["signoff/desync_part.limits.toml", "signoff/desync_part.setup.toml"]
design = "designs/desync_part.json"

[files]
synth = "build/desync_part/synth/desync_part.v"
def = "build/desync_part/final/desync_part.def"
gds = "build/desync_part/final/desync_part.gds"

