# ------------------------------------------------------------------------------
# gds.py    Final DEF streamed out with the cells' own layouts
# ------------------------------------------------------------------------------

# Run as: klayout -zz -r flow/gds.py -rd def_file=F.def -rd output=F.gds
#   -rd tech=KIT.lyt -rd layer_map=KIT.map -rd lefs=A.lef:B.lef -rd cells=A.gds:B.gds

import sys

import pya

# ------------------------------------------------------------------------------
# DEF with the kit's layer map
# ------------------------------------------------------------------------------

# The LEF files are named by full path, because the technology's own list
# counts from the DEF's folder and would lose the vias.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = layer_map
lefdef.lef_files = lefs.split(":")
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = False
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# ------------------------------------------------------------------------------
# Cell layouts in place of the LEF abstracts
# ------------------------------------------------------------------------------

placed = set()
for index in top.called_cells():
    cell = layout.cell(index)
    if not cell.name.startswith("VIA_"):
        placed.add(cell.name)
        cell.clear()

merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for library in cells.split(":"):
    layout.read(library, merge)

# Library cells that the design does not place
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

empty = sorted(name for name in placed if layout.cell(name).is_empty())
if empty:
    print("gds: cells without a layout: " + " ".join(empty))
    sys.exit(1)

layout.write(output)
print(f"gds: {len(placed)} cells, top {top.name}, written to {output}")
