#!/usr/bin/env python3

import argparse
import math
import os
import re
import sys

PLATFORM = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2")
SRAM_KIT = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram")

# targets of the floorplan
PARTITION_UTILIZATION = 0.60
TOP_UTILIZATION = 0.62
ASPECT = 1.6
CAP_MM2 = 7.0
SCAN_FLOP_AREA = 63.5

# grids and margins, in um
SITE = 0.48
ROW = 3.78
RESERVED_PITCH = 2.1
STRAP_PITCH = 10.08
CORE_LEFT = 4.80
CORE_BOTTOM = 7.56
MACRO_HALO = 4.8
CHANNEL = 20.16
CHANNEL_MAX = 40.0
EDGE = 20.16
SRAM_TIER = 784.48

# Horizontal tracks per um in the corridor over the grant map, where the
# router takes Metal3 and Metal5 without adjustment because few cells stand
# there, less the reserved Metal5 tracks. A first global route found 462 nets
# crossing the corridor for the partition's 327 pins, which gives the demand
# per pin.
CORRIDOR_TRACKS = 1 / 0.42 + (4 / 5) / 0.42
CORRIDOR_NETS_PER_PIN = 462 / 327


def lef_sizes():
    sizes = {}
    paths = [f"{PLATFORM}/lef/sg13g2_stdcell.lef"]
    for folder in (f"{PLATFORM}/lef", f"{SRAM_KIT}/lef"):
        paths += [f"{folder}/{name}" for name in sorted(os.listdir(folder)) if name.startswith("RM_IHPSG13_1P")]
    for path in paths:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro and macro not in sizes:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def instances(netlist):
    counts = {}
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+)\s+\S+\s*\(")
    with open(netlist) as handle:
        for line in handle:
            match = pattern.match(line)
            if match:
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def areas(netlist, sizes):
    cells = 0.0
    srams = []
    for master, count in instances(netlist).items():
        width, height = sizes[master]
        if master.startswith("RM_"):
            srams += [master] * count
        elif master.startswith("sg13g2_dfrbpq"):
            cells += count * SCAN_FLOP_AREA
        else:
            cells += count * width * height
    return cells, srams


def nearest(value, grid):
    return round(value / grid) * grid


def up(value, grid):
    return math.ceil(value / grid - 1e-9) * grid


def partition_shape(core_area, band, west, east):
    # die height and width of a partition that puts the whole block at the aspect ratio
    def shape(height):
        core_height = height - 2 * CORE_BOTTOM
        # partitions sit on the pitch of their TopMetal1 supply pins, with the channel at its least
        pitch = up(core_area / core_height + 2 * CORE_LEFT + CHANNEL, STRAP_PITCH)
        width = pitch - CHANNEL
        die_width = west + 3 * pitch + width + east
        die_height = band + height + EDGE
        return width, pitch, die_width, die_height

    low = 2 * (SRAM_TIER + 2 * MACRO_HALO) + 2 * CORE_BOTTOM
    high = 4000.0
    for _ in range(60):
        middle = (low + high) / 2
        _, _, die_width, die_height = shape(middle)
        if die_width / die_height > ASPECT:
            low = middle
        else:
            high = middle
    # whole rows, on the side nearer the ratio
    rows = (low - 2 * CORE_BOTTOM) / ROW
    heights = [2 * CORE_BOTTOM + ROW * count for count in (math.floor(rows), math.ceil(rows))]
    height = min(heights, key=lambda value: abs(shape(value)[2] / shape(value)[3] - ASPECT))
    return height, *shape(height)


def port_bits(netlist, module):
    # signal ports of one module of a netlist, supplies aside
    count = 0
    inside = False
    pattern = re.compile(r"^\s*(input|output)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?[^;]*;")
    with open(netlist) as handle:
        for line in handle:
            if line.startswith(f"module {module}("):
                inside = True
            elif inside and line.startswith("endmodule"):
                break
            match = pattern.match(line) if inside else None
            if match:
                count += abs(int(match.group(2)) - int(match.group(3))) + 1 if match.group(2) else 1
    return count


def south_band(sizes, top_srams, partition_pins, top_cells, band_width):
    # The flat SRAMs stand on the south edge. u_part0's pins lie over the
    # grant map, so a corridor above it must carry all of them east or west.
    # The top's logic at its utilization must fit as well.
    sram_top = CORE_BOTTOM + max(sizes[name][1] for name in top_srams)
    by_pins = sram_top + MACRO_HALO + CORRIDOR_NETS_PER_PIN * partition_pins / CORRIDOR_TRACKS
    sram_area = sum(sizes[name][0] * sizes[name][1] for name in top_srams)
    by_area = CORE_BOTTOM + (top_cells / TOP_UTILIZATION + sram_area) / band_width
    return nearest(max(by_pins, by_area), RESERVED_PITCH), by_pins, by_area


def write(path, lines):
    os.makedirs(os.path.dirname(path), exist_ok=True)
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--part-netlist", required=True)
    parser.add_argument("--top-netlist")
    parser.add_argument("--top-srams", default="RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist")
    parser.add_argument("--frozen-cells", type=float,
                        help="partition cell area (um2) that sized the frozen outline")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    sizes = lef_sizes()

    # partition
    part_cells, part_srams = areas(arguments.part_netlist, sizes)
    part_sram_area = sum(sizes[name][0] * sizes[name][1] for name in part_srams)
    sizing_cells = arguments.frozen_cells if arguments.frozen_cells else part_cells
    part_core = sizing_cells / PARTITION_UTILIZATION + part_sram_area
    top_srams = arguments.top_srams.split()
    partition_pins = port_bits(arguments.part_netlist, "desync_part")
    band, by_pins, _ = south_band(sizes, top_srams, partition_pins, 0.0, math.inf)
    height, width, pitch, die_width, die_height = partition_shape(part_core, band, EDGE, EDGE)

    # The band is set by the SRAMs and the partition's pins before the top is
    # synthesized, because the top's synthesis needs the partition's views.
    # The top's own logic is checked against it once it is known.
    failures = []
    top_cells = 0.0
    if arguments.top_netlist:
        top_cells, found = areas(arguments.top_netlist, sizes)
        if sorted(found) != sorted(top_srams):
            failures.append(f"the top's SRAMs are {' '.join(sorted(found))}")
        band_needed, _, by_area = south_band(sizes, top_srams, partition_pins, top_cells,
                                             die_width - 2 * CORE_LEFT)
        if band_needed > band:
            failures.append(f"the top's logic needs a band of {by_area:.1f} um, over the {band:.1f} um "
                            "that the partitions were sized for")

    channel = pitch - width
    area = die_width * die_height / 1e6
    if area > CAP_MM2:
        failures.append(f"outline of {area:.3f} mm2 is over the cap of {CAP_MM2} mm2")
    if not 20.0 <= channel <= CHANNEL_MAX:
        failures.append(f"channel of {channel:.2f} um")

    report = [
        f"partition cells {part_cells / 1e6:.4f} mm2 (scan flops at {SCAN_FLOP_AREA} um2), "
        f"SRAMs {part_sram_area / 1e6:.4f} mm2, core {part_core / 1e6:.4f} mm2",
    ]
    if arguments.frozen_cells:
        report.append(f"outline frozen at {sizing_cells / 1e6:.4f} mm2 of partition cells, "
                      f"so the cells fill {100 * part_cells / (part_core - part_sram_area):.1f}% "
                      f"of its core less SRAMs")
    report += [
        f"partition {width:.2f} x {height:.2f} um, pitch {pitch:.2f} um, channel {channel:.2f} um",
        f"top cells {top_cells / 1e6:.4f} mm2, south band {band:.2f} um "
        f"(SRAMs and a corridor for {partition_pins} partition pins {by_pins:.2f} um)",
        f"die {die_width:.2f} x {die_height:.2f} um, {area:.3f} mm2, aspect {die_width / die_height:.3f}",
    ]
    for line in report:
        print(line)

    write(f"{arguments.out}/desync_part/outline.tcl", [
        f"set die_width {width:.2f}",
        f"set die_height {height:.2f}",
    ])
    write(f"{arguments.out}/desync_top/outline.tcl", [
        f"set partition_width {width:.2f}",
        f"set partition_height {height:.2f}",
        f"set partition_pitch {pitch:.2f}",
        f"set partition_left {EDGE:.2f}",
        f"set partition_bottom {band:.2f}",
        f"set die_width {die_width:.2f}",
        f"set die_height {die_height:.2f}",
    ])
    for level, (dx, dy) in (("desync_part", (width, height)), ("desync_top", (die_width, die_height))):
        write(f"{arguments.out}/{level}/outline.mk", [
            f"export DIE_AREA = 0 0 {dx:.2f} {dy:.2f}",
            f"export CORE_AREA = {CORE_LEFT:.2f} {CORE_BOTTOM:.2f} {dx - CORE_LEFT:.2f} {dy - CORE_BOTTOM:.2f}",
        ])
    write(f"{arguments.out}/outline.txt", report + [f"FAIL {text}" for text in failures])

    for text in failures:
        print(f"OUTLINE FAIL: {text}", file=sys.stderr)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
