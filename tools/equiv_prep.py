#!/usr/bin/env python3
import argparse
import json
import re
import sys
from pathlib import Path


def remove_ports(text, top, ports):
    match = re.search(r"\bmodule\s+" + re.escape(top) + r"\s*\((.*?)\);", text, re.S)
    if not match:
        sys.exit(f"module {top} not found")
    names = [name.strip() for name in match.group(1).split(",")]
    missing = [port for port in ports if port not in names]
    if missing:
        sys.exit(f"ports not in {top}: {' '.join(missing)}")
    kept = [name for name in names if name not in ports]
    header = f"module {top} (" + ",\n    ".join(kept) + ");"
    body_start = match.end()
    body_end = text.index("endmodule", body_start)
    body = text[body_start:body_end]

    # a removed output stays behind as a wire, so its drivers still connect
    for port in ports:
        body, count = re.subn(r"^(\s*)output(\s+(?:\[[^\]]*\]\s*)?" + re.escape(port) + r"\s*;)",
                              r"\1wire\2", body, flags=re.M)
        if count != 1:
            sys.exit(f"no single output declaration of {port}")
    return text[:match.start()] + header + body + text[body_end:]


# The bad copy turns the first instance of one cell into another cell with the
# same pins, so that exactly one gate computes a different function.
def break_gate(text, cell, replacement):
    pattern = re.compile(r"^(\s*)" + re.escape(cell) + r"(\s+)(\S+)", re.M)
    match = pattern.search(text)
    if not match:
        sys.exit(f"no instance of {cell}")
    print(f"changed {match.group(3)} from {cell} to {replacement}")
    return text[:match.start()] + match.group(1) + replacement + text[match.start(2):]


def write_job(args):
    lines = [
        "input_paths:",
        f"  - ['{args.ref}', '{args.boxes}']",
        f"  - ['{args.netlist}', '{args.boxes}']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        "liberty_files: [" + ", ".join(f"'{lib}'" for lib in args.lib) + "]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: [" + ", ".join(f"'{clock}'" for clock in args.clock) + "]",
    ]
    if len(args.clock) > 1:
        lines.append("control_rule: off")
    if args.const:
        lines.append("constants: {" + ", ".join(f"{item.split('=')[0]}: {item.split('=')[1]}"
                                                for item in args.const) + "}")
    if args.hints:
        lines.append(f"hints: ['{args.hints}']")
    lines += [
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        "trace_vcd: 'difference.vcd'",
    ]
    Path(args.output).write_text("\n".join(lines) + "\n")


# A job for two gate-level netlists. With paired registers the claim is
# strict, and every differing point is listed.
def write_netlist_job(args):
    lines = [
        f"input_paths: ['{args.golden}', '{args.candidate}']",
        f"verilog_design1_top: '{args.top}'",
        f"verilog_design2_top: '{args.top}'",
        "liberty_files: [" + ", ".join(f"'{lib}'" for lib in args.lib) + "]",
        "clock: [" + ", ".join(f"'{clock}'" for clock in args.clock) + "]",
    ]
    if args.paired:
        lines += ["mode: strict", "registers: paired", "max_reported_differences: 100000"]
    else:
        lines.append("mode: settled")
    if args.const:
        lines.append("constants: {" + ", ".join(f"{item.split('=')[0]}: {item.split('=')[1]}"
                                                for item in args.const) + "}")
    lines += [
        f"threads: {args.threads}",
        f"budget_wall_s: {args.wall}",
        "report_json: 'report.json'",
        "log_file: 'eqcheck.log'",
        "trace_vcd: 'difference.vcd'",
    ]
    Path(args.output).write_text("\n".join(lines) + "\n")


# The compare points that a failed proof between two netlists found to differ,
# one a line. A list that the checker cut short is refused.
def write_points(report_path, output):
    report = json.loads(Path(report_path).read_text())
    comparison = report.get("comparison") or {}
    if report.get("exit_code") not in (0, 1):
        sys.exit(f"{report_path}: no verdict ({report.get('verdict')}: {report.get('why')})")
    if comparison.get("differences_truncated"):
        sys.exit(f"{report_path}: the list of differences is cut short")
    designs = {design["role"]: design for design in report.get("designs", [])}
    one_sided = [design["compare_points"]["one_sided"] for design in designs.values()]
    points = []
    for difference in comparison.get("differences", []):
        if difference["golden"] != difference["candidate"]:
            sys.exit(f"{report_path}: {difference['golden']} is paired with {difference['candidate']}")
        points.append(difference["golden"])
    if len(points) != comparison.get("differences_found", len(points)):
        sys.exit(f"{report_path}: {comparison.get('differences_found')} differences, {len(points)} listed")
    lines = [f"# compare points that differ: {len(points)}, one-sided points: {' '.join(map(str, one_sided))}"]
    Path(output).write_text("\n".join(lines + points) + "\n")
    print(f"compare points that differ: {len(points)}")


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)

    netlist = commands.add_parser("netlist")
    netlist.add_argument("--top", required=True)
    netlist.add_argument("--remove-port", action="append", default=[])
    netlist.add_argument("--break-cell", nargs=2, metavar=("CELL", "REPLACEMENT"))
    netlist.add_argument("input")
    netlist.add_argument("output")

    job = commands.add_parser("job")
    job.add_argument("--top", required=True)
    job.add_argument("--ref", required=True)
    job.add_argument("--boxes", required=True)
    job.add_argument("--netlist", required=True)
    job.add_argument("--lib", action="append", default=[])
    job.add_argument("--clock", action="append", required=True)
    job.add_argument("--const", action="append", default=[])
    job.add_argument("--hints")
    job.add_argument("--threads", type=int, default=2)
    job.add_argument("--wall", type=int, required=True)
    job.add_argument("output")

    netjob = commands.add_parser("netjob")
    netjob.add_argument("--top", required=True)
    netjob.add_argument("--golden", required=True)
    netjob.add_argument("--candidate", required=True)
    netjob.add_argument("--lib", action="append", default=[])
    netjob.add_argument("--clock", action="append", required=True)
    netjob.add_argument("--const", action="append", default=[])
    netjob.add_argument("--paired", action="store_true")
    netjob.add_argument("--threads", type=int, default=2)
    netjob.add_argument("--wall", type=int, required=True)
    netjob.add_argument("output")

    points = commands.add_parser("points")
    points.add_argument("report")
    points.add_argument("output")

    args = parser.parse_args()
    if args.command == "netjob":
        write_netlist_job(args)
    elif args.command == "points":
        write_points(args.report, args.output)
    elif args.command == "netlist":
        text = Path(args.input).read_text()
        if args.remove_port:
            text = remove_ports(text, args.top, args.remove_port)
        if args.break_cell:
            text = break_gate(text, *args.break_cell)
        Path(args.output).write_text(text)
    else:
        write_job(args)


if __name__ == "__main__":
    main()
