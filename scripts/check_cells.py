#!/usr/bin/env python3
"""Utilization and SLVT share of a level, read from its final DEF and the LEFs."""
import argparse
import re
import sys
from pathlib import Path

from pending import PENDING, pending_keys, verdict

PHYSICAL = ("FILLER", "TAPCELL", "DECAP")
COMPONENT = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\b.*\+\s+(?:PLACED|FIXED|FIRM)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
ROW = re.compile(r"^ROW\s+\S+\s+(\S+)\s+(-?\d+)\s+(-?\d+)\s+\S+\s+DO\s+(\d+)\s+BY\s+(\d+)\s+STEP\s+(\d+)\s+(\d+)")


def lef_sizes(paths):
    sizes, sites = {}, {}
    for path in paths:
        macro = site = None
        for line in Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "SITE" and macro is None and len(words) == 2:
                site = words[1]
            elif words[0] == "SIZE" and (macro or site):
                width, height = float(words[1]), float(words[3])
                if macro:
                    sizes[macro] = (width, height)
                else:
                    sites[site] = (width, height)
            elif words[0] == "END" and len(words) > 1 and words[1] in (macro, site):
                macro = site = None
    return sizes, sites


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--block", required=True)
    parser.add_argument("--def", dest="def_file", required=True, type=Path)
    parser.add_argument("--lefs", nargs="+", required=True)
    parser.add_argument("--slvt-max", type=float, default=28.0, help="largest SLVT share of the cells, percent")
    parser.add_argument("--utilization", type=float, help="utilization the floorplan aims at, percent")
    parser.add_argument("--tolerance", type=float, default=3.0, help="allowed distance from that aim, points")
    parser.add_argument("--pending", default=PENDING, type=Path)
    args = parser.parse_args()

    if not args.def_file.exists():
        print(f"FAIL {args.block}: no DEF {args.def_file}")
        return 1
    sizes, sites = lef_sizes(args.lefs)
    units = None
    core_area = 0.0
    rows = []
    cells = slvt = 0
    cell_area = macro_area = 0.0
    unknown = set()
    macros = []
    in_components = False
    for line in args.def_file.read_text().splitlines():
        if line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif match := ROW.match(line):
            site = sites.get(match.group(1))
            if site is None:
                unknown.add(match.group(1))
                continue
            columns, count = int(match.group(4)), int(match.group(5))
            x, y = int(match.group(2)), int(match.group(3))
            step_x, step_y = int(match.group(6)), int(match.group(7))
            rows.append((x, y, x + columns * max(step_x, 1), y + count * max(step_y, 1)))
            core_area += columns * count * site[0] * site[1]
        elif line.startswith("COMPONENTS"):
            in_components = True
        elif line.startswith("END COMPONENTS"):
            in_components = False
        elif in_components and (match := COMPONENT.match(line)):
            master = match.group(2)
            if master not in sizes:
                unknown.add(master)
                continue
            width, height = sizes[master]
            if master.startswith(PHYSICAL):
                if master.startswith("TAPCELL"):
                    cell_area += width * height
                continue
            if master.endswith(("_ASAP7_75t_R", "_ASAP7_75t_L", "_ASAP7_75t_SL")):
                cells += 1
                slvt += master.endswith("_ASAP7_75t_SL")
                cell_area += width * height
            else:
                macros.append((int(match.group(3)), int(match.group(4)), master))
    # The core is the box of the rows. Macros count only where they lie in
    # it, so that a top's hardened partitions, which stand outside its rows,
    # are left out.
    if rows:
        core = (min(r[0] for r in rows), min(r[1] for r in rows), max(r[2] for r in rows), max(r[3] for r in rows))
        core_area = (core[2] - core[0]) * (core[3] - core[1]) / (units * units)
        for x, y, master in macros:
            width, height = sizes[master]
            overlap_x = min(x + width * units, core[2]) - max(x, core[0])
            overlap_y = min(y + height * units, core[3]) - max(y, core[1])
            if overlap_x > 0 and overlap_y > 0:
                macro_area += overlap_x * overlap_y / (units * units)

    failed = False
    if units is None or core_area == 0 or cells == 0:
        print(f"FAIL {args.block}: no units, rows or cells read from {args.def_file}")
        return 1
    if unknown:
        print(f"FAIL {args.block}: no LEF size for {' '.join(sorted(unknown)[:10])}")
        failed = True

    keys = pending_keys(args.pending)
    share = 100.0 * slvt / cells
    word, bad, note = verdict(share <= args.slvt_max, f"slvt_share_{args.block}", keys)
    failed |= bad
    print(f"{word} {args.block} slvt_share: {share:.1f}% of {cells} cells ({slvt} SLVT), at most {args.slvt_max:.0f}%{note}")

    utilization = 100.0 * (cell_area + macro_area) / core_area
    line = (f"{args.block} utilization: {utilization:.1f}% (cells and taps {cell_area:.0f} um2, "
            f"macros {macro_area:.0f} um2, core {core_area:.0f} um2)")
    if args.utilization is None:
        print(f"INFO {line}")
    else:
        word, bad, note = verdict(abs(utilization - args.utilization) <= args.tolerance,
                                  f"utilization_{args.block}", keys)
        failed |= bad
        print(f"{word} {line}, aim {args.utilization:.0f}% +- {args.tolerance:.0f}{note}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
