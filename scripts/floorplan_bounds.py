#!/usr/bin/env python3
import argparse
import math
import os
import sys

import layout_files
from check_utilization import core_box, free_area, placed_cells
from layout_files import InputError

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
import outline  # noqa: E402

PARTITION = "desync_part"


def signal_pins(lef_path):
    # x span of the partition's signal pins, and their count
    count = 0
    xs = []
    pin = use = None
    with open(layout_files.require(lef_path)) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if words[:1] == ["PIN"]:
                pin, use = words[1], "SIGNAL"
            elif pin and words[:1] == ["USE"]:
                use = words[1]
            elif pin and words[:1] == ["RECT"] and use not in ("POWER", "GROUND"):
                xs += [float(words[1]), float(words[3])]
            elif pin and words[:2] == ["END", pin]:
                count += use not in ("POWER", "GROUND")
                pin = None
    if not xs:
        raise InputError(f"no signal pins in {lef_path}")
    return count, min(xs), max(xs)


def shifted(macros, dy):
    return [(x1, y1 + dy, x2, y2 + dy) if master == PARTITION else (x1, y1, x2, y2)
            for _, master, (x1, y1, x2, y2) in macros]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-def", required=True, help="placed top DEF")
    parser.add_argument("--part-def", required=True, help="placed partition DEF")
    parser.add_argument("--part-lef", required=True, help="partition abstract")
    parser.add_argument("--halo", type=float, required=True)
    arguments = parser.parse_args()
    halo = arguments.halo

    # top as placed
    top = layout_files.load(arguments.top_def, [arguments.part_lef])
    dbu = top.dbu
    top_cells, _, _, top_macros = placed_cells(top, halo)
    top_cells /= 1e6
    core = core_box(top)
    partitions = sorted((box[0] / dbu + halo, box[1] / dbu + halo) for _, master, box in top_macros if master == PARTITION)
    if len(partitions) != 4:
        raise InputError(f"{len(partitions)} partitions in the top")
    band_built = partitions[0][1]
    pins, pin_left, pin_right = signal_pins(arguments.part_lef)
    print(f"top: standard cells {top_cells:.4f} mm2 at placement, band as built {band_built:.2f} um, "
          f"{pins} partition signal pins from x {pin_left:.2f} to {pin_right:.2f} um of the partition")

    # SRAMs in the band, and the partition pins over each
    srams = []
    for name, master, (x1, y1, x2, y2) in top_macros:
        if master == PARTITION:
            continue
        left, bottom, right, top_edge = x1 / dbu + halo, y1 / dbu + halo, x2 / dbu - halo, y2 / dbu - halo
        under = [index for index, (x, _) in enumerate(partitions)
                 if x + pin_left < right and x + pin_right > left]
        print(f"sram {name} {master}: {right - left:.2f} x {top_edge - bottom:.2f} um at y {bottom:.2f}, "
              f"top edge {top_edge:.2f}, under the pins of {' '.join(f'u_part{i}' for i in under) or 'no partition'}")
        srams.append((master, top_edge))

    # smallest band: the tallest SRAM under pins, its halo and the corridor, on the 2.1 um grid
    sizes = outline.lef_sizes()
    band, by_pins, _ = outline.south_band(sizes, [master for master, _ in srams], pins, 0.0, math.inf)
    corridor = outline.CORRIDOR_NETS_PER_PIN * pins / outline.CORRIDOR_TRACKS
    floor = outline.up(max(edge for _, edge in srams) + halo, outline.RESERVED_PITCH)
    print(f"corridor {corridor:.2f} um ({outline.CORRIDOR_NETS_PER_PIN * pins:.0f} nets at "
          f"{outline.CORRIDOR_TRACKS:.3f} tracks/um), band rule {by_pins:.2f} um, on the grid {band:.2f} um; "
          f"without a corridor the band could not go below {floor:.2f} um")

    # The check counts the channels and the strip above the partitions as
    # free, but placement puts no top cell there, so the band is given apart.
    needed = top_cells / outline.TOP_UTILIZATION
    sram_boxes = [box for _, master, box in top_macros if master != PARTITION]
    for label, height in (("smallest band", band), ("band as built", band_built), ("no corridor", floor)):
        dy = round((height - band_built) * dbu)
        _, free = free_area((core[0], core[1], core[2], core[3] + dy), shifted(top_macros, dy))
        _, logic = free_area((core[0], core[1], core[2], round((height - halo) * dbu)), sram_boxes)
        free, logic = free / dbu ** 2 / 1e6, logic / dbu ** 2 / 1e6
        print(f"top at {label} {height:.2f} um: band logic area {logic:.4f} mm2, utilization {100 * top_cells / logic:.2f}%; "
              f"free area as the check counts it {free:.4f} mm2, utilization {100 * top_cells / free:.2f}%")
    above = sum(1 for master, place in top.components.values()
                if master.startswith("sg13g2_") and place[1] >= (band_built - halo) * dbu)
    print(f"top at {100 * outline.TOP_UTILIZATION:.0f}% needs {needed:.4f} mm2 of logic area; "
          f"{above} top cells stand above the band")

    # partition outline at its floorplan utilization
    part = layout_files.load(arguments.part_def)
    pdbu = part.dbu
    part_cells, _, _, part_macros = placed_cells(part, halo)
    part_core_box = core_box(part)
    part_core, part_free = free_area(part_core_box, [box for _, _, box in part_macros])
    part_cells /= 1e6
    blocked = (part_core - part_free) / pdbu ** 2 / 1e6
    margins = (part_core_box[0] / pdbu, part_core_box[1] / pdbu)
    if abs(margins[0] - outline.CORE_LEFT) > 1e-3 or abs(margins[1] - outline.CORE_BOTTOM) > 1e-3:
        raise InputError(f"partition core margins {margins} differ from the outline's")
    print(f"partition: standard cells {part_cells:.4f} mm2 at placement, macros with halos {blocked:.4f} mm2, "
          f"core {part_core / pdbu ** 2 / 1e6:.4f} mm2, utilization {100 * part_cells / (part_core / pdbu ** 2 / 1e6 - blocked):.2f}%")

    def die_for(core_um2):
        height, width, pitch, die_width, die_height = outline.partition_shape(core_um2, band, outline.EDGE,
                                                                             outline.EDGE)
        actual = (width - 2 * outline.CORE_LEFT) * (height - 2 * outline.CORE_BOTTOM) / 1e6
        return width, height, pitch, die_width, die_height, actual

    target = part_cells / outline.PARTITION_UTILIZATION + blocked
    width, height, pitch, die_width, die_height, actual = die_for(target * 1e6)
    area = die_width * die_height / 1e6
    print(f"partition at {100 * outline.PARTITION_UTILIZATION:.0f}%: core {target:.4f} mm2, outline "
          f"{width:.2f} x {height:.2f} um (core {actual:.4f} mm2), pitch {pitch:.2f}, channel {pitch - width:.2f} um")
    print(f"die {die_width:.2f} x {die_height:.2f} um, {area:.3f} mm2, aspect {die_width / die_height:.3f}, "
          f"{area - outline.CAP_MM2:+.3f} mm2 against the {outline.CAP_MM2:g} mm2 cap")

    # largest partition core whose die keeps to the cap
    best = None
    step = 0.0005
    core_um2 = part_core / pdbu ** 2
    while core_um2 / 1e6 <= target + step:
        shape = die_for(core_um2)
        if shape[3] * shape[4] / 1e6 <= outline.CAP_MM2:
            best = shape
        core_um2 += step * 1e6
    if best is None:
        raise InputError("no partition outline keeps the die under the cap")
    width, height, pitch, die_width, die_height, actual = best
    print(f"largest partition under the cap: {width:.2f} x {height:.2f} um (core {actual:.4f} mm2), die "
          f"{die_width:.2f} x {die_height:.2f} um, {die_width * die_height / 1e6:.3f} mm2, "
          f"partition utilization {100 * part_cells / (actual - blocked):.2f}%")
    return 0


if __name__ == "__main__":
    layout_files.run(main)
