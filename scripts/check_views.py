#!/usr/bin/env python3
import argparse
import os
import re

from layout_files import InputError, require, run

ROLES = ("slow", "typ", "fast")
MODES = ("func", "shift")
LAYER_WORDS = re.compile(r"\b(?:ROUTED|NEW|FIXED|COVER)\s+(Metal\d|TopMetal\d)\b")


class Results:
    def __init__(self):
        self.failed = 0

    def check(self, passed, text):
        self.failed += not passed
        print(f"{'ok  ' if passed else 'FAIL'} {text}")


# the block's macro in an abstract: size, pins with their shapes, obstructions
def read_lef(path):
    macro = {"name": None, "size": None, "pins": {}, "obstructions": set(), "layers": set()}
    pin = layer = None
    in_obs = False
    with open(require(path)) as handle:
        for line in handle:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            key = words[0]
            if key == "MACRO":
                macro["name"] = words[1]
            elif key == "SIZE":
                macro["size"] = (float(words[1]), float(words[3]))
            elif key == "PIN":
                pin = words[1]
                macro["pins"][pin] = {"use": "SIGNAL", "shapes": set()}
            elif key == "USE" and pin:
                macro["pins"][pin]["use"] = words[1]
            elif key == "OBS":
                in_obs = True
            elif key == "LAYER" and len(words) > 1 and words[1] != ";":
                layer = words[1]
                macro["layers"].add(layer)
                if in_obs:
                    macro["obstructions"].add(layer)
            elif key == "RECT" and pin and not in_obs:
                box = tuple(round(float(value) * 1000) for value in words[1:5])
                macro["pins"][pin]["shapes"].add((layer, box))
            elif key == "END" and len(words) > 1:
                if pin and words[1] == pin:
                    pin = None
                elif in_obs:
                    in_obs = False
            elif key == "END" and in_obs:
                in_obs = False
    if macro["name"] is None or macro["size"] is None:
        raise InputError(f"{path} has no MACRO with a SIZE")
    return macro


# outline, pins and routing layers of the routed DEF
def read_def(path):
    design = {"dbu": None, "die": None, "pins": {}, "layers": set()}
    record = []
    section = None
    with open(require(path)) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "UNITS":
                design["dbu"] = float(words[3])
            elif words[0] == "DIEAREA":
                numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                design["die"] = (min(numbers[0::2]), min(numbers[1::2]), max(numbers[0::2]), max(numbers[1::2]))
            elif words[0] == "PINS" and section is None:
                section = "PINS"
                continue
            elif words[:2] == ["END", "PINS"]:
                store_pin(design, record)
                section = None
                continue
            elif words[0] in ("NETS", "SPECIALNETS"):
                section = "NETS"
            if section == "PINS":
                if words[0] == "-" and record:
                    store_pin(design, record)
                    record = []
                record.extend(words)
            elif section == "NETS":
                design["layers"].update(LAYER_WORDS.findall(line))
    if design["dbu"] is None or design["die"] is None:
        raise InputError(f"{path} has no UNITS or DIEAREA")
    if not design["pins"]:
        raise InputError(f"{path} has no PINS")
    return design


def store_pin(design, record):
    if not record or record[0] != "-":
        return
    name = record[1]
    use = record[record.index("USE") + 1] if "USE" in record else "SIGNAL"
    direction = record[record.index("DIRECTION") + 1] if "DIRECTION" in record else "INPUT"
    rects, origin, orient = [], None, "N"
    for index, word in enumerate(record):
        if word == "LAYER":
            rects.append((record[index + 1], [int(record[index + k]) for k in (3, 4, 7, 8)]))
        elif word in ("PLACED", "FIXED"):
            origin = (int(record[index + 2]), int(record[index + 3]))
            orient = record[index + 5]
        elif word == "PORT" and rects:
            break
    if origin is None:
        raise InputError(f"pin {name} is not placed")
    shapes = set()
    for layer, (x1, y1, x2, y2) in rects:
        if orient in ("E", "W", "FE", "FW"):
            x1, y1, x2, y2 = y1, x1, y2, x2
        if orient in ("S", "FN", "W", "FW"):
            x1, x2 = -x1, -x2
        if orient in ("S", "FS", "E", "FW"):
            y1, y2 = -y1, -y2
        shapes.add((layer, (origin[0] + min(x1, x2), origin[1] + min(y1, y2),
                            origin[0] + max(x1, x2), origin[1] + max(y1, y2))))
    design["pins"][name] = {"use": use, "direction": direction, "shapes": shapes}


