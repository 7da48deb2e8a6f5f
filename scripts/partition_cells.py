#!/usr/bin/env python3
import argparse
import os
import re
import sys

LIBERTY = os.path.expandvars("$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib")

# Logic cells as the synthesis target counts them: buffers and ties aside.
NOT_COUNTED = re.compile(r"^sg13g2_(buf_|tiehi|tielo)")
SEQUENTIAL = re.compile(r"^sg13g2_(dfrbpq|sdfrbpq|slgcp|lgcp)")

GROUPS = [
    "transit flops",
    "length and age",
    "reference",
    "scaling products",
    "start and holdover",
    "registers",
    "PI filter and frequency sum",
    "T rows",
    "pacer",
    "other",
]

# Register names of releases 1.1 and 2.0, first match wins. Each entry gives
# the group that counts the register itself and the group that counts the
# logic in front of it, with an optional bit range.
RULES = [
    (r"u_phase\.g_(transit|deviation)\[", None, "transit flops", "transit flops"),
    (r"u_phase\.(visit_transit|visit_deviation|visit_deviation_valid)$", None, "transit flops", "transit flops"),
    (r"u_phase\.(transit_step|length_less_one|stamp_valid|transit|transit_valid)$", None,
     "transit flops", "transit flops"),
    (r"u_phase\.(deviation_wide|deviation_pending|deviation_valid)$", None, "transit flops", "transit flops"),
    (r"(ingress_rtp_ts|ingress_arr_ts)$", None, "transit flops", "transit flops"),
    (r"u_buffer\.g_ingress_state\[\d+\]\.restart_toggle_q$", None, "transit flops", "transit flops"),
    (r"u_phase\.(restart_pending|sample_pending)$", None, "transit flops", "transit flops"),

    (r"u_phase\.visit_write_ptr$", None, "length and age", "length and age"),
    (r"u_filter\.(age_2|length_mean_2|longest_2)$", None, "length and age", "length and age"),
    (r"u_sequencer\.t0_wdata$", (32, 46), "T rows", "length and age"),
    (r"u_sequencer\.t0_wdata$", (50, 61), "T rows", "length and age"),

    (r"u_sequencer\.t0_wdata$", (47, 49), "T rows", "reference"),
    (r"u_sequencer\.t1_wdata$", (16, 54), "T rows", "reference"),
    (r"u_filter\.deviation_2$", None, "reference", "reference"),
    (r"u_phase\.visit_epoch$", None, "reference", "reference"),
    (r"u_regs\.epoch$", None, "reference", "reference"),
    (r"u_buffer\.(packet_restart|apply_restart)$", None, "reference", "reference"),

    (r"u_filter\.(deviation_product_4|age_part_4|correction_4|correction_term_6)$", None,
     "scaling products", "scaling products"),

    (r"u_filter\.carried_[246]$", (69, 71), "start and holdover", "start and holdover"),
    (r"u_filter\.carried_8$", (36, 37), "start and holdover", "start and holdover"),
    (r"u_filter\.(run_7|release_ais|release_take)$", None, "start and holdover", "start and holdover"),
    (r"u_phase\.visit_fill_empty$", None, "start and holdover", "start and holdover"),
    (r"u_buffer\.(p1_ais|p1_take)$", None, "start and holdover", "start and holdover"),
    (r"u_sequencer\.state_wdata$", (127, 127), "other", "start and holdover"),

    (r"u_regs\.", None, "registers", "registers"),
    (r"(mon_rdata|mon_valid|mon_ready|access_addr|access_wdata|access_valid|access_write)$", None,
     "registers", "registers"),

    (r"u_filter\.(scaled_7|scaled_8|integral_step_7|proportional_7|nominal_8)$", None,
     "PI filter and frequency sum", "PI filter and frequency sum"),
    (r"u_filter\.(error_7|error_8|integral_7|integral_8|integral_out_8|offset_8|frequency_8|frequency_9)$", None,
     "PI filter and frequency sum", "PI filter and frequency sum"),

    (r"u_sequencer\.(t0_wdata|t1_wdata|tap_wdata)$", None, "T rows", "other"),
    (r"u_sequencer\.g_tap\[\d+\]\.u_sram\.rdata$", None, "T rows", "other"),

    (r"u_pacer\.", None, "pacer", "pacer"),
]

RULES = [(re.compile(pattern), bits, own, logic) for pattern, bits, own, logic in RULES]

INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\(\s*$")
CONNECTION = re.compile(r"^\s*\.(\w+)\((.*)\),?\s*$")


def read_liberty(path):
    areas = {}
    outputs = {}
    cell = pin = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                outputs[cell] = set()
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match and cell:
                pin = match.group(1)
                continue
            match = re.match(r"\s*area\s*:\s*([\d.]+)", line)
            if match and cell and cell not in areas:
                areas[cell] = float(match.group(1))
                continue
            if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                outputs[cell].add(pin)
    return areas, outputs


def nets_of(text):
    text = text.strip()
    if text.startswith("{"):
        text = text[1:-1]
    nets = []
    for item in re.findall(r"\\\S+|[^,\s]+", text):
        nets.append(item.strip())
    return [net for net in nets if net and not re.fullmatch(r"\d+'[bh][0-9a-fA-F]+", net)]


def read_netlist(path):
    # flat netlist, one module: instances with named pins, one pin a line
    instances = []
    outputs = set()
    current = None
    with open(path) as handle:
        for line in handle:
            if current is None:
                match = INSTANCE.match(line)
                if match and match.group(1) not in ("module", "wire", "input", "output"):
                    current = (match.group(1), match.group(2).lstrip("\\"), {})
                    continue
                match = re.match(r"\s*output\s+(\[[^\]]*\]\s*)?(\w+)", line)
                if match:
                    outputs.add(match.group(2))
                continue
            if line.strip().startswith(");"):
                instances.append(current)
                current = None
                continue
            match = CONNECTION.match(line)
            if match:
                current[2][match.group(1)] = nets_of(match.group(2))
    if current is not None:
        sys.exit(f"{path}: instance {current[1]} not closed")
    return instances, outputs


def classify(name):
    base = name.split("$")[0]
    match = re.fullmatch(r"(.*)\[(\d+)\]", base)
    if match:
        base, bit = match.group(1), int(match.group(2))
    else:
        bit = None
    for pattern, bits, own, logic in RULES:
        if not pattern.search(base):
            continue
        if bits and (bit is None or not bits[0] <= bit <= bits[1]):
            continue
        return own, logic
    return "other", "other"


def attribute(netlist, areas, outputs):
    instances, ports = read_netlist(netlist)
    driver = {}
    loads = {}
    for index, (master, name, pins) in enumerate(instances):
        if master not in outputs:
            if master.startswith("sg13g2_"):
                sys.exit(f"{netlist}: {master} not in the library")
            continue
        for pin, nets in pins.items():
            for net in nets:
                if pin in outputs[master]:
                    driver[net] = index
                else:
                    loads.setdefault(net, []).append(index)

    # endpoints: registers, clock gates, macros and output ports
    endpoint_group = []
    endpoint_of = {}
    for index, (master, name, _) in enumerate(instances):
        if master not in outputs or SEQUENTIAL.match(master):
            group = classify(name)[1] if master in outputs else "other"
            endpoint_of[index] = len(endpoint_group)
            endpoint_group.append(group)
    port_endpoint = len(endpoint_group)
    endpoint_group.append("other")
    masks = {group: 0 for group in GROUPS}
    for bit, group in enumerate(endpoint_group):
        masks[group] |= 1 << bit

    # fan-out cone of each logic cell, as a set of endpoints
    cone = {}
    sys.setrecursionlimit(100000)

    def reach(index):
        if index in cone:
            return cone[index]
        cone[index] = 0
        found = 0
        master, _, pins = instances[index]
        for pin, nets in pins.items():
            if pin not in outputs[master]:
                continue
            for net in nets:
                if net.split("[")[0].lstrip("\\") in ports:
                    found |= 1 << port_endpoint
                for load in loads.get(net, []):
                    if load in endpoint_of:
                        found |= 1 << endpoint_of[load]
                    else:
                        found |= reach(load)
        cone[index] = found
        return found

    cells = {group: 0.0 for group in GROUPS}
    area = {group: 0.0 for group in GROUPS}
    unreached = 0
    for index, (master, name, _) in enumerate(instances):
        if not master.startswith("sg13g2_") or NOT_COUNTED.match(master):
            continue
        if SEQUENTIAL.match(master):
            own = classify(name)[0]
            cells[own] += 1
            area[own] += areas[master]
            continue
        found = reach(index)
        weights = {group: (found & masks[group]).bit_count() for group in GROUPS}
        total = sum(weights.values())
        if total == 0:
            unreached += 1
            weights, total = {"other": 1}, 1
        for group, weight in weights.items():
            cells[group] += weight / total
            area[group] += areas[master] * weight / total
    return cells, area, unreached


def table(columns):
    labels = [label for label, _ in columns]
    header = ["Group"]
    for label in labels:
        header += [f"{label} cells", f"{label} um2"]
    for label in labels[1:]:
        header.append(f"{label} - {labels[0]}")
    rows = []
    for group in GROUPS + ["total"]:
        row = [group]
        for _, (cells, area, _) in columns:
            count = sum(cells.values()) if group == "total" else cells[group]
            size = sum(area.values()) if group == "total" else area[group]
            row += [f"{count:,.0f}", f"{size:,.0f}"]
        base = columns[0][1][0]
        base_count = sum(base.values()) if group == "total" else base[group]
        for _, (cells, _, _) in columns[1:]:
            count = sum(cells.values()) if group == "total" else cells[group]
            row.append(f"{count - base_count:+,.0f}")
        rows.append(row)
    lines = [".. list-table::", "   :header-rows: 1", ""]
    for row in [header] + rows:
        lines.append("   * - " + row[0])
        lines += [f"     - {value}" for value in row[1:]]
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--liberty", default=LIBERTY)
    parser.add_argument("netlists", nargs="+", metavar="LABEL=NETLIST")
    args = parser.parse_args()

    areas, outputs = read_liberty(args.liberty)
    columns = []
    for item in args.netlists:
        label, _, path = item.partition("=")
        if not path or not os.path.isfile(path):
            sys.exit(f"no netlist for {item}")
        result = attribute(path, areas, outputs)
        if result[2]:
            print(f"{label}: {result[2]} cells reach no endpoint, counted as other", file=sys.stderr)
        columns.append((label, result))
    print(table(columns))


if __name__ == "__main__":
    main()
