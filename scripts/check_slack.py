#!/usr/bin/env python3
"""Hold a stage's worst setup and hold slack to zero, unless signoff/pending lists the miss."""
import argparse
import re
import sys
from pathlib import Path

SLACK = re.compile(r"^worst slack (max|min) (-?[0-9.]+)\s*$")


def read_slacks(report):
    slacks = {}
    for line in report.read_text().splitlines():
        match = SLACK.match(line.strip())
        if match:
            slacks[match.group(1)] = float(match.group(2))
    return slacks


def pending_rows(path):
    rows = {}
    if path.exists():
        for line in path.read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                key, _, reason = line.partition(" ")
                rows[key] = reason.strip()
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--block", required=True)
    parser.add_argument("--stage", required=True)
    parser.add_argument("--report", required=True, type=Path)
    parser.add_argument("--pending", default=Path("signoff/pending"), type=Path)
    parser.add_argument("--hold", action="store_true", help="judge hold too (after the clock tree)")
    args = parser.parse_args()

    if not args.report.exists():
        print(f"FAIL {args.block} {args.stage}: no report {args.report}")
        return 1
    slacks = read_slacks(args.report)
    kinds = [("max", "setup")] + ([("min", "hold")] if args.hold else [])
    rows = pending_rows(args.pending)
    failed = False
    for kind, name in kinds:
        if kind not in slacks:
            print(f"FAIL {args.block} {args.stage} {name}: no worst slack line in {args.report}")
            failed = True
            continue
        slack = slacks[kind]
        key = f"{args.stage}_{name}_{args.block}"
        listed = key in rows
        if slack >= 0 and listed:
            print(f"FAIL {args.block} {args.stage} {name}: slack {slack:.1f} ps is met, remove the row {key}")
            failed = True
        elif slack >= 0:
            print(f"PASS {args.block} {args.stage} {name}: slack {slack:.1f} ps")
        elif listed:
            print(f"OPEN {args.block} {args.stage} {name}: slack {slack:.1f} ps, listed as {key}")
        else:
            print(f"FAIL {args.block} {args.stage} {name}: slack {slack:.1f} ps and no row {key} in {args.pending}")
            failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
