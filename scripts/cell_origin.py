#!/usr/bin/env python3
import argparse
import collections
import csv
import os
import re
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(HERE)

FLOW_STAGES = (
    ("synth", "orfs", "1_synth.odb"),
    ("floorplan", "orfs", "2_1_floorplan.odb"),
    ("macros", "orfs", "2_2_floorplan_macro.odb"),
    ("rows", "orfs", "2_3_floorplan_tapcell.odb"),
    ("pdn", "orfs", "2_4_floorplan_pdn.odb"),
    ("place_io", "orfs", "3_2_place_iop.odb"),
    ("global_place", "orfs", "3_3_place_gp.odb"),
    ("place_repair", "orfs", "3_4_place_resized.odb"),
    ("detail_place", "orfs", "3_5_place_dp.odb"),
    ("cts", "orfs", "4_1_cts.odb"),
    ("global_route", "orfs", "5_1_grt.odb"),
    ("detail_route", "orfs", "5_2_route.odb"),
    ("fill", "orfs", "5_3_fillcell.odb"),
    ("route", "level", "route.odb"),
    ("trunk", "level", "trunk.odb"),
    ("routed_repair", "level", "eco.odb"),
    ("retrunk", "level", "retrunk.odb"),
    ("final", "level", "final.odb"),
)
ECO_STAGES = (
    ("eco_edit", "orfs", "5_eco_1_edit.odb"),
    ("eco_place", "orfs", "5_eco_2_place.odb"),
    ("eco_route", "orfs", "5_eco_3_route.odb"),
    ("eco_repair_func", "orfs", "5_eco_4_repair_func.odb"),
    ("eco_repair_shift", "orfs", "5_eco_5_repair_shift.odb"),
    ("eco_repair_func_again", "orfs", "5_eco_6_repair_func.odb"),
    ("eco_final", "level", "final.odb"),
)


def layout_command():
    # the layout tool that the project's make include names
    with open(os.path.join(ROOT, "tools", "tools.mk")) as handle:
        match = re.search(r"^PNR\s*:?=\s*(\S+)", handle.read(), re.M)
    if not match:
        raise SystemExit("FAIL tools/tools.mk names no PNR")
    return match.group(1)


def stages_of(build, level):
    def path(folder_level, where, name):
        folder = os.path.join(build, folder_level)
        if where == "orfs":
            folder = os.path.join(folder, "orfs", "results", "ihp-sg13g2", "desync_part" if folder_level.startswith(
                "desync_part") else folder_level, "base")
        return os.path.join(folder, name)

    if level == "desync_part_eco":
        return [(label, path("desync_part", where, name)) for label, where, name in FLOW_STAGES] + \
               [(label, path("desync_part_eco", where, name)) for label, where, name in ECO_STAGES]
    return [(label, path(level, where, name)) for label, where, name in FLOW_STAGES]


def run_tables(arguments):
    tool = layout_command()
    started = time.time()
    for level in arguments.level:
        folder = os.path.join(arguments.out, level)
        os.makedirs(folder, exist_ok=True)
        stages = stages_of(arguments.build, level)
        previous = ""
        with open(os.path.join(folder, "stages.txt"), "w") as listing:
            for index, (label, odb) in enumerate(stages):
                if not os.path.exists(odb):
                    print(f"FAIL {level}: no database {odb}")
                    return 1
                table = os.path.join(folder, f"{index:02d}_{label}.tsv")
                pins = os.path.join(folder, "final_pins.tsv") if index == len(stages) - 1 else ""
                environment = dict(os.environ, STAGE=label, ODB=odb, PREVIOUS=previous, TABLE=table, PINS=pins)
                log = os.path.join(folder, f"{index:02d}_{label}.log")
                with open(log, "w") as handle:
                    result = subprocess.run([tool, "-threads", str(arguments.threads), "-exit",
                                             os.path.join(HERE, "cell_origin.tcl")],
                                            env=environment, stdout=handle, stderr=subprocess.STDOUT)
                if result.returncode != 0 or not os.path.exists(table):
                    print(f"FAIL {level} {label}: see {log}")
                    return 1
                with open(log) as handle:
                    summary = [line.strip() for line in handle if line.startswith("cell origin")]
                print(f"{level}: {summary[-1] if summary else label}")
                listing.write(f"{label}\t{odb}\n")
                previous = table
    print(f"tables written in {time.time() - started:.0f} s")
    return 0


