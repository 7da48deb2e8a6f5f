#!/usr/bin/env python3
import argparse

import layout_files
from layout_files import InputError

PHYSICAL_ONLY = ("sg13g2_fill", "sg13g2_decap")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[], help="LEF of a hardened block in the DEF")
    parser.add_argument("--max", type=float, help="utilization limit in percent")
    arguments = parser.parse_args()

    design = layout_files.load(arguments.def_file, arguments.lef)
    dbu = design.dbu
    if not design.rows:
        raise InputError("the DEF has no rows")
    height = design.lef.macros["sg13g2_inv_1"]["size"][1] * dbu
    core = (min(x for x, _, _, _ in design.rows), min(y for _, y, _, _ in design.rows),
            max(x + count * step for x, _, count, step in design.rows), max(y for _, y, _, _ in design.rows) + height)
    core_area = (core[2] - core[0]) * (core[3] - core[1]) / dbu ** 2

    cells = scan = macros = 0.0
    count = 0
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
        x1, y1 = max(place[0], core[0]), max(place[1], core[1])
        x2 = min(place[0] + width * dbu, core[2])
        y2 = min(place[1] + depth * dbu, core[3])
        if x2 > x1 and y2 > y1:
            macros += (x2 - x1) * (y2 - y1) / dbu ** 2

    free = core_area - macros
    utilization = 100 * cells / free
    print(f"core {core_area / 1e6:.4f} mm2, macros {macros / 1e6:.4f} mm2, free {free / 1e6:.4f} mm2")
    print(f"standard cells {count}, {cells / 1e6:.4f} mm2, of which scan flops {scan / 1e6:.4f} mm2")
    print(f"FIGURE utilization_pct {utilization:.2f}")
    if arguments.max is None:
        return 0
    if utilization > arguments.max:
        print(f"FAIL utilization {utilization:.2f}% over {arguments.max:g}%")
        return 1
    print(f"ok   utilization {utilization:.2f}% (max {arguments.max:g}%)")
    return 0


if __name__ == "__main__":
    layout_files.run(main)
