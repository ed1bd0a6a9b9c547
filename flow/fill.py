# run as: klayout -zz -r flow/fill.py -rd input=GDS -rd out=GDS [-rd abstracts="NAME=LEF ..."]
#         [-rd layers="Metal1 ..."] [-rd edge=UM]
import os
import shutil
import sys
import tempfile
import time
import traceback

import pya

started = time.time()

if "input" not in globals() or "out" not in globals():
    print("fill: needs -rd input=GDS -rd out=GDS")
    sys.exit(1)
if not os.path.isfile(input):
    print(f"fill: no layout at {input}")
    sys.exit(1)

layout = pya.Layout()
layout.read(input)
tops = layout.top_cells()
if len(tops) != 1:
    print(f"fill: expected one top cell, found {[cell.name for cell in tops]}")
    sys.exit(1)
top = tops[0]
dbu = layout.dbu
die = top.bbox()


def units(value):
    return int(round(value / dbu))


def layer(number, datatype=0):
    return layout.layer(number, datatype)


# layer table
FILL, NOFILL, SLIT = 22, 23, 24
ACTIV, GATPOLY, CONT, PSD, SALBLOCK, NWELL, NBULAY, TRANS = 1, 5, 6, 14, 28, 31, 32, 26
NSD_BLOCK, PWELL_BLOCK = (7, 21), (46, 21)
EDGESEAL, DFPAD, PASSIV, NOMETFILLER, SRAM = 39, 41, 9, 160, 25
METALS = {"Metal1": 8, "Metal2": 10, "Metal3": 30, "Metal4": 50, "Metal5": 67}
TOP_METALS = {"TopMetal1": 126, "TopMetal2": 134}

# rule values in um, from SG13G2 Layout Rules, sections 5.6, 5.9, 5.18, 5.23 and 6.10; TopMetal2 has the
# same as TopMetal1
RULES = {
    "AFil.i": 1.5, "GFil.d": 1.1,
    "MFil.c": 0.42, "MFil.d": 1.0,
    "TM1Fil.c": 3.0, "TM1Fil.d": 4.9,
    "Seal.b": 4.9,
}

# seal ring
seal = pya.Region(top.begin_shapes_rec(layer(EDGESEAL)))
seal.merge()
inner = seal.holes() & pya.Region(die) if not seal.is_empty() else pya.Region(die)
inner.merge()
# a hardened block is filled on the layers that its abstract blocks, by -rd layers="Metal1 ...", and keeps
# -rd edge (um) off its outline, so that the top's wires at the outline keep their spacing to its fill
chosen = (globals().get("layers") or "").split()
if "edge" in globals():
    inner = inner.sized(-units(float(edge)))

# outlines of the cells with devices, of the bond pads, and of the SRAMs on each metal they draw themselves
def holds(cell, number, datatype=0):
    return not cell.begin_shapes_rec(layer(number, datatype)).at_end()


marks = [(number, 0) for number in (ACTIV, GATPOLY, CONT, PSD, NWELL, TRANS, PASSIV)]
marks += [(189, 0), (189, 4), NSD_BLOCK, PWELL_BLOCK]
kinds = {}
outlines = pya.Region()
pads = pya.Region()
srams = {number: pya.Region() for number in {**METALS, **TOP_METALS}.values()}
for instance in top.each_inst():
    index = instance.cell_index
    cell = layout.cell(index)
    if index not in kinds:
        if holds(cell, DFPAD):
            kinds[index] = "pad"
        elif holds(cell, SRAM):
            kinds[index] = "sram"
        elif any(holds(cell, *mark) for mark in marks):
            kinds[index] = "cell"
        else:
            kinds[index] = "wiring"
    if kinds[index] != "wiring":
        outlines.insert(instance.bbox())
    if kinds[index] == "pad":
        pads.insert(instance.bbox())
    if kinds[index] == "sram":
        for number, region in srams.items():
            if holds(cell, number):
                region.insert(instance.bbox())
outlines.merge()
pads.merge()

