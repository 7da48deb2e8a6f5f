#!/usr/bin/env python3
import argparse
import re
from collections import defaultdict

import layout_files
from layout_files import InputError, overlap

RESERVED_PITCH = 2.1
TREE_CELL = re.compile(r"^sg13g2_(buf|inv|clkbuf|clkinv|dlygate|slgcp|lgcp)")
PHYSICAL_ONLY = ("sg13g2_fill", "sg13g2_decap")
# pin access: wire within this distance of a pin's cell or port
ACCESS_MARGIN = 1.0
TM2_WIDE = 5.0
TM2_RUN = 50.0
TM2_SPACE = 5.0


# nets of each clock tree from its port, with their depth
def clock_trees(design, roots):
    nets_of = defaultdict(list)
    for name, net in design.nets.items():
        for component, pin in net["pins"]:
            nets_of[component].append((name, pin))
    trees = {}
    for root in roots:
        if root not in design.nets:
            continue
        queue = [root]
        seen = {root: 0}
        while queue:
            name = queue.pop()
            for component, pin in design.nets[name]["pins"]:
                if component == "PIN" or component not in design.components:
                    continue
                master = design.components[component][0]
                if not TREE_CELL.match(master) or pin not in ("A", "CLK"):
                    continue
                for output, output_pin in nets_of[component]:
                    direction = design.lef.macros.get(master, {}).get("pins", {}).get(output_pin, {}).get("direction")
                    if direction == "OUTPUT" and output not in seen:
                        seen[output] = seen[name] + 1
                        queue.append(output)
        trees[root] = seen
    return trees


def trunk_nets(design, trees):
    trunks = []
    for seen in trees.values():
        for name in seen:
            drives_tree = any(component in design.components and TREE_CELL.match(design.components[component][0])
                              and pin in ("A", "CLK")
                              for component, pin in design.nets[name]["pins"])
            if drives_tree:
                trunks.append(name)
    return trunks


def pin_boxes(design, net):
    boxes = []
    margin = round(ACCESS_MARGIN * design.dbu)
    for component, pin in net["pins"]:
        if component == "PIN":
            for _, (x1, y1, x2, y2) in design.pins.get(pin, {}).get("shapes", []):
                boxes.append((x1 - margin, y1 - margin, x2 + margin, y2 + margin))
            continue
        master, place = design.components.get(component, (None, None))
        if not place:
            continue
        width, height = design.lef.macros[master]["size"]
        width, height = round(width * design.dbu), round(height * design.dbu)
        if place[2] in ("E", "W", "FE", "FW"):
            width, height = height, width
        boxes.append((place[0] - margin, place[1] - margin, place[0] + width + margin, place[1] + height + margin))
    return boxes


def inside(box, boxes):
    return any(box[0] >= b[0] and box[1] >= b[1] and box[2] <= b[2] and box[3] <= b[3] for b in boxes)


# the compliance figures alone, one a line, for the run record
REPORTED = ("clock trunk um off Metal4 and Metal5", "shapes in reserved Metal5 tracks", "unpadded listed cells",
            "shapes on TopMetal2", "TM2.bR spacing violations")


