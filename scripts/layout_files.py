import os
import re
import sys

PLATFORM = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2")
SRAM_KIT = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram")
TECH_LEF = f"{PLATFORM}/lef/sg13g2_tech.lef"
CELL_LEF = f"{PLATFORM}/lef/sg13g2_stdcell.lef"
ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]


class InputError(Exception):
    pass


def require(path):
    if not path or not os.path.exists(path):
        raise InputError(f"missing file {path}")
    return path


def macro_lefs(names):
    paths = []
    for name in names:
        found = [path for path in (f"{PLATFORM}/lef/{name}.lef", f"{SRAM_KIT}/lef/{name}.lef") if os.path.exists(path)]
        if not found:
            raise InputError(f"no LEF of {name}")
        paths.append(found[0])
    return paths


class Lef:
    def __init__(self, paths):
        self.widths = {}
        self.vias = {}
        self.macros = {}
        for path in paths:
            self.read(require(path))

    def read(self, path):
        layer = via = macro = pin = pin_layer = None
        via_layer = None
        with open(path) as handle:
            for line in handle:
                words = line.replace(";", " ; ").split()
                if not words:
                    continue
                key = words[0]
                if key == "LAYER" and not via and not macro and len(words) > 1:
                    layer = words[1]
                elif key == "WIDTH" and layer and not via and not macro and len(words) > 1:
                    self.widths.setdefault(layer, float(words[1]))
                elif key == "VIA" and not macro and len(words) > 1:
                    via = words[1]
                    self.vias[via] = {}
                elif key == "LAYER" and via:
                    via_layer = words[1]
                elif key == "LAYER" and pin:
                    pin_layer = words[1]
                elif key == "RECT" and pin and pin_layer:
                    numbers = [float(value) for value in words[1:5]]
                    self.macros[macro]["pins"][pin]["shapes"].append((pin_layer, numbers))
                elif key == "ANTENNAGATEAREA" and pin:
                    self.macros[macro]["pins"][pin]["gate_area"] = float(words[1])
                elif key == "RECT" and via and via_layer:
                    numbers = [float(value) for value in words[1:5]]
                    self.vias[via].setdefault(via_layer, []).append(numbers)
                elif key == "MACRO":
                    macro = words[1]
                    self.macros[macro] = {"size": (0.0, 0.0), "pins": {}, "class": ""}
                elif key == "CLASS" and macro and not pin:
                    self.macros[macro]["class"] = words[1]
                elif key == "SIZE" and macro:
                    self.macros[macro]["size"] = (float(words[1]), float(words[3]))
                elif key == "PIN" and macro:
                    pin = words[1]
                    self.macros[macro]["pins"][pin] = {"direction": "", "use": "SIGNAL", "shapes": [], "gate_area": 0.0}
                    pin_layer = None
                elif key == "DIRECTION" and pin:
                    self.macros[macro]["pins"][pin]["direction"] = words[1]
                elif key == "USE" and pin:
                    self.macros[macro]["pins"][pin]["use"] = words[1]
                elif key == "END" and len(words) > 1:
                    if via and words[1] == via:
                        via = via_layer = None
                    elif pin and words[1] == pin:
                        pin = None
                    elif macro and words[1] == macro:
                        macro = None
                    elif layer and words[1] == layer:
                        layer = None


