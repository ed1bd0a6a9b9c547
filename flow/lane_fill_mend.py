# run as: klayout -zz -r flow/lane_fill_mend.py -rd input=GDS -rd abstract=LEF -rd out=GDS
#         [-rd layers="Metal1 ..."] [-rd edge=UM]
import sys
import time

import pya

started = time.time()

for name in ("input", "abstract", "out"):
    if name not in globals():
        print("lane_fill_mend: needs -rd input=GDS -rd abstract=LEF -rd out=GDS")
        sys.exit(1)

layout = pya.Layout()
layout.read(input)
tops = layout.top_cells()
if len(tops) != 1:
    print(f"lane_fill_mend: expected one top cell, found {[cell.name for cell in tops]}")
    sys.exit(1)
top = tops[0]
dbu = layout.dbu


def units(value):
    return int(round(value / dbu))


FILL, NOFILL, SLIT = 22, 23, 24
TRANS, NOMETFILLER = 26, 160
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
ORDER = list(METALS)
chosen = (globals().get("layers") or "Metal1 Metal2 Metal3 Metal4").split()
unknown = [name for name in chosen if name not in METALS]
if unknown:
    print(f"lane_fill_mend: unknown layers {unknown}")
    sys.exit(1)

# MFil.c and MFil.d, and the margin of the fill patterns, as in the fill stage
EDGE = float(globals().get("edge") or 0.42)
SPACE, TRANS_SPACE, MARGIN = 0.42, 1.0, 0.3
GRID = units(0.005)

# The chip's via pads and wire ends that land on a pin can reach past the pin's own shape, on its layer and on
# the layers next to it, so the fill keeps this much more than the rule to every pin.
PIN_REACH = 0.5

# outline and pins from the abstract
size, origin, pins = None, (0.0, 0.0), {number: pya.Region() for number in METALS.values()}
inside, in_pin, layer_name = False, False, None
with open(abstract) as lef:
    for line in lef:
        words = line.replace(";", " ; ").split()
        if not words:
            continue
        if words[:2] == ["MACRO", top.name]:
            inside = True
        elif inside and words[:2] == ["END", top.name]:
            break
        elif inside and words[0] == "SIZE":
            size = (float(words[1]), float(words[3]))
        elif inside and words[0] == "ORIGIN":
            origin = (float(words[1]), float(words[2]))
        elif inside and words[0] == "PIN":
            in_pin = True
        elif inside and words[0] == "OBS":
            in_pin = False
        elif inside and words[0] == "LAYER":
            layer_name = words[1]
        elif in_pin and words[0] == "RECT" and layer_name in METALS:
            x1, y1, x2, y2 = (float(word) for word in words[1:5])
            pins[METALS[layer_name]].insert(pya.DBox(x1, y1, x2, y2).moved(-origin[0], -origin[1]).to_itype(dbu))
if size is None:
    print(f"lane_fill_mend: no SIZE of {top.name} in {abstract}")
    sys.exit(1)
if all(region.is_empty() for region in pins.values()):
    print(f"lane_fill_mend: no metal pins of {top.name} in {abstract}")
    sys.exit(1)

outline = pya.DBox(0, 0, *size).to_itype(dbu)
inner = pya.Region(outline).sized(-units(EDGE))
print(f"lane_fill_mend: {top.name} outline {outline.to_dtype(dbu)}, layout {top.dbbox()}, fill kept {EDGE:g} um inside")


def flat(number, datatypes):
    region = pya.Region()
    for datatype in datatypes:
        region += pya.Region(top.begin_shapes_rec(layout.layer(number, datatype)))
    return region


def covered(number):
    region = flat(number, (0, FILL)) & pya.Region(outline)
    region.merge()
    return region.area() / outline.area()


# fill patterns for the vacated strips, the smaller ones of the fill stage
scratch = layout.create_cell("lane_fill_mend_scratch")
stages = []
for width, height in ((2.0, 2.0), (1.0, 3.4), (3.4, 1.0), (1.0, 1.0)):
    cell = layout.create_cell(f"lane_fill_mend_{width:g}x{height:g}")
    stages.append((cell, pya.DBox(0, 0, width + 2 * MARGIN, height + 2 * MARGIN).to_itype(dbu), (width, height)))

rows = []
for name in chosen:
    number = METALS[name]
    index = layout.layer(number, FILL)
    before = covered(number)

    # removal: every fill shape off the inner outline or near a pin
    neighbours = [METALS[other] for other in ORDER[max(0, ORDER.index(name) - 1):ORDER.index(name) + 2]]
    keepout = pya.Region()
    for other in neighbours:
        keepout += pins[other]
    keepout = keepout.sized(units(SPACE + PIN_REACH))
    fill = pya.Region(top.shapes(index))
    fill.merged_semantics = False
    kept = fill.inside(inner).not_interacting(keepout)
    removed = fill.count() - kept.count()
    vacated = (fill - kept).sized(units(MARGIN))

    # refill where the vacated footprints still have room
    for cell, _, (width, height) in stages:
        cell.clear()
        cell.shapes(index).insert(pya.DBox(MARGIN, MARGIN, MARGIN + width, MARGIN + height))
    drawn = flat(number, (0, 2)) + kept
    free = (vacated & inner) - keepout - drawn.sized(units(SPACE - MARGIN))
    free -= flat(TRANS, (0,)).sized(units(TRANS_SPACE - MARGIN))
    free -= flat(number, (NOFILL, SLIT)) + flat(NOMETFILLER, (0,))
    region = free.sized(-GRID)
    for cell, footprint, _ in stages:
        if region.is_empty():
            break
        parts, untouched = pya.Region(), pya.Region()
        scratch.fill_region(region, cell.cell_index(), footprint, None, parts, pya.Vector(), untouched)
        region = parts + untouched
    added = pya.Region()
    for instance in scratch.each_inst():
        array = instance.cell_inst
        array.trans = pya.Trans(pya.Vector(GRID * round(array.trans.disp.x / GRID), GRID * round(array.trans.disp.y / GRID)))
        for shape in pya.Region(layout.cell(array.cell_index).begin_shapes_rec(index)).each():
            for trans in array.each_trans():
                added.insert(shape.transformed(trans))
    scratch.clear_insts()

    top.clear(index)
    top.shapes(index).insert(kept)
    top.shapes(index).insert(added)
    rows.append((name, fill.count(), removed, added.count(), before, covered(number)))

for cell, _, _ in stages:
    layout.delete_cell(cell.cell_index())
layout.delete_cell(scratch.cell_index())

print(f"{'layer':<8} {'fill':>7} {'removed':>8} {'added':>6} {'density %':>10} {'after %':>8}")
for name, count, removed, added, before, after in rows:
    print(f"{name:<8} {count:>7} {removed:>8} {added:>6} {100 * before:>10.2f} {100 * after:>8.2f}")

options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(out, options)
print(f"lane_fill_mend: wrote {out} in {time.time() - started:.0f} s")
