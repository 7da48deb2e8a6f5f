#!/usr/bin/env python3
import argparse

import layout_files
from layout_files import InputError

PHYSICAL_ONLY = ("sg13g2_fill", "sg13g2_decap")


def core_box(design):
    if not design.rows:
        raise InputError("the DEF has no rows")
    height = design.lef.macros["sg13g2_inv_1"]["size"][1] * design.dbu
    return (min(x for x, _, _, _ in design.rows), min(y for _, y, _, _ in design.rows),
            max(x + count * step for x, _, count, step in design.rows),
            max(y for _, y, _, _ in design.rows) + height)


def placed_cells(design, halo):
    # standard cells by area, and every macro or partition as a box with its halo
    dbu = design.dbu
    cells = scan = 0.0
    count = 0
    macros = []
    for name, (master, place) in design.components.items():
        if master not in design.lef.macros:
            raise InputError(f"no LEF for master {master}")
        if not place:
            raise InputError(f"instance {name} is not placed")
        width, depth = design.lef.macros[master]["size"]
        if master.startswith("sg13g2_"):
            if master.startswith(PHYSICAL_ONLY):
                continue
            cells += width * depth
            count += 1
            if master.startswith("sg13g2_sdf"):
                scan += width * depth
            continue
        if place[2] in ("E", "W", "FE", "FW"):
            width, depth = depth, width
        macros.append((name, master, (place[0] - halo * dbu, place[1] - halo * dbu,
                                      place[0] + (width + halo) * dbu, place[1] + (depth + halo) * dbu)))
    return cells, count, scan, macros


def free_area(core, boxes):
    # core less the union of the boxes, in DEF units squared
    clipped = []
    for x1, y1, x2, y2 in boxes:
        x1, y1, x2, y2 = max(x1, core[0]), max(y1, core[1]), min(x2, core[2]), min(y2, core[3])
        if x2 > x1 and y2 > y1:
            clipped.append((x1, y1, x2, y2))
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    return core_area, core_area - union_area(clipped)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF of a hardened block in the DEF")
    parser.add_argument("--max", type=float, help="utilization ceiling in percent")
    parser.add_argument("--min", type=float, help="utilization floor in percent")
    parser.add_argument("--halo", type=float, default=0.0, help="halo around each macro in um")
    arguments = parser.parse_args()

    design = layout_files.load(arguments.def_file, arguments.lef)
    dbu = design.dbu
    cells, count, scan, macros = placed_cells(design, arguments.halo)
    core_area, free = free_area(core_box(design), [box for _, _, box in macros])
    core_area, free = core_area / dbu ** 2, free / dbu ** 2
    utilization = 100 * cells / free
    spare_area = 0.0
    spares = spare_ties = 0
    for name, (master, _) in design.components.items():
        if not name.startswith("spare_"):
            continue
        width, depth = design.lef.macros[master]["size"]
        spare_area += width * depth
        if master.startswith("sg13g2_tie"):
            spare_ties += 1
        else:
            spares += 1
    print(f"core {core_area / 1e6:.4f} mm2, macros with {arguments.halo:g} um halos {(core_area - free) / 1e6:.4f} mm2, "
          f"free {free / 1e6:.4f} mm2")
    print(f"standard cells {count}, {cells / 1e6:.4f} mm2, of which scan flops {scan / 1e6:.4f} mm2")
    print(f"spare cells {spares} and their {spare_ties} tie cells, {spare_area / 1e6:.4f} mm2, "
          f"{100 * spare_area / free:.2f} points")
    print(f"FIGURE spare_cells {spares}")
    print(f"FIGURE utilization_pct {utilization:.2f}")
    status = 0
    if arguments.max is not None and utilization > arguments.max:
        print(f"FAIL utilization {utilization:.2f}% over {arguments.max:g}%")
        status = 1
    if arguments.min is not None and utilization < arguments.min:
        print(f"FAIL utilization {utilization:.2f}% under {arguments.min:g}%")
        status = 1
    if status == 0 and (arguments.max is not None or arguments.min is not None):
        print(f"ok   utilization {utilization:.2f}% (from {arguments.min} to {arguments.max}%)")
    return status


def union_area(boxes):
    xs = sorted({x for box in boxes for x in (box[0], box[2])})
    area = 0
    for left, right in zip(xs, xs[1:]):
        spans = sorted((y1, y2) for x1, y1, x2, y2 in boxes if x1 <= left and x2 >= right)
        covered = 0
        top = None
        for y1, y2 in spans:
            if top is None or y1 > top:
                covered += y2 - y1
                top = y2
            elif y2 > top:
                covered += y2 - top
                top = y2
        area += covered * (right - left)
    return area


if __name__ == "__main__":
    layout_files.run(main)
