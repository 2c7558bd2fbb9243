#!/usr/bin/env python3
"""Hold flat timing across the hierarchy to no negative slack in any mode or corner, unless signoff/pending lists that item."""
import argparse
import re
import sys
from pathlib import Path

from pending import PENDING, pending_keys, verdict

RESULT = re.compile(r"^flat (\S+) (\S+) (setup|hold) (-?[0-9.]+|INF|-INF) ps$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True, type=Path)
    parser.add_argument("--modes", nargs="+", default=["func", "shift", "capture"])
    parser.add_argument("--corners", nargs="+", default=["ss", "ff"])
    parser.add_argument("--pending", default=PENDING, type=Path)
    args = parser.parse_args()

    keys = pending_keys(args.pending)
    failed = False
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
                    continue
                word, bad, note = verdict(found[check] >= 0, f"flat_{mode}_{corner}_{check}", keys)
                failed |= bad
                print(f"{word} flat {mode} {corner} {check}: {found[check]:.1f} ps{note}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
