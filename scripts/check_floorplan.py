#!/usr/bin/env python3
"""Hold a placed block and the flow's settings to the floorplan and scan targets."""

import argparse
import bisect
import pathlib
import re
import sys
from collections import defaultdict

TARGETS = {
    "ope_part": {"signal_layers": "M2-M6", "max_util": 0.57, "chains": 8, "min_chain_port": 0, "pin_order": False},
    "ope_top": {"signal_layers": "M2-M7", "max_util": None, "chains": 8, "min_chain_port": 32, "pin_order": True},
}
MAX_SLVT_SHARE = 0.28
TAP_REACH_UM = 30.0
MACRO_ORIENTS = {"N", "FN"}
PAIRED_MACROS = {"ope_part": ("fakeregfile_128x64", "outline_min_channel"),
                 "ope_top": ("fakeram_256x128", "outline_sram_channel")}
TOP_ASPECT = (1.8, 2.2)
REGION_SHARE = 0.9
SOUTH_EDGE_UM = 1.0
MAX_CHANNEL_UM = 12.0
LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]


class Misses:
    """Results of one level; a miss that signoff/pending lists is open, not failed."""

    def __init__(self, block="", pending=pathlib.Path("signoff/pending")):
        self.items = []
        self.block = block
        self.listed = set()
        if pending.exists():
            self.listed = {line.split()[0] for line in pending.read_text().splitlines() if line.strip()}

    def check(self, name, passed, detail):
        self.items.append((name, passed, detail))

    def report(self):
        failed = False
        for name, passed, detail in self.items:
            key = f"floorplan_{name.replace(' ', '_')}_{self.block}"
            if key in self.listed and passed:
                verdict, failed = "FAIL", True
                detail += f" (met: remove the row {key})"
            elif key in self.listed:
                verdict = "OPEN"
                detail += f" (listed as {key})"
            else:
                verdict = "PASS" if passed else "FAIL"
                failed |= not passed
            print(f"{verdict}  {name:<22} {detail}")
        return not failed


def read_lefs(paths):
    macros = {}
    for path in paths:
        name = None
        pin = None
        for line in pathlib.Path(path).read_text().splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                macros[name] = {"class": "", "size": (0.0, 0.0), "pin_x": []}
            elif name and words[0] == "CLASS" and not macros[name]["class"]:
                macros[name]["class"] = " ".join(words[1:]).rstrip(" ;")
            elif name and words[0] == "SIZE":
                macros[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and pin not in ("VDD", "VSS") and words[0] == "RECT":
                macros[name]["pin_x"] += [float(words[1]), float(words[3])]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return macros


def sections(text):
    found = {}
    for match in re.finditer(r"^(COMPONENTS|PINS|NETS|SPECIALNETS) \d+ ;(.*?)^END \1", text, re.S | re.M):
        found[match.group(1)] = match.group(2)
    return found


def parse_pins(section, units):
    pins = {}
    for record in section.split(";"):
        words = record.split()
        if len(words) < 2 or words[0] != "-":
            continue
        item = {"layer": None, "x": None, "y": None}
        for index, word in enumerate(words):
            if word == "LAYER":
                item["layer"] = words[index + 1]
            if word in ("PLACED", "FIXED"):
                item["x"] = float(words[index + 2]) / units
                item["y"] = float(words[index + 3]) / units
        pins[words[1]] = item
    return pins


def read_def_pins(path):
    """Die and pins of a DEF, read only as far as its PINS section, for routed layouts."""
    if not path.is_file():
        raise SystemExit(f"FAIL  {path} is missing")
    units, die, lines = None, None, None
    with open(path) as layout:
        for line in layout:
            if units is None and line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif die is None and line.startswith("DIEAREA"):
                die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", line).groups()]
            elif lines is None and re.match(r"PINS \d+ ;", line):
                lines = []
            elif lines is not None and line.startswith("END PINS"):
                break
            elif lines is not None:
                lines.append(line)
    if units is None or die is None or lines is None:
        raise SystemExit(f"FAIL  {path} has no UNITS, DIEAREA or PINS section")
    return {"die": die, "pins": parse_pins("".join(lines), units)}


def read_def(path):
    text = pathlib.Path(path).read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(v) / units for v in re.search(r"DIEAREA \( (\S+) (\S+) \) \( (\S+) (\S+) \)", text).groups()]
    rows = []
    for match in re.finditer(r"^ROW \S+ (\S+) (\S+) (\S+) \S+ DO (\d+) BY (\d+) STEP (\S+) (\S+)", text, re.M):
        site, x, y, count, _, step, _ = match.groups()
        rows.append((float(x) / units, float(y) / units, int(count) * float(step) / units))
    parts = sections(text)
    components = {}
    for record in parts["COMPONENTS"].split(";"):
        words = record.split()
        if len(words) < 3 or words[0] != "-":
            continue
        item = {"master": words[2], "status": "UNPLACED", "x": 0.0, "y": 0.0, "orient": "N"}
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                item["status"] = word
                item["x"] = float(words[index + 2]) / units
                item["y"] = float(words[index + 3]) / units
                item["orient"] = words[index + 5]
        components[words[1]] = item
    pins = parse_pins(parts["PINS"], units)
    nets = {}
    for record in parts["NETS"].split(";"):
        words = record.split()
        if len(words) < 2 or words[0] != "-":
            continue
        members = re.findall(r"\( (\S+) (\S+) \)", record.split("+")[0])
        nets[words[1]] = members
    return {"die": die, "rows": rows, "components": components, "pins": pins, "nets": nets}