STAGE_NAMES = {
    "synth": "synthesis", "floorplan": "floorplan", "global_place": "global placement",
    "place_repair": "placement repair", "detail_place": "detailed placement", "cts": "clock tree",
    "global_route": "global route", "detail_route": "detailed route", "routed_repair": "routed repair",
    "eco_edit": "ECO edit", "eco_place": "ECO placement", "eco_route": "ECO route",
    "eco_repair_func": "ECO repair, func", "eco_repair_shift": "ECO repair, shift",
    "eco_repair_func_again": "ECO repair, func again",
}
FLOPS = re.compile(r"^sg13g2_(s?df|dl[hl]|dll)")
CLOCK_GATES = re.compile(r"^sg13g2_l?s?lgcp|^sg13g2_lgcp")
TIES = re.compile(r"^sg13g2_tie(hi|lo)")
PASSING = re.compile(r"^sg13g2_(buf|dlygate)")
CLOCK_TREE = (("clock tree, tree buffers", r"^(clkbuf_|clkload|delaybuf)"),
              ("clock tree, delay and balancing cells", r"^(clk_balance_|clk_tap_delay_|clk_trunk_delay_|aclk_trunk_delay_)"),
              ("clock tree, trunk stages", r"^(clk_top_tap_|clk_trunk_|aclk_trunk_|clk_gate_tap_|clk_top_branch_)"),
              ("clock tree, repair buffers", r"^(clk_gate_drive|clk_macro_drive|clk_fanout|clk_slew_)"))
ELECTRICAL = r"^(fanout|load_slew|max_cap|max_length|wire|input|output)\d+$"
ORDER = ("synthesized, flops", "synthesized, clock gates", "synthesized, combinational", "scan, port buffers",
         "clock tree, tree buffers", "clock tree, delay and balancing cells", "clock tree, trunk stages",
         "clock tree, repair buffers", "electrical repair", "port buffers, routed repair", "setup repair",
         "hold repair", "ECO cells", "spares", "ties", "antenna cells", "taps", "not classified")


def classify(name, master, stage):
    base = name[4:] if stage.startswith("eco_repair") and name.startswith("eco_") else name
    if name.startswith("spare_"):
        return "ties" if TIES.match(master) else "spares"
    if stage == "synth":
        if FLOPS.match(master):
            return "synthesized, flops"
        if CLOCK_GATES.match(master):
            return "synthesized, clock gates"
        return "synthesized, combinational"
    if stage == "eco_edit":
        return "ECO cells"
    if base.startswith("scan_port_buffer_"):
        return "scan, port buffers"
    for label, pattern in CLOCK_TREE:
        if re.match(pattern, base):
            return label
    if re.match(r"^(hold\d+|reset_removal)", base):
        return "hold repair"
    if base.startswith("port_buffer_"):
        return "port buffers, routed repair"
    if re.match(ELECTRICAL, base):
        return "electrical repair"
    if re.match(r"^rebuffer\d+$", base):
        # the timing-driven placer keeps its own repair_design's buffers
        return "electrical repair" if stage == "global_place" else "setup repair"
    if re.match(r"^(remap|split|clone)\d+$", base):
        return "setup repair"
    if re.match(r"^(ANTENNA_|antenna_guard_)", base) or master.startswith("sg13g2_antenna"):
        return "antenna cells"
    if TIES.match(master):
        return "ties"
    return "not classified"


def read_table(path):
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def counted(row):
    # the sign-off count: cells in rows with a signal pin (no fill, decap or tap)
    return row["kind"].startswith("CORE") and int(row["signals"]) > 0


def stage_tables(folder):
    with open(os.path.join(folder, "stages.txt")) as handle:
        labels = [line.split("\t")[0] for line in handle if line.strip()]
    return [(label, read_table(os.path.join(folder, f"{index:02d}_{label}.tsv"))) for index, label in enumerate(labels)]


