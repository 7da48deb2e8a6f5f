#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path


def read_table(path):
    # name, then the rest of the line
    rows = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        text = line.strip()
        if not text or text.startswith("#"):
            continue
        parts = text.split(None, 1)
        rows[parts[0]] = parts[1] if len(parts) > 1 else ""
    return rows


def read_results(path):
    results = []
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        match = re.fullmatch(r"(\S+) (\d+)", line.strip())
        if not match:
            raise ValueError(f"{path}:{number}: cannot read '{line}'")
        results.append((match.group(1), int(match.group(2))))
    return results


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--results", required=True, help="lines of 'target exit-status'")
    parser.add_argument("--pending", required=True)
    parser.add_argument("--rows", required=True, help="own check and the pending rows that may list its miss")
    parser.add_argument("--logs", help="folder of each check's log (own_CHECK.log), read for its listed misses")
    parser.add_argument("--verdicts", nargs="*", default=[], help="sign-off logs whose SIGNOFF line is shown")
    arguments = parser.parse_args()

    try:
        results = read_results(arguments.results)
        pending = read_table(arguments.pending)
        rows = {check: names.split() for check, names in read_table(arguments.rows).items()}
    except (OSError, ValueError) as error:
        print(f"FAIL summary: {error}")
        return 1
    if not results:
        print(f"FAIL summary: no results in {arguments.results}")
        return 1

    status = 0
    print("sign-off summary")
    for log in arguments.verdicts:
        lines = []
        if Path(log).is_file():
            lines = [line for line in Path(log).read_text().splitlines() if line.startswith("SIGNOFF ")]
        if lines:
            print(f"  {Path(log).stem:24s} {lines[-1]}")
        else:
            print(f"  {Path(log).stem:24s} no SIGNOFF line in {log}")
            status = 1

    for check, code in results:
        if code == 0:
            opened = []
            if arguments.logs:
                log = Path(arguments.logs) / f"own_{check}.log"
                if log.is_file():
                    opened = [line for line in log.read_text().splitlines() if line.startswith("OPEN ")]
            for line in opened:
                print(f"OPEN {check} passes with a listed miss: {line[5:]}")
            if not opened:
                print(f"PASS {check}")
            continue
        named = rows.get(check, [])
        listed = [name for name in named if name in pending]
        missing = [name for name in named if name not in pending]
        if listed and not missing:
            print(f"OPEN {check} fails, listed in signoff/pending as {', '.join(listed)}")
            continue
        status = 1
        if not named:
            print(f"MISS {check} fails and has no pending row")
        elif listed:
            print(f"MISS {check} fails, listed as {', '.join(listed)}, but its row {', '.join(missing)} "
                  f"is not in signoff/pending")
        else:
            print(f"MISS {check} fails and has no pending row: {', '.join(missing)} "
                  f"not in signoff/pending")
    failed = sum(1 for check, code in results if code != 0)
    print(f"own checks: {len(results) - failed} of {len(results)} pass, "
          f"{'every miss listed in signoff/pending' if status == 0 else 'not every miss is listed'}")
    return status


if __name__ == "__main__":
    sys.exit(main())
