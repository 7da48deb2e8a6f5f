#!/usr/bin/env python3
"""Functional patch of the routed partition from the resynthesized RTL."""
import argparse
import copy
import random
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

sys.setrecursionlimit(200000)
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[bBhHdD][0-9a-fA-FxXzZ_]+|\d+|\S")
REGISTER_SUFFIX = re.compile(r"\$_[A-Za-z0-9_]+_$")
TIES = {"sg13g2_tiehi": "L_HI", "sg13g2_tielo": "L_LO"}
SCAN_TWIN = {"sg13g2_dfrbpq_1": "sg13g2_sdfrbpq_1"}
REPLACEMENT_DEPTH = 4


def register_name(name):
    return REGISTER_SUFFIX.sub("", name)


def verilog_name(name):
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*", name) or re.fullmatch(r"\d+'[bB][01]", name):
        return name
    return "\\" + name + " "


def tcl_word(text):
    return "{" + text + "}"


# liberty: pin directions, bus widths and which cells hold state
class Library:
    def __init__(self):
        self.pins = defaultdict(dict)
        self.widths = {}
        self.sequential = set()
        self.bus_types = {}
        self.functions = {}

    def read(self, path):
        text = re.sub(r"/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
        text = text.replace("\\\n", " ")
        stack = []
        types = {}
        functions = defaultdict(set)
        outputs = defaultdict(set)
        for match in re.finditer(r"(\w+)\s*\(([^)]*)\)\s*\{|\}|(\w+)\s*:\s*([^;{}\n]*);?", text):
            if match.group(1):
                kind, name = match.group(1), match.group(2).strip().strip('"')
                stack.append((kind, name))
                kinds = [kind for kind, _ in stack]
                if kind in ("ff", "latch", "statetable", "ff_bank", "latch_bank", "memory") and "cell" in kinds:
                    self.sequential.add(stack[kinds.index("cell")][1])
                continue
            if match.group(0) == "}":
                if stack:
                    stack.pop()
                continue
            key, value = match.group(3), match.group(4).strip().strip('"')
            if stack and stack[-1][0] == "type" and key == "bit_width":
                types[stack[-1][1]] = int(value)
            if len(stack) < 2 or stack[-2][0] != "cell" or stack[-1][0] not in ("pin", "bus"):
                continue
            cell, pin = stack[-2][1], stack[-1][1]
            if key == "direction":
                self.pins[cell][pin] = value
                if value == "output":
                    outputs[cell].add(pin)
            elif key == "function":
                functions[cell].add(pin)
                self.functions[(cell, pin)] = value
            elif key == "bus_type":
                self.bus_types[(cell, pin)] = value
        for key, type_name in self.bus_types.items():
            if type_name in types:
                self.widths[key] = types[type_name]
        # a cell with an output that no function gives is a box
        for cell, pins in outputs.items():
            if pins - functions[cell]:
                self.sequential.add(cell)

    def direction(self, cell, pin):
        pins = self.pins.get(cell)
        if pins is None:
            raise KeyError(f"cell {cell} is in no library")
        for name in (pin, pin.split("[")[0]):
            if name in pins:
                return pins[name]
        raise KeyError(f"pin {pin} of {cell} is in no library")


# a flat structural netlist, names without their escapes
class Netlist:
    def __init__(self, path, library):
        self.library = library
        self.ports = {}
        self.port_order = []
        self.port_widths = {}
        self.instances = {}
        self.assigns = []
        self.read(path)
        self.index()

    def read(self, path):
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
        tokens = [token[1:] if token.startswith("\\") else token for token in TOKEN.findall(text)]
        position = 0
        while position < len(tokens):
            start = position
            if tokens[position] == "endmodule":
                position += 1
                continue
            while tokens[position] != ";":
                position += 1
            words = tokens[start:position]
            position += 1
            keyword = words[0]
            if keyword == "module":
                self.name = words[1]
            elif keyword in ("input", "output", "inout", "wire"):
                width = None
                names = words[1:]
                if names[0] == "[":
                    width = (int(names[1]), int(names[3]))
                    names = names[5:]
                if keyword != "wire":
                    for name in names:
                        if name != ",":
                            self.ports[name] = keyword
                            self.port_order.append(name)
                            self.port_widths[name] = width
            elif keyword == "assign":
                equal = words.index("=")
                self.assigns.append(("".join(words[1:equal]), "".join(words[equal + 1:])))
            else:
                self.instance(words)

    def instance(self, words):
        cell, name = words[0], words[1]
        connections = {}
        index = 3
        while index < len(words) and words[index] != ")":
            if words[index] == ",":
                index += 1
                continue
            pin = words[index + 1]
            index += 3
            value = []
            while words[index] != ")":
                value.append(words[index])
                index += 1
            index += 1
            connections.update(self.expand(pin, value))
        self.instances[name] = (cell, connections)

    @staticmethod
    def expand(pin, value):
        if not value:
            return {}
        if value[0] != "{":
            return {pin: "".join(value)}
        bits = []
        current = []
        for word in value[1:-1]:
            if word == ",":
                bits.append("".join(current))
                current = []
            else:
                current.append(word)
        if current:
            bits.append("".join(current))
        return {f"{pin}[{len(bits) - 1 - k}]": net for k, net in enumerate(bits)}

    def index(self):
        self.driver = {}
        self.loads = defaultdict(list)
        for name, (cell, connections) in self.instances.items():
            for pin, net in connections.items():
                if self.library.direction(cell, pin) == "output":
                    if net in self.driver:
                        sys.exit(f"net {net} has two drivers")
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                for bit in self.port_bits(port):
                    self.driver[bit] = ("port", bit)
        for target, source in self.assigns:
            self.loads[source].append(("assign", target))

    def port_bits(self, port):
        width = self.port_widths[port]
        if width is None:
            return [port]
        msb, lsb = width
        step = -1 if msb > lsb else 1
        return [f"{port}[{bit}]" for bit in range(msb, lsb + step, step)]

    def is_sequential(self, name):
        return self.instances[name][0] in self.library.sequential

    def registers(self):
        return {register_name(name): name for name in self.instances if self.is_sequential(name)}

    def write(self, path):
        port_bits = {bit for port in self.ports for bit in self.port_bits(port)}

        def net_text(net):
            return net if net in port_bits else verilog_name(net)

        nets = set()
        for cell, connections in self.instances.values():
            nets.update(connections.values())
        for target, source in self.assigns:
            nets.update((target, source))
        lines = [f"module {self.name} (" + ", ".join(verilog_name(port) for port in self.port_order) + ");"]
        for port in self.port_order:
            width = self.port_widths[port]
            size = f"[{width[0]}:{width[1]}] " if width else ""
            lines.append(f"  {self.ports[port]} {size}{verilog_name(port)};")
        for net in sorted(nets - port_bits):
            if not re.fullmatch(r"\d+'[bB][01]", net):
                lines.append(f"  wire {verilog_name(net)};")
        for target, source in self.assigns:
            lines.append(f"  assign {net_text(target)} = {net_text(source)};")
        for name, (cell, connections) in self.instances.items():
            buses = defaultdict(dict)
            pins = []
            for pin, net in connections.items():
                match = re.fullmatch(r"(\w+)\[(\d+)\]", pin)
                if match and (cell, match.group(1)) in self.library.widths:
                    buses[match.group(1)][int(match.group(2))] = net
                else:
                    pins.append(f".{pin}({net_text(net)})")
            for bus, bits in buses.items():
                width = self.library.widths[(cell, bus)]
                pins.append(f".{bus}({{" + ", ".join(net_text(bits[bit]) for bit in range(width - 1, -1, -1)) + "})")
            lines.append(f"  {cell} {verilog_name(name)} (" + ", ".join(pins) + ");")
        lines.append("endmodule")
        Path(path).write_text("\n".join(lines) + "\n")


def read_libraries(paths):
    library = Library()
    for path in paths:
        library.read(path)
    return library


# Registers of one netlist alone become an input port for their output and
# an output port for their data, in both copies; the copy without the
# register drives that output low.
def pair(args):
    library = read_libraries(args.liberty)
    old = Netlist(args.old, library)
    new = Netlist(args.new, library)
    old_registers = old.registers()
    new_registers = new.registers()
    one_sided = sorted((old_registers.keys() ^ new_registers.keys()))
    with open(args.map, "w") as handle:
        for index, key in enumerate(one_sided):
            handle.write(f"eco_cut_{index} {key}\n")
    for netlist, registers, path in ((old, old_registers, args.old_out), (new, new_registers, args.new_out)):
        for index, key in enumerate(one_sided):
            data_port = f"eco_cut_{index}_d"
            state_port = f"eco_cut_{index}_q"
            netlist.ports[data_port] = "output"
            netlist.ports[state_port] = "input"
            netlist.port_order += [data_port, state_port]
            netlist.port_widths[data_port] = None
            netlist.port_widths[state_port] = None
            name = registers.get(key)
            if name is None:
                netlist.assigns.append((data_port, "1'b0"))
                continue
            cell, connections = netlist.instances.pop(name)
            netlist.assigns.append((data_port, connections["D"]))
            if "Q" in connections:
                netlist.assigns.append((connections["Q"], state_port))
        netlist.write(path)
    print(f"registers of one netlist alone, cut into ports: {len(one_sided)}")


# Random simulation in functional mode, many patterns a word. Registers,
# macro outputs and input ports are the variables, named so that both
# netlists draw the same values; scan_en and test_mode are held low.
class Simulation:
    WIDTH = 8192
    MASK = (1 << WIDTH) - 1
    HELD_LOW = ("scan_en", "test_mode")

    def __init__(self, netlist):
        self.netlist = netlist
        library = netlist.library
        self.value = {}
        evaluators = {}
        pending = {}
        waiting = defaultdict(list)
        ready = []
        for net, (instance, pin) in netlist.driver.items():
            if instance == "port":
                self.value[net] = 0 if pin.split("[")[0] in self.HELD_LOW else self.draw(f"port {pin}")
                ready.append(net)
                continue
            cell, connections = netlist.instances[instance]
            if netlist.is_sequential(instance):
                self.value[net] = self.draw(f"{register_name(instance)}:{pin}")
                ready.append(net)
                continue
            if instance in pending:
                continue
            inputs = [other for cell_pin, other in connections.items()
                      if library.direction(cell, cell_pin) != "output"]
            pending[instance] = len(inputs)
            for other in inputs:
                waiting[other].append(instance)
            if not inputs:
                ready += self.evaluate(instance)
        for net in list(waiting):
            if net not in netlist.driver:
                self.value[net] = self.draw(f"undriven {net}")
                ready.append(net)
        while ready:
            net = ready.pop()
            for instance in waiting.pop(net, []):
                pending[instance] -= 1
                if not pending[instance]:
                    ready += self.evaluate(instance)

    # Eight groups of patterns, each with its own chance of a one, so that
    # conditions on many bits at once (a value near zero, a full count) come
    # up as well as even ones.
    @classmethod
    def draw(cls, key):
        source = random.Random(key)
        size = cls.WIDTH // 8
        value = 0
        for ands, ors in ((0, 0), (0, 0), (2, 0), (0, 2), (5, 0), (0, 5), (7, 0), (0, 7)):
            word = source.getrandbits(size)
            for _ in range(ands - 1 if ands else 0):
                word &= source.getrandbits(size)
            for _ in range(ors - 1 if ors else 0):
                word |= source.getrandbits(size)
            value = (value << size) | word
        return value

    def evaluate(self, instance):
        cell, connections = self.netlist.instances[instance]
        library = self.netlist.library
        done = []
        for pin, net in connections.items():
            if library.direction(cell, pin) == "output":
                self.value[net] = gate_value(library, cell, pin, lambda name: self.value[connections[name]])
                done.append(net)
        return done


COMPILED = {}


# a cell output's value from its inputs' values, by the Liberty function
def gate_value(library, cell, pin, value_of):
    key = (cell, pin)
    if key not in COMPILED:
        function = library.functions[key]
        expression = function.replace("!", " ~").replace("*", " & ").replace("+", " | ")
        expression = re.sub(r"\b1\b", "MASK", re.sub(r"\b0\b", "ZERO", expression))
        names = sorted(set(re.findall(r"[A-Za-z_]\w*", expression)) - {"MASK", "ZERO"})
        COMPILED[key] = (names, compile(expression.strip(), key[0], "eval"))
    names, code = COMPILED[key]
    scope = {name: value_of(name) for name in names}
    scope.update(MASK=Simulation.MASK, ZERO=0)
    return eval(code, {}, scope) & Simulation.MASK


class Patch:
    def __init__(self, new, base, prefix, shared):
        self.new = new
        self.base = base
        self.prefix = prefix
        self.shared = shared
        self.base_registers = base.registers()
        self.reused = 0
        self.inverted = 0

        # Nets of release 2.0 by their simulated function, for reuse. Only
        # logic that an unchanged point reads, and registers, keep their
        # function through the patch. Spare cells compute nothing, and a
        # constant pattern proves too little.
        self.new_values = Simulation(new).value
        self.base_values = Simulation(base).value
        self.base_nets = {}
        self.rewires = []
        self.visited = set()
        self.learned = {}
        self.point = None
        self.substituted = set()
        for net, value in self.base_values.items():
            instance, pin = base.driver[net]
            if value in (0, Simulation.MASK) or instance.startswith("spare_"):
                continue
            if net not in shared and instance != "port" and not base.is_sequential(instance):
                continue
            if instance != "port" and base.instances[instance][0].startswith("sg13g2_buf_") and value in self.base_nets:
                continue
            self.base_nets.setdefault(value, (instance, pin))
        self.cells = []
        self.net_of = {}
        self.ties = {}
        self.nets = 0
        self.cell_count = 0
        self.new_registers = []

    def new_net(self):
        self.nets += 1
        return ("new", f"{self.prefix}net_{self.nets}")

    def new_cell_name(self):
        self.cell_count += 1
        return f"{self.prefix}{self.cell_count}"

    def tie(self, master):
        if master not in self.ties:
            net = self.new_net()
            self.cells.append((self.new_cell_name(), master, {TIES[master]: net}))
            self.ties[master] = net
        return self.ties[master]

    # the existing net of a register, macro or port that the new cone reads;
    # None for a register that release 2.0 lacks, False for logic to copy
    def boundary(self, net):
        driver = self.new.driver.get(net)
        if driver is None:
            sys.exit(f"net {net} of the new netlist has no driver")
        instance, pin = driver
        if instance == "port":
            return ("port", pin)
        cell = self.new.instances[instance][0]
        if cell in TIES:
            return self.tie(cell)
        base_name = self.base_registers.get(register_name(instance))
        if base_name is not None:
            return ("pin", base_name, pin)
        if self.new.is_sequential(instance):
            return None
        return False

    def copy_net(self, net):
        if net in self.net_of:
            return self.net_of[net]
        reference = self.boundary(net)
        if reference:
            self.net_of[net] = reference
            return reference
        # a net that release 2.0 computes already, or its complement
        value = self.new_values.get(net)
        if reference is False and value not in (None, 0, Simulation.MASK):
            for invert in (False, True):
                found = self.base_nets.get(value ^ Simulation.MASK if invert else value)
                if found is None:
                    continue
                existing = ("port", found[1]) if found[0] == "port" else ("pin", *found)
                if invert:
                    output = self.new_net()
                    self.cells.append((self.new_cell_name(), "sg13g2_inv_1", {"A": existing, "Y": output}))
                    self.inverted += 1
                    existing = output
                self.reused += 1
                self.net_of[net] = existing
                return existing

        instance, pin = self.new.driver[net]
        cell, connections = self.new.instances[instance]

        # Buffers and inverter pairs of synthesis are not copied: the repair
        # on routed wires buffers the patch for its own loads.
        if reference is False and cell.startswith("sg13g2_buf_"):
            self.net_of[net] = self.copy_net(connections["A"])
            return self.net_of[net]
        if reference is False and cell.startswith("sg13g2_inv_"):
            inner = self.new.driver.get(connections["A"])
            if inner and inner[0] != "port" and self.new.instances[inner[0]][0].startswith("sg13g2_inv_"):
                self.net_of[net] = self.copy_net(self.new.instances[inner[0]][1]["A"])
                return self.net_of[net]

        output = self.new_net()
        self.net_of[net] = output
        if reference is None:
            self.new_registers.append(instance)
            return output
        copied = {pin: output}
        for cell_pin, cell_net in connections.items():
            if self.new.library.direction(cell, cell_pin) != "output":
                copied[cell_pin] = self.copy_net(cell_net)
        self.cells.append((self.new_cell_name(), cell, copied))
        return output

    # The first driver of a net that is neither a buffer nor an inverter,
    # its net and the parity of the inverters passed
    @staticmethod
    def chain(netlist, net):
        parity = 0
        while True:
            driver = netlist.driver.get(net)
            if driver is None or driver[0] == "port":
                return net, parity, driver
            cell, connections = netlist.instances[driver[0]]
            if cell.startswith("sg13g2_inv_"):
                parity ^= 1
            elif not cell.startswith("sg13g2_buf_"):
                return net, parity, driver
            net = connections["A"]

    # A replaced register output is learned, with a vote for each load.
    def replace(self, new_net, base_net, load):
        self.rewires.append((*load, self.copy_net(new_net)))
        if self.base.is_sequential(load[0]):
            return
        source, parity, driver = self.chain(self.base, base_net)
        if (driver is None or driver[0] == "port" or not self.base.is_sequential(driver[0])
                or driver[0] == self.point):
            return
        value = self.new_values.get(new_net, 0) ^ (Simulation.MASK if parity else 0)
        votes = self.learned.setdefault(source, {})
        count, parity_seen, net_seen = votes.get(value, (0, parity, new_net))
        votes[value] = (count + 1, parity_seen, net_seen)

    # Where a changed cone of release 2.1 has the structure of release 2.0's,
    # the 2.0 gates stay and only the inputs that differ are rewired, so that
    # logic whose inputs alone changed (a multiplier behind a new operand) is
    # not copied. Buffers and inverter pairs on either side are looked
    # through. A 2.0 gate is reused so only when nothing unchanged reads it;
    # elsewhere the 2.1 cone is copied.
    def differ(self, new_net, base_net, load):
        if self.new_values.get(new_net) == self.base_values.get(base_net) or (new_net, load) in self.visited:
            return
        self.visited.add((new_net, load))
        source, parity, driver = self.chain(self.base, base_net)
        _, new_parity, new_driver = self.chain(self.new, new_net)
        if (driver is None or new_driver is None or driver[0] == "port" or new_driver[0] == "port"
                or source in self.shared or parity != new_parity
                or self.base.is_sequential(driver[0]) or self.new.is_sequential(new_driver[0])):
            self.replace(new_net, base_net, load)
            return
        base_cell, base_pins = self.base.instances[driver[0]]
        new_cell, new_pins = self.new.instances[new_driver[0]]
        if cell_function(base_cell) != cell_function(new_cell):
            self.replace(new_net, base_net, load)
            return
        library = self.base.library
        inputs = [pin for pin in new_pins if library.direction(new_cell, pin) != "output"]
        free = [pin for pin in base_pins if library.direction(base_cell, pin) != "output"]
        pairs = []
        for pin in inputs:
            value = self.new_values.get(new_pins[pin])
            same = [other for other in free if self.base_values.get(base_pins[other]) == value]
            if same:
                free.remove(same[0])
            else:
                pairs.append(pin)
        for pin in pairs:
            other = pin if pin in free else free[0]
            free.remove(other)
            self.differ(new_pins[pin], base_pins[other], (driver[0], other))

    # A changed point whose cone differs in structure may still be release
    # 2.0's logic over other operands: every input of its own cone (the part
    # that nothing unchanged reads) that release 2.1 was seen to replace
    # elsewhere is rewired to the replacement, through an inverter where the
    # input is the complement, and the cone stays.
    def substitute(self, base_net, learned):
        queue = [base_net]
        seen = set()
        library = self.base.library
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.base.driver.get(net)
            if driver is None or driver[0] == "port" or self.base.is_sequential(driver[0]):
                continue
            cell, connections = self.base.instances[driver[0]]
            for pin, other in connections.items():
                if library.direction(cell, pin) == "output":
                    continue
                source, parity, _ = self.chain(self.base, other)
                if source not in learned:
                    if other not in self.shared:
                        queue.append(other)
                    continue

                # the highest buffer or inverter of the input's chain that
                # serves no unchanged logic takes the new net
                load = (driver[0], pin)
                net_above = other
                while net_above != source and net_above not in self.shared:
                    above = self.base.driver[net_above][0]
                    load = (above, "A")
                    if self.base.instances[above][0].startswith("sg13g2_inv_"):
                        parity ^= 1
                    net_above = self.base.instances[above][1]["A"]
                if load in self.substituted:
                    continue
                self.substituted.add(load)
                replaced_parity, new_net = learned[source]
                reference = self.copy_net(new_net)
                if parity != replaced_parity:
                    reference = self.inverted_copy(new_net)
                self.rewires.append((*load, reference))

    # the sources of the replacements that a kept cone reads
    def cone_sources(self, base_net, learned):
        queue = [base_net]
        seen = set()
        used = set()
        library = self.base.library
        while queue:
            net = queue.pop()
            if net in seen:
                continue
            seen.add(net)
            driver = self.base.driver.get(net)
            if driver is None or driver[0] == "port" or self.base.is_sequential(driver[0]):
                continue
            cell, connections = self.base.instances[driver[0]]
            for pin, other in connections.items():
                if library.direction(cell, pin) == "output":
                    continue
                source = self.chain(self.base, other)[0]
                if source in learned:
                    used.add(source)
                elif other not in self.shared:
                    queue.append(other)
        return used

    # The value of a release 2.0 net with learned replacements in force:
    # {source: (parity, value)} gives the value that a load behind that parity
    # of inverters sees.
    def cone_value(self, net, overrides, memo):
        source, parity, driver = self.chain(self.base, net)
        if source in overrides:
            replaced_parity, value = overrides[source]
            return value ^ (Simulation.MASK if parity != replaced_parity else 0)
        if (net in self.shared or driver is None or driver[0] == "port"
                or self.base.is_sequential(driver[0])):
            return self.base_values[net]
        if net not in memo:
            instance, pin = self.base.driver[net]
            cell, connections = self.base.instances[instance]
            memo[net] = gate_value(self.base.library, cell, pin,
                                   lambda name: self.cone_value(connections[name], overrides, memo))
        return memo[net]

    def inverted_copy(self, new_net):
        key = ("inverted", new_net)
        if key not in self.net_of:
            output = self.new_net()
            self.cells.append((self.new_cell_name(), "sg13g2_inv_1", {"A": self.copy_net(new_net), "Y": output}))
            self.net_of[key] = output
        return self.net_of[key]

    # A new register keeps its name. Its clock is the net that the new
    # netlist gives it: the clock port or a clock gate that release 2.0 has.
    def copy_register(self, instance):
        cell, connections = self.new.instances[instance]
        copied = {}
        for pin, net in connections.items():
            if self.new.library.direction(cell, pin) == "output":
                copied[pin] = self.copy_net(net)
            elif pin == "CLK":
                copied[pin] = self.clock(net)
            else:
                copied[pin] = self.copy_net(net)
        self.cells.append((instance, cell, copied))

    def clock(self, net):
        driver = self.new.driver.get(net)
        if driver and driver[0] == "port":
            return ("clock", "port", driver[1])
        instance, pin = driver
        base_name = self.base_registers.get(register_name(instance))
        if base_name is None:
            sys.exit(f"clock net {net} comes from {instance}, which release 2.0 lacks")
        return ("clock", base_name, pin)


# Replacements for each changed cone: those learned where the structures
# met, by vote, and single ones from the gates of release 2.1 that read a new
# register and whose other input release 2.0 computes already (logic that
# reads a new register mostly changes an existing signal). A cone takes the
# first set that makes it right in simulation.
def choose_replacements(patch, new, base, new_registers, base_registers, targets):
    learned = {}
    for source, votes in patch.learned.items():
        ranked = sorted(votes.values(), reverse=True)
        if len(ranked) == 1 or ranked[0][0] > ranked[1][0]:
            learned[source] = ranked[0][1:]
    library = new.library
    fresh = {new_registers[key] for key in new_registers.keys() - base_registers.keys()}
    candidates = []
    for instance, (cell, connections) in new.instances.items():
        if new.is_sequential(instance):
            continue
        inputs = {pin: net for pin, net in connections.items() if library.direction(cell, pin) != "output"}
        outputs = [net for pin, net in connections.items() if library.direction(cell, pin) == "output"]
        reads_fresh = [pin for pin, net in inputs.items() if (Patch.chain(new, net)[2] or ("port",))[0] in fresh]
        if not reads_fresh or len(outputs) != 1:
            continue
        for pin, net in inputs.items():
            value = patch.new_values.get(net)
            if pin in reads_fresh or not value:
                continue
            for flip in (0, 1):
                found = patch.base_nets.get(value ^ (Simulation.MASK if flip else 0))
                if found is None or found[0] == "port":
                    continue
                source, parity, _ = Patch.chain(base, base.instances[found[0]][1][found[1]])
                candidates.append({source: (parity ^ flip, outputs[0])})
                candidates.append({source: (parity ^ flip ^ 1, outputs[0])})
    # A replacement deeper than a few gates would put its logic ahead of the
    # whole kept cone in one cycle; such a cone is copied from release 2.1,
    # whose synthesis built it for that operand.
    choices = candidates + [learned] + [{**learned, **candidate} for candidate in candidates]
    modes = {}
    depths = {}
    base_depths = {}
    for point, (net, base_net) in targets.items():
        target = patch.new_values.get(net)
        modes[point] = ("differ",)
        for choice in choices:
            overrides = {source: (parity, patch.new_values[other]) for source, (parity, other) in choice.items()}
            if not choice or patch.cone_value(base_net, overrides, {}) != target:
                continue
            used = patch.cone_sources(base_net, choice)
            depth = max((logic_depth(new, choice[source][1], depths) - logic_depth(base, source, base_depths)
                         for source in used), default=0)
            modes[point] = ("substitute", choice) if depth <= REPLACEMENT_DEPTH else ("copy",)
            break
    print(f"replacements: {len(learned)} learned, {len(candidates)} tried, "
          f"{sum(mode[0] == 'substitute' for mode in modes.values())} cones kept with them, "
          f"{sum(mode[0] == 'copy' for mode in modes.values())} copied for depth")
    return modes


# gates other than buffers and inverters from the registers and ports to a net
def logic_depth(netlist, net, depths):
    if net in depths:
        return depths[net]
    driver = netlist.driver.get(net)
    depth = 0
    if driver and driver[0] != "port" and not netlist.is_sequential(driver[0]):
        cell, connections = netlist.instances[driver[0]]
        inputs = [other for pin, other in connections.items() if netlist.library.direction(cell, pin) != "output"]
        depth = max((logic_depth(netlist, other, depths) for other in inputs), default=0)
        depth += 0 if cell.startswith(("sg13g2_buf_", "sg13g2_inv_")) else 1
    depths[net] = depth
    return depth


def cell_function(cell):
    return re.sub(r"_\d+$", "", cell)


def reference_word(reference):
    return "{" + " ".join(tcl_word(item) for item in reference) + "}"


def read_points(path):
    return [line.split()[0] for line in Path(path).read_text().splitlines()
            if line.strip() and not line.startswith("#")]


def patch(args):
    library = read_libraries(args.liberty)
    base = Netlist(args.base, library)
    new = Netlist(args.new, library)
    new_registers = new.registers()
    base_registers = base.registers()
    outputs = {bit for port, direction in new.ports.items() if direction == "output" for bit in new.port_bits(port)}
    points = read_points(args.points)
    # The compare points of release 2.0: register, clock gate and macro
    # inputs and the outputs. Logic that reaches an unchanged one is shared.
    changed = set()
    for point in points:
        if ":" in point:
            register, kind = point.rsplit(":", 1)
            changed.add((register_name(register), {"data": "D"}.get(kind, kind)))
    removed_keys = {key for key in base_registers.keys() - new_registers.keys() if not key.startswith("spare_")}
    unchanged = []
    for name, (cell, connections) in base.instances.items():
        if not base.is_sequential(name) or register_name(name) in removed_keys:
            continue
        for pin, net in connections.items():
            if pin in ("SCD", "SCE", "CLK") or library.direction(cell, pin) == "output":
                continue
            if (register_name(name), pin) not in changed:
                unchanged.append(net)
    unchanged += [source for target, source in base.assigns if target.split("[")[0] != "scan_out"]
    unchanged += [bit for port, direction in base.ports.items() if direction == "output" and port != "scan_out"
                  for bit in base.port_bits(port) if bit not in points]
    shared = set()
    queue = list(unchanged)
    while queue:
        net = queue.pop()
        if net in shared:
            continue
        shared.add(net)
        driver = base.driver.get(net)
        if driver is None or driver[0] == "port" or base.is_sequential(driver[0]):
            continue
        cell, connections = base.instances[driver[0]]
        queue += [other for pin, other in connections.items() if library.direction(cell, pin) != "output"]

    # Attempts: release 2.1's structure followed into release 2.0's, which
    # learns what replaces what. Each changed cone is then kept with the
    # replacements that make it right on its own, or followed again where
    # none does, or at last copied whole. Each attempt is simulated at every
    # point of the netlist.
    modes = {point: ("differ",) for point in points}
    for attempt in range(1, 5):
        patch = Patch(new, base, args.prefix, shared)
        targets = {}
        spent = Counter()
        for point in points:
            if ":" not in point:
                if point in outputs:
                    patch.rewires.append(("port", point, patch.copy_net(point)))
                elif not point.startswith("eco_cut_"):
                    sys.exit(f"compare point {point} is neither a register pin nor an output")
                continue
            register, kind = point.rsplit(":", 1)
            key = register_name(register)
            if key not in new_registers or key not in base_registers:
                continue
            pin = {"data": "D"}.get(kind, kind)
            net = new.instances[new_registers[key]][1].get(pin)
            base_net = base.instances[base_registers[key]][1].get(pin)
            if net is None or base_net is None:
                sys.exit(f"compare point {point}: pin {pin} is not connected")
            targets[point] = (net, base_net)
            before = len(patch.cells)
            if modes[point][0] == "copy":
                patch.rewires.append((base_registers[key], pin, patch.copy_net(net)))
            elif modes[point][0] == "substitute":
                patch.substitute(base_net, modes[point][1])
            else:
                patch.point = base_registers[key]
                patch.differ(net, base_net, (base_registers[key], pin))
            spent[(re.sub(r"\[\d+\]$", "", key), modes[point][0])] += len(patch.cells) - before

        # registers that only the new netlist has, with their own cones
        for key in sorted(new_registers.keys() - base_registers.keys()):
            patch.copy_net(new.instances[new_registers[key]][1]["Q"])
        done = set()
        while len(done) < len(patch.new_registers):
            for instance in list(patch.new_registers):
                if instance not in done:
                    done.add(instance)
                    patch.copy_register(instance)

        # every compare point of the patched netlist by simulation
        patched = patched_netlist(base, patch, sorted(base_registers[key] for key in removed_keys))
        failing = differing_points(patched, new)
        failing_points = {point for point in points if ":" in point and register_name(point.rsplit(":", 1)[0]) in failing}
        print(f"attempt {attempt}: {len(patch.cells)} cells copied, {len(patch.rewires)} pins rewired, "
              f"{len(failing)} compare points differ")
        if attempt == 1:
            modes = choose_replacements(patch, new, base, new_registers, base_registers, targets)
            continue
        if not failing:
            break
        for point in failing_points:
            modes[point] = ("differ",) if modes[point][0] == "substitute" else ("copy",)
    else:
        sys.exit("the patch does not match release 2.1 in simulation")
    for (group, mode), cells in sorted(spent.items()):
        count = sum(1 for point in targets if modes[point][0] == mode
                    and re.sub(r"\[\d+\]$", "", register_name(point.rsplit(":", 1)[0])) == group)
        print(f"  {group}: {count} points {mode}, {cells} cells copied")
    rewires = patch.rewires

    removed = sorted(base_registers[key] for key in removed_keys)

    with open(args.patch, "w") as handle:
        handle.write("# generated by flow/eco_patch.py\n")
        handle.write("set eco_sequential_masters {" + " ".join(sorted(library.sequential)) + "}\n")
        handle.write("set eco_scan_twins {" + " ".join(f"{a} {b}" for a, b in SCAN_TWIN.items()) + "}\n")
        handle.write("set eco_cells {\n")
        for name, cell, connections in patch.cells:
            pins = " ".join(f"{pin} {reference_word(reference)}" for pin, reference in sorted(connections.items()))
            handle.write(f"  {{{tcl_word(name)} {cell} {{{pins}}}}}\n")
        handle.write("}\nset eco_rewires {\n")
        for instance, pin, reference in rewires:
            handle.write(f"  {{{tcl_word(instance)} {tcl_word(pin)} {reference_word(reference)}}}\n")
        handle.write("}\nset eco_removed {\n")
        for name in removed:
            handle.write(f"  {tcl_word(name)}\n")
        handle.write("}\n")

    patched.write(args.netlist)
    print(f"cells of release 2.0 left driving nothing: {len(patched.swept)}")
    print(f"compare points {len(points)}, cells copied {len(patch.cells) - len(patch.new_registers)}, "
          f"new registers {len(patch.new_registers)}, registers removed {len(removed)}, pins rewired {len(rewires)}, "
          f"nets of release 2.0 reused {patch.reused} ({patch.inverted} through an inverter)")


# The base netlist with the patch. A removed register's scan path is closed
# over it, as in the layout.
def patched_netlist(base, patch, removed):
    result = copy.copy(base)
    result.instances = {name: (cell, dict(connections)) for name, (cell, connections) in base.instances.items()}
    result.assigns = list(base.assigns)
    instances = result.instances
    library = base.library
    old_nets = []

    def net_name(reference):
        kind = reference[0]
        if kind in ("new", "port"):
            return reference[1]
        if kind == "pin":
            connections = instances[reference[1]][1]
            return connections.setdefault(reference[2], f"{patch.prefix}open_{reference[1]}_{reference[2]}")
        if kind == "clock":
            return reference[2] if reference[1] == "port" else instances[reference[1]][1][reference[2]]
        raise ValueError(reference)

    for name, cell, connections in patch.cells:
        instances[name] = (cell, {pin: net_name(reference) for pin, reference in connections.items()})
    for instance, pin, reference in patch.rewires:
        net = net_name(reference)
        if instance == "port":
            old_nets += [source for target, source in result.assigns if target == pin]
            result.assigns = [(target, source) for target, source in result.assigns if target != pin] + [(pin, net)]
        else:
            old_nets.append(instances[instance][1].get(pin))
            instances[instance][1][pin] = net
    scan_paths = {}
    for name in removed:
        cell, connections = instances.pop(name)
        scan_paths[connections.get("Q")] = connections.get("SCD")
        old_nets += [net for pin, net in connections.items() if library.direction(cell, pin) != "output"]
    result.swept = sweep(result, old_nets)

    # a removed register's scan path closes over it
    for state, scan in scan_paths.items():
        while scan in scan_paths:
            scan = scan_paths[scan]
        for cell, connections in instances.values():
            for pin, net in connections.items():
                if net == state:
                    connections[pin] = scan
        result.assigns = [(target, scan if source == state else source) for target, source in result.assigns]
    result.index()
    return result


# Cells left driving nothing are removed, back through their inputs, as the
# layout does. Registers, clock gates, macros and spare cells stay.
def sweep(netlist, nets):
    library = netlist.library
    instances = netlist.instances
    driver = {}
    loads = defaultdict(set)
    for name, (cell, connections) in instances.items():
        for pin, net in connections.items():
            if library.direction(cell, pin) == "output":
                driver[net] = name
            elif not cell.startswith("sg13g2_antenna"):
                loads[net].add(name)
    for target, source in netlist.assigns:
        loads[source].add(("assign", target))
    swept = []
    queue = [net for net in nets if net]
    while queue:
        net = queue.pop()
        name = driver.get(net)
        if loads[net] or name is None or name not in instances or name.startswith("spare_"):
            continue
        cell, connections = instances[name]
        if cell in library.sequential:
            continue
        if any(loads[other] for pin, other in connections.items() if library.direction(cell, pin) == "output"):
            continue
        del instances[name]
        swept.append(name)
        for pin, other in connections.items():
            if library.direction(cell, pin) != "output":
                loads[other].discard(name)
                queue.append(other)
    for name in [name for name, (cell, connections) in instances.items() if cell.startswith("sg13g2_antenna")]:
        if all(driver.get(net) not in instances for net in instances[name][1].values()):
            del instances[name]
            swept.append(name)
    return swept


# Registers, clock gates, macros and outputs whose simulated inputs differ
# between the patched netlist and release 2.1, by register name.
def differing_points(patched, new):
    patched_values = Simulation(patched).value
    new_values = Simulation(new).value
    library = new.library
    patched_registers = patched.registers()
    failing = set()
    for key, name in new.registers().items():
        other = patched_registers.get(key)
        if other is None:
            failing.add(key)
            continue
        cell, connections = new.instances[name]
        other_connections = patched.instances[other][1]
        for pin, net in connections.items():
            if pin == "CLK" or library.direction(cell, pin) == "output":
                continue
            if new_values.get(net) != patched_values.get(other_connections.get(pin)):
                failing.add(key)
    for port, direction in new.ports.items():
        if direction != "output" or port == "scan_out":
            continue
        for bit in new.port_bits(port):
            sources = [source for target, source in patched.assigns if target == bit] or [bit]
            if new_values.get(bit) != patched_values.get(sources[0]):
                failing.add(bit)
    return failing


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    paired = commands.add_parser("pair")
    paired.add_argument("--liberty", action="append", required=True)
    paired.add_argument("--map", required=True, help="cut ports and their registers")
    paired.add_argument("old")
    paired.add_argument("new")
    paired.add_argument("old_out")
    paired.add_argument("new_out")

    patched = commands.add_parser("patch")
    patched.add_argument("--liberty", action="append", required=True)
    patched.add_argument("--base", required=True, help="routed netlist of the database")
    patched.add_argument("--new", required=True, help="synthesized netlist of the new RTL")
    patched.add_argument("--points", required=True, help="changed compare points, one a line")
    patched.add_argument("--prefix", default="eco_")
    patched.add_argument("--patch", required=True, help="Tcl data for the layout")
    patched.add_argument("--netlist", required=True, help="patched netlist")

    args = parser.parse_args()
    if args.command == "pair":
        pair(args)
    else:
        patch(args)


if __name__ == "__main__":
    main()
