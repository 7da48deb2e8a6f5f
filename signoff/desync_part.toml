# Release 3.1: the partition with its reference events and samples held
# until the next visit, laid out anew.
include = ["signoff/desync_part.limits.toml", "signoff/desync_part.setup.toml"]
design = "designs/desync_part.json"

[files]
synth = "build/desync_part/synth/desync_part.v"
def = "build/desync_part/final/desync_part.def"
gds = "build/desync_part/final/desync_part.gds"

