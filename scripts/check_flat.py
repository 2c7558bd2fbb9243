#!/usr/bin/env python3
"""Hold flat timing across the hierarchy to no negative slack in any mode or corner, unless signoff/pending lists it."""
import argparse
import re
import sys
from pathlib import Path

RESULT = re.compile(r"^flat (\S+) (\S+) (setup|hold) (-?[0-9.]+|INF|-INF) ps$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True, type=Path)
    parser.add_argument("--modes", nargs="+", default=["func", "shift", "capture"])
    parser.add_argument("--corners", nargs="+", default=["ss", "ff"])
    parser.add_argument("--pending", default=Path("signoff/pending"), type=Path)
    args = parser.parse_args()

    listed = args.pending.exists() and any(
        line.split()[0] == "flat_timing" for line in args.pending.read_text().splitlines() if line.strip())
    failed = False
    misses = 0
    for mode in args.modes:
        for corner in args.corners:
            path = args.folder / f"{mode}_{corner}.txt"
            found = {}
            if path.exists():
                for line in path.read_text().splitlines():
                    if match := RESULT.match(line.strip()):
                        found[match.group(3)] = float(match.group(4).replace("INF", "inf"))
            for check in ("setup", "hold"):
                if check not in found:
                    print(f"FAIL flat {mode} {corner} {check}: no result in {path}")
                    failed = True
                elif found[check] < 0:
                    misses += 1
                    print(f"{'OPEN' if listed else 'FAIL'} flat {mode} {corner} {check}: {found[check]:.1f} ps")
                    failed |= not listed
                else:
                    print(f"PASS flat {mode} {corner} {check}: {found[check]:.1f} ps")
    if listed and misses == 0 and not failed:
        print("FAIL flat timing is met: remove the row flat_timing from signoff/pending")
        failed = True
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
