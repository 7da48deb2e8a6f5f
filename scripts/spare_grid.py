#!/usr/bin/env python3
import argparse
import bisect
import os
import re

import layout_files
from check_utilization import core_box, free_area, placed_cells
from layout_files import InputError

LIBERTY = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib")
PLATFORM_RC = f"{layout_files.PLATFORM}/setRC.tcl"
PARASITICS = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow", "parasitics.tcl")
WIRE_LAYERS = ("Metal2", "Metal3")
FLOP = "sg13g2_sdfrbpq_1"

# planned spare clusters, tie cells aside (one tie-high and one tie-low each)
MIXES = {
    "desync_part": {FLOP: 1, "sg13g2_inv_1": 2, "sg13g2_nand2_1": 2, "sg13g2_nor2_1": 2, "sg13g2_nand2b_1": 1,
                    "sg13g2_nor2b_1": 1, "sg13g2_a21oi_1": 1, "sg13g2_o21ai_1": 1, "sg13g2_mux2_1": 1},
    "desync_top": {FLOP: 1, "sg13g2_inv_1": 1, "sg13g2_nand2_1": 1, "sg13g2_nor2_1": 1, "sg13g2_nand2b_1": 1,
                   "sg13g2_a21oi_1": 1, "sg13g2_mux2_1": 1},
}
TIE_CELLS = ("sg13g2_tiehi", "sg13g2_tielo")
TIES = len(TIE_CELLS)
SHARE = (0.8, 1.2)


def liberty_cells(names):
    text = open(layout_files.require(LIBERTY)).read()
    match = re.search(r"default_max_transition\s*:\s*([0-9.]+)", text)
    if not match:
        raise InputError("the Liberty has no default_max_transition")
    cells = {}
    for name in names:
        start = text.find(f"cell ({name})")
        if start < 0:
            raise InputError(f"{name} is not in the Liberty")
        end = text.find("\n  cell (", start + 1)
        body = text[start:end if end > 0 else len(text)]
        cells[name] = {
            "input": max(float(value) for value in re.findall(r"\n\s+capacitance : ([0-9.]+);", body)),
            "slew": tables(body, ("rise_transition", "fall_transition")),
            "delay": tables(body, ("cell_rise", "cell_fall")),
        }
        if not cells[name]["slew"] or not cells[name]["delay"]:
            raise InputError(f"no timing tables for {name}")
    return float(match.group(1)), cells


def tables(body, kinds):
    found = []
    pattern = r'(?:%s) \(\w+\) \{\s*index_1 \("([^"]+)"\);\s*index_2 \("([^"]+)"\);\s*values \((.*?)\);'
    for match in re.finditer(pattern % "|".join(kinds), body, re.S):
        slews = [float(value) for value in match.group(1).split(",")]
        loads = [float(value) for value in match.group(2).split(",")]
        rows = [[float(value) for value in row.split(",")] for row in re.findall(r'"([^"]+)"', match.group(3))]
        found.append((slews, loads, rows))
    return found


def lookup(table, slew, load):
    slews, loads, rows = table

    def span(axis, value):
        upper = max(1, min(len(axis) - 1, bisect.bisect_left(axis, value)))
        return upper - 1, upper, (value - axis[upper - 1]) / (axis[upper] - axis[upper - 1])

    low, high, across = span(slews, slew)
    left, right, along = span(loads, load)
    first = rows[low][left] + (rows[low][right] - rows[low][left]) * along
    second = rows[high][left] + (rows[high][right] - rows[high][left]) * along
    return first + (second - first) * across


