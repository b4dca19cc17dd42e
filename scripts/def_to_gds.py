"""Stream a routed DEF to GDS with the cells' own layouts, in KLayout.

klayout -b -r scripts/def_to_gds.py -rd def=... -rd gds=... -rd top=... \
  -rd lyt=... -rd map=... -rd lefs="a.lef b.lef" -rd layouts="a.gds b.gds"
"""
import sys

import pya

names = ("def", "gds", "top", "lyt", "map", "lefs", "layouts")
missing = [name for name in names if name not in globals()]
if missing:
    sys.exit(f"def_to_gds: missing -rd {', '.join(missing)}")

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
config = options.lefdef_config
config.map_file = map
config.read_lef_with_def = False
config.lef_files = lefs.split()

layout = pya.Layout()
layout.read(globals()["def"], options)
top_cell = layout.cell(top)
if top_cell is None:
    sys.exit(f"def_to_gds: no cell {top} in the DEF")

# Every cell that the DEF places gets its drawn layout: the LEF abstracts are
# cleared first, and reading the layouts fills the cells of the same name
placed = set()
for cell in layout.each_cell():
    if cell.cell_index() == top_cell.cell_index() or cell.name.startswith("VIA") or "_VIA" in cell.name:
        continue
    placed.add(cell.name)
    cell.clear()
for path in layouts.split():
    layout.read(path)

empty = sorted(name for name in placed if layout.cell(name).is_empty() and layout.cell(name).child_cells() == 0)
if empty:
    sys.exit(f"def_to_gds: no layout for {', '.join(empty)}")

output = pya.Layout()
output.dbu = layout.dbu
output.create_cell(top).copy_tree(top_cell)
output.write(gds)
print(f"def_to_gds: wrote {gds} with {len(placed)} cell layouts")