# hardened blocks: sign-off checks the chip's shapes around a block against the block's abstract, not its
# layout, so each block's obstructions and pins in its LEF keep the metal fill away, as drawn metal does.
# abstracts is a list of NAME=LEF
abstract = {number: pya.Region() for number in {**METALS, **TOP_METALS}.values()}
layer_numbers = {**METALS, **TOP_METALS}


def abstract_shapes(path, macro):
    shapes, inside, layer_name = [], False, None
    with open(path) as lef:
        for line in lef:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[:2] == ["MACRO", macro]:
                inside = True
            elif inside and words[:2] == ["END", macro]:
                break
            elif inside and words[0] == "LAYER":
                layer_name = words[1]
            elif inside and words[0] == "RECT" and layer_name in layer_numbers:
                x1, y1, x2, y2 = (float(word) for word in words[1:5])
                shapes.append((layer_numbers[layer_name], pya.DBox(x1, y1, x2, y2)))
    if not shapes:
        print(f"fill: no shapes of {macro} in {path}")
        sys.exit(1)
    return shapes


for entry in (globals().get("abstracts") or "").split():
    macro, path = entry.split("=", 1)
    shapes = abstract_shapes(path, macro)
    placed = 0
    for instance in top.each_inst():
        if instance.cell.name != macro:
            continue
        placed += 1
        for number, box in shapes:
            abstract[number].insert(box.to_itype(dbu).transformed(instance.trans))
    if placed == 0:
        print(f"fill: no instance of {macro} in {top.name}")
        sys.exit(1)
    print(f"fill: {placed} instances of {macro} kept out by {len(shapes)} shapes of its abstract")
for region in abstract.values():
    region.merge()


# Activ and GatPoly fill stays outside every outline, so only the top cell's own shapes (the seal ring) are near
# it. GFil.d is the largest of the spacings to them, and AFil.i is taken to the outlines too
def own(number, datatype=0):
    return pya.Region(top.shapes(layer(number, datatype)))


near = own(ACTIV) + own(GATPOLY) + own(CONT) + own(PSD) + own(*NSD_BLOCK) + own(SALBLOCK) + own(TRANS)
near += own(NWELL) + own(NBULAY) + own(ACTIV, NOFILL) + own(GATPOLY, NOFILL)
active_keepout = near.sized(units(RULES["GFil.d"])) + own(*PWELL_BLOCK).sized(units(RULES["AFil.i"]))
active_keepout += outlines.sized(units(RULES["AFil.i"])) + seal.sized(units(RULES["Seal.b"]))
active_free = inner - active_keepout

# fill cells in a scratch layout, each with the footprint that must fit into the free space
scratch = pya.Layout()
scratch.dbu = dbu
target = scratch.create_cell("fill")


def pattern(name, pitch, shapes):
    cell = scratch.create_cell(name)
    for (number, datatype), box in shapes:
        cell.shapes(scratch.layer(number, datatype)).insert(pya.DBox(*box))
    return cell.cell_index(), pya.DBox(0, 0, *pitch).to_itype(dbu)


def squares(name, number, sizes):
    stages = []
    for width, height, margin in sizes:
        box = (margin, margin, margin + width, margin + height)
        stages.append(pattern(f"{name}_{width:g}x{height:g}", (width + 2 * margin, height + 2 * margin), [((number, FILL), box)]))
    return stages


def fill_stages(region, stages):
    for index, footprint in stages:
        if region.is_empty():
            break
        parts, untouched = pya.Region(), pya.Region()
        target.fill_region(region, index, footprint, None, parts, pya.Vector(), untouched)
        region = parts + untouched


BORDER = 5.0


def nearby(layers, tile):
    return pya.Region(pya.RecursiveShapeIterator(layout, top, layers, tile.enlarged(units(BORDER), units(BORDER)), False))


def metal_free(number, metal_space, trans_space):
    drawn = [layer(number, datatype) for datatype in (0, 2, FILL)]
    blocked = [layer(number, NOFILL), layer(number, SLIT), layer(NOMETFILLER)]

    def free(tile):
        reach = tile.enlarged(units(BORDER), units(BORDER))
        keepout = (nearby(drawn, tile) + (abstract[number] & pya.Region(reach))).sized(units(metal_space))
        keepout += nearby([layer(TRANS)], tile).sized(units(trans_space))
        return (pya.Region(tile) & inner) - keepout - nearby(blocked, tile) - pads - srams[number]

    return free