def liberty_pins(path):
    with open(require(path)) as handle:
        text = handle.read()
    cells = re.findall(r'^\s*cell\s*\(\s*"?([^")\s]+)"?\s*\)', text, re.M)
    pins = set(re.findall(r'^\s*pin\s*\(\s*"?([^")]+?)"?\s*\)', text, re.M))
    for bus, body in re.findall(r'^\s*bus\s*\(\s*"?([^")]+?)"?\s*\)(.*?)^\s*\}', text, re.M | re.S):
        pins.add(bus)
    return cells, pins


def check_abstract(results, lef_path, def_path, lib_paths, design):
    macro = read_lef(lef_path)
    routed = read_def(def_path)
    dbu = routed["dbu"]
    die = routed["die"]
    name = os.path.basename(lef_path)
    width, height = (die[2] - die[0]) / dbu, (die[3] - die[1]) / dbu
    results.check(abs(macro["size"][0] - width) < 1e-3 and abs(macro["size"][1] - height) < 1e-3,
                  f"size of {name}: {macro['size'][0]} by {macro['size'][1]} um, routed {width} by {height}")

    lef_signals = {pin for pin, data in macro["pins"].items() if data["use"] not in ("POWER", "GROUND")}
    def_signals = {pin for pin, data in routed["pins"].items() if data["use"] not in ("POWER", "GROUND")}
    missing, extra = sorted(def_signals - lef_signals), sorted(lef_signals - def_signals)
    results.check(not missing and not extra,
                  f"pins of {name}: {len(lef_signals)} signal pins, routed {len(def_signals)}"
                  + (f", missing {' '.join(missing[:5])}" if missing else "")
                  + (f", not routed {' '.join(extra[:5])}" if extra else ""))
    scale = 1000 / dbu
    moved = []
    for pin in sorted(lef_signals & def_signals):
        shapes = {(layer, tuple(round(value * scale) for value in box)) for layer, box in routed["pins"][pin]["shapes"]}
        if shapes != macro["pins"][pin]["shapes"]:
            moved.append(pin)
    results.check(not moved, f"pin shapes and layers of {name} equal the routed DEF's"
                  + (f": {len(moved)} differ, {' '.join(moved[:5])}" if moved else ""))
    supplies = {pin for pin, data in routed["pins"].items() if data["use"] in ("POWER", "GROUND")}
    results.check(bool(supplies) and supplies <= set(macro["pins"]),
                  f"supply pins of {name}: {' '.join(sorted(supplies)) or 'none in the DEF'}")

    used = routed["layers"] - {"TopMetal2"}
    unblocked = sorted(used - macro["obstructions"])
    results.check(not unblocked, f"obstructions of {name} on every routed layer ({' '.join(sorted(used))})"
                  + (f", none on {' '.join(unblocked)}" if unblocked else ""))
    results.check("TopMetal2" not in macro["layers"], f"TopMetal2 in {name}: "
                  + ("drawn" if "TopMetal2" in macro["layers"] else "empty"))

    for path in lib_paths:
        cells, pins = liberty_pins(path)
        absent = sorted(lef_signals - pins)
        results.check(cells == [design] and not absent,
                      f"liberty {os.path.basename(path)}: cell {' '.join(cells) or 'none'}, {len(lef_signals & pins)} of "
                      f"{len(lef_signals)} signal pins" + (f", missing {' '.join(absent[:5])}" if absent else ""))


