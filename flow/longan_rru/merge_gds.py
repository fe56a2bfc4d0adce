# ============================================================================
# merge_gds.py  block GDS from the DEF, kit cells and slices
# ============================================================================

# Run as: klayout -zz -r merge_gds.py -rd design=DEF -rd out=GDS -rd lyt=LYT
#         -rd lefs="LEF ..." -rd cells="KIT.gds ..." -rd blocks="SLICE.gds ..."
#         -rd scratch=DIR [-rd empty="PATTERN ..."]
import fnmatch
import os
import sys

import pya

technology = pya.Technology()
technology.load(lyt)

options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(path) for path in lefs.split()]
lefdef.read_lef_with_def = False
lefdef.produce_obstructions = False

layout = pya.Layout()
layout.read(design, options)
top = layout.top_cell()

# ----------------------------------------------------------------------------
# Kit cells
# ----------------------------------------------------------------------------

kit = pya.Layout()
kit.dbu = layout.dbu
for path in cells.split():
    kit.read(path)
kit_names = {cell.name for cell in kit.each_cell()}

# ----------------------------------------------------------------------------
# Slices
# ----------------------------------------------------------------------------

# A slice's GDS brings its own copies of the kit cells, which take the place
# of the block's, and its own via cells. A via cell whose name the block
# also uses is renamed first, so that neither overwrites the other.
overwrite = pya.LoadLayoutOptions()
overwrite.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
block_names = {cell.name for cell in layout.each_cell()}
for path in blocks.split():
    block = pya.Layout()
    block.read(path)
    block_top = block.top_cell().name
    renamed = 0
    for cell in block.each_cell():
        if cell.name != block_top and cell.name not in kit_names and cell.name in block_names:
            block.rename_cell(cell.cell_index(), block_top + "_" + cell.name)
            renamed += 1
    staged = os.path.join(scratch, os.path.basename(path))
    block.write(staged)
    layout.read(staged, overwrite)
    print("merge_gds: %s from %s, %d cells renamed" % (block_top, path, renamed))

# ----------------------------------------------------------------------------
# Kit cells over their frames
# ----------------------------------------------------------------------------

# Every kit cell, the block's and the slices' alike, takes the kit's own
# layout, copied over the frame that the DEF or a slice left under its name.
empty = globals().get("empty", "").split()
missing = []
for cell in layout.each_cell():
    if cell.cell_index() == top.cell_index():
        continue
    if cell.name in kit_names:
        source = kit.cell(cell.name)
        cell.clear()
        mapping = pya.CellMapping()
        mapping.for_single_cell(layout, cell.cell_index(), kit, source.cell_index())
        cell.copy_tree_shapes(source, mapping)
        continue
    if cell.is_empty() and not cell.name.startswith("VIA_"):
        if any(fnmatch.fnmatch(cell.name, pattern) for pattern in empty):
            continue
        missing.append(cell.name)

if missing:
    print("merge_gds: no layout for " + " ".join(sorted(missing)))
    sys.exit(1)

layout.write(out)
print("merge_gds: wrote %s, top cell %s, %d cells" % (out, top.name, layout.cells()))
