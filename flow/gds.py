# a level's DEF streamed to GDS, its cells and macros taken from their own GDS;
# run as: klayout -zz -r flow/gds.py -rd design=DEF -rd lefs="LEF .." -rd layouts="GDS .." -rd map=MAP -rd out=GDS
# [-rd extra="GDS .."] [-rd allow_empty=REGEX]
import re

import pya

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.paths_relative_to_cwd = True
lefdef.read_lef_with_def = False
lefdef.lef_files = lefs.split()
lefdef.map_file = map
lefdef.macro_layout_files = layouts.split()
lefdef.produce_via_geometry = True
lefdef.produce_pins = True
lefdef.produce_labels = True
lefdef.produce_obstructions = False
lefdef.produce_cell_outlines = False
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False

layout = pya.Layout()
layout.read(design, options)
top = layout.top_cells()
if len(top) != 1:
    raise RuntimeError(f"gds: expected one top cell, found {[cell.name for cell in top]}")
top = top[0]

# seal ring, fill and other shapes drawn apart go straight into the top cell
for path in extra.split() if "extra" in globals() else []:
    other = pya.Layout()
    other.read(path)
    for cell in other.top_cells():
        for layer in other.layer_indexes():
            info = other.get_info(layer)
            target = layout.layer(info.layer, info.datatype)
            top.shapes(target).insert(cell.begin_shapes_rec(layer))

# every cell below the top needs a layout of its own: an empty one is a macro that no GDS gave. The SRAMs'
# bit-cell kits hold some cells that are empty in the kit's own GDS
allowed = re.compile(allow_empty if "allow_empty" in globals() else "$^")
empty = [cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index() and cell.is_empty() and not allowed.match(cell.name)]
if empty:
    raise RuntimeError(f"gds: cells without a layout: {' '.join(sorted(empty)[:20])}")

# no timestamps, so that the same layout streams to the same bytes
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(out, options)
print(f"gds: wrote {out}, top cell {top.name}, {layout.cells()} cells")
