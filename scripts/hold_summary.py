#!/usr/bin/env python3
# =============================================================================
# hold_summary.py : worst hold of every mode and corner, both ways
# =============================================================================
"""Gathers the hold reports of flow/hold_report.tcl and holds them to a bound.

Each report has one line for joined inputs timed together and one for them
timed apart. A missing report or line, or one that does not parse, fails.
"""

import argparse
import re
import sys

LINE = re.compile(r"^hold (\w+)\s+(\w+)\s+(together|apart)\s+(-?[0-9.]+) ps\s+(\S+) -> (\S+)\s+near (\d+)$")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--min-ps", type=float, required=True)
    parser.add_argument("--cases", type=int, required=True, help="mode and corner pairs expected")
    parser.add_argument("--out")
    args = parser.parse_args()

    rows = []
    faults = []
    for path in args.reports:
        try:
            lines = [line.rstrip("\n") for line in open(path) if line.strip()]
        except OSError as error:
            faults.append(f"{path}: {error}")
            continue
        ways = set()
        for line in lines:
            match = LINE.match(line)
            if not match:
                faults.append(f"{path}: unparsed line '{line}'")
                continue
            mode, corner, way, slack, start, end, near = match.groups()
            ways.add(way)
            rows.append((mode, corner, way, float(slack), start, end, int(near)))
        if ways != {"together", "apart"}:
            faults.append(f"{path}: ways {sorted(ways)}, both expected")

    pairs = {(row[0], row[1]) for row in rows}
    if len(pairs) != args.cases:
        faults.append(f"{len(pairs)} mode and corner pairs, {args.cases} expected")

    text = [f"{'mode':6s} {'corner':6s} {'together (ps)':>14s} {'apart (ps)':>11s} {'under 20 ps':>12s}  worst path together"]
    for mode, corner in sorted(pairs):
        slack = {row[2]: row for row in rows if row[:2] == (mode, corner)}
        together = slack.get("together")
        apart = slack.get("apart")
        text.append(f"{mode:6s} {corner:6s} {together[3] if together else float('nan'):14.2f} "
                    f"{apart[3] if apart else float('nan'):11.2f} "
                    f"{(str(together[6]) if together else '?') + ' / ' + (str(apart[6]) if apart else '?'):>12s}  "
                    f"{together[4] if together else '?'} -> {together[5] if together else '?'}")
    for row in rows:
        if row[3] < args.min_ps:
            faults.append(f"{row[0]} {row[1]} {row[2]}: {row[3]:.2f} ps below {args.min_ps:.2f} ps")

    text.append("HOLD PASS" if not faults else "HOLD FAIL: " + "; ".join(faults))
    print("\n".join(text))
    if args.out:
        with open(args.out, "w") as out:
            out.write("\n".join(text) + "\n")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
