#!/usr/bin/env python3
import argparse
import os
import re
import sys

CELLS = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog")
SRAMS = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
CLOCKS = ("clk", "aclk", "ref_clk")
RESETS = ("rst_n", "aresetn", "ref_rst_n")


def fail(text):
    print(f"scan bench: FAIL {text}")
    sys.exit(1)


TOKEN = re.compile(r"\\\S+(?:\s*\[\d+\])?|\d+'[bhdBHD][0-9a-fA-FxXzZ_]+|\w+\s*\[\s*\d+\s*(?::\s*\d+\s*)?\]|\w+|[{}(),.=]")
FLOP = re.compile(r"^sg13g2_sdf")
BUFFER = re.compile(r"^sg13g2_(buf|clkbuf|dlygate)")
INVERTER = re.compile(r"^sg13g2_(inv|clkinv)")
CELL_OUTPUTS = {"X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK"}


class Module:
    def __init__(self, name):
        self.name = name
        self.widths = {}
        self.directions = {}
        self.drivers = {}
        self.instances = {}


def bits(token, module):
    token = token.strip()
    if token.startswith("\\"):
        return [re.sub(r"\s+", "", token[1:])]
    if "'" in token:
        return ["1'b0"] * int(token.split("'")[0])
    select = re.match(r"(\w+)\s*\[\s*(\d+)\s*:\s*(\d+)\s*\]", token)
    if select:
        name, high, low = select.group(1), int(select.group(2)), int(select.group(3))
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    token = re.sub(r"\s+", "", token)
    if token in module.widths:
        high, low = module.widths[token]
        step = -1 if high >= low else 1
        return [f"{token}[{index}]" for index in range(high, low + step, step)]
    return [token]


def expression(tokens, module):
    if tokens and tokens[0] == "{":
        result = []
        for token in tokens[1:]:
            if token not in ("{", "}", ","):
                result += bits(token, module)
        return result
    return bits(tokens[0], module) if tokens else []