def trace_holds(rows, pins_path):
    masters = {row["name"]: row["master"] for row in rows}
    kinds = {row["name"]: row["kind"] for row in rows}
    drivers, loads, cell_pins = {}, collections.defaultdict(list), collections.defaultdict(list)
    with open(pins_path) as handle:
        for entry in csv.DictReader(handle, delimiter="\t"):
            if entry["kind"] == "port":
                # an input port drives its net, an output port loads it
                if entry["direction"] == "INPUT":
                    drivers[entry["net"]] = ("port", entry["owner"])
                else:
                    loads[entry["net"]].append(("port", entry["owner"]))
                continue
            cell_pins[entry["owner"]].append((entry["pin"], entry["direction"], entry["net"]))
            if entry["direction"] == "OUTPUT":
                drivers[entry["net"]] = (entry["owner"], entry["pin"])
            else:
                loads[entry["net"]].append((entry["owner"], entry["pin"]))

    def passing(cell):
        return cell in masters and PASSING.match(masters[cell]) is not None

    def net_of(cell, direction):
        return next((net for pin, way, net in cell_pins[cell] if way == direction), None)

    def forward(net, seen):
        ends = []
        for cell, pin in loads.get(net, []):
            if cell == "port":
                ends.append(("port", pin))
            elif masters.get(cell, "").startswith("sg13g2_antenna"):
                continue
            elif passing(cell) and cell not in seen:
                seen.add(cell)
                ends += forward(net_of(cell, "OUTPUT"), seen)
            else:
                ends.append((cell, pin))
        return ends

    def backward(net):
        seen = set()
        while net in drivers:
            cell, pin = drivers[net]
            if cell == "port" or not passing(cell) or cell in seen:
                return cell, pin
            seen.add(cell)
            net = net_of(cell, "INPUT")
        return None, None

    def kind_of(cell, pin):
        if cell == "port":
            return "boundary"
        master = masters.get(cell, "")
        if master.startswith("RM_"):
            return "SRAM"
        if kinds.get(cell, "").startswith("BLOCK"):
            # a partition's pin, seen from the top
            return "boundary"
        if FLOPS.match(master):
            return "flop"
        return "logic"

    def sources(cell):
        # startpoints of a logic driver's input cone, nearest first
        frontier, seen, depth = [cell], {cell}, 0
        while frontier and depth < 200:
            found, following = set(), []
            for current in frontier:
                for pin, way, net in cell_pins[current]:
                    if way != "INPUT":
                        continue
                    source, source_pin = drivers.get(net, (None, None))
                    if source is None:
                        continue
                    kind = kind_of(source, source_pin)
                    if kind == "logic":
                        if source not in seen and not TIES.match(masters.get(source, "")):
                            seen.add(source)
                            following.append(source)
                    else:
                        found.add(kind)
            if found:
                return found, depth + 1
            frontier, depth = following, depth + 1
        return set(), depth

    results = []
    for row in rows:
        if row["state"] != "placed" or classify(row["name"], row["master"], row["first_stage"]) != "hold repair":
            continue
        name = row["name"]
        ends = forward(net_of(name, "OUTPUT"), {name})
        source, source_pin = backward(net_of(name, "INPUT"))
        end_kinds = {kind_of(cell, pin) for cell, pin in ends}
        source_kind = kind_of(source, source_pin) if source else "none"
        through = ""
        if "boundary" in end_kinds or source_kind == "boundary":
            category = "boundary"
        elif "SRAM" in end_kinds or source_kind == "SRAM":
            category = "SRAM"
        elif source_kind == "flop" and source_pin in ("Q", "Q_N") and any(pin == "SCD" for _, pin in ends):
            category = "scan hop"
        elif source_kind == "flop":
            category = "functional"
        else:
            found, depth = sources(source) if source else (set(), 0)
            through = f"through {depth} levels of logic"
            if "boundary" in found:
                category = "boundary"
            elif "SRAM" in found:
                category = "SRAM"
            elif "flop" in found:
                category = "functional"
            else:
                category = "not traced"
        end_pins = sorted({pin for _, pin in ends})
        results.append({"name": name, "master": row["master"], "stage": row["first_stage"], "category": category,
                        "driver": f"{source}/{source_pin}", "driver_kind": source_kind,
                        "end_pins": ",".join(end_pins), "ends": len(ends), "note": through})
    return results


LOG_PATTERNS = (r"RSZ-00(26|27|28|32|38|40|42|59)\]", r"RSZ-9910", r"GRT-0015", r"ANT-9401", r"^scan flops:",
                r"^scan port buffers:", r"^spare cells:", r"^antenna diodes at", r"^clock balance: \d+ delay",
                r"^clock taps: \d+ delay", r"^clock cells sized up", r"^clock slew on extracted", r"^eco: ",
                r"^repair cells given", r"^reset removal:", r"^clock fanout:")


