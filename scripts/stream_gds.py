# ============================================================================
# stream_gds.py  Final DEF merged with kit GDS into one stream
# ============================================================================
# klayout -zz -r scripts/stream_gds.py -rd def_path=IN.def -rd out=OUT.gds -rd top=tdec
#   -rd lefs="A.lef B.lef" -rd gds="A.gds B.gds" -rd tech_path=X.lyt

import os
import sys

import pya

tech = pya.Technology()
tech.load(tech_path)
options = tech.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

# The layer map is named relative to the technology file, but KLayout looks
# for it beside the DEF
map_file = options.lefdef_config.map_file
if map_file and not os.path.isabs(map_file):
    options.lefdef_config.map_file = os.path.join(os.path.dirname(tech_path), map_file)

layout = pya.Layout()
layout.read(def_path, options)
top_index = layout.cell(top).cell_index()

# Cell views from the kit replace the LEF abstracts
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in gds.split():
    layout.read(path)

final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(top).copy_tree(layout.cell(top))

# Every master that the DEF places must have a layout. Some of the kit's
# macro subcells are empty in its own GDS and are not judged.
errors = 0
final_top = final.cell(top)
masters = {final.cell(index).name for index in final_top.each_child_cell()}
for cell in final.each_cell():
    if cell.name in masters and not cell.name.startswith("VIA_") and cell.is_empty():
        print(f"ERROR: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"ERROR: orphan cell {cell.name}")
        errors += 1
if errors:
    sys.exit(1)

final.write(out)
print(f"Wrote {out} with {final.cells()} cells")
