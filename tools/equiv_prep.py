#!/usr/bin/env python3
import argparse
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

    args = parser.parse_args()
    if args.command == "netlist":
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
