# run as: klayout -zz -r flow/eco_fill.py -rd input=GDS -rd base=GDS -rd out=GDS [-rd blocks="NAME=GDS ..."]
import os
import re
import shutil
import sys
import tempfile
import time
import traceback

import pya

started = time.time()

for name in ("input", "base", "out"):
    if name not in globals():
        print("eco_fill: needs -rd input=GDS -rd base=GDS -rd out=GDS")
        sys.exit(1)
    if name != "out" and not os.path.isfile(globals()[name]):
        print(f"eco_fill: no layout at {globals()[name]}")
        sys.exit(1)


def single_top(layout, path):
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"eco_fill: expected one top cell in {path}, found {[cell.name for cell in tops]}")
        sys.exit(1)
    return tops[0]


layout = pya.Layout()
layout.read(input)
top = single_top(layout, input)
reference = pya.Layout()
reference.read(base)
base_top = single_top(reference, base)
dbu = layout.dbu
if top.name != base_top.name or reference.dbu != dbu or top.bbox() != base_top.bbox():
    print(f"eco_fill: {input} ({top.name}, {top.dbbox()}) is not the same chip as {base} ({base_top.name}, {base_top.dbbox()})")
    sys.exit(1)
die = top.bbox()
loaded = time.time()


def units(value):
    return int(round(value / dbu))


def layer(number, datatype=0):
    return layout.layer(number, datatype)


def base_layer(number, datatype=0):
    return reference.layer(number, datatype)


FILL, NOFILL, SLIT = 22, 23, 24
ACTIV, GATPOLY, TRANS, NOMETFILLER = 1, 5, 26, 160
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67, "TopMetal1": 126, "TopMetal2": 134}
TOP_METALS = ("TopMetal1", "TopMetal2")

# spacing to metal and to TRANS, and the fill patterns, as the fill stage draws them (SG13G2 Layout Rules,
# sections 5.18 and 5.23, with 0.05 um over the TopMetal rules)
SPACE = {name: 3.05 if name in TOP_METALS else 0.42 for name in METALS}
TRANS_SPACE = {name: 4.95 if name in TOP_METALS else 1.0 for name in METALS}
METAL_SIZES = [(4.0, 4.0, 1.2), (2.0, 2.0, 0.3), (1.0, 3.4, 0.3), (3.4, 1.0, 0.3), (1.0, 1.0, 0.3)]
TOP_SIZES = [(5.0, 5.0, 1.525)]
GRID = units(0.005)

# the input is streamed from the DEF and carries no fill of its own
for name, number in {"Activ": ACTIV, "GatPoly": GATPOLY, **METALS}.items():
    if not top.shapes(layer(number, FILL)).is_empty():
        print(f"eco_fill: {input} already holds {name} fill in {top.name}")
        sys.exit(1)

# the merge into the chip renames a block's cells that share a name with the chip's own (VIA_Via1_XY$1)
def placements(cell):
    return [(re.sub(r"\$\d+$", "", inst.cell.name), str(inst.dcplx_trans), str(inst.da), str(inst.db), inst.na, inst.nb) for inst in cell.each_inst()]


# mended blocks: a block's GDS replaces the block's own metal fill, and must match it on every other layer
for entry in (globals().get("blocks") or "").split():
    block_name, path = entry.split("=", 1)
    block = pya.Layout()
    block.read(path)
    block_top = single_top(block, path)
    cell = layout.cell(block_name)
    if block_top.name != block_name or cell is None:
        print(f"eco_fill: {path} holds {block_top.name}, and {top.name} {'holds' if cell else 'lacks'} {block_name}")
        sys.exit(1)
    fill_layers = {(number, FILL) for number in METALS.values()}
    pairs = {(info.layer, info.datatype) for info in [block.get_info(index) for index in block.layer_indexes()]}
    pairs |= {(info.layer, info.datatype) for info in [layout.get_info(index) for index in layout.layer_indexes()]}
    different = []
    for number, datatype in sorted(pairs - fill_layers):
        ours = pya.Region(cell.shapes(layer(number, datatype)))
        theirs = pya.Region(block_top.shapes(block.layer(number, datatype)))
        if not (ours ^ theirs).is_empty():
            different.append(f"{number}/{datatype}")
    ours = sorted(placements(cell))
    theirs = sorted(placements(block_top))
    if ours != theirs:
        different.append("instances")
    if different:
        print(f"eco_fill: {path} differs from {block_name} of {input} on more than its fill: {' '.join(different)}")
        sys.exit(1)
    for number, datatype in sorted(fill_layers):
        cell.shapes(layer(number, datatype)).clear()
        cell.shapes(layer(number, datatype)).insert(pya.Region(block_top.shapes(block.layer(number, datatype))))
    print(f"eco_fill: metal fill of {block_name} taken from {path}")

# Activ and GatPoly fill exactly as the base drew it
for number in (ACTIV, GATPOLY):
    top.shapes(layer(number, FILL)).insert(base_top.shapes(base_layer(number, FILL)))


# Changed metal, per tile on four worker processes: every drawn shape, and the fill of the cells below the top,
# flattened and compared with the base. The base's own fill in its top cell is left out of the comparison.
def flattened(source, cell, number, tile):
    index = layer if source is layout else base_layer
    own = pya.RecursiveShapeIterator(source, cell, [index(number, datatype) for datatype in (0, 2)], tile, False)
    own.max_depth = 0
    below = pya.RecursiveShapeIterator(source, cell, [index(number, datatype) for datatype in (0, 2, FILL)], tile, False)
    below.min_depth = 1
    return (pya.Region(own) + pya.Region(below)) & pya.Region(tile)


