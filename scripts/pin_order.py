#!/usr/bin/env python3
import argparse
import re
import subprocess
from collections import defaultdict

from check_views import read_def
from layout_files import InputError, require, run

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK"}
CONNECTION = re.compile(r"\(\s+(\S+)\s+(\S+)\s+\)")
SEARCH_DEPTH = 40


class Connections(dict):
    def __init__(self):
        super().__init__()
        self.component_nets = defaultdict(list)


# instances and their pins' nets in the top's DEF, without the wiring
def read_connections(path):
    masters = {}
    nets = defaultdict(list)
    pin_net = Connections()
    section = None
    net = None
    with open(require(path)) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS") and section is None:
                section = words[0]
                continue
            if words[:2] in (["END", "COMPONENTS"], ["END", "NETS"]):
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                masters[words[1]] = words[2]
            elif section == "NETS":
                if words[0] == "-":
                    net = words[1]
                for component, pin in CONNECTION.findall(line):
                    if component[0].isdigit() or component[0] in "*-":
                        continue
                    nets[net].append((component, pin))
                    pin_net[(component, pin)] = net
                    pin_net.component_nets[component].append((pin, net))
    if not masters or not nets:
        raise InputError(f"{path} has no COMPONENTS or NETS")
    return masters, nets, pin_net


# Units that a partition pin's net reaches: downstream from an output and
# upstream from an input, through flat-named cells to the first named one.
def reached(start, downstream, masters, nets, pin_net, instance):
    units = set()
    seen = {start}
    frontier = [start]
    for _ in range(SEARCH_DEPTH):
        following = []
        for net in frontier:
            for component, pin in nets[net]:
                if component == instance:
                    continue
                master = masters.get(component, "")
                output = pin in OUTPUT_PINS
                if component == "PIN":
                    units.add(f"port {pin}")
                elif master == "desync_part":
                    continue
                elif master.startswith("sg13g2_antennanp") or output != (not downstream):
                    continue
                elif component.startswith(("clk", "aclk", "ref_clk")):
                    units.add("clock tree")
                elif "." in component:
                    units.add(component.split(".")[0])
                else:
                    for other_pin, other in pin_net.component_nets[component]:
                        if (other_pin in OUTPUT_PINS) == downstream and other not in seen:
                            seen.add(other)
                            following.append(other)
        frontier = following
    return units or {"top logic"}


def edge_of(shapes, die):
    layer, (x1, y1, x2, y2) = sorted(shapes)[0]
    if y1 <= die[1]:
        return "S", layer, (x1 + x2) / 2 - die[0]
    if y2 >= die[3]:
        return "N", layer, (x1 + x2) / 2 - die[0]
    if x1 <= die[0]:
        return "W", layer, (y1 + y2) / 2 - die[1]
    if x2 >= die[2]:
        return "E", layer, (y1 + y2) / 2 - die[1]
    raise InputError(f"pin shape {layer} {x1} {y1} {x2} {y2} lies on no edge")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--part-def", required=True)
    parser.add_argument("--top-def", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    part = read_def(arguments.part_def)
    masters, nets, pin_net = read_connections(arguments.top_def)
    instances = sorted(name for name, master in masters.items() if master == "desync_part")
    if not instances:
        raise InputError(f"{arguments.top_def} places no desync_part")

    rows = []
    dbu = part["dbu"]
    for name, pin in part["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        side, layer, offset = edge_of(pin["shapes"], part["die"])
        cells = []
        for instance in instances:
            net = pin_net.get((instance, name))
            if net is None:
                cells.append("unconnected")
                continue
            downstream = pin["direction"] == "OUTPUT"
            units = sorted(reached(net, downstream, masters, nets, pin_net, instance))
            cells.append(f"{net} to {' and '.join(units)}".replace("\\", ""))
        rows.append((side, offset / dbu, name, layer, cells))
    rows.sort(key=lambda row: ("SWNE".index(row[0]), row[1]))

    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    with open(arguments.out, "w") as handle:
        handle.write(f"# generated by python3 scripts/pin_order.py --part-def {arguments.part_def} "
                     f"--top-def {arguments.top_def} --out {arguments.out} (make pin-order) at commit {commit}, "
                     "from the routed layouts\n")
        handle.write("pin,side,layer,offset_um," + ",".join(f"{instance} net and what it meets" for instance in instances) + "\n")
        for side, offset, name, layer, cells in rows:
            handle.write(f"{name},{side},{layer},{offset:.3f}," + ",".join(cells) + "\n")
    print(f"pin order: {len(rows)} pins of desync_part, {len(instances)} instances, written to {arguments.out}")
    return 0


if __name__ == "__main__":
    run(main)
