# Run as: klayout -b -r scripts/check_via_enclosure.py -rd gds=G -rd block=B
#   -rd vias="V1 V2 ..." [-rd pending=signoff/pending]
import sys

import pya

# The sign-off DRC draws only windows of a large die, and its deck does not
# report every short enclosure at a cut's short edges, so every cut of the
# die is measured here against the rules of enclosure on two opposite sides.
# A cut passes when its left and right sides, or its top and bottom sides,
# both lie the rule's distance inside the metal. Not measured: the one-side
# rules (V1.M2.EN.2, V2.M3.EN.2), the 5 nm part of V1.M1.EN.1, V9.PAD.EN.2,
# the V0 rules and the AUX rules.

# KIT LAYERS AND RULES
# Stream layers at datatype 0; rule name, cut, metal and enclosure in nm as
# the kit deck's rule text gives them.
LAYERS = {
    "M1": 19, "V1": 21, "M2": 20, "V2": 25, "M3": 30, "V3": 35, "M4": 40, "V4": 45,
    "M5": 50, "V5": 55, "M6": 60, "V6": 65, "M7": 70, "V7": 75, "M8": 80, "V8": 85,
    "M9": 90, "V9": 95,
}
RULES = [
    ("V1.M1.EN.1", "V1", "M1", 2),
    ("V2.M2.EN.1", "V2", "M2", 5),
    ("V3.M3.EN.1", "V3", "M3", 5),
    ("V3.M4.EN.2", "V3", "M4", 11),
    ("V4.M4.EN.1", "V4", "M4", 11),
    ("V5.M5.EN.1", "V5", "M5", 11),
    ("V6.M6.EN.1", "V6", "M6", 11),
    ("V7.M7.EN.1", "V7", "M7", 11),
    ("V8.M8.EN.1", "V8", "M8", 20),
    ("V8.M9.EN.2", "V8", "M9", 20),
    ("V9.M9.EN.1", "V9", "M9", 20),
]
VIAS = ["V1", "V2", "V3", "V4", "V5", "V6", "V7", "V8", "V9"]
LISTED_CUTS = 20


def fail(message):
    print(f"FAIL {message}")
    sys.exit(1)


def pending_keys(path):
    keys = set()
    try:
        with open(path) as handle:
            for line in handle:
                if line.strip() and not line.startswith("#"):
                    keys.add(line.split()[0])
    except FileNotFoundError:
        pass
    return keys


def layer_region(layout, top, name, store):
    index = layout.find_layer(LAYERS[name], 0)
    if index is None:
        return pya.Region()
    return pya.Region(top.begin_shapes_rec(index), store)


def side_enclosure(cut, metal, limit, grow):
    """Largest enclosure in dbu, up to limit, of one side of cut; None where the cut is outside."""
    if not pya.Region(cut).not_inside(metal).is_empty():
        return None
    low, high = 0, limit
    if pya.Region(grow(cut, high)).not_inside(metal).is_empty():
        return high
    while high - low > 1:
        middle = (low + high) // 2
        if pya.Region(grow(cut, middle)).not_inside(metal).is_empty():
            low = middle
        else:
            high = middle
    return low


SIDES = [
    ("left", lambda box, d: pya.Box(box.left - d, box.bottom, box.right, box.top)),
    ("right", lambda box, d: pya.Box(box.left, box.bottom, box.right + d, box.top)),
    ("bottom", lambda box, d: pya.Box(box.left, box.bottom - d, box.right, box.top)),
    ("top", lambda box, d: pya.Box(box.left, box.bottom, box.right, box.top + d)),
]


