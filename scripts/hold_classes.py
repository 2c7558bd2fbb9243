#!/usr/bin/env python3
"""Tables of the top's hold buffers by path class, by launch and capture branch of the clock tree, and along the scan chains."""

import argparse
import csv
import statistics
import sys
from collections import Counter, defaultdict
from pathlib import Path

GROUPS = {
    "scan_in": "scan",
    "scan_out": "scan",
    "register_data": "functional data",
    "sram_data": "functional data",
    "sram_address": "functional data",
    "sram_enable": "functional data",
    "partition_input": "functional data",
    "output_port": "functional data",
    "reset": "reset and test controls",
    "scan_enable": "reset and test controls",
    "scan_mode": "reset and test controls",
    "gate_enable": "reset and test controls",
    "gate_test_enable": "reset and test controls",
}
BUFFER_FIELDS = ["buffer", "master", "class", "chain_end", "start", "end", "slack_ps", "launch_branch", "capture_branch",
                 "launch_ps", "capture_ps", "register_delta_ps", "branch_delta_ps", "clock_penalty_ps"]
BRANCH_FIELDS = ["branch", "kind", "clock", "registers", "mean_ps", "min_ps", "max_ps"]
LINK_FIELDS = ["chain", "position", "flop", "branch", "latency_ps", "hold_buffers", "buffer_names"]


def read_table(path, fields):
    if not path.is_file():
        sys.exit(f"hold classes: no {path}")
    with path.open() as handle:
        reader = csv.DictReader(handle, delimiter="\t")
        if reader.fieldnames != fields:
            sys.exit(f"hold classes: {path} has columns {reader.fieldnames}, expected {fields}")
        rows = list(reader)
    for number, row in enumerate(rows, 2):
        if None in row or any(row[field] is None for field in fields):
            sys.exit(f"hold classes: {path} line {number} has the wrong number of columns")
    return rows


def fmt_table(headers, rows):
    widths = [max(len(str(cell)) for cell in column) for column in zip(headers, *rows)]
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(h.ljust(w) for h, w in zip(headers, widths)), rule]
    lines += ["  ".join(str(c).ljust(w) for c, w in zip(row, widths)) for row in rows]
    lines.append(rule)
    return "\n".join(lines)


def class_table(buffers):
    counts = Counter(row["class"] for row in buffers)
    unknown = sorted(set(counts) - set(GROUPS))
    if unknown:
        sys.exit(f"hold classes: unknown classes {unknown}")
    rows = []
    for name, count in sorted(counts.items(), key=lambda item: (list(GROUPS).index(item[0]))):
        members = [row for row in buffers if row["class"] == name]
        crossing = sum(row["launch_branch"] != row["capture_branch"] for row in members)
        endpoints = len({row["end"] for row in members})
        slack = min(float(row["slack_ps"]) for row in members)
        penalty = statistics.mean(float(row["clock_penalty_ps"]) for row in members)
        rows.append([GROUPS[name], name, count, f"{100.0 * count / len(buffers):.1f}%", endpoints, crossing,
                     f"{penalty:.1f}", f"{slack:.1f}"])
    rows.append(["all", "", len(buffers), "100.0%", len({row["end"] for row in buffers}),
                 sum(row["launch_branch"] != row["capture_branch"] for row in buffers),
                 f"{statistics.mean(float(row['clock_penalty_ps']) for row in buffers):.1f}", ""])
    return fmt_table(["Group", "Class", "Buffers", "Share", "Endpoints", "Across branches", "Clock penalty (ps)",
                      "Worst hold slack (ps)"], rows)


def end_table(buffers):
    counts = Counter((row["class"], row["chain_end"]) for row in buffers)
    rows = [[name, end, count] for (name, end), count in sorted(counts.items(), key=lambda item: -item[1])]
    return fmt_table(["Class", "Buffer chain ends at", "Buffers"], rows)


def pair_table(buffers, top):
    pairs = defaultdict(list)
    for row in buffers:
        pairs[(row["launch_branch"], row["capture_branch"])].append(row)
    ranked = sorted(pairs.items(), key=lambda item: (-len(item[1]), item[0]))
    rows = []
    for (launch, capture), members in ranked[:top]:
        rows.append([launch, capture, len(members), f"{float(members[0]['branch_delta_ps']):+.1f}",
                     f"{statistics.mean(float(row['register_delta_ps']) for row in members):+.1f}",
                     f"{statistics.mean(float(row['clock_penalty_ps']) for row in members):+.1f}"])
    table = fmt_table(["Launch branch", "Capture branch", "Buffers", "Branch delta (ps)", "Register delta (ps)",
                       "Clock penalty (ps)"], rows)
    return table, len(pairs)


