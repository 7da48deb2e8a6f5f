#!/usr/bin/env python3
import argparse
import fnmatch
import os
import re
import sys


def limits(words):
    result = []
    for word in words:
        pattern, _, value = word.partition("=")
        if not value:
            sys.exit(f"FAIL bad limit {word}")
        result.append((pattern, float(value)))
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--max", action="append", default=[], help="FIGURE=LIMIT, the name may be a pattern")
    parser.add_argument("--min", action="append", default=[])
    parser.add_argument("--pass-line", help="line that the log must hold")
    arguments = parser.parse_args()

    if not os.path.exists(arguments.log):
        print(f"FAIL no log {arguments.log}")
        return 2
    text = open(arguments.log).read()
    figures = {name: float(value) for name, value in re.findall(r"^FIGURE (\w+) (-?[\d.]+)\s*$", text, re.M)}
    failed = 0
    if arguments.pass_line and not re.search(rf"^{re.escape(arguments.pass_line)}", text, re.M):
        print(f"FAIL the log has no line '{arguments.pass_line}'")
        failed += 1
    for kind, bounds in (("max", limits(arguments.max)), ("min", limits(arguments.min))):
        for pattern, bound in bounds:
            names = [name for name in figures if fnmatch.fnmatch(name, pattern)]
            if not names:
                print(f"FAIL no figure {pattern} in {arguments.log}")
                failed += 1
            for name in names:
                over = figures[name] > bound if kind == "max" else figures[name] < bound
                print(f"{'FAIL' if over else 'ok  '} {name} {figures[name]:g} ({kind} {bound:g})")
                failed += over
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
