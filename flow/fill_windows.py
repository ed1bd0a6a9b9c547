# run as: klayout -zz -r flow/fill_windows.py -rd input=GDS -rd out=FOLDER -rd windows="X1,Y1,X2,Y2 ..."
import os
import sys

import pya

if "input" not in globals() or "out" not in globals() or not (globals().get("windows") or "").split():
    print("fill_windows: needs -rd input=GDS -rd out=FOLDER -rd windows=\"X1,Y1,X2,Y2 ...\" (um)")
    sys.exit(1)
if not os.path.isfile(input):
    print(f"fill_windows: no layout at {input}")
    sys.exit(1)

layout = pya.Layout()
layout.read(input)
tops = layout.top_cells()
if len(tops) != 1:
    print(f"fill_windows: expected one top cell, found {[cell.name for cell in tops]}")
    sys.exit(1)
top = tops[0]

# each window keeps the hierarchy and the chip's coordinates, in a cell of its own name
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
for number, text in enumerate(windows.split()):
    box = pya.DBox(*[float(value) for value in text.split(",")])
    if box.empty() or not box.overlaps(top.dbbox()):
        print(f"fill_windows: window {text} misses {top.name} {top.dbbox()}")
        sys.exit(1)
    clip = layout.clip(top.cell_index(), box.to_itype(layout.dbu))
    layout.rename_cell(clip, f"window{number}")
    options.select_cell(clip)
    layout.write(os.path.join(out, f"window{number}.gds"), options)
    print(f"fill_windows: window{number} {box}")