TILE = units(200)
WORKERS = 4
tiles = [
    pya.Box(x, y, min(x + TILE, die.right), min(y + TILE, die.top))
    for x in range(die.left, die.right, TILE)
    for y in range(die.bottom, die.top, TILE)
]
parts = tempfile.mkdtemp(prefix="eco_fill_")
workers = []
for worker in range(WORKERS):
    pid = os.fork()
    if pid == 0:
        status = 1
        try:
            changes = pya.Layout()
            changes.dbu = dbu
            holder = changes.create_cell("changes")
            for tile in tiles[worker::WORKERS]:
                for number in METALS.values():
                    difference = flattened(layout, top, number, tile) ^ flattened(reference, base_top, number, tile)
                    holder.shapes(changes.layer(number, 0)).insert(difference)
            changes.write(os.path.join(parts, f"{worker}.oas"))
            status = 0
        except Exception:
            traceback.print_exc()
        finally:
            sys.stdout.flush()
            os._exit(status)
    workers.append(pid)
failed = [pid for pid in workers if os.waitpid(pid, 0)[1] != 0]
if failed:
    shutil.rmtree(parts)
    print(f"eco_fill: {len(failed)} of {WORKERS} workers failed")
    sys.exit(1)
changed = {number: pya.Region() for number in METALS.values()}
for worker in range(WORKERS):
    part = pya.Layout()
    part.read(os.path.join(parts, f"{worker}.oas"))
    for index in part.layer_indexes():
        changed[part.get_info(index).layer] += pya.Region(part.cell("changes").shapes(index))
shutil.rmtree(parts)
compared = time.time()


def nearby(layers, region):
    return pya.Region(pya.RecursiveShapeIterator(layout, top, layers, region, True))


# fill cells for the refill
scratch = pya.Layout()
scratch.dbu = dbu
target = scratch.create_cell("fill")


def stages_for(name):
    stages = []
    for width, height, margin in TOP_SIZES if name in TOP_METALS else METAL_SIZES:
        cell = scratch.create_cell(f"{name}_{width:g}x{height:g}")
        cell.shapes(scratch.layer(METALS[name], FILL)).insert(pya.DBox(margin, margin, margin + width, margin + height))
        stages.append((cell.cell_index(), pya.DBox(0, 0, width + 2 * margin, height + 2 * margin).to_itype(dbu)))
    return stages


# Base fill per metal: every square near a change is taken out, and the footprints it vacated are filled again
# where the new metal leaves room. Only those footprints are refilled, since the base's fill stage already found
# them clear of pads, SRAMs, the blocks' abstracts and the seal ring.
rows = []
for name, number in METALS.items():
    fill = pya.Region(base_top.shapes(base_layer(number, FILL)))
    fill.merged_semantics = False
    keepout = changed[number].sized(units(SPACE[name]))
    removed = fill.interacting(keepout)
    kept = fill.not_interacting(keepout)
    top.shapes(layer(number, FILL)).insert(kept)

    margin = (TOP_SIZES if name in TOP_METALS else METAL_SIZES)[-1][2]
    vacated = removed.sized(units(margin) - GRID)
    added = pya.Region()
    if not vacated.is_empty():
        reach = vacated.sized(units(TRANS_SPACE[name]))
        drawn = nearby([layer(number, datatype) for datatype in (0, 2, FILL)], reach)
        free = vacated - drawn.sized(units(SPACE[name] - margin))
        free -= nearby([layer(TRANS)], reach).sized(units(TRANS_SPACE[name] - margin))
        free -= nearby([layer(number, NOFILL), layer(number, SLIT), layer(NOMETFILLER)], reach)
        target.clear_insts()
        region = free.sized(-GRID)
        for index, footprint in stages_for(name):
            if region.is_empty():
                break
            pieces, untouched = pya.Region(), pya.Region()
            target.fill_region(region, index, footprint, None, pieces, pya.Vector(), untouched)
            region = pieces + untouched
        for instance in target.each_inst():
            array = instance.cell_inst
            array.trans = pya.Trans(pya.Vector(GRID * round(array.trans.disp.x / GRID), GRID * round(array.trans.disp.y / GRID)))
            shapes = pya.Region(scratch.cell(array.cell_index).shapes(scratch.layer(number, FILL)))
            for trans in array.each_trans():
                added += shapes.transformed(trans)
        top.shapes(layer(number, FILL)).insert(added)
    rows.append((name, changed[number].area(), fill.count(), removed.count(), added.count(), added.area() - removed.area()))

die_area = die.area()
print(f"eco_fill: {top.name}, {len(tiles)} tiles compared on {WORKERS} workers in {compared - loaded:.0f} s")
print(f"{'layer':<10} {'changed um2':>12} {'base fill':>10} {'removed':>8} {'added':>6} {'change %':>10}")
for name, area, count, removed, added, delta in rows:
    print(f"{name:<10} {area * dbu * dbu:>12.2f} {count:>10} {removed:>8} {added:>6} {100 * delta / die_area:>+10.4f}")

options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(out, options)
print(f"eco_fill: wrote {out} in {time.time() - started:.0f} s")
