#!/usr/bin/env python3
import argparse
import os
import subprocess
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

import layout_files
from layout_files import InputError

KIT_DECKS = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks")
CELL_GDS = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds")

# The kit's deck holds a net with any diode on it, a driver's drain
# included, to the limit with a diode (20000 against 200), even where only a
# higher metal joins that diode to the gate. These edits count a layer's area
# only while no diode has joined the gate by that layer, and hold every net to
# the plain limit. The last one points the deck at its rule values in the kit.
EDITS = [
    ("area(d) > 0.16 ? 1 : 0", "0"),
    ("{ var =>", '{ "d" => diode, var =>'),
    ("area(#{var})", "area(d) > 0.16 ? 0 : area(#{var})"),
    ("script_dir = File.expand_path(File.dirname(__FILE__))", f"script_dir = '{KIT_DECKS}'"),
]


def strict_deck(path):
    kit_deck = layout_files.require(f"{KIT_DECKS}/antenna.drc")
    text = open(kit_deck).read()
    for old, new in EDITS:
        found = text.count(old)
        if found != 1:
            raise InputError(f"the kit's antenna deck holds '{old}' {found} times, not once")
        text = text.replace(old, new)
    with open(path, "w") as handle:
        handle.write(text)


# the cumulative ratio that each rule holds to its limit
def ratio_name(rule):
    layers = {"Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
              "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2", "Via1": "sum_v1",
              "Via2": "sum_v1_v2", "Via3": "sum_v1_v3", "Via4": "sum_v1_v4", "TopVia1": "sum_v1_tv1",
              "TopVia2": "sum_v1_tv2"}
    return layers.get(rule.partition("_")[2])


RULES = ["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"] + [
    f"Ant.{kind}_{layer}" for kind in "be" for layer in
    ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")] + [
    f"Ant.{kind}_{layer}" for kind in "df" for layer in ("Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2")]


def run_deck(deck, gds, top, report, log, timeout):
    layout_files.require(gds)
    if os.path.exists(report):
        os.remove(report)
    command = ["klayout", "-b", "-r", deck, "-rd", f"input={os.path.abspath(gds)}", "-rd", f"topcell={top}",
               "-rd", f"report={os.path.abspath(report)}", "-rd", "threads=1",
               "-rd", f"log={os.path.join(os.path.dirname(os.path.abspath(log)), 'deck.log')}"]
    start = time.time()
    with open(log, "w") as handle:
        try:
            result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, timeout=timeout)
        except FileNotFoundError:
            raise InputError("klayout is not installed")
        except subprocess.TimeoutExpired:
            raise InputError(f"KLayout did not finish within {timeout} s, see {log}")
    seconds = time.time() - start
    text = open(log).read()
    errors = [line for line in text.splitlines() if "ERROR" in line or "Error" in line]
    if result.returncode != 0 or errors:
        detail = errors[0] if errors else (text.strip().splitlines() or ["no output"])[-1]
        raise InputError(f"KLayout ended with status {result.returncode}: {detail}, see {log}")
    print(f"deck run: {seconds:.0f} s on {gds}")


def parse_values(values):
    shapes = []
    properties = {}
    for value in values:
        text = (value.text or "").strip()
        if text.startswith("[#"):
            name, _, rest = text[2:].partition("]")
            kind, _, number = rest.strip().partition(":")
            if kind != "float":
                raise InputError(f"unknown value in the report: {text}")
            properties[name] = float(number)
        elif text.startswith(("polygon:", "box:")):
            numbers = [float(word) for word in text.partition(":")[2].strip(" ()").replace(";", ",").split(",")]
            xs, ys = numbers[0::2], numbers[1::2]
            if not xs or len(xs) != len(ys):
                raise InputError(f"cannot read the shape {text}")
            shapes.append((min(xs), min(ys), max(xs), max(ys)))
        else:
            raise InputError(f"unknown value in the report: {text}")
    return shapes, properties