groups = []

# Metal1 to Metal5: 4 um squares on a 6.4 um pitch set the density of open areas, near 40 %; the smaller
# squares and bars, 0.6 um apart, take what is left between the wires
METAL_MARGIN = 0.3
metal_sizes = [(4.0, 4.0, 1.2), (2.0, 2.0, METAL_MARGIN), (1.0, 3.4, METAL_MARGIN), (3.4, 1.0, METAL_MARGIN), (1.0, 1.0, METAL_MARGIN)]
def wanted(name):
    return not chosen or name in chosen


for name, number in METALS.items():
    if not wanted(name):
        continue
    free = metal_free(number, RULES["MFil.c"] - METAL_MARGIN, RULES["MFil.d"] - METAL_MARGIN)
    groups.append((free, squares(name, number, metal_sizes)))

# TopMetal1 and TopMetal2 keep 3.05 um to metal and to each other, 0.05 um over the rule, as the kit's own fill
# script does to avoid markers at exactly 3.0 um
TOP_MARGIN = 1.525
for name, number in TOP_METALS.items():
    if not wanted(name):
        continue
    free = metal_free(number, RULES["TM1Fil.c"] + 0.05 - TOP_MARGIN, RULES["TM1Fil.d"] + 0.05 - TOP_MARGIN)
    groups.append((free, squares(name, number, [(5.0, 5.0, TOP_MARGIN)])))

# Activ with GatPoly across it, 0.2 um past both ends (GFil.j)
active_stages = [
    pattern("active_large", (4.8, 5.0), [((ACTIV, FILL), (0.8, 0.5, 4.0, 4.5)), ((GATPOLY, FILL), (0.6, 1.5, 4.2, 3.5))]),
    pattern("active_small", (2.5, 2.6), [((ACTIV, FILL), (0.65, 0.5, 1.85, 2.1)), ((GATPOLY, FILL), (0.45, 0.8, 2.05, 1.8))]),
]
if wanted("Activ"):
    groups.append((lambda tile: pya.Region(tile) & active_free, active_stages))
unknown = [name for name in chosen if name not in {**METALS, **TOP_METALS, "Activ": 0}]
if unknown:
    print(f"fill: unknown layers {unknown}")
    sys.exit(1)

# tiles, shared out over four worker processes. KLayout holds Python's lock through its own calls, so threads
# would run one at a time; forked workers read the layout that is already in memory
TILE = units(200)
WORKERS = 4
tiles = [
    pya.Box(x, y, min(x + TILE, die.right), min(y + TILE, die.top))
    for x in range(die.left, die.right, TILE)
    for y in range(die.bottom, die.top, TILE)
]
# the kit's 5 nm grid: free space next to 45 degree edges (pad ring corners, seal ring) gives off-grid fill
# positions, so the free space shrinks by one grid step and every fill cell snaps to the nearest grid point
GRID = units(0.005)


def on_grid(value):
    return GRID * round(value / GRID)


parts = tempfile.mkdtemp(prefix="fill_")
workers = []
for worker in range(WORKERS):
    pid = os.fork()
    if pid == 0:
        status = 1
        try:
            for tile in tiles[worker::WORKERS]:
                for free, stages in groups:
                    fill_stages(free(tile).sized(-GRID), stages)
            placed = [instance.cell_inst for instance in target.each_inst()]
            target.clear_insts()
            for array in placed:
                array.trans = pya.Trans(pya.Vector(on_grid(array.trans.disp.x), on_grid(array.trans.disp.y)))
                target.insert(array)
            scratch.write(os.path.join(parts, f"{worker}.oas"))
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
    print(f"fill: {len(failed)} of {WORKERS} workers failed")
    sys.exit(1)
filled = time.time()