def lef_wire():
    # ohm and pF per um of a minimum-width wire, plate and both edges
    figures = {}
    layer = None
    with open(layout_files.require(layout_files.TECH_LEF)) as handle:
        for line in handle:
            words = line.replace(";", " ").split()
            if words[:1] == ["LAYER"] and len(words) == 2:
                layer = words[1]
            elif layer in WIRE_LAYERS and words[:1] in (["WIDTH"], ["RESISTANCE"], ["CAPACITANCE"], ["EDGECAPACITANCE"]):
                key = words[0] if words[0] != "WIDTH" else "WIDTH" if len(words) == 2 else None
                if key and key not in figures.setdefault(layer, {}):
                    figures[layer][key] = float(words[-1])
    wires = []
    for name in WIRE_LAYERS:
        values = figures.get(name, {})
        if len(values) != 4:
            raise InputError(f"the technology LEF lacks figures of {name}: {values}")
        width = values["WIDTH"]
        wires.append((values["RESISTANCE"] / width, values["CAPACITANCE"] * width + 2 * values["EDGECAPACITANCE"]))
    return max(resistance for resistance, _ in wires), max(capacitance for _, capacitance in wires)


def platform_wire():
    # the platform's per-layer figures in kohm and pF per um, which the flow's estimates take
    found = {}
    pattern = re.compile(r"^set_layer_rc -layer (\w+) -resistance ([0-9.eE+-]+) -capacitance ([0-9.eE+-]+)")
    with open(layout_files.require(PLATFORM_RC)) as handle:
        for line in handle:
            match = pattern.match(line)
            if match and match.group(1) in WIRE_LAYERS:
                found[match.group(1)] = (float(match.group(2)) * 1000, float(match.group(3)))
    if len(found) != len(WIRE_LAYERS):
        raise InputError(f"{PLATFORM_RC} gives {sorted(found)} of {WIRE_LAYERS}")
    return max(value[0] for value in found.values()), max(value[1] for value in found.values())


def slow_scale():
    match = re.search(r"cap_scale \[dict create slow ([0-9.]+)", open(layout_files.require(PARASITICS)).read())
    if not match:
        raise InputError(f"no slow capacitance scale in {PARASITICS}")
    return float(match.group(1))


def extracted_wire(spef_path, def_path, shortest):
    # mean capacitance per um of the routed nets longer than the given length
    names = {}
    capacitance = {}
    with open(layout_files.require(spef_path)) as handle:
        in_map = False
        for line in handle:
            if line.startswith("*C_UNIT") and line.split()[1:3] != ["1", "PF"]:
                raise InputError(f"{spef_path} is not in pF")
            if line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*") and line[1:2].isdigit():
                key, name = line.split(None, 1)
                names[key] = name.strip().replace("\\", "")
            elif line.startswith("*D_NET"):
                in_map = False
                words = line.split()
                capacitance[names.get(words[1], words[1].replace("\\", ""))] = float(words[2])
    design = layout_files.load(def_path)
    total_length = total_capacitance = 0.0
    nets = 0
    for name, net in design.nets.items():
        length = sum(abs((x2 - x1) - (y2 - y1)) for _, (x1, y1, x2, y2), kind in net["shapes"] if kind == "wire")
        length /= design.dbu
        key = name.replace("\\", "")
        if length > shortest and key in capacitance:
            total_length += length
            total_capacitance += capacitance[key]
            nets += 1
    if not nets:
        raise InputError(f"no net over {shortest} um matched between {spef_path} and {def_path}")
    return nets, total_capacitance / total_length


def drive(cell, resistance, capacitance, length):
    # transition and delay of a gate driving a wire to one input, its own input
    # driven by a like gate over a like wire, so both transitions are taken equal
    load = cell["input"] + capacitance * length
    wire = resistance * length * (capacitance * length / 2 + cell["input"]) * 1e-3
    slew = 0.1
    for _ in range(40):
        slew = max(lookup(table, slew, load) for table in cell["slew"]) + 2.2 * wire
    delay = max(lookup(table, slew, load) for table in cell["delay"]) + wire
    return slew, delay


