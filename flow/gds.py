# ----------------------------------------------------------------------------
# gds.py : routed DEF merged with the cell layouts
# ----------------------------------------------------------------------------

# Run as: klayout -zz -rd def=DEF -rd gds=OUT -rd lefs="..." -rd cells="..."
#         -rd tech=LYT -rd map=MAP -r flow/gds.py

import os
import sys

import pya

# ----------------------------------------------------------------------------
# DEF
# ----------------------------------------------------------------------------

# The LEF files and the layer map are given with full paths, since a .lyt
# resolves its own from the DEF's folder and loses the vias otherwise.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = os.path.abspath(map)
lefdef.lef_files = [os.path.abspath(path) for path in lefs.split()]
lefdef.read_lef_with_def = False
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(globals()["def"], options)
top = layout.top_cell()
print(f"gds: read {globals()['def']}, top cell {top.name}")

# ----------------------------------------------------------------------------
# Cell layouts
# ----------------------------------------------------------------------------

abstracts = {layout.cell(index).name for index in top.each_child_cell()}

merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in cells.split():
    layout.read(path, merge)
    print(f"gds: merged {path}")

missing = []
for name in sorted(abstracts):
    cell = layout.cell(name)
    if name.startswith("VIA_"):
        continue
    if cell is None or (cell.bbox().empty() and cell.child_cells() == 0):
        missing.append(name)
if missing:
    print(f"gds: {len(missing)} cells have no layout: {missing[:10]}")
    sys.exit(1)

# ----------------------------------------------------------------------------
# Pin shapes
# ----------------------------------------------------------------------------

# The kit's deck reads metal on datatype 0 alone, and the DEF's port shapes
# land on the pin datatype 2, so each gets a drawing copy to reach its wire.
copied = 0
for layer_index in layout.layer_indexes():
    info = layout.get_info(layer_index)
    if info.datatype != 2:
        continue
    drawing = layout.layer(info.layer, 0)
    shapes = top.shapes(layer_index)
    region = pya.Region(shapes)
    if region.is_empty():
        continue
    top.shapes(drawing).insert(region)
    copied += region.count()
print(f"gds: {copied} pin shapes copied to drawing")

# ----------------------------------------------------------------------------
# Output
# ----------------------------------------------------------------------------

save = pya.SaveLayoutOptions()
save.format = "GDS2"
layout.write(gds, save)
print(f"gds: wrote {gds}")