def log_figures(path):
    # lines that report inserted or removed cells, a session at a time
    sessions, current = [], []
    with open(path, errors="replace") as handle:
        for line in handle:
            if re.match(r"^\(\S+ -exit", line) and current:
                sessions.append(current)
                current = []
            if any(re.search(pattern, line) for pattern in LOG_PATTERNS):
                current.append(line.strip())
            elif line.startswith("port buffer:"):
                current.append(line.strip())
    sessions.append(current)
    merged = []
    for lines in sessions:
        counted_lines = collections.Counter(lines)
        port_buffers = sum(count for line, count in counted_lines.items() if line.startswith("port buffer:"))
        block = [f"{count} x {line}" if count > 1 else line for line, count in counted_lines.items()
                 if not line.startswith("port buffer:")]
        if port_buffers:
            block.append(f"port buffer lines: {port_buffers}")
        merged.append(block)
    return merged


def level_logs(build, level):
    part = "desync_part" if level == "desync_part_eco" else level
    logs = os.path.join(build, part, "orfs", "logs", "ihp-sg13g2", part, "base")
    found = [(name, os.path.join(logs, f"{stem}.log")) for name, stem in (
        ("floorplan", "2_1_floorplan"), ("global placement", "3_3_place_gp"), ("placement repair", "3_4_place_resized"),
        ("clock tree", "4_1_cts"), ("global route", "5_1_grt"), ("detailed route", "5_2_route"))]
    found.append(("routed repair (func, shift, func)", os.path.join(build, part, "eco.log")))
    if level == "desync_part_eco":
        found.append(("ECO edit", os.path.join(build, "desync_part_eco", "route.log")))
        found.append(("ECO repair (func, shift, func)", os.path.join(build, "desync_part_eco", "repair.log")))
    return found


