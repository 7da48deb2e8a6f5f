#!/usr/bin/env python3
import argparse
import os
import re
import sys

CELLS = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog")
SRAMS = os.path.expandvars("$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog")
CLOCKS = ("clk", "aclk", "ref_clk")
RESETS = ("rst_n", "aresetn", "ref_rst_n")
PARTITION_CHAINS = 24


def fail(text):
    print(f"scan bench: FAIL {text}")
    sys.exit(1)


def read_chains(path, offset=0):
    if not os.path.exists(path):
        fail(f"no chain report {path}")
    lengths = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) < 3 or not words[1].isdigit() or not words[2].isdigit():
                fail(f"unparsed line in {path}: {line.strip()}")
            lengths[int(words[1]) + offset] = int(words[2])
    if not lengths:
        fail(f"no chains in {path}")
    return lengths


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
    parser.add_argument("--chains", required=True)
    parser.add_argument("--partition-chains")
    parser.add_argument("--out", required=True)
    parser.add_argument("--cut", action="store_true", help="tie one scan input low in a copy of the netlist")
    arguments = parser.parse_args()

    os.makedirs(arguments.out, exist_ok=True)
    for path in arguments.netlist:
        if not os.path.exists(path):
            fail(f"no netlist {path}")
    netlists = list(arguments.netlist)
    if arguments.cut:
        copy = os.path.join(arguments.out, "cut_" + os.path.basename(netlists[-1]))
        cut_scan_input(netlists[-1], copy)
        netlists[-1] = copy

    lengths = read_chains(arguments.chains)
    if arguments.partition_chains:
        partition = read_chains(arguments.partition_chains)
        for copy in range(4):
            for bit, length in partition.items():
                lengths[copy * PARTITION_CHAINS + bit] = length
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
        "        if (scan_out[i] !== history[i][length[i]-1]) begin",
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
