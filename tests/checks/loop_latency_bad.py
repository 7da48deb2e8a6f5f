#!/usr/bin/env python3
# Copies a file list with the loop sequencer writing the loop state back one
# visit late, so that the loop latency check must see more than 12 cycles.
import os
import sys

files, out = sys.argv[1], sys.argv[2]
os.makedirs(out, exist_ok=True)
paths = open(files).read().split()
found = False
for index, path in enumerate(paths):
    if os.path.basename(path) != "loop_sequencer.sv":
        continue
    text = open(path).read()
    if text.count("visit_trib - 6'd5") != 1:
        sys.exit("FAIL the loop sequencer has no single write-back address to move")
    copy = os.path.abspath(os.path.join(out, "loop_sequencer.sv"))
    with open(copy, "w") as handle:
        handle.write(text.replace("visit_trib - 6'd5", "visit_trib - 6'd6"))
    paths[index] = copy
    found = True
if not found:
    sys.exit("FAIL no loop_sequencer.sv in " + files)
with open(os.path.join(out, "files.f"), "w") as handle:
    handle.write("\n".join(paths) + "\n")