def main():
    gds_path = globals().get("gds")
    block_name = globals().get("block")
    if not gds_path or not block_name:
        fail("via enclosure: give -rd gds=FILE -rd block=NAME")
    pending_path = globals().get("pending", "signoff/pending")
    drawn = globals().get("vias", "").split()
    if not drawn or any(via not in VIAS for via in drawn):
        fail(f"via enclosure: give -rd vias with the via layers that the level draws, of {' '.join(VIAS)}")
    key = f"via_enclosure_{block_name}"
    listed = key in pending_keys(pending_path)

    layout = pya.Layout()
    try:
        layout.read(gds_path)
    except RuntimeError as error:
        fail(f"{block_name} via enclosure: cannot read {gds_path}: {error}")
    tops = list(layout.top_cells())
    if len(tops) != 1:
        fail(f"{block_name} via enclosure: {len(tops)} top cells in {gds_path}")
    top = tops[0]
    dbu = layout.dbu
    die = top.bbox()
    print(f"{block_name}: {gds_path}, top cell {top.name}, die {die.width() * dbu:.3f} x {die.height() * dbu:.3f} um, "
          f"every cut measured")

    # Hierarchical regions: the partitions' cells are measured once, in
    # the context of the metal around each of their instances.
    store = pya.DeepShapeStore()
    store.threads = int(globals().get("threads", "4"))
    failed = False
    missed_total = 0
    for name in [via for via in VIAS if via not in drawn]:
        count = layer_region(layout, top, name, store).count()
        if count:
            print(f"FAIL {block_name} {name}: {count} cuts drawn, whose enclosure this check does not measure")
            failed = True
        else:
            print(f"{block_name} {name}: no cuts drawn, as the level's layers give")

    metals = {}
    rules = [rule for rule in RULES if rule[1] in drawn]
    for rule, via, metal, enclosure_nm in rules:
        cuts = layer_region(layout, top, via, store)
        cuts.merged_semantics = False
        count = cuts.count()
        if count == 0:
            print(f"FAIL {block_name} {rule}: no {via} cuts in the layout")
            failed = True
            continue
        if metal not in metals:
            metals[metal] = layer_region(layout, top, metal, store).merged()
        metal_region = metals[metal]
        enclosure = int(round(enclosure_nm * 1e-3 / dbu))
        across = cuts.sized(enclosure, 0, 2).not_inside(metal_region)
        along = cuts.sized(0, enclosure, 2).not_inside(metal_region)
        bad = cuts.interacting(across).interacting(along)
        bad_count = bad.count()
        print(f"{block_name} {rule} ({enclosure_nm} nm on two opposite sides): {count} cuts, {bad_count} short")
        if bad_count == 0:
            continue
        missed_total += bad_count
        metal_index = layout.find_layer(LAYERS[metal], 0)
        for listed_index, polygon in enumerate(bad.dup().flatten().each()):
            if listed_index >= LISTED_CUTS:
                print(f"  ... {bad_count - LISTED_CUTS} more")
                break
            box = polygon.bbox()
            reach = box.enlarged(4 * enclosure, 4 * enclosure)
            window = pya.Region(top.begin_shapes_rec_touching(metal_index, reach)).merged()
            figures = []
            for side, grow in SIDES:
                value = side_enclosure(box, window, 4 * enclosure, grow)
                if value is None:
                    figures.append("out")
                else:
                    figures.append(f"{'>=' if value == 4 * enclosure else ''}{value * dbu * 1000:.0f}")
            centre = box.center()
            print(f"  {rule} at ({centre.x * dbu:.3f}, {centre.y * dbu:.3f}) um: "
                  f"enclosure left/right/bottom/top {'/'.join(figures)} nm")

    if missed_total and listed:
        print(f"OPEN {block_name} via enclosure: short cuts {missed_total}, listed as {key}")
    elif missed_total:
        print(f"FAIL {block_name} via enclosure: short cuts {missed_total} and no row {key} in {pending_path}")
        failed = True
    elif listed:
        print(f"FAIL {block_name} via enclosure: every cut is met, remove the row {key}")
        failed = True
    elif not failed:
        print(f"PASS {block_name} via enclosure: every cut of {len(rules)} rules met")
    sys.exit(1 if failed else 0)


main()