# report items as (rule, limit, box in the top in um, properties)
def read_report(path, top, gds):
    layout_files.require(path)
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise InputError(f"cannot parse {path}: {error}")
    if root.tag != "report-database" or root.find("items") is None or root.find("categories") is None:
        raise InputError(f"{path} is not a report database")
    if (root.findtext("top-cell") or "").strip() != top:
        raise InputError(f"the report's top cell is {root.findtext('top-cell')}, not {top}")

    limits = {}
    for category in root.iter("category"):
        name = category.findtext("name")
        if name is None:
            continue
        description = category.findtext("description") or ""
        number = description.rstrip(". ").rpartition(" ")[2]
        try:
            limits[name] = float(number)
        except ValueError:
            limits[name] = None
    missing = [rule for rule in RULES if rule not in limits]
    if missing:
        raise InputError(f"the report has no section for {', '.join(missing)}")

    # Deep mode reports a marker once in the cell that holds it, so a marker
    # in a placed cell stands for every placement of that cell in the top.
    items = []
    placements = Placements(gds, top)
    for item in root.find("items"):
        rule = (item.findtext("category") or "").strip("'")
        if rule not in limits:
            raise InputError(f"an item of the report names no known rule: {rule}")
        values = item.find("values")
        shapes, properties = parse_values(values if values is not None else [])
        if not shapes:
            raise InputError(f"an item of rule {rule} has no shape")
        for placement in placements.of((item.findtext("cell") or "").strip()):
            for box in shapes:
                moved = db.DBox(*box).transformed(placement)
                items.append((rule, limits[rule], (moved.left, moved.bottom, moved.right, moved.top), properties))
    return items


# every placement of a cell in the top cell of the GDS, in um
class Placements:
    def __init__(self, gds, top):
        self.gds = gds
        self.top = top
        self.layout = None
        self.found = {top: [db.DCplxTrans()]}

    def of(self, name):
        if name not in self.found:
            if self.layout is None:
                self.layout = db.Layout()
                self.layout.read(layout_files.require(self.gds))
            target = self.layout.cell(name)
            if target is None:
                raise InputError(f"the report's cell {name} is not in {self.gds}")
            self.found[name] = []
            self.walk(self.layout.cell(self.top), db.DCplxTrans(), target.cell_index(),
                      set(target.caller_cells()), self.found[name])
            if not self.found[name]:
                raise InputError(f"the report's cell {name} is not placed in {self.top}")
        return self.found[name]

    def walk(self, cell, outer, target, callers, found):
        dbu = self.layout.dbu
        for instance in cell.each_inst():
            child = instance.cell_index
            if child != target and child not in callers:
                continue
            for member in instance.cell_inst.each_cplx_trans():
                inner = db.DCplxTrans(member.mag, member.angle, member.is_mirror(), member.disp.x * dbu,
                                      member.disp.y * dbu)
                if child == target:
                    found.append(outer * inner)
                else:
                    self.walk(instance.cell, outer * inner, target, callers, found)


# Forward placement of a cell's point (u, v) for a DEF orientation, with the
# cell's width and height, and its inverse.
def place_point(orient, u, v, width, height):
    return {"N": (u, v), "S": (width - u, height - v), "FN": (width - u, v), "FS": (u, height - v),
            "W": (height - v, u), "E": (v, width - u), "FW": (v, u), "FE": (height - v, width - u)}[orient]


def unplace_point(orient, x, y, width, height):
    return {"N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
            "W": (y, height - x), "E": (width - y, x), "FW": (y, x), "FE": (width - y, height - x)}[orient]


def turned(orient):
    return orient in ("E", "W", "FE", "FW")


def distance(a, b):
    dx = max(a[0] - b[2], b[0] - a[2], 0)
    dy = max(a[1] - b[3], b[1] - a[3], 0)
    return (dx * dx + dy * dy) ** 0.5


# Gate to input pin inside a standard cell, through its own GatPoly,
# contacts on GatPoly and Metal1, to the Metal1 of the pin in the LEF.
class CellLibrary:
    def __init__(self, path):
        self.layout = db.Layout()
        self.layout.read(layout_files.require(path))
        self.layers = {}
        self.found = {}

    def regions(self, master):
        if master not in self.layers:
            cell = self.layout.cell(master)
            if cell is None:
                self.layers[master] = None
            else:
                poly, contact, metal = (db.Region(cell.begin_shapes_rec(self.layout.layer(number, 0)))
                                        for number in (5, 6, 8))
                self.layers[master] = (poly.merged(), contact.interacting(poly), metal.merged())
        return self.layers[master]

    def input_at(self, master, box, inputs, dbu):
        key = (master, box)
        if key not in self.found:
            self.found[key] = self.trace(master, box, inputs, dbu)
        return self.found[key]

    def trace(self, master, box, inputs, dbu):
        layers = self.regions(master)
        if layers is None:
            return None
        poly, contact, metal = layers
        scale = 1 / (dbu * self.layout.dbu)
        seed = db.Region(db.Box(*(round(value * scale) for value in box)))
        net_poly = poly.interacting(seed)
        while True:
            net_metal = metal.interacting(contact.interacting(net_poly))
            grown = poly.interacting(contact.interacting(net_metal)) + poly.interacting(seed)
            if grown.merged().count() == net_poly.merged().count():
                break
            net_poly = grown.merged()
        found = [pin for pin, shapes in inputs.items()
                 if not net_metal.interacting(db.Region([db.Box(*(round(value / self.layout.dbu) for value in rect))
                                                         for layer, rect in shapes if layer == "Metal1"])).is_empty()]
        return found[0] if len(found) == 1 else None