def run_report(arguments):
    lines = []
    totals = {}
    status = 0
    for level in (arguments.part, "desync_top"):
        folder = os.path.join(arguments.out, level)
        tables = stage_tables(folder)
        final_rows = tables[-1][1]
        placed = [row for row in final_rows if row["state"] == "placed"]
        cells = [row for row in placed if counted(row)]
        left_out = collections.Counter(row["kind"] for row in placed if not counted(row))

        by_class = collections.defaultdict(lambda: collections.Counter())
        area = collections.Counter()
        unclassified = []
        for row in cells:
            label = classify(row["name"], row["master"], row["first_stage"])
            by_class[label][row["first_stage"]] += 1
            area[label] += float(row["area_um2"])
            if label == "not classified":
                unclassified.append(row["name"])
        total = len(cells)
        total_area = sum(area.values())
        totals[level] = (total, total_area, by_class, area)

        lines += [f"== {level}: cells as placed {total}, area {total_area:.1f} um2", ""]
        lines.append(f"left out of the count: {dict(left_out)}")
        lines += ["", f"{'class':42} {'cells':>7} {'area um2':>12}  by stage"]
        for label in ORDER:
            count = sum(by_class[label].values())
            stages = ", ".join(f"{STAGE_NAMES.get(stage, stage)} {number}"
                               for stage, number in sorted(by_class[label].items(), key=lambda item: -item[1]))
            lines.append(f"{label:42} {count:7d} {area[label]:12.1f}  {stages}")
        lines.append(f"{'total':42} {total:7d} {total_area:12.1f}")
        if unclassified:
            status = 1
            lines.append(f"not classified, examples: {' '.join(unclassified[:10])}")

        spare_users = []
        if level == "desync_part_eco":
            eco_list = os.path.join(arguments.build, "desync_part_eco", "orfs", "results", "ihp-sg13g2", "desync_part",
                                    "base", "eco_cells.txt")
            with open(eco_list) as handle:
                spare_users = [line.split()[0] for line in handle if len(line.split()) == 5]
            lines.append(f"spare cells that the ECO took over (counted as spares): {len(spare_users)}")
        flops = [row for row in cells if FLOPS.match(row["master"])]
        swapped = sum(1 for row in cells if row["first_stage"] == "synth" and row["master"].startswith("sg13g2_sdf"))
        lines.append(f"flops as placed {len(flops)}, of which synthesized and made scan flops at the floorplan {swapped}")

        # added and removed, stage by stage
        lines += ["", "stage changes (counted cells): added, removed, master changed"]
        for label, rows in tables[1:]:
            added = sum(1 for row in rows if row["state"] == "placed" and row["first_stage"] == label and counted(row))
            removed = [row for row in rows if row["state"] == "removed" and counted(row)]
            resized = sum(1 for row in rows if row["state"] == "placed" and row["master_before"] != "-" and counted(row))
            if added or removed or resized:
                gone = collections.Counter(classify(row["name"], row["master"], row["first_stage"]) + " from " +
                                           STAGE_NAMES.get(row["first_stage"], row["first_stage"]) for row in removed)
                detail = "; ".join(f"{name} {count}" for name, count in gone.most_common())
                lines.append(f"  {STAGE_NAMES.get(label, label):24} +{added:<5} -{len(removed):<5} ~{resized:<5} {detail}")

        # hold cells by path
        holds = trace_holds(final_rows, os.path.join(folder, "final_pins.tsv"))
        with open(os.path.join(folder, "hold_cells.tsv"), "w") as handle:
            handle.write("name\tmaster\tstage\tcategory\tdriver\tdriver_kind\tend_pins\tends\tnote\n")
            for entry in holds:
                handle.write("\t".join(str(entry[key]) for key in ("name", "master", "stage", "category", "driver",
                                                                      "driver_kind", "end_pins", "ends", "note")) + "\n")
        categories = ("scan hop", "boundary", "SRAM", "functional", "not traced")
        matrix = collections.defaultdict(collections.Counter)
        for entry in holds:
            matrix[entry["stage"]][entry["category"]] += 1
        lines += ["", f"hold cells by path ({len(holds)}): " + ", ".join(categories)]
        for stage in sorted(matrix, key=lambda name: [label for label, _ in tables].index(name)):
            lines.append(f"  {STAGE_NAMES.get(stage, stage):24} " + " ".join(f"{matrix[stage][c]:6d}" for c in categories)
                         + f"  total {sum(matrix[stage].values())}")
        lines.append(f"  {'all':24} " + " ".join(f"{sum(matrix[s][c] for s in matrix):6d}" for c in categories))
        through = sum(1 for entry in holds if entry["note"])
        reset = sum(1 for entry in holds if "RESET_B" in entry["end_pins"].split(","))
        lines.append(f"  found through logic {through}; ending at a RESET_B pin {reset}")

        lines += ["", "log lines of the stages"]
        for name, path in level_logs(arguments.build, level):
            if not os.path.exists(path):
                lines.append(f"  {name}: no log {path}")
                status = 1
                continue
            sessions = log_figures(path)
            for index, block in enumerate(sessions):
                lines.append(f"  {name}" + (f", session {index + 1}" if len(sessions) > 1 else "") + ":")
                lines += [f"    {line}" for line in block]
        lines.append("")

    part, top = totals[arguments.part], totals["desync_top"]
    lines += ["== levels", "", f"{'class':42} {'partition':>10} {'top':>8} {'block':>9} {'block um2':>12}"]
    for label in ORDER:
        part_count, top_count = sum(part[2][label].values()), sum(top[2][label].values())
        lines.append(f"{label:42} {part_count:10d} {top_count:8d} {4 * part_count + top_count:9d} "
                     f"{4 * part[3][label] + top[3][label]:12.1f}")
    lines.append(f"{'total':42} {part[0]:10d} {top[0]:8d} {4 * part[0] + top[0]:9d} {4 * part[1] + top[1]:12.1f}")

    text = "\n".join(lines) + "\n"
    with open(os.path.join(arguments.out, "cell_origin.txt"), "w") as handle:
        handle.write("written by scripts/cell_origin.py\n\n" + text)
    print(text)
    return status


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    tables = commands.add_parser("tables", help="per-stage instance tables from the saved databases")
    tables.add_argument("--build", required=True, help="build folder of the release")
    tables.add_argument("--out", required=True)
    tables.add_argument("--level", action="append", required=True, choices=("desync_part", "desync_part_eco", "desync_top"))
    tables.add_argument("--threads", type=int, default=4)
    report = commands.add_parser("report", help="cells by origin from the tables")
    report.add_argument("--build", required=True, help="build folder of the release")
    report.add_argument("--out", required=True)
    report.add_argument("--part", default="desync_part_eco", choices=("desync_part", "desync_part_eco"),
                        help="the partition's level: release 2.1's ECO or a flow of its own")
    arguments = parser.parse_args()
    if arguments.command == "tables":
        return run_tables(arguments)
    return run_report(arguments)


if __name__ == "__main__":
    sys.exit(main())
