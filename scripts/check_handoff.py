#!/usr/bin/env python3
"""Fail a hand-off folder that misses a view, holds an empty or foreign one, or draws an SRAM model."""

import argparse
import fnmatch
import pathlib
import re
import sys

GDS_HEADER = b"\x00\x06\x00\x02"


def head(path, size=1 << 16):
    with open(path, "rb") as stream:
        return stream.read(size)


def contains(path, pattern):
    """Search a large text file in pieces, so that a netlist is never read whole."""
    expression = re.compile(pattern.encode())
    tail = b""
    with open(path, "rb") as stream:
        while True:
            piece = stream.read(1 << 22)
            if not piece:
                return False
            if expression.search(tail + piece):
                return True
            tail = piece[-4096:]


def view_problem(path, kind, level):
    if not path.is_file():
        return "missing"
    if path.stat().st_size == 0:
        return "empty"
    start = head(path)
    if kind == "gds" and not start.startswith(GDS_HEADER):
        return "not a GDS stream"
    if kind == "v" and not contains(path, rf"\bmodule\s+{level}\b"):
        return f"no module {level}"
    if kind == "lef" and not re.search(rf"^MACRO {level}\s*$".encode(), path.read_bytes(), re.M):
        return f"no MACRO {level}"
    if kind == "lib" and not re.search(rb"^\s*library\s*\(", start, re.M):
        return "no library group"
    if kind == "spef" and not (start.startswith(b"*SPEF") and f'*DESIGN "{level}"'.encode() in start):
        return f"no SPEF header of {level}"
    if kind == "sdc" and b"create_clock" not in path.read_bytes():
        return "no clock"
    return None


def netlist_macros(path, patterns):
    """Instance count of each black-box master in a netlist."""
    counts = {}
    line_start = re.compile(r"^\s*(\S+)\s+\\?(\S+)\s*\(")
    with open(path) as netlist:
        for line in netlist:
            match = line_start.match(line)
            if match and any(fnmatch.fnmatch(match.group(1), pattern) for pattern in patterns):
                counts[match.group(1)] = counts.get(match.group(1), 0) + 1
    return counts


def black_box_problems(gds, netlist, patterns):
    """Every SRAM master of the GDS holds no shape, and the level's own cell places each as often as its netlist."""
    try:
        import klayout.db as layout_db
    except ImportError:
        return ["the KLayout Python module is not installed"], ""
    layout = layout_db.Layout()
    layout.read(str(gds))
    tops = layout.top_cells()
    if len(tops) != 1:
        return [f"{len(tops)} top cells"], ""
    top = tops[0]
    problems = []
    found = []
    for cell in layout.each_cell():
        if not any(fnmatch.fnmatch(cell.name, pattern) for pattern in patterns):
            continue
        shapes = sum(cell.shapes(layer).size() for layer in layout.layer_indexes())
        if shapes or cell.child_cells():
            problems.append(f"{cell.name} holds {shapes} shapes and {cell.child_cells()} cells")
        found.append(cell.name)
    for master, count in sorted(netlist_macros(netlist, patterns).items()):
        cell = layout.cell(master)
        placed = 0 if cell is None else sum(inst.size() for inst in top.each_inst() if inst.cell_index == cell.cell_index())
        if placed != count:
            problems.append(f"{master} placed {placed} times in {top.name}, {count} in the netlist")
    return problems, " ".join(sorted(found)) or "none"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", required=True, type=pathlib.Path)
    parser.add_argument("--levels", nargs="+", default=["ope_part", "ope_top"])
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--black-boxes", nargs="+", default=["fakeram_*", "fakeregfile_*"])
    parser.add_argument("--pin-order", nargs=2, metavar=("LEVEL", "FILE"), help="a level's committed pin-order file")
    args = parser.parse_args()

    views = []
    for level in args.levels:
        folder = args.folder / level
        views += [(level, folder / f"{level}.gds", "gds"), (level, folder / f"{level}.v", "v"),
                  (level, folder / f"{level}.lef", "lef")]
        views += [(level, folder / f"{level}_{corner}.lib", "lib") for corner in args.corners]
        views += [(level, folder / f"{level}_{corner}.spef", "spef") for corner in args.corners]
        views += [(level, folder / f"{level}_{mode}.sdc", "sdc") for mode in args.modes]

    failed = 0
    for level, path, kind in views:
        problem = view_problem(path, kind, level)
        failed += problem is not None
        print(f"{'FAIL' if problem else 'PASS'}  {path.name:<24} {problem or f'{path.stat().st_size:,} bytes'}")

    if args.pin_order:
        level, committed = args.pin_order[0], pathlib.Path(args.pin_order[1])
        copy = args.folder / level / "pin_order.txt"
        same = copy.is_file() and copy.stat().st_size > 0 and copy.read_bytes() == committed.read_bytes()
        failed += not same
        print(f"{'PASS' if same else 'FAIL'}  {copy.name:<24} " + ("as committed" if same else f"missing, empty or not {committed}"))

    for level in args.levels:
        gds = args.folder / level / f"{level}.gds"
        netlist = args.folder / level / f"{level}.v"
        if not (gds.is_file() and netlist.is_file()):
            failed += 1
            print(f"FAIL  {level + ' black boxes':<24} no GDS or netlist to compare")
            continue
        problems, found = black_box_problems(gds, netlist, args.black_boxes)
        failed += bool(problems)
        print(f"{'FAIL' if problems else 'PASS'}  {level + ' black boxes':<24} "
              + ("; ".join(problems[:4]) if problems else f"empty cells: {found}"))

    total = len(views) + bool(args.pin_order) + len(args.levels)
    print(f"hand-off: {'FAIL' if failed else 'PASS'}, {total - failed} of {total} items in {args.folder}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
