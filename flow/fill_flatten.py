# the kit's fill script places fill cells; sign-off takes extra shapes only as shapes of the top cell, so the
# fill cells' shapes are copied into it and the cells removed
# run as: klayout -zz -r flow/fill_flatten.py -rd input=GDS -rd out=GDS
import re

import pya

layout = pya.Layout()
layout.read(input)
top = layout.top_cell()
fill = re.compile(r".*_FILL_CELL$")
cells = [cell.cell_index() for cell in layout.each_cell() if fill.match(cell.name)]

shapes = 0
for layer in layout.layer_indexes():
    found = top.begin_shapes_rec(layer)
    found.unselect_all_cells()
    found.select_cells(cells)
    region = pya.Region(found)
    shapes += region.count()
    top.shapes(layer).insert(region)
layout.delete_cells(cells)

if len(layout.top_cells()) != 1:
    raise RuntimeError(f"fill: expected one top cell, found {[cell.name for cell in layout.top_cells()]}")
# no timestamps, so that the same layout streams to the same bytes
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(out, options)
print(f"fill: {len(cells)} fill cells, {shapes} shapes moved into {top.name}")
