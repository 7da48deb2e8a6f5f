#!/usr/bin/env python3

import argparse
import fnmatch
import os
import re
import sys

PLATFORM = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2")
SRAM_KIT = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram")
LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
RESERVED_PITCH = 2.1
TRACK_HALF_WIDTH = 0.105
UTILIZATION = {"desync_part": 0.60, "desync_top": 0.62}
# placement repair adds about four points to the synthesized cells
UTILIZATION_SLACK = 0.05
MACRO_HALO = 4.8

# orientation of each turned partition SRAM, from its role: pins face the logic
PARTITION_MACROS = {
    "*g_bank*0*u_sram*": "W", "*g_bank*1*u_sram*": "E",
    "*g_tap*0*u_sram*": "W", "*g_tap*1*u_sram*": "E", "*g_tap*2*u_sram*": "W",
    "*u_s0_sram*": "E", "*u_s1_sram*": "W",
}
PARTITION_PIN_ORDER = [["scan_en", "test_mode", "scan_in*", "scan_out*"], ["in_*"], ["clk", "rst_n"],
                       ["cfg_*"], ["mon_*"], ["out_*"]]
TOP_MACROS = {"*u_grant_tracker*u_sram*": "FS", "*u_flow_table*u_sram*": "FS", "u_part?": "N"}


def settings(level):
    # the level's settings, and the outline that flow/outline.py wrote into the build
    values = {}
    for path in (f"flow/{level}.cfg.tcl", f"build/{level}/outline.tcl"):
        with open(path) as handle:
            for line in handle:
                match = re.match(r"set (\w+) (\S+)$", line.strip())
                if match:
                    values[match.group(1)] = match.group(2)
    return values


def cell_sizes(extra):
    sizes = {}
    files = [f"{PLATFORM}/lef/sg13g2_stdcell.lef", *(f"{PLATFORM}/lef/{name}.lef" for name in
             ("RM_IHPSG13_1P_512x64_c2_bm_bist", "RM_IHPSG13_1P_64x64_c2_bm_bist")),
             f"{SRAM_KIT}/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef", *extra]
    for path in files:
        macro = None
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif words[:1] == ["SIZE"] and macro:
                    sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