def read_settings(path):
    settings = {}
    for line in pathlib.Path(path).read_text().splitlines():
        match = re.match(r"set (\w+) (.*)$", line.strip())
        if match:
            value = match.group(2).strip()
            if value.startswith("{") and value.endswith("}"):
                value = value[1:-1].strip()
            settings[match.group(1)] = value
    return settings


def tcl_dict(text):
    words = re.findall(r"\{[^{}]*\}|\S+", text)
    return {words[i]: [int(v) for v in words[i + 1].strip("{}").split()] for i in range(0, len(words), 2)}


def area(size):
    return size[0] * size[1]


def boxes_overlap(a, b, tolerance=1e-3):
    return (a[0] < b[2] - tolerance and b[0] < a[2] - tolerance
            and a[1] < b[3] - tolerance and b[1] < a[3] - tolerance)


def footprint(item, size):
    width, height = size
    if item["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (item["x"], item["y"], item["x"] + width, item["y"] + height)


class Netlist:
    def __init__(self, design):
        self.pin_net = {}
        self.net_pins = design["nets"]
        for net, members in self.net_pins.items():
            for inst, pin in members:
                self.pin_net[(inst, pin)] = net
        self.components = design["components"]

    def loads(self, net):
        return [(inst, pin) for inst, pin in self.net_pins.get(net, []) if inst != "PIN" and pin not in ("Y", "QN", "GCLK", "H", "L")]

    def driver(self, net):
        for inst, pin in self.net_pins.get(net, []):
            if inst == "PIN" or pin in ("Y", "QN", "GCLK", "H", "L"):
                return inst, pin
        return None

    def is_buffer(self, inst):
        master = self.components.get(inst, {}).get("master", "")
        return master.startswith(("BUF", "HB", "INV"))

    def clock_port(self, inst):
        net = self.pin_net.get((inst, "CLK"))
        for _ in range(64):
            driver = self.driver(net) if net else None
            if driver is None:
                return None
            source, pin = driver
            if source == "PIN":
                return pin
            master = self.components[source]["master"]
            if master.startswith("ICG"):
                net = self.pin_net.get((source, "CLK"))
            else:
                net = self.pin_net.get((source, "A"))
        return None

    def scan_successor(self, net, visited, out_bus):
        """Follow a net through buffers and inverters to the next SI pin or scan output."""
        found = []
        pending = [net]
        while pending:
            current = pending.pop()
            if current in visited:
                continue
            visited.add(current)
            for inst, pin in self.net_pins.get(current, []):
                if inst == "PIN":
                    if pin.startswith(out_bus + "["):
                        found.append(("PIN", pin))
                elif pin == "SI":
                    found.append((inst, pin))
                elif pin == "A" and self.is_buffer(inst):
                    out = self.pin_net.get((inst, "Y"))
                    if out:
                        pending.append(out)
        return found


def check_chains(misses, design, settings, block, macros):
    netlist = Netlist(design)
    chains = tcl_dict(settings["scan_chains"])
    first_stage = settings["scan_first_stage"].split()
    in_bus, out_bus = settings["scan_in_bus"], settings["scan_out_bus"]
    scan_flops = {name for name, item in design["components"].items() if item["master"].startswith("SDFH")}
    target = TARGETS[block]
    ports = sorted(port for domain in chains.values() for port in domain)
    misses.check("chain count", len(ports) == target["chains"] and min(ports) >= target["min_chain_port"],
                 f"{len(ports)} chains on ports {ports[0]}..{ports[-1]}")
    seen = set()
    lengths = []
    problems = []
    spread = []
    for domain, indexes in chains.items():
        domain_lengths = []
        for index in indexes:
            start = f"{in_bus}[{index}]"
            net = netlist.pin_net.get(("PIN", start))
            if net is None:
                problems.append(f"{start} has no net")
                continue
            visited = set()
            members = []
            while True:
                successors = [s for s in netlist.scan_successor(net, visited, out_bus) if s != ("PIN", start)]
                if len(successors) != 1:
                    problems.append(f"chain {index} forks or breaks after {members[-1] if members else start}")
                    break
                inst, pin = successors[0]
                if inst == "PIN":
                    if pin != f"{out_bus}[{index}]":
                        problems.append(f"chain {index} ends on port {pin}")
                    break
                if inst in seen:
                    problems.append(f"{inst} is in two chains")
                    break
                seen.add(inst)
                members.append(inst)
                clock = netlist.clock_port(inst)
                if clock != domain:
                    problems.append(f"chain {index} ({domain}) holds {inst} on {clock}")
                net = netlist.pin_net.get((inst, "QN"))
            lengths.append(len(members))
            domain_lengths.append(len(members))
            if members and any(re.fullmatch(p.replace("*", ".*"), members[-1]) for p in first_stage):
                problems.append(f"chain {index} ends on synchronizer stage {members[-1]}")
        if domain_lengths and max(domain_lengths) > 1.1 * min(domain_lengths) + 1:
            spread.append(f"{domain} {min(domain_lengths)}..{max(domain_lengths)}")
    misses.check("chains traced", not problems, "; ".join(problems[:4]) or f"lengths {min(lengths)}..{max(lengths)}")
    misses.check("every scan flop chained", seen == scan_flops, f"{len(seen)} of {len(scan_flops)} scan flops")
    misses.check("chain balance", bool(lengths) and not spread, ", ".join(spread) or "within 10% in each domain")

    enable_port = settings["scan_enable_port"]
    net = netlist.pin_net.get(("PIN", enable_port))
    max_fanout = int(settings["max_fanout"])
    reached, worst, bad = 0, 0, []
    pending = [net] if net else []
    while pending:
        current = pending.pop()
        loads = netlist.loads(current)
        worst = max(worst, len(loads))
        for inst, pin in loads:
            if pin == "SE":
                reached += 1
            elif pin == "A" and netlist.is_buffer(inst):
                pending.append(netlist.pin_net.get((inst, "Y")))
            elif pin == enable_port and macros[design["components"][inst]["master"]]["class"].startswith("BLOCK"):
                continue
            else:
                bad.append(f"{inst}/{pin}")
    se_pins = sum(1 for name, item in design["components"].items()
                  if item["master"].startswith(("SDFH", "ICG")))
    misses.check("scan enable tree", reached == se_pins and worst <= max_fanout and not bad,
                 f"{reached} of {se_pins} SE pins, largest fanout {worst} (limit {max_fanout})"
                 + (f", also drives {bad[0]}" if bad else ""))


def pin_edges(item, macros):
    """West and east x of a macro, and the side that its signal pins are on."""
    macro = macros[item["master"]]
    width = macro["size"][0]
    west = max(macro["pin_x"]) < width / 2
    if item["orient"] == "FN":
        west = not west
    return item["x"], item["x"] + width, "west" if west else "east"


def check_pairs(misses, design, settings, block, macros, blocks):
    master, setting = PAIRED_MACROS[block]
    channel = float(settings[setting])
    paired = {name: item for name, item in blocks.items() if item["master"] == master}
    height = macros[master]["size"][1]
    lonely = []
    for name, item in paired.items():
        west, east, side = pin_edges(item, macros)
        partner = None
        for other, other_item in paired.items():
            other_west, other_east, other_side = pin_edges(other_item, macros)
            if other == name or abs(other_item["y"] - item["y"]) > height / 2:
                continue
            if side == "east" and other_side == "west" and other_west - east >= channel - 0.01:
                partner = other
            if side == "west" and other_side == "east" and west - other_east >= channel - 0.01:
                partner = other
        if partner is None:
            lonely.append(name.replace("\\", ""))
    misses.check("macro pairs", bool(paired) and not lonely,
                 f"{len(lonely)} of {len(paired)} {master} without a partner facing it across {channel} um"
                 + (f", such as {lonely[0]}" if lonely else ""))
    return paired


def share_inside(points, box):
    inside = sum(1 for x, y in points if box[0] <= x <= box[2] and box[1] <= y <= box[3])
    return inside / len(points) if points else 0.0


def check_bank_channels(misses, design, macros, core, banks):
    """Banks along the north edge, and each bank's registers in the channel that its pins face."""
    height = max(macros[item["master"]]["size"][1] for item in banks.values())
    top = max(item["y"] for item in banks.values()) + height
    misses.check("bank field", abs(top - core[3]) < 0.3 and min(item["y"] for item in banks.values()) > (core[1] + core[3]) / 2,
                 f"banks from {min(item['y'] for item in banks.values()):.2f} to {top:.2f} um, core top {core[3]:.2f} um")
    edges = sorted(pin_edges(item, macros) for item in banks.values())
    worst = (1.0, "")
    for name, item in banks.items():
        index = re.search(r"gen_bank\\?\[(\d+)\\?\]", name).group(1)
        west, east, side = pin_edges(item, macros)
        if side == "east":
            facing = min((e[0] for e in edges if e[0] >= east - 0.01 and e[2] == "west"), default=core[2])
            box = (east, core[1], facing, core[3])
        else:
            facing = max((e[1] for e in edges if e[1] <= west + 0.01 and e[2] == "east"), default=core[0])
            box = (facing, core[1], west, core[3])
        prefix = f"gen_bank[{index}]."
        points = [(c["x"], c["y"]) for n, c in design["components"].items()
                  if n.replace("\\", "").startswith(prefix) and macros[c["master"]]["class"].startswith("CORE")]
        share = share_inside(points, box)
        worst = min(worst, (share, f"gen_bank[{index}]"))
    misses.check("pipeline channels", worst[0] >= REGION_SHARE,
                 f"at least {100 * worst[0]:.0f}% of each bank's registers in the channel that its pins face"
                 + (f" (fewest: {worst[1]})" if worst[1] else ""))


def check_fifo_slices(misses, design, settings, core):
    """Each byte slice of the stream FIFOs over its own pins, in the south band."""
    pins = design["pins"]
    xs = sorted(pin["x"] for name, pin in pins.items() if pin["x"] is not None and name not in ("VDD", "VSS"))
    pitch = min(b - a for a, b in zip(xs, xs[1:]) if b > a)
    band_top = core[1] + float(settings["outline_fifo_band"])
    slices = defaultdict(list)
    for name, item in design["components"].items():
        match = re.match(r"u_stream\.u_(?:input|output)_fifo\.g_row\[\d+\]\.row_q\[(\d+)\]", name.replace("\\", ""))
        if match:
            bit = int(match.group(1))
            slices[bit // 8 if bit < 512 else "last"].append((item["x"], item["y"]))
    worst = (1.0, "")
    for key, points in slices.items():
        if key == "last":
            ends = sorted(pins[name]["x"] for name in ("in_last", "out_last"))
        else:
            ends = [pins[f"in_data[{8 * key}]"]["x"], pins[f"out_data[{8 * key + 7}]"]["x"]]
        box = (ends[0] - pitch, core[1], ends[1] + pitch, band_top)
        worst = min(worst, (share_inside(points, box), f"slice {key}"))
    misses.check("FIFO slices", len(slices) == 65 and worst[0] >= REGION_SHARE,
                 f"{len(slices)} slices, at least {100 * worst[0]:.0f}% of each over its pins in the south band"
                 + (f" (fewest: {worst[1]})" if worst[1] else ""))


def check_pin_edge(misses, design):
    die = design["die"]
    signal_pins = {name: pin for name, pin in design["pins"].items() if name not in ("VDD", "VSS")}
    off_south = [name for name, pin in signal_pins.items() if pin["y"] is None or pin["y"] - die[1] > SOUTH_EDGE_UM]
    misses.check("pins on south edge", not off_south, ", ".join(off_south[:3]) or f"{len(signal_pins)} pins")
    return signal_pins


def check_pin_order(misses, signal_pins, order_file, required):
    """Every pin of the layout in the file, and the file's order from the west end to the east."""
    if not order_file.is_file():
        if required:
            misses.check("pin order", False, f"{order_file} is missing")
        return
    order = [line.strip() for line in order_file.read_text().splitlines() if line.strip() and not line.startswith("#")]
    problems = []
    if len(order) != len(set(order)):
        problems.append("a pin is listed twice")
    absent = [name for name in order if name not in signal_pins]
    if absent:
        problems.append(f"{len(absent)} listed pins not in the layout, such as {absent[0]}")
    unlisted = sorted(set(signal_pins) - set(order))
    if unlisted:
        problems.append(f"{len(unlisted)} pins of the layout not listed, such as {unlisted[0]}")
    placed = [(name, signal_pins[name]["x"]) for name in order if name in signal_pins]
    unplaced = [name for name, x in placed if x is None]
    if unplaced:
        problems.append(f"{len(unplaced)} listed pins unplaced, such as {unplaced[0]}")
    steps = [(west, east) for west, east in zip(placed, placed[1:])
             if west[1] is not None and east[1] is not None and east[1] <= west[1]]
    if steps:
        (west, west_x), (east, east_x) = steps[0]
        problems.append(f"{len(steps)} out of the file's order, first {east} at {east_x:.3f} um"
                        f" after {west} at {west_x:.3f} um")
    misses.check("pin order", not problems,
                 "; ".join(problems) or f"{len(order)} pins west to east as {order_file} lists them")


def check_taps(misses, design, macros):
    taps = defaultdict(list)
    for item in design["components"].values():
        if macros.get(item["master"], {}).get("class") == "CORE WELLTAP":
            taps[round(item["y"], 3)].append(item["x"])
    for xs in taps.values():
        xs.sort()
    far = 0
    total = 0
    for item in design["components"].values():
        kind = macros.get(item["master"], {}).get("class", "")
        if not kind.startswith("CORE") or kind == "CORE WELLTAP":
            continue
        total += 1
        row = taps.get(round(item["y"], 3), [])
        if not row:
            far += 1
            continue
        position = bisect.bisect_left(row, item["x"])
        nearest = min(abs(row[i] - item["x"]) for i in (position - 1, position) if 0 <= i < len(row))
        if nearest > TAP_REACH_UM:
            far += 1
    misses.check("tap reach", far == 0, f"{far} of {total} cells beyond {TAP_REACH_UM} um of a tap in their row")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--block", required=True, choices=sorted(TARGETS))
    parser.add_argument("--build", required=True, type=pathlib.Path)
    parser.add_argument("--stage", default="place")
    parser.add_argument("--flow", default="flow", type=pathlib.Path)
    parser.add_argument("--lefs", nargs="+")
    parser.add_argument("--order", type=pathlib.Path, help="pin-order file, by default the block's own in the flow")
    parser.add_argument("--pins-only", action="store_true", help="check only the pins' edge and order")
    args = parser.parse_args()

    target = TARGETS[args.block]
    order_file = args.order or args.flow / args.block / "pin_order.txt"
    misses = Misses(args.block)
    if args.pins_only:
        design = read_def_pins(args.build / f"{args.stage}.def")
        signal_pins = check_pin_edge(misses, design)
        check_pin_order(misses, signal_pins, order_file, target["pin_order"])
        return 0 if misses.report() else 1
    if not args.lefs:
        parser.error("--lefs is needed unless --pins-only is given")

    macros = read_lefs(args.lefs)
    design = read_def(args.build / f"{args.stage}.def")
    settings = read_settings(args.flow / args.block / "setup.tcl")
    settings.update(read_settings(args.flow / args.block / "outline.tcl"))

    components = design["components"]
    unknown = sorted({item["master"] for item in components.values() if item["master"] not in macros})
    misses.check("masters known", not unknown, ", ".join(unknown[:5]) or f"{len(components)} instances")
    if unknown:
        return 0 if misses.report() else 1

    unplaced = [name for name, item in components.items() if item["status"] == "UNPLACED"]
    misses.check("all placed", not unplaced, f"{len(unplaced)} unplaced" + (f", such as {unplaced[0]}" if unplaced else ""))

    core = (min(r[0] for r in design["rows"]), min(r[1] for r in design["rows"]),
            max(r[0] + r[2] for r in design["rows"]), max(r[1] for r in design["rows"]) + 0.27)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    blocks = {name: item for name, item in components.items() if macros[item["master"]]["class"].startswith("BLOCK")}
    cells = {name: item for name, item in components.items() if macros[item["master"]]["class"].startswith("CORE")}
    used = sum(area(macros[item["master"]]["size"]) for item in components.values()
               if not macros[item["master"]]["class"].startswith(("CORE SPACER",)))
    utilization = used / core_area
    limit = target["max_util"]
    misses.check("utilization", limit is None or utilization <= limit,
                 f"{100 * utilization:.1f}% of a {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um core"
                 + (f" (limit {100 * limit:.0f}%)" if limit else ""))

    logic = [item for item in cells.values() if macros[item["master"]]["class"] == "CORE"]
    slvt = sum(1 for item in logic if item["master"].endswith("_SL"))
    share = slvt / len(logic) if logic else 0.0
    misses.check("SLVT share", share <= MAX_SLVT_SHARE, f"{100 * share:.1f}% of {len(logic)} cells (limit {100 * MAX_SLVT_SHARE:.0f}%)")

    bad_orient = [f"{name} {item['orient']}" for name, item in blocks.items() if item["orient"] not in MACRO_ORIENTS]
    misses.check("macro orientation", not bad_orient, ", ".join(bad_orient[:3]) or f"{len(blocks)} macros in R0 or MY")

    halo_x, halo_y = (float(v) for v in settings["macro_halo"].split())
    outside, overlaps, intruders = [], [], []
    block_boxes = {name: footprint(item, macros[item["master"]]["size"]) for name, item in blocks.items()}
    names = sorted(block_boxes)
    for index, name in enumerate(names):
        box = block_boxes[name]
        if box[0] < core[0] - 1e-3 or box[1] < core[1] - 1e-3 or box[2] > core[2] + 1e-3 or box[3] > core[3] + 1e-3:
            outside.append(name)
        for other in names[index + 1:]:
            if boxes_overlap(box, block_boxes[other]):
                overlaps.append(f"{name}/{other}")
    keepouts = [(b[0] - halo_x, b[1] - halo_y, b[2] + halo_x, b[3] + halo_y) for b in block_boxes.values()]
    for name, item in cells.items():
        box = footprint(item, macros[item["master"]]["size"])
        if any(boxes_overlap(box, keepout) for keepout in keepouts):
            intruders.append(name)
    misses.check("macros inside core", not outside, ", ".join(outside[:3]) or "all inside")
    misses.check("macro overlaps", not overlaps, ", ".join(overlaps[:3]) or "none")
    misses.check("keep-outs", not intruders,
                 f"{len(intruders)} cells within {halo_x} x {halo_y} um of a macro" + (f", such as {intruders[0]}" if intruders else ""))

    partitions = sorted((item["x"], name) for name, item in blocks.items() if item["master"] == "ope_part")
    if partitions:
        order = [name for _, name in partitions]
        boxes = [block_boxes[name] for name in order]
        gaps = [right[0] - left[2] for left, right in zip(boxes, boxes[1:])]
        row = len({round(box[1], 3) for box in boxes}) == 1
        misses.check("partition row", order == [f"u_part{i}" for i in range(4)] and row and max(gaps) <= MAX_CHANNEL_UM,
                     f"{' '.join(order)} west to east, channels {min(gaps):.2f}..{max(gaps):.2f} um")

    paired = check_pairs(misses, design, settings, args.block, macros, blocks)
    if args.block == "ope_part" and paired:
        check_bank_channels(misses, design, macros, core, paired)
    if args.block == "ope_top":
        aspect = (core[2] - core[0]) / (core[3] - core[1])
        misses.check("aspect", TOP_ASPECT[0] <= aspect <= TOP_ASPECT[1],
                     f"{aspect:.2f} wide to high (range {TOP_ASPECT[0]}..{TOP_ASPECT[1]})")
        check_fifo_slices(misses, design, settings, core)

    signal_pins = check_pin_edge(misses, design)

    layers = settings["signal_layers"]
    misses.check("routing layers", layers == target["signal_layers"], f"signal layers {layers}, specification {target['signal_layers']}")
    top_layer = layers.split("-")[1]
    high = [name for name, pin in signal_pins.items()
            if pin["layer"] and LAYER_ORDER.index(pin["layer"]) > LAYER_ORDER.index(top_layer)]
    misses.check("pin layers", not high, ", ".join(high[:3]) or f"none above {top_layer}")

    check_pin_order(misses, signal_pins, order_file, target["pin_order"])

    check_taps(misses, design, macros)
    check_chains(misses, design, settings, args.block, macros)
    return 0 if misses.report() else 1


if __name__ == "__main__":
    sys.exit(main())