class Level:
    BUCKET = 50000

    def __init__(self, path, blocks=()):
        self.design = layout_files.load(path, blocks=blocks)
        self.name = design_name(path)
        self.net_of = {}
        for name, net in self.design.nets.items():
            for component, pin in net["pins"]:
                self.net_of[(component, pin)] = name
        self.buckets = {}
        for name, (master, place) in self.design.components.items():
            if not place or master not in self.design.lef.macros:
                continue
            box = self.bbox(name)
            for i in range(box[0] // self.BUCKET, box[2] // self.BUCKET + 1):
                for j in range(box[1] // self.BUCKET, box[3] // self.BUCKET + 1):
                    self.buckets.setdefault((i, j), []).append(name)

    def bbox(self, name):
        master, (x, y, orient) = self.design.components[name]
        width, height = (round(size * self.design.dbu) for size in self.design.lef.macros[master]["size"])
        if turned(orient):
            width, height = height, width
        return x, y, x + width, y + height

    def pin_boxes(self, name, pin):
        master, (x, y, orient) = self.design.components[name]
        dbu = self.design.dbu
        width, height = self.design.lef.macros[master]["size"]
        boxes = []
        for _, rect in self.design.lef.macros[master]["pins"][pin]["shapes"]:
            corners = [place_point(orient, u, v, width, height) for u in (rect[0], rect[2]) for v in (rect[1], rect[3])]
            xs, ys = [x + u * dbu for u, _ in corners], [y + v * dbu for _, v in corners]
            boxes.append((min(xs), min(ys), max(xs), max(ys)))
        return boxes

    # the cell and input pin at a marker (box in dbu), and how the pin was found
    def gate(self, box, cells):
        key = ((box[0] + box[2]) // 2 // self.BUCKET, (box[1] + box[3]) // 2 // self.BUCKET)
        for name in self.buckets.get(key, []):
            cell = self.bbox(name)
            if not (cell[0] <= box[0] and cell[1] <= box[1] and box[2] <= cell[2] and box[3] <= cell[3]):
                continue
            master, (x, y, orient) = self.design.components[name]
            inputs = {pin: data["shapes"] for pin, data in self.design.lef.macros[master]["pins"].items()
                      if data["direction"] == "INPUT" and data["shapes"]}
            if not inputs:
                continue
            width, height = (round(size * self.design.dbu) for size in self.design.lef.macros[master]["size"])
            corners = [unplace_point(orient, px - x, py - y, width, height) for px in (box[0], box[2])
                       for py in (box[1], box[3])]
            local = (min(u for u, _ in corners), min(v for _, v in corners),
                     max(u for u, _ in corners), max(v for _, v in corners))
            pin = cells.input_at(master, local, inputs, self.design.dbu)
            if pin:
                return name, pin, "traced"
            gaps = [(min(distance(box, shape) for shape in self.pin_boxes(name, pin)), pin) for pin in inputs]
            return name, min(gaps)[1], "nearest pin"
        return None, None, None

    # guard diodes on a net, with the distance of the nearest from a box
    def diodes(self, net, box):
        found = [distance(box, self.bbox(component)) for component, _ in self.design.nets.get(net, {"pins": []})["pins"]
                 if component in self.design.components and self.design.components[component][0] == DIODE]
        return len(found), min(found) / self.design.dbu if found else None


DIODE = "sg13g2_antennanp"


def design_name(path):
    with open(path) as handle:
        for line in handle:
            if line.startswith("DESIGN "):
                return line.split()[1]
            if line.startswith("COMPONENTS"):
                break
    raise InputError(f"{path} names no design")


def diode_note(count, nearest):
    if not count:
        return "no diode"
    return f"{count} diode{'s' if count > 1 else ''}, nearest {nearest:.1f} um"


# the level, the placement of a partition and the box in that level's dbu
def level_of(box, top, part):
    area = tuple(round(value * top.design.dbu) for value in box)
    if not part:
        return top, None, area
    for name, (master, place) in top.design.components.items():
        if master != part.name or not place:
            continue
        x, y, orient = place
        die = part.design.die
        width, height = die[2] - die[0], die[3] - die[1]
        outline = (x, y, x + (height if turned(orient) else width), y + (width if turned(orient) else height))
        if not (outline[0] <= area[0] and outline[1] <= area[1] and area[2] <= outline[2] and area[3] <= outline[3]):
            continue
        corners = [unplace_point(orient, px - x, py - y, width, height) for px in (area[0], area[2])
                   for py in (area[1], area[3])]
        local = (min(u for u, _ in corners) + die[0], min(v for _, v in corners) + die[1],
                 max(u for u, _ in corners) + die[0], max(v for _, v in corners) + die[1])
        return part, name, local
    return top, None, area


# net, gate pin and diodes of a gate, in the top or in a partition
def describe(level, instance, cell, pin, area, top, top_area):
    prefix = f"{instance}/" if instance else ""
    net = level.net_of.get((cell, pin))
    master = level.design.components[cell][0]
    text = f"net {prefix}{net} at {prefix}{cell}/{pin} ({master}), {diode_note(*level.diodes(net, area))}"
    if instance:
        ports = [port for component, port in level.design.nets.get(net, {"pins": []})["pins"] if component == "PIN"]
        for port in ports:
            outer = top.net_of.get((instance, port))
            text += f", port {port} on top net {outer}, {diode_note(*top.diodes(outer, top_area))}"
    return text, f"{prefix}{net}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--gds", required=True)
    parser.add_argument("--top", required=True, help="top cell of the GDS")
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the top cell")
    parser.add_argument("--part-def", help="routed DEF of a hardened block placed in the top")
    parser.add_argument("--out", required=True)
    parser.add_argument("--timeout", type=int, default=3 * 3600, help="seconds")
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    deck = f"{arguments.out}/strict_antenna.drc"
    report = f"{arguments.out}/antenna.lyrdb"
    strict_deck(deck)
    run_deck(deck, arguments.gds, arguments.top, report, f"{arguments.out}/klayout.log", arguments.timeout)
    items = read_report(report, arguments.top, arguments.gds)
    print(f"report {report}: {len(items)} markers")
    return summarize(items, arguments.def_file, arguments.part_def)


def summarize(items, def_file, part_def):
    part = Level(part_def) if part_def else None
    top = Level(def_file, blocks=[part.name] if part else [])

    # One line a net and rule, at its worst ratio. The cumulative rules mark
    # a net once for each layer from the first that breaks the limit, and
    # these layers go on the same line.
    cells = CellLibrary(CELL_GDS)
    violations = {}
    for rule, limit, box, properties in items:
        level, instance, area = level_of(box, top, part)
        cell, pin, how = level.gate(area, cells)
        if cell:
            top_area = tuple(round(value * top.design.dbu) for value in box)
            text, key = describe(level, instance, cell, pin, area, top, top_area)
            text += "" if how == "traced" else f", {how}"
        else:
            text, key = f"{instance or 'top'}, no gate pin found", None
        ratio = properties.get(ratio_name(rule) or "")
        entry = violations.setdefault((rule.partition("_")[0], key or box),
                                      {"rules": set(), "ratio": None, "box": box, "text": text, "limit": limit})
        entry["rules"].add(rule)
        if ratio is not None and (entry["ratio"] is None or ratio > entry["ratio"]):
            entry["ratio"] = ratio

    nets = set()
    for (_, key), entry in sorted(violations.items(), key=lambda pair: -(pair[1]["ratio"] or 0)):
        nets.add(key)
        rules = sorted(entry["rules"], key=lambda rule: RULES.index(rule) if rule in RULES else len(RULES))
        rules = rules[0] if len(rules) == 1 else f"{rules[0]} to {rules[-1].partition('_')[2]}"
        ratio = "no ratio in the report" if entry["ratio"] is None else f"ratio {entry['ratio']:.1f}"
        limit = "" if entry["limit"] is None else f" over {entry['limit']:g}"
        box = entry["box"]
        print(f"FAIL antenna {rules} {ratio}{limit} at ({(box[0] + box[2]) / 2:.2f}, {(box[1] + box[3]) / 2:.2f}), "
              f"{entry['text']}")
    print(f"markers {len(items)}, violations {len(violations)}, nets {len(nets)}")
    print(f"FIGURE antenna_violations {len(violations)}")
    if violations:
        return 1
    print("ok   antenna: no violation")
    return 0


if __name__ == "__main__":
    layout_files.run(main)
