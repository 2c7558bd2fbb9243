#!/usr/bin/env python3
"""Hold scan_en to being timed in the shift mode: at each level and corner,
every test-enable pin has a setup and a hold path from the port, and neither
slack is negative unless signoff/pending lists that item."""
import argparse
import re
import sys
from pathlib import Path

from pending import PENDING, pending_keys, verdict

PINS = re.compile(r"^scan_en (\S+) (\S+) enable pins (\d+)$")
CHECK = re.compile(r"^scan_en (\S+) (\S+) (setup|hold) timed (\d+) other (\d+) worst (?:(-?[0-9.]+) ps at \S+|none)$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True, type=Path)
    parser.add_argument("--levels", nargs="+", default=["ope_part", "ope_top", "flat"])
    parser.add_argument("--corners", nargs="+", default=["ss", "ff"])
    parser.add_argument("--pending", default=PENDING, type=Path)
    args = parser.parse_args()

    keys = pending_keys(args.pending)
    failed = False
    for level in args.levels:
        for corner in args.corners:
            path = args.folder / f"{level}_{corner}.txt"
            pins = None
            found = {}
            lines = path.read_text().splitlines() if path.exists() else []
            for line in lines:
                line = line.strip()
                if match := PINS.match(line):
                    pins = int(match.group(3))
                elif match := CHECK.match(line):
                    worst = match.group(6)
                    found[match.group(3)] = (int(match.group(4)), float(worst) if worst is not None else None)
                elif line:
                    print(f"FAIL scan_en {level} {corner}: unparsed line in {path}: {line}")
                    failed = True
            if pins is None or pins == 0:
                print(f"FAIL scan_en {level} {corner}: no test-enable pins read from {path}")
                failed = True
                continue
            for check in ("setup", "hold"):
                if check not in found:
                    print(f"FAIL scan_en {level} {corner} {check}: no result in {path}")
                    failed = True
                    continue
                timed, worst = found[check]
                if timed != pins or worst is None:
                    print(f"FAIL scan_en {level} {corner} {check}: {timed} of {pins} test-enable pins timed")
                    failed = True
                    continue
                word, bad, note = verdict(worst >= 0, f"scan_en_{level}_{corner}_{check}", keys)
                failed |= bad
                print(f"{word} scan_en {level} {corner} {check}: {timed} of {pins} test-enable pins timed, "
                      f"worst {worst:.1f} ps{note}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
