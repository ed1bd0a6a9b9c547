# Labels the hardened blocks and SRAMs of a level's picture by instance.
#
# The router's picture cuts a block's name to its last letters, so the floorplan can't be read from it. This
# script lays that picture (drawn over the die area alone) under a layout that holds a frame and the instance's
# name for each block and SRAM, placed from the DEF's components and the LEFs' sizes, and saves the view again.
# Run by klayout -zz -r with -rd design=DEF -rd lefs="LEF ..." -rd png=PNG (read and written) -rd width=PIXELS,
# and -rd marks="INSTANCE ..." to ring standard cells, such as the spares that an ECO uses.
import re
import sys

import pya

# the macros' sizes
sizes = {}
for lef in lefs.split():  # noqa: F821 (given by -rd)
    macro = None
    with open(lef) as handle:
        for line in handle:
            match = re.match(r"\s*MACRO\s+(\S+)", line)
            if match:
                macro = match.group(1)
            match = re.match(r"\s*SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)", line)
            if match and macro:
                sizes[macro] = (float(match.group(1)), float(match.group(2)))

# the die and the placed blocks and SRAMs
with open(design) as handle:  # noqa: F821
    text = handle.read()
units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [float(v) / units for v in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
blocks = []
for match in re.finditer(r"^\s*- (\S+) (\S+)\s*(?:\+ SOURCE \S+\s*)?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text, re.M):
    name, master, x, y, orient = match.groups()
    if not (master.startswith("RM_") or master == "corr_lane"):
        continue
    width, height = sizes[master]
    if orient in ("E", "W", "FE", "FW"):
        width, height = height, width
    x0, y0 = float(x) / units, float(y) / units
    blocks.append((name.replace("\\", ""), pya.DBox(x0, y0, x0 + width, y0 + height)))
if not blocks:
    # KLayout exits 0 on a SystemExit that carries a message, so the message is printed and the code given
    print("picture labels: no block or SRAM found in " + design)  # noqa: F821
    sys.exit(1)

# marked cells, ringed 30 um around each, rings that touch drawn as one
wanted = set((globals().get("marks") or "").split())
marked = pya.Region()
for match in re.finditer(r"^\s*- (\S+) (\S+)\s*(?:\+ SOURCE \S+\s*)?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", text, re.M):
    if match.group(1).replace("\\", "") in wanted:
        x0, y0 = int(match.group(3)), int(match.group(4))
        marked.insert(pya.Box(x0, y0, x0 + 1, y0 + 1).enlarged(30 * int(units), 30 * int(units)))
        wanted.discard(match.group(1).replace("\\", ""))
if wanted:
    print("picture labels: marked cells not in the design: " + " ".join(sorted(wanted)))
    sys.exit(1)
marked.merge()

# frames and names on a layout of their own
layout = pya.Layout()
layout.dbu = 0.001
top = layout.create_cell("LABELS")
frames = layout.layer(pya.LayerInfo(1, 0, "frames"))
names = layout.layer(pya.LayerInfo(2, 0, "names"))
for name, box in blocks:
    short = name.replace("u_core.", "").replace(".g_macro.u_macro", "").replace(".u_lane", "")
    top.shapes(frames).insert(box)
    top.shapes(names).insert(pya.DText(short, pya.DTrans(pya.DPoint(box.left + 6, box.bottom + 6)), 36, -1))
rings = layout.layer(pya.LayerInfo(3, 0, "marks"))
for ring in marked.each():
    box = pya.DBox(ring.bbox().left / units, ring.bbox().bottom / units, ring.bbox().right / units, ring.bbox().top / units)
    top.shapes(rings).insert(box)
    top.shapes(names).insert(pya.DText("spares", pya.DTrans(pya.DPoint(box.right + 6, box.bottom)), 36, -1))

view = pya.LayoutView()
view.set_config("background-color", "#000000")
view.set_config("grid-visible", "false")
view.set_config("text-color", "#ffff60")
view.set_config("text-font", "2")
view.set_config("apply-text-trans", "true")
view.set_config("default-text-size", "36")
view.set_config("cell-box-visible", "false")
index = view.show_layout(layout, False)
view.add_missing_layers()
layers = view.begin_layers()
while not layers.at_end():
    props = layers.current()
    colour = 0x40ffff if props.source_layer == 3 else 0xffff60
    props.frame_color = colour
    props.fill_color = colour
    props.dither_pattern = 1
    props.width = 2
    view.set_layer_properties(layers, props)
    layers.next()

# the picture under it, pixel for pixel over the die
pixels = int(width)  # noqa: F821
picture = pya.Image(png)  # noqa: F821
scale = (die[2] - die[0]) / picture.width()
picture.trans = pya.DCplxTrans(scale, 0, False, die[0], die[1])
view.insert_image(picture)
height = int(round(pixels * (die[3] - die[1]) / (die[2] - die[0])))
view.max_hier()
view.save_image_with_options(png, pixels, height, 0, 1, 1, pya.DBox(die[0], die[1], die[2], die[3]), False)  # noqa: F821
print("picture labels: %d blocks and SRAMs named, %d groups of marked cells ringed on %s" % (len(blocks), marked.count(), png))  # noqa: F821
