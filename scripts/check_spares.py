#!/usr/bin/env python3
"""Spare cells of a routed netlist: tied inputs, open outputs, and flops on
an ungated clock inside the scan chains."""
import argparse
import re
import sys

INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]*)\s*\)")
OUTPUTS = {"Y", "X", "Q", "Q_N", "L_LO", "L_HI", "GCLK"}
PHYSICAL = ("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna")
SINGLE_INPUT = re.compile(r"^sg13g2_(buf|clkbuf|inv|clkinv|dlygate)")


def read(path):
    with open(path) as netlist:
        text = netlist.read()
    instances = {}
    for master, name, body in INSTANCE.findall(text):
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        instances[name.lstrip("\\").strip()] = (master, pins)
    if not instances:
        raise SystemExit(f"FAIL no cells read from {path}")
    outputs = set()
    for declaration in re.findall(r"^\s*output\s+(?:\[[^]]*\]\s*)?([^;]*);", text, re.M):
        outputs.update(name.strip().lstrip("\\") for name in declaration.split(","))
    return instances, outputs


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--level", required=True)
    parser.add_argument("--clock", default="clk")
    parser.add_argument("--min-pct", type=float, help="least spare cells in percent of the standard cells")
    parser.add_argument("--max-pct", type=float, help="most spare cells in percent of the standard cells")
    parser.add_argument("--used", help="an ECO's cell list, whose spare_* lines name the spare cells it took")
    arguments = parser.parse_args()

    # spares that an ECO took must be wired in, and no longer count as spares
    used = set()
    if arguments.used:
        with open(arguments.used) as handle:
            used = {line.split()[0] for line in handle if line.startswith("spare_")}

    instances, ports = read(arguments.netlist)
    drivers = {}
    loads = {}
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            if not net:
                continue
            if pin in OUTPUTS:
                drivers[net] = (name, master)
            else:
                loads.setdefault(net, []).append((name, pin))

    def tie_of(net):
        driver = drivers.get(net)
        if driver and driver[0].startswith("spare_") and driver[1] in ("sg13g2_tielo", "sg13g2_tiehi"):
            return driver[1][len("sg13g2_tie"):]
        return None

    def clock_path(net):
        cells = []
        for _ in range(64):
            if net == arguments.clock:
                return cells, True
            driver = drivers.get(net)
            if driver is None:
                return cells, False
            name, master = driver
            cells.append(master)
            if not SINGLE_INPUT.match(master):
                return cells, False
            net = instances[name][1].get("A", "")
        return cells, False

    failures = []
    spares = ties = flops = 0
    clusters = set()
    masters = {}
    cells = 0
    for name, (master, pins) in sorted(instances.items()):
        if not master.startswith(PHYSICAL):
            cells += 1
        if not name.startswith("spare_"):
            continue
        clusters.add(name.split("_")[1])
        if master in ("sg13g2_tielo", "sg13g2_tiehi"):
            ties += 1
            continue
        if name in used:
            tied = [pin for pin, net in pins.items() if pin not in OUTPUTS and tie_of(net)]
            driven = [pin for pin, net in pins.items() if pin in OUTPUTS and net and loads.get(net)]
            if tied or not driven:
                failures.append(f"{name}: taken by the ECO but still tied ({' '.join(tied) or 'output open'})")
            continue
        spares += 1
        masters[master] = masters.get(master, 0) + 1
        if master.startswith("sg13g2_sdf"):
            flops += 1
            if tie_of(pins.get("D", "")) != "lo":
                failures.append(f"{name}: data input not on a spare tie-low")
            if tie_of(pins.get("RESET_B", "")) != "hi":
                failures.append(f"{name}: reset input not on a spare tie-high")
            path, reached = clock_path(pins.get("CLK", ""))
            if not reached:
                failures.append(f"{name}: clock does not reach {arguments.clock} through buffers alone "
                                f"({' '.join(path) or 'no driver'})")
            if not pins.get("SCD") or tie_of(pins["SCD"]):
                failures.append(f"{name}: scan input not in a chain")
            if not pins.get("SCE") or tie_of(pins["SCE"]):
                failures.append(f"{name}: scan enable not connected")
            if not loads.get(pins.get("Q")) and pins.get("Q", "").split("[")[0] not in ports:
                failures.append(f"{name}: output leads nowhere, so the flop is not in a chain")
            continue
        for pin, net in pins.items():
            if pin in OUTPUTS:
                if net and loads.get(net):
                    failures.append(f"{name}: output {pin} drives {len(loads[net])} pins")
            elif not tie_of(net):
                failures.append(f"{name}: input {pin} on {net or 'nothing'}, not a spare tie")

    missing = used - set(instances)
    if missing:
        failures.append(f"spare cells taken by the ECO but not in the netlist: {' '.join(sorted(missing))}")
    if spares == 0:
        failures.append("no spare cells")
    share = 100.0 * spares / cells if cells else 0.0
    print(f"{arguments.level}: {spares} spare cells in {len(clusters)} clusters ({flops} flops), {ties} tie cells, "
          f"{share:.2f}% of {cells} standard cells" + (f", {len(used)} taken by the ECO" if used else ""))
    print("  " + ", ".join(f"{master[len('sg13g2_'):]} {count}" for master, count in sorted(masters.items())))
    print(f"FIGURE spare_cells_{arguments.level} {spares}")
    print(f"FIGURE spare_pct_{arguments.level} {share:.2f}")
    if arguments.min_pct is not None and share < arguments.min_pct:
        failures.append(f"spare cells {share:.2f}% under {arguments.min_pct:g}%")
    if arguments.max_pct is not None and share > arguments.max_pct:
        failures.append(f"spare cells {share:.2f}% over {arguments.max_pct:g}%")
    for line in failures:
        print(f"FAIL {line}")
    if not failures:
        print(f"ok   spares of {arguments.level}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
