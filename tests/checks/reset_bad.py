#!/usr/bin/env python3
# Copies a netlist file list with the register behind egr_valid cut off its
# reset and holding its own output, so that it stays unknown after reset and
# the reset check must see egr_valid unknown.
import os
import re
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import scan_bench

files, out = sys.argv[1], sys.argv[2]
os.makedirs(out, exist_ok=True)
paths = open(files).read().split()
tops = [path for path in paths if path.endswith(".v") and re.search(r"^module desync_top\b", open(path).read(), re.M)]
if len(tops) != 1:
    sys.exit(f"FAIL no single desync_top netlist in {files}")
module = scan_bench.read_netlists(tops)["desync_top"]

net = "egr_valid"
while True:
    if net not in module.drivers:
        sys.exit(f"FAIL no driver of {net}")
    name, pin = module.drivers[net]
    if name == "assign":
        net = pin
        continue
    master, connections = module.instances[name]
    if not scan_bench.BUFFER.match(master):
        break
    net = connections["A"][0]
if "D" not in connections:
    sys.exit(f"FAIL egr_valid comes from {master} {name}, not from a register")

text = open(tops[0]).read()
label = name if re.fullmatch(r"\w+", name) else "\\" + name + " "
start = text.index(f"{master} {label}")
end = text.index(");", start)
statement = text[start:end]
output = re.search(r"\.Q\(([^)]*)\)", statement).group(1)
held = re.sub(r"\.D\([^)]*\)", f".D({output})", statement)
held = re.sub(r"\.RESET_B\([^)]*\)", ".RESET_B(1'b1)", held)
copy = os.path.abspath(os.path.join(out, "cut_" + os.path.basename(tops[0])))
with open(copy, "w") as handle:
    handle.write(text[:start] + held + text[end:])
print(f"egr_valid register {name} holds its own output, unreset, in {copy}")
paths[paths.index(tops[0])] = copy
with open(os.path.join(out, "files.f"), "w") as handle:
    handle.write("\n".join(paths) + "\n")
