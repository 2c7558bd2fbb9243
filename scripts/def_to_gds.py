# Run as: klayout -b -r scripts/def_to_gds.py -rd layout_def=D -rd out=G -rd lyt=T
#   -rd lefs="TECH.lef CELLS.lef ..." -rd gds="CELLS.gds ..." -rd empty="PATTERN ..."
import fnmatch
import sys

import pya


def fail(message):
    print(f"def_to_gds: {message}")
    sys.exit(1)


lef_list = lefs.split()
gds_list = gds.split()
empty_patterns = empty.split() if "empty" in globals() else []

# DEF WITH CELL ABSTRACTS
# The technology's stream settings give the layer map; LEF paths are given
# here in full, because the technology file's own paths count from the
# folder of the DEF.
technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_list
options.lefdef_config.macro_resolution_mode = 1
layout = pya.Layout()
layout.read(layout_def, options)
top_cells = list(layout.top_cells())
if len(top_cells) != 1:
    fail(f"{len(top_cells)} top cells after reading {layout_def}")
top = top_cells[0]

# CELL LAYOUTS
# Each GDS is read into the same layout, where it overwrites the abstract
# of every cell of the same name. Unused library cells end up as extra top
# cells and are left out when writing.
lef_macros = set()
for path in lef_list:
    with open(path) as lef:
        lef_macros |= {line.split()[1] for line in lef if line.startswith("MACRO ")}
abstract_names = {layout.cell(index).name for index in top.each_child_cell()} & lef_macros
replaced = set()
for path in gds_list:
    library = pya.Layout()
    library.read(path)
    replaced |= abstract_names & {cell.name for cell in library.each_cell()}
    read_options = pya.LoadLayoutOptions()
    read_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
    layout.read(path, read_options)

# Cells without a layout stay as abstracts (pins and outline only), which is
# allowed only for the names given as empty.
missing = sorted(name for name in abstract_names - replaced
                 if not any(fnmatch.fnmatch(name, pattern) for pattern in empty_patterns))
if missing:
    fail(f"no layout for {len(missing)} cells: {' '.join(missing[:10])}")

# BLACK BOXES
# The SRAM models have no layout of their own, and integration merges the
# memories' layouts in their place. They are written as empty cells, as the
# platform's own flow writes them, so their abstracts' pins and supply strips
# are never read as drawn metal.
black_boxes = sorted(abstract_names - replaced)
for name in black_boxes:
    layout.cell(layout.cell_by_name(name)).clear_shapes()

# WRITE
save = pya.SaveLayoutOptions()
save.format = "GDS2"
# No dates in the header, so that a rebuilt GDS is byte-identical and a
# block's sign-off run, which is bound to its GDS by content, still matches.
save.gds2_write_timestamps = False
save.select_cell(top.cell_index())
layout.write(out, save)
print(f"def_to_gds: wrote {out} with {len(replaced)} cell layouts; empty black boxes: {' '.join(black_boxes) or 'none'}")