def report(counts, closest, dbu):
    for name in REPORTED:
        if name not in counts:
            raise InputError(f"no figure for {name}")
        print(f"compliance: {name} = {counts[name]}")
    spacing = "no pair of TopMetal2 lines in reach of the rule" if closest is None else f"{closest / dbu:.2f} um"
    print(f"compliance: TM2.bR closest spacing = {spacing}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF of a hardened block in the DEF")
    parser.add_argument("--clock", action="append", default=[], help="clock port (default clk, aclk, ref_clk)")
    parser.add_argument("--placed", action="store_true", help="accept a DEF without signal wiring")
    parser.add_argument("--report", action="store_true", help="also print the compliance figures")
    arguments = parser.parse_args()

    design = layout_files.load(arguments.def_file, arguments.lef)
    dbu = design.dbu
    counts = {}
    print(f"design {arguments.def_file}: {len(design.components)} instances, {len(design.nets)} nets")

    # clock trunks, root to the last buffer level, on Metal4 and Metal5
    routed = sum(1 for net in design.nets.values() if net["shapes"])
    roots = arguments.clock or ["clk", "aclk", "ref_clk"]
    trees = clock_trees(design, roots)
    if not trees:
        raise InputError(f"none of the clock ports {roots} is in the DEF")
    trunks = trunk_nets(design, trees)
    off_layer = 0.0
    unrouted = 0
    for name in trunks:
        net = design.nets[name]
        if not net["shapes"]:
            unrouted += 1
            continue
        boxes = pin_boxes(design, net)
        for layer, box, kind in net["shapes"]:
            if kind != "wire" or layer in ("Metal4", "Metal5") or inside(box, boxes):
                continue
            off_layer += max(box[2] - box[0], box[3] - box[1]) / dbu
    print(f"clock trunk nets: {len(trunks)} ({unrouted} unrouted), tree depth "
          + ", ".join(f"{root} {max(seen.values())}" for root, seen in trees.items()))
    if routed == 0:
        if not arguments.placed:
            raise InputError("the DEF has no signal wiring; give --placed for a placed database")
        print("clock trunk length off Metal4 and Metal5: not measured, placed database without wiring")
    else:
        counts["clock trunk um off Metal4 and Metal5"] = round(off_layer, 2)
        counts["unrouted clock trunk nets"] = unrouted

    # reserved Metal5 tracks, every fifth from the die origin
    pitch = round(RESERVED_PITCH * dbu)
    half = round(design.lef.widths["Metal5"] * dbu / 2)
    in_track = 0
    shapes = [(name, shape) for nets in (design.nets, design.special) for name, net in nets.items()
              for shape in net["shapes"]]
    shapes += [(name, shape + ("pin",)) for name, pin in design.pins.items() for shape in pin["shapes"]]
    examples = []
    for name, (layer, box, kind) in shapes:
        if layer != "Metal5":
            continue
        low = (box[1] - design.die[1] - half) // pitch
        high = (box[3] - design.die[1] + half) // pitch + 1
        for track in range(low, high + 1):
            centre = design.die[1] + track * pitch
            if box[1] < centre + half and box[3] > centre - half:
                in_track += 1
                if len(examples) < 5:
                    examples.append(f"{name} {kind} y {box[1] / dbu:.3f} to {box[3] / dbu:.3f}")
                break
    counts["shapes in reserved Metal5 tracks"] = in_track
    for example in examples:
        print(f"  in reserved track: {example}")

    # A hardened block counts its reserved tracks from its own origin, which
    # must therefore lie on the outline's grid, at its top edge when flipped.
    hardened = set(layout_files.Lef(arguments.lef).macros) if arguments.lef else set()
    off_grid = []
    for name, (master, place) in design.components.items():
        if master not in hardened or not place:
            continue
        edge = place[1]
        if place[2] in ("S", "FS"):
            edge += round(design.lef.macros[master]["size"][1] * dbu)
        if (edge - design.die[1]) % pitch:
            off_grid.append(f"{name} {place[2]} at y {place[1] / dbu:.3f}")
    if hardened:
        counts["hardened blocks off the reserved track grid"] = len(off_grid)
        for example in off_grid[:5]:
            print(f"  off the grid: {example}")

    # padding of the listed masters, one site each side
    site = 0.48
    listed = {name for name, macro in design.lef.macros.items()
              if macro["class"] == "CORE" and len(macro["pins"]) >= 6}
    rows = defaultdict(list)
    for name, (master, place) in design.components.items():
        if not place or master.startswith(PHYSICAL_ONLY):
            continue
        if master not in design.lef.macros:
            raise InputError(f"no LEF for master {master}")
        width, height = design.lef.macros[master]["size"]
        if master.startswith("sg13g2_"):
            rows[place[1]].append((place[0], place[0] + round(width * dbu), name, master))
    unpadded = []
    gap = round(site * dbu)
    for cells in rows.values():
        cells.sort()
        for index, (left, right, name, master) in enumerate(cells):
            if master not in listed:
                continue
            tight = []
            if index > 0 and left - cells[index - 1][1] < gap:
                tight.append(cells[index - 1][3])
            if index + 1 < len(cells) and cells[index + 1][0] - right < gap:
                tight.append(cells[index + 1][3])
            if tight:
                unpadded.append((name, tight))
    print(f"listed masters (six or more LEF pins): {len(listed)}, "
          f"instances: {sum(1 for master, _ in design.components.values() if master in listed)}")
    counts["unpadded listed cells"] = len(unpadded)
    for name, tight in unpadded[:5]:
        print(f"  unpadded: {name}, next to {' and '.join(tight)}")

    # TopMetal2 belongs to the chip
    top_metal2 = [(name, box) for name, (layer, box, kind) in shapes if layer == "TopMetal2"]
    counts["shapes on TopMetal2"] = len(top_metal2)

    # TM2.bR: 5 um beside a line wider than 5 um over a run of more than 50 um
    wide = round(TM2_WIDE * dbu)
    run = round(TM2_RUN * dbu)
    space = round(TM2_SPACE * dbu)
    violations = 0
    closest = None
    for index, (_, a) in enumerate(top_metal2):
        for _, b in top_metal2[index + 1:]:
            if min(a[2] - a[0], a[3] - a[1]) <= wide and min(b[2] - b[0], b[3] - b[1]) <= wide:
                continue
            run_x = min(a[2], b[2]) - max(a[0], b[0])
            run_y = min(a[3], b[3]) - max(a[1], b[1])
            if run_x > run and run_y < 0:
                distance = -run_y
            elif run_y > run and run_x < 0:
                distance = -run_x
            else:
                continue
            closest = distance if closest is None else min(closest, distance)
            if distance < space:
                violations += 1
    spacing = "no qualifying pair" if closest is None else f"closest {closest / dbu:.2f} um"
    print(f"TM2.bR pairs checked among {len(top_metal2)} TopMetal2 shapes: {spacing}")
    counts["TM2.bR spacing violations"] = violations

    failed = 0
    for name, value in counts.items():
        verdict = "ok" if value == 0 else "FAIL"
        failed += value != 0
        print(f"{verdict:4} {name}: {value}")
    if arguments.report:
        report(counts, closest, dbu)
    print(f"chip rules: {'FAIL' if failed else 'PASS'}")
    return 1 if failed else 0


if __name__ == "__main__":
    layout_files.run(main)