def read_netlists(paths):
    modules = {}
    for path in paths:
        if not os.path.exists(path):
            fail(f"no netlist {path}")
        text = re.sub(r"//[^\n]*", "", open(path).read())
        for match in re.finditer(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
            module = Module(match.group(1))
            statements = match.group(3).split(";")
            for statement in statements:
                declaration = re.match(r"\s*(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s+)?(.+)", statement, re.S)
                if declaration:
                    kind, high, low, names = declaration.groups()
                    for name in names.replace(",", " ").split():
                        name = name.lstrip("\\")
                        if high:
                            module.widths[name] = (int(high), int(low))
                        if kind != "wire":
                            module.directions[name] = kind
                    continue
                assignment = re.match(r"\s*assign\s+(.+?)\s*=\s*(.+)", statement, re.S)
                if assignment:
                    left = expression(TOKEN.findall(assignment.group(1)), module)
                    right = expression(TOKEN.findall(assignment.group(2)), module)
                    for target, source in zip(left, right):
                        module.drivers[target] = ("assign", source)
                    continue
                tokens = TOKEN.findall(statement)
                if len(tokens) < 3 or tokens[2] != "(":
                    continue
                master, name = tokens[0], bits(tokens[1], module)[0]
                connections = {}
                index = 3
                while index < len(tokens):
                    if tokens[index] != ".":
                        index += 1
                        continue
                    pin = tokens[index + 1]
                    depth = 0
                    body = []
                    index += 2
                    while index < len(tokens):
                        token = tokens[index]
                        depth += token == "("
                        depth -= token == ")"
                        if depth == 0 and token == ")":
                            break
                        if token != "(":
                            body.append(token)
                        index += 1
                    connections[pin] = expression(body, module)
                module.instances[name] = (master, connections)
            modules[module.name] = module
    for module in modules.values():
        for name, (master, connections) in module.instances.items():
            for pin, nets in connections.items():
                if master in modules:
                    if modules[master].directions.get(pin) != "output":
                        continue
                    high, low = modules[master].widths.get(pin, (0, 0))
                    step = -1 if high >= low else 1
                    pins = [f"{pin}[{index}]" for index in range(high, low + step, step)] if pin in modules[master].widths else [pin]
                elif pin in CELL_OUTPUTS or pin.startswith("A_DOUT"):
                    pins = [pin] if len(nets) == 1 else [f"{pin}[{index}]" for index in range(len(nets) - 1, -1, -1)]
                else:
                    continue
                for net, port in zip(nets, pins):
                    module.drivers[net] = (name, port)
    return modules


# Chain from scan_out[bit] back to scan_in[bit]: its flops in shift order and
# the number of inverters on it. Repair can put inverter pairs anywhere on a
# chain, so only the parity of the whole chain matters.
def trace(modules, top, bit, cache):
    if (top, bit) in cache:
        return cache[(top, bit)]
    module = modules[top]
    net = f"scan_out[{bit}]"
    flops = []
    inverters = 0
    for _ in range(1000000):
        if net == f"scan_in[{bit}]":
            break
        driver = module.drivers.get(net)
        if driver is None:
            fail(f"{top} chain {bit}: net {net} has no driver, the chain is broken")
        name, pin = driver
        if name == "assign":
            net = pin
            continue
        master, connections = module.instances[name]
        if master in modules:
            port = re.match(r"scan_out\[(\d+)\]$", pin)
            if not port:
                fail(f"{top} chain {bit}: reaches {name}/{pin}, which is not a scan output")
            inner = int(port.group(1))
            inner_flops, inner_inverters = trace(modules, master, inner, cache)
            flops[:0] = [f"{name}/{flop}" for flop in inner_flops]
            inverters += inner_inverters
            high, low = modules[master].widths["scan_in"]
            step = -1 if high >= low else 1
            net = connections["scan_in"][list(range(high, low + step, step)).index(inner)]
        elif FLOP.match(master) and pin == "Q":
            flops.insert(0, name)
            net = connections["SCD"][0]
        elif BUFFER.match(master):
            net = connections["A"][0]
        elif INVERTER.match(master):
            inverters += 1
            net = connections["A"][0]
        else:
            fail(f"{top} chain {bit}: reaches {master} {name} pin {pin}, the chain is broken")
    else:
        fail(f"{top} chain {bit}: no end found")
    cache[(top, bit)] = (flops, inverters)
    return flops, inverters


def read_ports(netlist, top):
    text = open(netlist).read()
    start = re.search(rf"^module {re.escape(top)}\b", text, re.M)
    if not start:
        fail(f"module {top} not found in {netlist}")
    body = text[start.start():text.index("endmodule", start.start())]
    ports = []
    for direction, msb, lsb, name in re.findall(r"^\s*(input|output)\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)\s*;", body, re.M):
        width = int(msb) - int(lsb) + 1 if msb else 1
        ports.append((direction, name, width))
    if not ports:
        fail(f"no ports of {top} in {netlist}")
    return ports


# a copy of the netlist with one flop's scan input tied low
def cut_scan_input(netlist, copy):
    text = open(netlist).read()
    hits = [match for match in re.finditer(r"\.SCD\(([^)]*)\)", text)]
    if not hits:
        fail(f"no scan inputs in {netlist}")
    middle = hits[len(hits) // 2]
    with open(copy, "w") as handle:
        handle.write(text[:middle.start()] + ".SCD(1'b0)" + text[middle.end():])
    print(f"scan bench: cut {middle.group(0)} in {copy}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", action="append", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--cut", action="store_true", help="tie one scan input low in a copy of the netlist")
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    modules = read_netlists(arguments.netlist)
    if arguments.top not in modules:
        fail(f"module {arguments.top} not found in {arguments.netlist}")
    chains = modules[arguments.top].widths.get("scan_in", (-1, 0))[0] + 1
    if chains < 1 or modules[arguments.top].widths.get("scan_out", (-1, 0))[0] + 1 != chains:
        fail(f"{arguments.top} has no matching scan_in and scan_out buses")
    cache = {}
    lengths = {}
    inverted = {}
    with open(os.path.join(arguments.out, "chains.txt"), "w") as handle:
        handle.write("# bit flops inverters first last\n")
        for bit in range(chains):
            flops, inverters = trace(modules, arguments.top, bit, cache)
            if not flops:
                fail(f"{arguments.top} chain {bit} holds no flop")
            lengths[bit] = len(flops)
            inverted[bit] = inverters % 2
            handle.write(f"{bit} {len(flops)} {inverters} {flops[0]} {flops[-1]}\n")
    traced = sum(lengths.values())
    flops_in = {name: sum(1 for master, _ in module.instances.values() if FLOP.match(master))
                for name, module in modules.items()}
    total = flops_in[arguments.top] + sum(flops_in[master] for master, _ in modules[arguments.top].instances.values()
                                          if master in modules)
    print(f"scan bench: {chains} chains traced in the netlist, {traced} of {total} scan flops, "
          f"{min(lengths.values())} to {max(lengths.values())} a chain")
    if traced != total:
        fail(f"{total - traced} scan flops are on no chain")

    netlists = list(arguments.netlist)
    if arguments.cut:
        copy = os.path.join(arguments.out, "cut_" + os.path.basename(netlists[-1]))
        cut_scan_input(netlists[-1], copy)
        netlists[-1] = copy

    ports = read_ports(netlists[0], arguments.top)
    widths = {name: width for _, name, width in ports}
    chains = widths.get("scan_in", 0)
    missing = [bit for bit in range(chains) if bit not in lengths]
    if not chains or missing:
        fail(f"chains without a length: {missing[:8]}")
    longest = max(lengths.values())

    lines = ["`timescale 1ns/10ps", "", "module scan_tb;", ""]
    for direction, name, width in ports:
        kind = "logic" if direction == "input" else "wire"
        lines.append(f"  {kind} [{width - 1}:0] {name};" if width > 1 else f"  {kind} {name};")
    lines += ["", f"  {arguments.top} dut (.*);", ""]
    lines.append(f"  localparam int Chains = {chains};")
    lines.append(f"  localparam int Longest = {longest};")
    lines.append("  int length [Chains] = '{" + ", ".join(str(lengths[bit]) for bit in range(chains)) + "};")
    lines.append("  bit inverted [Chains] = '{" + ", ".join(str(inverted[bit]) for bit in range(chains)) + "};")
    lines += [
        "  logic [Longest-1:0] history [Chains];",
        "  int errors [Chains];",
        "  int checked [Chains];",
        "  int cycle;",
        "  logic tester_clock = 0;",
        "",
        "  always #20 tester_clock = ~tester_clock;",
        "",
    ]
    for _, name, _ in ports:
        if name in CLOCKS:
            lines.append(f"  assign {name} = tester_clock;")
    lines += ["", "  initial begin"]
    for direction, name, width in ports:
        if direction != "input" or name in CLOCKS or name == "scan_in":
            continue
        value = "1'b1" if name in RESETS + ("scan_en", "test_mode") else "'0"
        lines.append(f"    {name} = {value};")
    lines += [
        "    scan_in = '0;",
        "    cycle = 0;",
        "    for (int i = 0; i < Chains; i++) begin",
        "      history[i] = 'x;",
        "      errors[i] = 0;",
        "      checked[i] = 0;",
        "    end",
        "  end",
        "",
        "  // scan_out holds the bit driven length cycles ago",
        "  always @(negedge tester_clock) begin",
        "    cycle++;",
        "    for (int i = 0; i < Chains; i++) begin",
        "      if (cycle > length[i]) begin",
        "        checked[i]++;",
        "        if (scan_out[i] !== (history[i][length[i]-1] ^ inverted[i])) begin",
        "          errors[i]++;",
        "        end",
        "      end",
        "      history[i] = {history[i][Longest-2:0], 1'($urandom)};",
        "      scan_in[i] = history[i][0];",
        "    end",
        "  end",
        "",
        "  initial begin",
        "    int failed;",
        "    repeat (2 * Longest + 32) @(posedge tester_clock);",
        "    @(negedge tester_clock);",
        "    #1;",
        "    failed = 0;",
        "    for (int i = 0; i < Chains; i++) begin",
        "      $display(\"chain %0d: %0d flops, %0d bits checked, %0d wrong\", i, length[i], checked[i], errors[i]);",
        "      if (errors[i] != 0 || checked[i] < length[i]) begin",
        "        failed++;",
        "      end",
        "    end",
        "    if (failed != 0) begin",
        "      $error(\"scan shift: FAIL, %0d of %0d chains\", failed, Chains);",
        "    end else begin",
        "      $display(\"scan shift: PASS, %0d chains\", Chains);",
        "    end",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    bench = os.path.join(arguments.out, "scan_tb.sv")
    with open(bench, "w") as handle:
        handle.write("\n".join(lines) + "\n")

    srams = sorted({match for path in netlists for match in re.findall(r"\b(RM_IHPSG13_\w+)\s", open(path).read())})
    files = [f"{CELLS}/sg13g2_udp.v", f"{CELLS}/sg13g2_stdcell.v", f"{SRAMS}/RM_IHPSG13_1P_core_behavioral_bm_bist.v"]
    files += [f"{SRAMS}/{name}.v" for name in srams]
    files += [os.path.abspath(path) for path in netlists] + [os.path.abspath(bench)]
    with open(os.path.join(arguments.out, "files.f"), "w") as handle:
        handle.write("\n".join(files) + "\n")
    print(f"scan bench: {chains} chains, longest {longest}, {os.path.join(arguments.out, 'files.f')}")


if __name__ == "__main__":
    main()
