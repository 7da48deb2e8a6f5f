#!/usr/bin/env python3
# Writes a copy of a file list whose egress merge leaves egr_valid out of its
# reset, so that the reset check must see it unknown.
import os
import sys

files, out = sys.argv[1], sys.argv[2]
os.makedirs(out, exist_ok=True)
paths = open(files).read().split()
for index, path in enumerate(paths):
    if os.path.basename(path) != "egress_merge.sv":
        continue
    text = open(path).read()
    if "egr_valid  <= 1'b0;" not in text:
        sys.exit("FAIL the egress merge has no reset of egr_valid to remove")
    copy = os.path.abspath(os.path.join(out, "egress_merge.sv"))
    with open(copy, "w") as handle:
        handle.write(text.replace("egr_valid  <= 1'b0;", ""))
    paths[index] = copy
with open(os.path.join(out, "files.f"), "w") as handle:
    handle.write("\n".join(paths) + "\n")