def read_def(path):
    design = {"components": [], "pins": {}, "blockages": [], "vias": {}, "special": [], "signal": []}
    section = None
    text = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [float(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = numbers
            elif words[0] in ("COMPONENTS", "PINS", "BLOCKAGES", "VIAS", "SPECIALNETS", "NETS"):
                section = words[0]
            elif words[0] == "END" and len(words) > 1 and words[1] == section:
                flush(design, section, text)
                section = None
            elif section:
                if words[0] == "-" and text:
                    flush(design, section, text)
                text.append(line)
    return design


def flush(design, section, text):
    record = " ".join(text).split()
    text.clear()
    if not record:
        return
    if section == "COMPONENTS":
        if "PLACED" in record or "FIXED" in record:
            at = record.index("PLACED") if "PLACED" in record else record.index("FIXED")
            design["components"].append((record[1], record[2], float(record[at + 2]), float(record[at + 3]),
                                         record[at + 5]))
        else:
            design["components"].append((record[1], record[2], None, None, None))
    elif section == "PINS":
        placed = [word for word in ("PLACED", "FIXED") if word in record]
        if "SPECIAL" in record or not placed:
            return
        at = record.index(placed[0])
        layer = record[record.index("LAYER") + 1]
        design["pins"][record[1]] = (layer, float(record[at + 2]), float(record[at + 3]))
    elif section == "BLOCKAGES":
        if record[2] == "Metal5":
            numbers = [float(value) for value in re.findall(r"-?\d+", " ".join(record[3:]))]
            design["blockages"].append(numbers)
    elif section == "VIAS":
        words = dict(zip(record, record[1:]))
        if "ROWCOL" in words:
            at = record.index
            cut = float(record[at("CUTSIZE") + 2])
            space = float(record[at("CUTSPACING") + 2])
            rows = int(record[at("ROWCOL") + 1])
            enclosure = [float(value) for value in record[at("ENCLOSURE") + 1:at("ENCLOSURE") + 5]]
            layers = record[at("LAYERS") + 1:at("LAYERS") + 4]
            half = (rows * cut + (rows - 1) * space) / 2
            extents = {layers[0]: half + enclosure[1], layers[2]: half + enclosure[3]}
            design["vias"][record[1]] = extents
    elif section in ("SPECIALNETS", "NETS"):
        routes(design, "special" if section == "SPECIALNETS" else "signal", record)


def routes(design, kind, record):
    layer, width, point = None, 0.0, None
    index = 0
    while index < len(record):
        word = record[index]
        if word in ("ROUTED", "NEW", "FIXED", "COVER") and index + 1 < len(record) and record[index + 1] in LAYERS:
            layer = record[index + 1]
            point = None
            if kind == "special":
                width = float(record[index + 2])
        elif word == "RECT" and layer and point is not None:
            # a patch at the last point, as offsets
            x1, y1, x2, y2 = (float(value) for value in record[index + 2:index + 6])
            design[kind].append((layer, y2 - y1, (point[0] + x1, point[1] + (y1 + y2) / 2),
                                 (point[0] + x2, point[1] + (y1 + y2) / 2)))
            index += 7
            continue
        elif word == "(" and layer:
            x, y = record[index + 1], record[index + 2]
            x = point[0] if x == "*" else float(x)
            y = point[1] if y == "*" else float(y)
            if point is not None:
                design[kind].append((layer, width, point, (x, y)))
            point = (x, y)
            index += 3
        elif layer and point is not None and word in design["vias"]:
            for via_layer, half in design["vias"][word].items():
                design[kind].append((via_layer, 2 * half, point, point))
        index += 1


def pending_rows(path):
    rows = set()
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words and not words[0].startswith("#"):
                rows.add(words[0])
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True, choices=["desync_part", "desync_top"])
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", default=[])
    parser.add_argument("--pending", help="list of known misses; a band miss listed in it is reported, not failed")
    parser.add_argument("--row", help="the pending row that lists this level's band miss")
    arguments = parser.parse_args()

    level = arguments.level
    config = settings(level)
    extra = arguments.lef or ([f"build/desync_part/views/desync_part.lef"] if level == "desync_top" else [])
    sizes = cell_sizes(extra)
    design = read_def(arguments.def_file)
    dbu = design["dbu"]
    faults = []

    def fault(text):
        faults.append(text)
        print(f"FAIL {text}")

    # utilization: standard cells over the core less macros, padding aside
    die = [value / dbu for value in design["die"]]
    core_left, core_bottom = float(config["core_left"]), float(config["core_bottom"])
    core_area = (die[2] - 2 * core_left) * (die[3] - 2 * core_bottom)
    macros, cells_area = [], 0.0
    for name, master, x, y, orient in design["components"]:
        width, height = sizes.get(master, (0.0, 0.0))
        if x is None:
            fault(f"unplaced instance {name}")
            continue
        if master.startswith(("RM_", "desync_")):
            if orient in ("W", "E", "FW", "FE"):
                width, height = height, width
            macros.append((name, master, x / dbu, y / dbu, width, height, orient))
        elif not master.startswith(("sg13g2_fill", "sg13g2_decap")):
            cells_area += width * height
    macro_area = sum(width * height for *_, width, height, _ in macros)
    utilization = cells_area / (core_area - macro_area)
    print(f"utilization {100 * utilization:.1f}% (target {100 * UTILIZATION[level]:.0f}%)")
    if utilization > UTILIZATION[level] + UTILIZATION_SLACK:
        miss = f"utilization {100 * utilization:.1f}% over the target and its {100 * UTILIZATION_SLACK:.0f} points"
        if arguments.pending and arguments.row in pending_rows(arguments.pending):
            print(f"OPEN {miss}, listed in {arguments.pending} as {arguments.row}")
        elif arguments.pending:
            fault(f"{miss}, and {arguments.pending} has no row {arguments.row}")
        else:
            fault(miss)

    # macro orientation and keep-outs
    expected = PARTITION_MACROS if level == "desync_part" else TOP_MACROS
    for name, master, x, y, width, height, orient in macros:
        plain = name.replace("\\", "")
        wanted = [value for pattern, value in expected.items() if fnmatch.fnmatch(plain, pattern)]
        if not wanted:
            fault(f"macro {plain} has no role")
        elif orient != wanted[0]:
            fault(f"macro {plain} is turned {orient}, not {wanted[0]}")
        if master == "desync_part":
            if abs(y / RESERVED_PITCH - round(y / RESERVED_PITCH)) > 1e-6:
                fault(f"partition {plain} at y {y:.3f} is off the {RESERVED_PITCH} um grid")
    cells = [(name, master, x / dbu, y / dbu, *sizes.get(master, (0.0, 0.0)))
             for name, master, x, y, orient in design["components"]
             if x is not None and not master.startswith(("RM_", "desync_"))]
    intruders = 0
    for _, _, mx, my, width, height, _ in macros:
        halo = 0.0 if width > 700 and height > 2000 else MACRO_HALO - 0.01
        for _, _, x, y, cell_width, cell_height in cells:
            if x < mx + width + halo and x + cell_width > mx - halo and y < my + height + halo \
                    and y + cell_height > my - halo:
                intruders += 1
    print(f"cells inside macro keep-outs: {intruders}")
    if intruders:
        fault(f"{intruders} cells inside macro keep-outs")
    if level == "desync_top":
        parts = sorted((x, width) for name, master, x, y, width, height, orient in macros if master == "desync_part")
        for (left, width), (right, _) in zip(parts, parts[1:]):
            channel = right - left - width
            if not 20 <= channel <= 40:
                fault(f"channel of {channel:.2f} um between partitions")

    # reserved Metal5 tracks: blockages on each, and no supply or signal shape in one
    count = int(die[3] / RESERVED_PITCH) + 1
    blocked = {round((numbers[1] + numbers[3]) / 2 / dbu / RESERVED_PITCH) for numbers in design["blockages"]}
    missing = count - len(blocked & set(range(count)))
    print(f"reserved Metal5 tracks: {count}, unblocked: {missing}")
    if missing:
        fault(f"{missing} reserved Metal5 tracks without a blockage")
    for kind in ("special", "signal"):
        hits = 0
        for layer, width, start, end in design[kind]:
            if layer != "Metal5":
                continue
            half = (width or 210) / 2 / dbu
            low = min(start[1], end[1]) / dbu - half
            high = max(start[1], end[1]) / dbu + half
            track = round((low + high) / 2 / RESERVED_PITCH)
            for k in (track - 1, track, track + 1):
                centre = k * RESERVED_PITCH
                if low < centre + TRACK_HALF_WIDTH and high > centre - TRACK_HALF_WIDTH:
                    hits += 1
                    break
        print(f"{kind} Metal5 shapes in reserved tracks: {hits}")
        if hits:
            fault(f"{hits} {kind} Metal5 shapes in reserved tracks")

    # signal routing layers
    top_layer = config["max_layer"]
    above = sum(1 for layer, *_ in design["signal"] if LAYERS.index(layer) > LAYERS.index(top_layer))
    print(f"signal wires above {top_layer}: {above}")
    if above:
        fault(f"{above} signal wires above {top_layer}")

    # pins: sides and order
    pins = design["pins"]
    width, height = die[2], die[3]

    def side(name):
        if name not in pins:
            fault(f"pin {name} is missing")
            return "none", 0.0, 0.0
        layer, x, y = pins[name]
        x, y = x / dbu, y / dbu
        distances = {"south": y, "north": height - y, "west": x, "east": width - x}
        return min(distances, key=distances.get), x, y

    def names(patterns):
        return [name for name in pins if any(fnmatch.fnmatch(name, pattern) for pattern in patterns)]

    if level == "desync_part":
        previous = -1.0
        for group in PARTITION_PIN_ORDER:
            members = names(group)
            for name in members:
                if side(name)[0] != "south":
                    fault(f"pin {name} is not on the south edge")
            positions = [side(name)[1] for name in members]
            if positions and min(positions) < previous:
                fault(f"pins {group[0]} start west of the group before them")
            previous = max(positions, default=previous)
        for name in ("clk", "rst_n"):
            if abs(side(name)[1] - width / 2) > 5:
                fault(f"pin {name} is not at the middle of the south edge")
    else:
        band = float(config["partition_bottom"])
        rules = [(["bmap_*", "xgem_*"], "west"), (["egr_*"], "east"), (["axil_*"], "south"),
                 (["clk", "aclk", "ref_clk", "rst_n", "aresetn", "ref_rst_n"], "south"),
                 (["scan_in?9[6-9]?", "scan_in?1???", "scan_out?9[6-9]?", "scan_out?1???", "scan_en", "test_mode"], "south")]
        for patterns, wanted in rules:
            for name in names(patterns):
                where, x, y = side(name)
                if where != wanted or (wanted != "south" and y > band):
                    fault(f"port {name} is on the {where} edge at {x:.1f} {y:.1f}, not {wanted} in the band")
        for name in names(["clk", "aclk", "ref_clk", "rst_n", "aresetn", "ref_rst_n"]):
            if side(name)[1] > 50:
                fault(f"port {name} is not at the southwest corner")
        for name in names(["axil_*"]):
            if abs(side(name)[1] - width / 2) > width / 6:
                fault(f"port {name} is not in the middle of the south edge")
        # A partition's scan ports lie under it on the south edge, u_part0's
        # on the west edge above the grant map.
        parts = sorted(x for name, master, x, *_ in macros if master == "desync_part")
        width_part = float(config["partition_width"])
        for name in names(["scan_in*", "scan_out*"]):
            bit = int(re.search(r"\[(\d+)\]", name).group(1))
            if bit < 96 and len(parts) == 4:
                spans = parts[bit // 24:bit // 24 + 2]
                if bit < 24 and side(name)[0] == "west" and side(name)[2] <= band:
                    continue
                if side(name)[0] != "south" or not any(left <= side(name)[1] <= left + width_part for left in spans):
                    fault(f"port {name} is not under u_part{bit // 24} or its neighbour")

    # scan: every register a scan flop, its enable on scan_en
    plain = [name for name, master, *_ in design["components"] if re.match(r"sg13g2_dfrbp", master)]
    scan = [name for name, master, *_ in design["components"] if master.startswith("sg13g2_sdfrbp")]
    print(f"scan flops: {len(scan)}, plain flops: {len(plain)}")
    if plain:
        fault(f"{len(plain)} registers are not scan flops")

    print(f"{level}: {'FAIL' if faults else 'PASS'} ({len(faults)} faults)")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