# shapes into the top cell
added = {}
for worker in range(WORKERS):
    part = pya.Layout()
    part.read(os.path.join(parts, f"{worker}.oas"))
    for index in part.layer_indexes():
        info = part.get_info(index)
        shapes = pya.Region(part.cell("fill").begin_shapes_rec(index))
        top.shapes(layer(info.layer, info.datatype)).insert(shapes)
        count, area = added.get(info.layer, (0, 0))
        added[info.layer] = (count + shapes.count(), area + shapes.area() * dbu * dbu)
shutil.rmtree(parts)

die_area = die.area() * dbu * dbu
names = {ACTIV: "Activ", GATPOLY: "GatPoly", **{number: name for name, number in {**METALS, **TOP_METALS}.items()}}
print(f"fill: {top.name}, die {die_area / 1e6:.3f} mm2, {len(tiles)} tiles on {WORKERS} workers in {filled - started:.0f} s")
print(f"{'layer':<10} {'shapes':>9} {'um2':>12} {'% of die':>9}")
for number, (count, area) in sorted(added.items()):
    print(f"{names[number]:<10} {count:>9} {area:>12.0f} {100 * area / die_area:>9.2f}")

# the fill's own statistics after filling: each layer's drawn and fill shapes merged, per tile, summed over
# the die and over windows of 4 x 4 tiles (800 um, moved by one tile); figures to steer the fill, not a check
DENSITY_LAYERS = {"Activ": [(ACTIV, 0), (ACTIV, 20), (ACTIV, FILL)], "GatPoly": [(GATPOLY, 0), (GATPOLY, FILL)]}
DENSITY_LAYERS.update({name: [(number, 0), (number, FILL)] for name, number in {**METALS, **TOP_METALS}.items()})
columns = len(range(die.left, die.right, TILE))
rows = len(range(die.bottom, die.top, TILE))
readers = []
for worker in range(WORKERS):
    read_end, write_end = os.pipe()
    pid = os.fork()
    if pid == 0:
        os.close(read_end)
        status = 1
        try:
            lines = []
            for number, tile in list(enumerate(tiles))[worker::WORKERS]:
                for name, pairs in DENSITY_LAYERS.items():
                    shapes = pya.Region(pya.RecursiveShapeIterator(layout, top, [layer(*pair) for pair in pairs], tile, False))
                    shapes.merge()
                    lines.append(f"{number} {name} {(shapes & pya.Region(tile)).area()}\n")
            os.write(write_end, "".join(lines).encode())
            status = 0
        except Exception:
            traceback.print_exc()
        finally:
            os.close(write_end)
            sys.stdout.flush()
            os._exit(status)
    os.close(write_end)
    readers.append((pid, read_end))
covered = {}
failed = 0
for pid, read_end in readers:
    with os.fdopen(read_end) as stream:
        for line in stream:
            number, name, area = line.split()
            covered[(int(number), name)] = int(area)
    failed += os.waitpid(pid, 0)[1] != 0
if failed or len(covered) != len(tiles) * len(DENSITY_LAYERS):
    print(f"fill: density statistics incomplete ({failed} workers failed)")
    sys.exit(1)

# tiles are numbered column by column, as listed above
def window_ratios(name):
    ratios = []
    span = min(4, columns), min(4, rows)
    for column in range(columns - span[0] + 1):
        for row in range(rows - span[1] + 1):
            numbers = [(column + i) * rows + row + j for i in range(span[0]) for j in range(span[1])]
            ratios.append(sum(covered[(n, name)] for n in numbers) / sum(tiles[n].area() for n in numbers))
    return ratios


print(f"{'layer':<10} {'die %':>7} {'window min %':>13} {'window max %':>13}")
for name in DENSITY_LAYERS:
    total = sum(covered[(n, name)] for n in range(len(tiles)))
    ratios = window_ratios(name)
    print(f"{name:<10} {100 * total / die.area():>7.2f} {100 * min(ratios):>13.2f} {100 * max(ratios):>13.2f}")

# no timestamps, so that the same layout streams to the same bytes
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(out, options)
print(f"fill: wrote {out} in {time.time() - started:.0f} s")
