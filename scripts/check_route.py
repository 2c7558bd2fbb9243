#!/usr/bin/env python3
"""Hold a routed level to no router violation, no unrouted net and no negative slack that signoff/pending does not list."""
import argparse
import re
import sys
from pathlib import Path

COUNT = re.compile(r"^(router violations|unrouted nets): (\d+)$")


def pending_keys(path):
    keys = set()
    if path.exists():
        for line in path.read_text().splitlines():
            if line.strip() and not line.startswith("#"):
                keys.add(line.split()[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--block", required=True)
    parser.add_argument("--summary", required=True, type=Path)
    parser.add_argument("--stage", default="route", help="label of the slack lines of the last stage")
    parser.add_argument("--corners", nargs="+", default=["ss", "ff"])
    parser.add_argument("--pending", default=Path("signoff/pending"), type=Path)
    args = parser.parse_args()

    if not args.summary.exists():
        print(f"FAIL {args.block} route: no summary {args.summary}")
        return 1
    slacks = {}
    counts = {}
    slack_line = re.compile(rf"^{re.escape(args.stage)}\s+(\S+)\s+setup\s+(-?[0-9.]+) ps\s+hold\s+(-?[0-9.]+) ps\b")
    for line in args.summary.read_text().splitlines():
        if match := slack_line.match(line):
            slacks[match.group(1)] = {"setup": float(match.group(2)), "hold": float(match.group(3))}
        elif match := COUNT.match(line):
            counts[match.group(1)] = int(match.group(2))

    keys = pending_keys(args.pending)
    failed = False

    def judge(name, value, unit, met):
        nonlocal failed
        key = f"route_{name.replace(' ', '_')}_{args.block}"
        listed = key in keys
        if met and listed:
            print(f"FAIL {args.block} {name}: {value}{unit} is met, remove the row {key}")
            failed = True
        elif met:
            print(f"PASS {args.block} {name}: {value}{unit}")
        elif listed:
            print(f"OPEN {args.block} {name}: {value}{unit}, listed as {key}")
        else:
            print(f"FAIL {args.block} {name}: {value}{unit} and no row {key} in {args.pending}")
            failed = True

    for label in ("router violations", "unrouted nets"):
        if label not in counts:
            print(f"FAIL {args.block} {label}: no line in {args.summary}")
            failed = True
        else:
            judge(label, counts[label], "", counts[label] == 0)
    for corner in args.corners:
        if corner not in slacks:
            print(f"FAIL {args.block} {corner}: no {args.stage} slack line in {args.summary}")
            failed = True
            continue
        for check, slack in slacks[corner].items():
            judge(f"{check} {corner}", f"{slack:.1f}", " ps", slack >= 0)
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