def chain_table(links, branch_latency, limit):
    chains = defaultdict(list)
    for row in links:
        chains[row["chain"]].append(row)
    rows = []
    totals = Counter()
    for chain in sorted(chains, key=int):
        flops = [row for row in chains[chain] if row["branch"]]
        if not flops:
            sys.exit(f"hold classes: chain {chain} has no flops")
        buffers = sum(int(row["hold_buffers"]) for row in chains[chain])
        crossings = far_branches = far_registers = buffers_at_crossings = 0
        largest_branch = largest_register = 0.0
        for previous, current in zip(flops, flops[1:]):
            register_delta = abs(float(current["latency_ps"]) - float(previous["latency_ps"]))
            largest_register = max(largest_register, register_delta)
            if register_delta > limit:
                far_registers += 1
            if previous["branch"] == current["branch"]:
                continue
            crossings += 1
            buffers_at_crossings += int(current["hold_buffers"])
            branch_delta = abs(branch_latency[current["branch"]] - branch_latency[previous["branch"]])
            largest_branch = max(largest_branch, branch_delta)
            if branch_delta > limit:
                far_branches += 1
        branches = len({row["branch"] for row in flops})
        row = [chain, len(flops), branches, crossings, far_branches, f"{largest_branch:.1f}", far_registers,
               f"{largest_register:.1f}", buffers, buffers_at_crossings]
        rows.append(row)
        for index in (1, 3, 4, 6, 8, 9):
            totals[index] += row[index]
    rows.append(["all", totals[1], "", totals[3], totals[4], "", totals[6], "", totals[8], totals[9]])
    crossing_chains = sum(1 for row in rows[:-1] if row[3] > 0)
    headers = ["Chain", "Flops", "Branches", "Links across branches", f"Branch delta > {limit:g} ps", "Largest (ps)",
               f"Register delta > {limit:g} ps", "Largest (ps)", "Hold buffers", "On links across"]
    return fmt_table(headers, rows), crossing_chains, len(rows) - 1


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--folder", type=Path, required=True)
    parser.add_argument("--pairs", type=int, default=15)
    parser.add_argument("--limit", type=float, default=20.0, help="latency difference in ps along a chain")
    args = parser.parse_args()

    buffers = read_table(args.folder / "hold_buffers.tsv", BUFFER_FIELDS)
    branches = read_table(args.folder / "branches.tsv", BRANCH_FIELDS)
    links = read_table(args.folder / "scan_links.tsv", LINK_FIELDS)
    if not buffers:
        sys.exit("hold classes: no hold buffers in the table")
    if not links:
        sys.exit("hold classes: no scan chain was followed")
    branch_latency = {row["branch"]: float(row["mean_ps"]) for row in branches}
    for row in buffers:
        for side in ("launch_branch", "capture_branch"):
            if not row[side]:
                sys.exit(f"hold classes: {row['buffer']} has no {side.replace('_', ' ')}")
    for row in links:
        if row["branch"] and row["branch"] not in branch_latency:
            sys.exit(f"hold classes: flop {row['flop']} is on branch {row['branch']}, which has no latency")

    pairs, pair_count = pair_table(buffers, args.pairs)
    chains, crossing_chains, chain_count = chain_table(links, branch_latency, args.limit)
    scan_buffers = [row for row in buffers if row["class"] == "scan_in"]
    text = "\n\n".join([
        f"Hold buffers by class ({len(buffers)} buffers)\n" + class_table(buffers),
        "Where each buffer's chain of buffers ends\n" + end_table(buffers),
        f"Launch and capture branches, {min(args.pairs, pair_count)} of {pair_count} pairs "
        "(delta is capture minus launch, FF, no derates)\n" + pairs,
        "Scan-in class by branch pair\n" + pair_table(scan_buffers, args.pairs)[0],
        f"Top scan chains ({crossing_chains} of {chain_count} cross branches)\n" + chains,
    ])
    (args.folder / "hold_classes.txt").write_text(text + "\n")
    print(text)


if __name__ == "__main__":
    main()
