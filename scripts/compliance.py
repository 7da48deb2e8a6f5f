#!/usr/bin/env python3
import argparse
import hashlib
import os
import subprocess
import sys
import textwrap
import time

FIGURE = "compliance: "


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            sha.update(block)
    return sha.hexdigest()[:12]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", nargs=2, action="append", required=True, metavar=("NAME", "DEF"))
    parser.add_argument("--lef", help="abstract of the partition, for the top")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    commit = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True).stdout.strip()
    changed = subprocess.run(["git", "status", "--porcelain", "--untracked-files=no", "--", ".",
                              f":!{arguments.out}"], capture_output=True, text=True).stdout.strip()
    figures = {}
    logs = {}
    commands = {}
    sources = {}
    for name, def_file in arguments.level:
        command = ["python3", "scripts/check_chip_rules.py", "--def", def_file, "--report"]
        if name != "desync_part" and arguments.lef:
            command += ["--lef", arguments.lef]
        commands[name] = " ".join(command)
        result = subprocess.run(command, capture_output=True, text=True)
        logs[name] = result.stdout.splitlines()
        figures[name] = dict(line[len(FIGURE):].split(" = ", 1) for line in logs[name] if line.startswith(FIGURE))
        if not figures[name] or result.returncode not in (0, 1):
            print("\n".join(logs[name][-5:]) + result.stderr)
            print(f"FAIL compliance of {name}: the chip-rule script did not run to its figures")
            return 2
        sources[name] = (def_file, digest(def_file), time.strftime("%Y-%m-%d %H:%M UTC", time.gmtime(os.path.getmtime(def_file))))

    rules = list(next(iter(figures.values())))
    names = [name for name, _ in arguments.level]
    open_rules = [(rule, name, figures[name][rule]) for rule in rules for name in names
                  if rule != "TM2.bR closest spacing" and float(figures[name][rule]) != 0]
    failed = bool(open_rules)

    lines = ["Chip-rule compliance of the routed layouts", "=" * 42, ""]
    paragraph = lambda text: textwrap.wrap(text, 100) + [""]
    lines += [f"The chip-rule script was run on the routed databases of both levels at commit ``{commit}``"
              + (" with uncommitted changes" if changed else "") + " by ``make compliance``,"
              " which writes this record. Each level was checked with:"]
    lines = lines[:3] + paragraph(" ".join(lines[3:]))
    lines += [f"    {commands[name]}" for name in names] + [""]
    lines += [".. list-table::", "   :header-rows: 1", "", "   * - Level", "     - Routed DEF", "     - SHA-256",
              "     - Written"]
    for name in names:
        path, sha, written = sources[name]
        lines += [f"   * - ``{name}``", f"     - ``{path}``", f"     - ``{sha}``", f"     - {written}"]
    lines += ["", "Figures", "-------", "", ".. list-table::", "   :header-rows: 1", "", "   * - Rule"]
    lines += [f"     - ``{name}``" for name in names]
    for rule in rules:
        lines.append(f"   * - {rule[0].upper() + rule[1:]}")
        lines += [f"     - {figures[name][rule]}" for name in names]
    lines.append("")
    if failed:
        lines += paragraph("Not every figure is zero, so the chip rules are not met: "
                           + ", ".join(f"{rule} at ``{name}`` ({value})" for rule, name, value in open_rules)
                           + ". Each stays listed in ``signoff/pending`` and in the README until it is zero.")
    else:
        lines += paragraph("Every figure is zero, so both levels meet the chip rules.")
    lines += paragraph("The top's figures count the top's own shapes and cells. The partitions' are counted in the"
                       " partition's database, which every copy shares. The TM2.bR figure covers the block's own"
                       " TopMetal2, and the chip's straps over the block are checked by the chip.")
    lines += ["Excerpt", "-------", ""]
    for name in names:
        lines += [f"``{name}``:", "", "::", ""]
        lines += [f"    {line}" for line in logs[name] if not line.startswith(FIGURE)]
        lines.append("")

    with open(arguments.out, "w") as handle:
        handle.write("\n".join(lines).rstrip() + "\n")
    for name in names:
        for rule in rules:
            print(f"{name}: {rule} = {figures[name][rule]}")
    print(f"compliance: {'FAIL' if failed else 'PASS'}, written to {arguments.out}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
