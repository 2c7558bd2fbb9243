#!/usr/bin/env python3
"""Insertion delay and skew of each clock of a routed level, at every corner, against a share of the period."""
import argparse
import re
import sys
from pathlib import Path

from pending import PENDING, pending_keys, verdict

CORNER = re.compile(r"^== corner (\S+)$")
CLOCK = re.compile(r"^Clock (\S+)$")
LATENCY = re.compile(r"^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+latency$")
SKEW = re.compile(r"^\s*(-?[0-9.]+)\s+skew$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--block", required=True)
    parser.add_argument("--report", required=True, type=Path)
    parser.add_argument("--periods", nargs="+", required=True, help="CLOCK=PS for every clock of the level")
    parser.add_argument("--corners", nargs="+", default=["ss", "ff"])
    parser.add_argument("--skew-share", type=float, default=0.10, help="largest skew as a share of the period")
    parser.add_argument("--pending", default=PENDING, type=Path)
    args = parser.parse_args()

    periods = dict((name, float(value)) for name, value in (item.split("=") for item in args.periods))
    if not args.report.exists():
        print(f"FAIL {args.block}: no clock report {args.report}")
        return 1
    found = {}
    corner = clock = None
    for line in args.report.read_text().splitlines():
        if match := CORNER.match(line):
            corner, clock = match.group(1), None
        elif match := CLOCK.match(line):
            clock = match.group(1)
        elif corner and clock and (match := LATENCY.match(line)):
            # A clock has a block for each edge pair (rise and fall): keep
            # the earliest and latest insertion and the largest skew of all.
            figures = found.setdefault((corner, clock), {})
            low, high = float(match.group(1)), float(match.group(2))
            if "latency" in figures:
                low, high = min(low, figures["latency"][0]), max(high, figures["latency"][1])
            figures["latency"] = (low, high)
        elif corner and clock and (match := SKEW.match(line)):
            figures = found.setdefault((corner, clock), {})
            figures["skew"] = max(float(match.group(1)), figures.get("skew", float("-inf")))

    keys = pending_keys(args.pending)
    failed = False
    for corner in args.corners:
        for clock, period in periods.items():
            figures = found.get((corner, clock), {})
            if "latency" not in figures or "skew" not in figures:
                print(f"FAIL {args.block} {clock} {corner}: no latency or skew in {args.report}")
                failed = True
                continue
            low, high = figures["latency"]
            bound = args.skew_share * period
            word, bad, note = verdict(figures["skew"] <= bound, f"clock_skew_{clock}_{args.block}", keys)
            failed |= bad
            print(f"{word} {args.block} {clock} {corner}: insertion {low:.1f} to {high:.1f} ps, "
                  f"skew {figures['skew']:.1f} ps, at most {bound:.1f} ps{note}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