def check_folder(results, folder, design):
    def view(suffix):
        return os.path.join(folder, design + suffix)

    spefs = [view(".spef")] if os.path.exists(view(".spef")) else [view(f"_{role}.spef") for role in ROLES]
    expected = [view(".gds"), view(".lef"), view(".v"), view("_power.v"), view(".odb"), view(".def"),
                *[view(f"_{role}.lib") for role in ROLES], *[view(f".{mode}.sdc") for mode in MODES], *spefs]
    absent = [os.path.basename(path) for path in expected if not os.path.exists(path) or os.path.getsize(path) == 0]
    results.check(not absent, f"views of {design}: {len(expected) - len(absent)} of {len(expected)}"
                  + (f", missing {' '.join(absent)}" if absent else ""))
    if absent:
        return

    with open(view(".v")) as handle:
        plain = handle.read()
    with open(view("_power.v")) as handle:
        powered = handle.read()
    results.check(f"module {design}" in plain and "VDD" not in plain and f"module {design}" in powered
                  and ".VDD(" in powered, f"netlists of {design}: without and with supply pins")

    for path in spefs:
        with open(path) as handle:
            head = [handle.readline() for _ in range(20)]
        noted = len(spefs) == 1 and any(line.startswith("// One RC model") for line in head)
        results.check(f'*DESIGN "{design}"\n' in head and (len(spefs) > 1 or noted),
                      f"parasitics {os.path.basename(path)}"
                      + (", one RC model for every corner, as the file says" if noted else ""))

    for mode in MODES:
        with open(view(f".{mode}.sdc")) as handle:
            text = handle.read()
        clocks = re.findall(r"^create_clock -name (\S+)", text, re.M)
        generated = re.findall(r"^create_generated_clock -name (\S+) .*-divide_by (\d+)", text, re.M)
        drivers = len(re.findall(r"^set_driving_cell", text, re.M))
        results.check(bool(clocks) and not drivers and "at_mean_arrival" not in text,
                      f"constraints {design}.{mode}.sdc: clocks {' '.join(clocks)}"
                      + "".join(f", {name} divided by {ratio}" for name, ratio in generated)
                      + f", {drivers} driving cells")

    check_gds(results, view(".gds"), design)


# The layout is merged when every cell that the top places, and every SRAM
# and partition below it, has shapes. Some of the SRAMs' own leaf cells are
# empty in the PDK and are not counted.
def check_gds(results, path, design):
    import klayout.db

    layout = klayout.db.Layout()
    layout.read(path)
    tops = [cell.name for cell in layout.top_cells()]
    if tops != [design]:
        results.check(False, f"GDS {os.path.basename(path)}: top cells {' '.join(tops)}")
        return
    top = layout.cell(design)
    blocks = re.compile(r"^(RM_IHPSG13_1P_\d+x\d+_c2_bm_bist|desync_part)$")
    placed = {layout.cell(index).name for index in top.each_child_cell()}
    placed |= {layout.cell(index).name for index in top.called_cells() if blocks.match(layout.cell(index).name)}
    empty = sorted(name for name in placed if layout.cell(name).bbox().empty())
    macros = sorted(name for name in placed if blocks.match(name))
    results.check(bool(macros) and not empty and not top.bbox().empty(),
                  f"GDS {os.path.basename(path)}: {len(placed)} cells placed, with shapes in "
                  f"{' '.join(macros) or 'no SRAM or partition'}" + (f", empty {' '.join(empty[:5])}" if empty else ""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the level")
    parser.add_argument("--dir", help="folder of every hand-off view of the level")
    parser.add_argument("--lef", help="abstract, without --dir")
    parser.add_argument("--lib", action="append", default=[], help="Liberty, without --dir")
    arguments = parser.parse_args()

    design = os.path.basename(arguments.def_file)[:-4]
    results = Results()
    if arguments.dir:
        check_folder(results, arguments.dir, design)
        lef = os.path.join(arguments.dir, design + ".lef")
        libs = [os.path.join(arguments.dir, f"{design}_{role}.lib") for role in ROLES]
    else:
        if not arguments.lef or not arguments.lib:
            raise InputError("give --dir, or --lef with at least one --lib")
        lef, libs = arguments.lef, arguments.lib
    if os.path.exists(lef):
        check_abstract(results, lef, arguments.def_file, [lib for lib in libs if os.path.exists(lib)], design)
    print(f"views of {design}: {'FAIL' if results.failed else 'PASS'}")
    return 1 if results.failed else 0


if __name__ == "__main__":
    run(main)