def reach(cell, resistance, capacitance, limit):
    low, high = 0.0, 10000.0
    if drive(cell, resistance, capacitance, low)[0] > limit:
        return 0.0
    for _ in range(50):
        middle = (low + high) / 2
        if drive(cell, resistance, capacitance, middle)[0] > limit:
            high = middle
        else:
            low = middle
    return low


def grid(design, halo, pitch, ceiling, pitch_x=None):
    # cluster points of a grid over the logic area, those in macros or halos
    # dropped, and the farthest logic from any of them
    dbu = design.dbu
    core = core_box(design)
    if ceiling is not None:
        core = (core[0], core[1], core[2], min(core[3], round(ceiling * dbu)))
    _, _, _, macros = placed_cells(design, halo)
    boxes = [box for _, _, box in macros]
    _, free = free_area(core, boxes)
    step = pitch * dbu
    step_x = (pitch_x or pitch) * dbu

    def blocked(x, y):
        return any(x1 <= x < x2 and y1 <= y < y2 for x1, y1, x2, y2 in boxes)

    points = []
    y = core[1] + step / 2
    while y < core[3]:
        x = core[0] + step_x / 2
        while x < core[2]:
            if not blocked(x, y):
                points.append((x, y))
            x += step_x
        y += step
    if not points:
        raise InputError("no grid point falls in the logic area")
    farthest = (0.0, None)
    sample = 5 * dbu
    y = core[1] + sample / 2
    while y < core[3]:
        x = core[0] + sample / 2
        while x < core[2]:
            if not blocked(x, y):
                distance = min(abs(x - px) + abs(y - py) for px, py in points) / dbu
                farthest = max(farthest, (distance, (x / dbu, y / dbu)))
            x += sample
        y += sample
    return free / dbu ** 2, points, farthest


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--part-def", required=True, help="placed partition DEF")
    parser.add_argument("--top-def", required=True, help="placed top DEF")
    parser.add_argument("--part-routed-def", required=True)
    parser.add_argument("--top-routed-def", required=True)
    parser.add_argument("--part-lef", required=True, help="partition abstract")
    parser.add_argument("--part-spef", required=True, help="extracted partition at the typical corner")
    parser.add_argument("--sdc", required=True, help="functional constraints, for the clock-path slew limit")
    parser.add_argument("--halo", type=float, required=True)
    parser.add_argument("--pitch", type=float, default=180.0)
    parser.add_argument("--top-pitch", type=float, help="the top's pitch, where it differs")
    parser.add_argument("--top-pitch-x", type=float, help="the top's pitch along x, where it differs")
    parser.add_argument("--period", type=float, default=7.692)
    arguments = parser.parse_args()

    # limits
    gates = sorted({name for mix in MIXES.values() for name in mix} - {FLOP})
    liberty_limit, cells = liberty_cells(gates)
    match = re.search(r"set_max_transition -clock_path ([0-9.]+)", open(layout_files.require(arguments.sdc)).read())
    if not match:
        raise InputError(f"{arguments.sdc} sets no clock-path slew limit")
    clock_limit = float(match.group(1))
    scale = slow_scale()
    print(f"slew limits at the slow corner: Liberty {liberty_limit} ns on every net, constraints {clock_limit} ns "
          f"on clock paths; wire capacitance x{scale} at the slow corner")

    # wire per um
    nets, extracted = extracted_wire(arguments.part_spef, arguments.part_routed_def, 200.0)
    models = {"LEF": lef_wire(), "platform": platform_wire()}
    for label, (resistance, capacitance) in models.items():
        print(f"wire {label}: {resistance:.3f} ohm/um, {capacitance * 1e3:.4f} fF/um typical, "
              f"{capacitance * scale * 1e3:.4f} fF/um slow")
    print(f"wire extracted: {extracted * 1e3:.4f} fF/um typical over {nets} routed partition nets longer than 200 um")

    # reach of each gate at each limit, and its figures at the pitch
    reaches = {}
    for name in gates:
        cell = cells[name]
        line = [f"{name:<18} input {cell['input'] * 1e3:.2f} fF"]
        for label, (resistance, capacitance) in models.items():
            capacitance *= scale
            for limit in (clock_limit, liberty_limit):
                length = reach(cell, resistance, capacitance, limit)
                _, delay = drive(cell, resistance, capacitance, length)
                reaches[(label, limit, name)] = length
                line.append(f"{label} reach at {limit} ns {length:.0f} um delay {delay:.3f} ns")
            slew, delay = drive(cell, resistance, capacitance, arguments.pitch)
            line.append(f"{label} at {arguments.pitch:g} um slew {slew:.3f} ns delay {delay:.3f} ns "
                        f"({100 * delay / arguments.period:.1f}% of {arguments.period} ns)")
        print("\n    ".join(line))
    for label in models:
        for limit in (clock_limit, liberty_limit):
            name = min(gates, key=lambda gate: reaches[(label, limit, gate)])
            print(f"shortest reach, {label} wire, {limit} ns: {name} {reaches[(label, limit, name)]:.0f} um")

    # grid points and spare cells of each level; the top's logic lies in the
    # band under the partitions' halos, since their blockages take the channels
    resistance, capacitance = models["platform"]
    status = 0
    for level, placed, routed, lefs in (("desync_part", arguments.part_def, arguments.part_routed_def, []),
                                        ("desync_top", arguments.top_def, arguments.top_routed_def, [arguments.part_lef])):
        design = layout_files.load(placed, lefs)
        bands = [place[1] / design.dbu for master, place in design.components.values() if master == "desync_part"]
        ceiling = min(bands) - arguments.halo if bands else None
        pitch = arguments.top_pitch if level == "desync_top" and arguments.top_pitch else arguments.pitch
        pitch_x = arguments.top_pitch_x if level == "desync_top" and arguments.top_pitch_x else pitch
        free, points, farthest = grid(design, arguments.halo, pitch, ceiling, pitch_x)
        _, count, _, _ = placed_cells(layout_files.load(routed, lefs), arguments.halo)
        size = sum(MIXES[level].values())
        weakest = min(set(MIXES[level]) - {FLOP}, key=lambda gate: reaches[("platform", liberty_limit, gate)])
        share = 100 * len(points) * size / count
        estimate = free / (pitch * pitch_x)
        slew, delay = drive(cells[weakest], resistance, capacitance * scale, farthest[0])
        print(f"{level}: pitch {pitch_x:g} by {pitch:g} um, logic area {free / 1e6:.4f} mm2" + (f" (below y {ceiling:.2f} um)" if ceiling else "") +
              f", {estimate:.1f} points by area ({100 * estimate * size / count:.2f}%), {len(points)} on the grid, "
              f"cluster {size} cells and {TIES} ties, {len(points) * size} spare cells against {count} placed and "
              f"routed ({share:.2f}%), {len(points) * (size + TIES)} with the ties")
        sizes = design.lef.macros
        area = sum(count * sizes[name]["size"][0] * sizes[name]["size"][1] for name, count in MIXES[level].items())
        area += sum(sizes[name]["size"][0] * sizes[name]["size"][1] for name in TIE_CELLS)
        print(f"{level}: clusters of {area:.1f} um2 with the ties, {len(points) * area / 1e6:.4f} mm2 in all, "
              f"{100 * len(points) * area / free:.2f} points of the logic area")
        print(f"{level}: farthest logic {farthest[0]:.0f} um from a cluster, at ({farthest[1][0]:.0f}, "
              f"{farthest[1][1]:.0f}) um; {weakest} there, platform wire: slew {slew:.3f} ns, delay {delay:.3f} ns")
        if not SHARE[0] <= share <= SHARE[1]:
            print(f"{level}: spare share {share:.2f}% outside {SHARE[0]} to {SHARE[1]}%")
            status = 1
    return status


if __name__ == "__main__":
    layout_files.run(main)