class Def:
    def __init__(self, path, lef, rule_widths):
        self.lef = lef
        self.rule_widths = rule_widths
        self.dbu = None
        self.die = None
        self.components = {}
        self.pins = {}
        self.nets = {}
        self.special = {}
        self.blockages = []
        self.vias = {}
        self.rows = []
        self.read(require(path))
        if self.dbu is None or self.die is None:
            raise InputError(f"{path} has no UNITS or DIEAREA")

    def read(self, path):
        section = None
        record = []
        with open(path) as handle:
            for line in handle:
                words = line.split()
                if not words:
                    continue
                if section is None:
                    if words[0] == "UNITS":
                        self.dbu = float(words[3])
                    elif words[0] == "DIEAREA":
                        numbers = [int(value) for value in re.findall(r"-?\d+", line)]
                        xs, ys = numbers[0::2], numbers[1::2]
                        self.die = (min(xs), min(ys), max(xs), max(ys))
                    elif words[0] == "ROW":
                        self.rows.append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
                    elif words[0] in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES", "VIAS"):
                        section = words[0]
                    continue
                if words[0] == "END" and len(words) > 1 and words[1] == section:
                    self.store(section, record)
                    record = []
                    section = None
                    continue
                if words[0] == "-" and record:
                    self.store(section, record)
                    record = []
                record.extend(words)
                if record and record[-1] == ";" and section in ("COMPONENTS", "PINS", "VIAS"):
                    self.store(section, record)
                    record = []

    def store(self, section, record):
        if not record or record[0] != "-":
            return
        if section == "COMPONENTS":
            status = next((word for word in ("PLACED", "FIXED", "COVER") if word in record), None)
            if status:
                at = record.index(status)
                place = (int(record[at + 2]), int(record[at + 3]), record[at + 5])
            else:
                place = None
            self.components[record[1]] = (record[2], place)
        elif section == "PINS":
            self.pins[record[1]] = self.pin(record)
        elif section == "VIAS":
            self.via(record)
        elif section in ("NETS", "SPECIALNETS"):
            self.net(section, record)
        elif section == "BLOCKAGES":
            if "LAYER" in record:
                layer = record[record.index("LAYER") + 1]
                numbers = [int(value) for value in re.findall(r"-?\d+", " ".join(record[3:]))]
                self.blockages.append((layer, numbers[-4:]))

    def pin(self, record):
        pin = {"net": record[record.index("NET") + 1] if "NET" in record else record[1], "shapes": []}
        layer = None
        origin, orient = None, "N"
        index = 0
        rects = []
        while index < len(record):
            word = record[index]
            if word == "LAYER":
                layer = record[index + 1]
                numbers = [int(record[index + k]) for k in (3, 4, 7, 8)]
                rects.append((layer, numbers))
            elif word in ("PLACED", "FIXED"):
                origin = (int(record[index + 2]), int(record[index + 3]))
                orient = record[index + 5]
            index += 1
        pin["origin"] = origin
        if origin:
            for layer, (x1, y1, x2, y2) in rects:
                if orient in ("E", "W", "FE", "FW"):
                    x1, y1, x2, y2 = y1, x1, y2, x2
                pin["shapes"].append((layer, (origin[0] + min(x1, x2), origin[1] + min(y1, y2),
                                              origin[0] + max(x1, x2), origin[1] + max(y1, y2))))
        return pin

    def via(self, record):
        name = record[1]
        shapes = {}
        if "ROWCOL" in record:
            at = record.index
            cut_x, cut_y = int(record[at("CUTSIZE") + 1]), int(record[at("CUTSIZE") + 2])
            space_x, space_y = int(record[at("CUTSPACING") + 1]), int(record[at("CUTSPACING") + 2])
            rows, columns = int(record[at("ROWCOL") + 1]), int(record[at("ROWCOL") + 2])
            enclosure = [int(value) for value in record[at("ENCLOSURE") + 1:at("ENCLOSURE") + 5]]
            bottom, _, top = record[at("LAYERS") + 1:at("LAYERS") + 4]
            half_x = (columns * cut_x + (columns - 1) * space_x) // 2
            half_y = (rows * cut_y + (rows - 1) * space_y) // 2
            shapes[bottom] = [(-half_x - enclosure[0], -half_y - enclosure[1], half_x + enclosure[0], half_y + enclosure[1])]
            shapes[top] = [(-half_x - enclosure[2], -half_y - enclosure[3], half_x + enclosure[2], half_y + enclosure[3])]
        else:
            index = 0
            while index < len(record):
                if record[index] == "RECT":
                    layer = record[index + 1]
                    numbers = [int(value) for value in re.findall(r"-?\d+", " ".join(record[index + 2:index + 12]))[:4]]
                    shapes.setdefault(layer, []).append(tuple(numbers))
                index += 1
        self.vias[name] = shapes

    def via_shapes(self, name):
        if name in self.vias:
            return self.vias[name]
        if name in self.lef.vias:
            return {layer: [tuple(round(value * self.dbu) for value in rect) for rect in rects]
                    for layer, rects in self.lef.vias[name].items()}
        raise InputError(f"via {name} is defined neither in the DEF nor in the LEF")

    def net(self, section, record):
        special = section == "SPECIALNETS"
        name = record[1]
        net = {"pins": [], "use": "SIGNAL", "rule": None, "shapes": []}
        index = 2
        while index < len(record) and record[index] == "(":
            net["pins"].append((record[index + 1], record[index + 2]))
            index += 4
        layer, width, point = None, 0, None
        while index < len(record):
            word = record[index]
            if word == "+" and index + 1 < len(record):
                key = record[index + 1]
                if key == "USE":
                    net["use"] = record[index + 2]
                elif key == "NONDEFAULTRULE":
                    net["rule"] = record[index + 2]
                elif key in ("ROUTED", "FIXED", "COVER", "NOSHIELD"):
                    index += 1
                    continue
                index += 2
                continue
            if word in ("ROUTED", "FIXED", "COVER", "NEW") and index + 1 < len(record) and record[index + 1] in ROUTING_LAYERS:
                layer = record[index + 1]
                point = None
                index += 2
                if special:
                    width = int(record[index])
                    index += 1
                else:
                    width = round(self.lef.widths.get(layer, 0.2) * self.dbu)
                    if net["rule"]:
                        width = self.rule_widths.get((net["rule"], layer), width)
                continue
            if word == "(" and layer:
                x = point[0] if record[index + 1] == "*" else int(record[index + 1])
                y = point[1] if record[index + 2] == "*" else int(record[index + 2])
                close = record.index(")", index)
                if point is not None:
                    extension = 0 if special else width // 2
                    x1, x2 = sorted((point[0], x))
                    y1, y2 = sorted((point[1], y))
                    if y1 == y2:
                        box = (x1 - extension, y1 - width // 2, x2 + extension, y1 + width // 2)
                    else:
                        box = (x1 - width // 2, y1 - extension, x1 + width // 2, y2 + extension)
                    net["shapes"].append((layer, box, "wire"))
                point = (x, y)
                index = close + 1
                continue
            if word == "RECT" and layer and point is not None:
                x1, y1, x2, y2 = (int(value) for value in record[index + 2:index + 6])
                net["shapes"].append((layer, (point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2), "patch"))
                index += 7
                continue
            if layer and point is not None and (word in self.vias or word in self.lef.vias):
                for via_layer, rects in self.via_shapes(word).items():
                    for x1, y1, x2, y2 in rects:
                        net["shapes"].append((via_layer, (point[0] + x1, point[1] + y1, point[0] + x2, point[1] + y2), "via"))
            index += 1
        (self.special if special else self.nets)[name] = net


# widths of the non-default rules, which the nets name before their wires
def read_rules(path):
    widths = {}
    rule = None
    with open(path) as handle:
        inside = False
        for line in handle:
            words = line.split()
            if words[:1] == ["NONDEFAULTRULES"]:
                inside = True
            elif inside and words[:2] == ["END", "NONDEFAULTRULES"]:
                break
            elif inside and words[:1] == ["-"]:
                rule = words[1]
            elif inside and words[:2] == ["+", "LAYER"] and "WIDTH" in words:
                widths[(rule, words[2])] = int(words[words.index("WIDTH") + 1])
            elif words[:1] == ["NETS"]:
                break
    return widths


# blocks: hardened blocks that are read from their own DEF and need no LEF
def load(path, extra_lefs=(), blocks=()):
    macros = set()
    with open(require(path)) as handle:
        inside = False
        for line in handle:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside and line.lstrip().startswith("- "):
                master = line.split()[2]
                if not master.startswith("sg13g2_"):
                    macros.add(master)
    own = {os.path.basename(lef)[:-4] for lef in extra_lefs} | set(blocks)
    lef = Lef([TECH_LEF, CELL_LEF, *macro_lefs(sorted(macros - own)), *extra_lefs])
    return Def(path, lef, read_rules(path))


def overlap(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def run(main):
    try:
        sys.exit(main())
    except InputError as error:
        print(f"FAIL cannot check: {error}")
        sys.exit(2)
