# ============================================================================
# stream_gds.py  DEF to GDS with the kit's cell layouts
# ============================================================================

# Run as: klayout -zz -r stream_gds.py -rd design=D -rd out=G -rd lyt=T
#         -rd lefs="L ..." -rd cells="C.gds ..." [-rd empty="MACRO ..."]
import os
import sys

import pya

technology = pya.Technology()
technology.load(lyt)

# LEF paths go in as absolute paths, so the vias of the DEF are drawn
# wherever the DEF lies.
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(path) for path in lefs.split()]
lefdef.read_lef_with_def = False
lefdef.produce_obstructions = False

layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------

# Each cell of the DEF is a frame drawn from its LEF until its layout is read
# in. The kit's libraries are read into a layout of their own and copied cell
# by cell over the frames of the same name, which keeps every cell an
# instance. Macros that the kit draws in no GDS are left as empty cells.
library = pya.Layout()
library.dbu = layout.dbu
for path in cells.split():
    library.read(path)

allowed_empty = set(globals().get("empty", "").split())
missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    source = library.cell(cell.name)
    if source is None:
        if cell.name in allowed_empty:
            cell.clear()
        elif not cell.name.startswith("VIA_"):
            missing.append(cell.name)
        continue
    cell.clear()
    mapping = pya.CellMapping()
    mapping.for_single_cell_full(layout, cell.cell_index(), library, source.cell_index())
    cell.copy_tree_shapes(source, mapping)

if missing:
    print("stream_gds: no layout for " + " ".join(sorted(missing)))
    sys.exit(1)

layout.write(out)
print("stream_gds: wrote %s, top cell %s, %d cells" % (out, top.name, layout.cells()))
