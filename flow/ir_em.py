#!/usr/bin/env python3
import csv
import re
import sys
import tomllib
from collections import defaultdict

import numpy as np

NETS = ("VDD", "VSS")
TOTAL_DROP_PCT = 2.0
GRID_CELL = 20.0
TOLERANCE = 0.0015
MERGE = 5.0

# kinds of grid metal each level must show, by layer
REQUIRED = {
    "chip": [("Metal1", "rails"), ("Metal5", "straps"), ("TopMetal1", "straps"), ("TopMetal2", "straps"),
             ("TopMetal1", "core ring"), ("TopMetal2", "core ring"), ("TopMetal2", "pad straps")],
    "lane": [("Metal1", "rails"), ("TopMetal1", "straps")],
}


class Unreadable(Exception):
    pass


def read_limits(path):
    routing, cuts, layer, kind = {}, {}, None, None
    with open(path) as handle:
        for line in handle:
            words = line.split("#")[0].split()
            if not words:
                continue
            if words[0] == "LAYER" and len(words) == 2:
                layer, kind = words[1], None
            elif words[0] == "TYPE" and layer:
                kind = words[1]
            elif words[0] == "DCCURRENTDENSITY" and layer:
                if len(words) != 4 or words[1] != "AVERAGE" or words[3] != ";":
                    raise Unreadable(f"{path}: DCCURRENTDENSITY of {layer} is not a single value: {line.strip()}")
                (routing if kind == "ROUTING" else cuts)[layer] = float(words[2])
            elif words[0] == "END" and len(words) == 2 and words[1] == layer:
                layer = None
    if not routing or not cuts:
        raise Unreadable(f"{path}: no DCCURRENTDENSITY entries")
    return routing, cuts


def read_def(path):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    vias_block = re.search(r"^VIAS \d+ ;\n(.*?)^END VIAS", text, re.M | re.S)
    nets_block = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not units or not vias_block or not nets_block:
        raise Unreadable(f"{path}: UNITS, VIAS or SPECIALNETS missing")
    scale = float(units.group(1))

    vias = {}
    for statement in vias_block.group(1).split(";"):
        words = statement.split()
        if not words:
            continue
        fields = dict(re.findall(r"\+ (\w+) ([^+]*)", statement))
        if words[0] != "-" or set(fields) - {"VIARULE", "CUTSIZE", "LAYERS", "CUTSPACING", "ENCLOSURE", "ROWCOL"}:
            raise Unreadable(f"{path}: via not read: {statement.strip()}")
        bottom, cut, top = fields["LAYERS"].split()
        width, height = (float(v) / scale for v in fields["CUTSIZE"].split())
        space_x, space_y = (float(v) / scale for v in fields["CUTSPACING"].split())
        rows, columns = (int(v) for v in fields.get("ROWCOL", "1 1").split())
        margin = max(float(v) for v in fields["ENCLOSURE"].split()) / scale
        vias[words[1]] = dict(bottom=bottom, top=top, cut=cut, rows=rows, columns=columns,
                              pitch=(width + space_x, height + space_y),
                              half=(columns * width + (columns - 1) * space_x) / 2 + margin,
                              half_y=(rows * height + (rows - 1) * space_y) / 2 + margin)

    wires = {net: [] for net in NETS}
    placed = {net: [] for net in NETS}
    for statement in re.split(r";\s*\n", nets_block.group(1)):
        words = statement.split()
        if len(words) < 2 or words[1] not in NETS:
            continue
        net = words[1]
        at = words.index("+")
        shape, layer, width, points = None, None, 0.0, []
        while at < len(words):
            word = words[at]
            if word in ("+", "NEW"):
                key = words[at + 1]
                if word == "NEW" or key in ("ROUTED", "FIXED", "COVER"):
                    start = at + 1 if word == "NEW" else at + 2
                    layer, width, shape, points = words[start], float(words[start + 1]) / scale, None, []
                    at = start + 2
                elif key == "SHAPE":
                    shape = words[at + 2]
                    at += 3
                elif key == "USE":
                    at += 3
                else:
                    raise Unreadable(f"{path}: {net} wiring not read at '+ {key}'")
            elif word == "(":
                if words[at + 3] != ")":
                    raise Unreadable(f"{path}: {net} point not read: {' '.join(words[at:at + 5])}")
                x = points[-1][0] if words[at + 1] == "*" else float(words[at + 1]) / scale
                y = points[-1][1] if words[at + 2] == "*" else float(words[at + 2]) / scale
                if points:
                    (x0, y0) = points[-1]
                    if x0 != x and y0 != y:
                        raise Unreadable(f"{path}: {net} wire on {layer} is not straight")
                    half = width / 2
                    wires[net].append((layer, shape, min(x0, x) - (half if x0 == x else 0), min(y0, y) - (half if y0 == y else 0),
                                       max(x0, x) + (half if x0 == x else 0), max(y0, y) + (half if y0 == y else 0)))
                points.append((x, y))
                at += 4
            elif word in vias:
                placed[net].append((word, *points[-1]))
                at += 1
            else:
                raise Unreadable(f"{path}: {net} wiring not read at '{word}'")
        if not wires[net] or not placed[net]:
            raise Unreadable(f"{path}: no wires or vias of {net}")
    return vias, wires, placed


def classify(wires):
    rings = [wire for wire in wires if wire[1] == "RING"]
    if rings:
        outer = (min(w[2] for w in rings), min(w[3] for w in rings), max(w[4] for w in rings), max(w[5] for w in rings))
    kinds = []
    for layer, shape, x0, y0, x1, y1 in wires:
        if shape == "FOLLOWPIN":
            kind = "rails"
        elif shape == "RING":
            kind = "core ring"
        elif shape == "STRIPE":
            inside = rings and outer[0] <= x0 and outer[1] <= y0 and x1 <= outer[2] and y1 <= outer[3]
            kind = "pad straps" if rings and not inside else "straps"
        elif shape == "DRCFILL":
            kind = "patches"
        else:
            raise Unreadable(f"special wire of shape {shape} on {layer} not classified")
        kinds.append(kind)
    return kinds


def grid_index(boxes):
    index = defaultdict(list)
    for number, (layer, x0, y0, x1, y1) in enumerate(boxes):
        for i in range(int(x0 // GRID_CELL), int(x1 // GRID_CELL) + 1):
            for j in range(int(y0 // GRID_CELL), int(y1 // GRID_CELL) + 1):
                index[layer, i, j].append(number)
    return index


def drop(level, folder, net, supply):
    path = f"{folder}/ir/{net}.voltage.csv"
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        if next(rows, None) != ["Instance", "Terminal", "Layer", "X location", "Y location", "Voltage"]:
            raise Unreadable(f"{path}: unexpected header")
        worst, where, count = -1.0, None, 0
        for row in rows:
            if len(row) != 6:
                raise Unreadable(f"{path}: line {count + 2} not read")
            value = abs(float(row[5]) - supply[net])
            count += 1
            if value > worst:
                worst, where = value, f"{row[0]}/{row[1]} ({row[3]}, {row[4]})"
    if not count:
        raise Unreadable(f"{path}: no nodes")
    return worst, where, count


def supplies(folder):
    found = {}
    for net in NETS:
        path = f"{folder}/ir/{net}.log"
        match = re.search(r"^Supply voltage\s*:\s*(\S+) V$", open(path).read(), re.M)
        if not match:
            raise Unreadable(f"{path}: no supply voltage")
        found[net] = float(match.group(1))
    return found


def electromigration(level, folder, net, vias, wires, placed, routing_limit, cut_limit, lines):
    kinds = classify(wires)
    wire_index = grid_index([(w[0], *w[2:]) for w in wires])
    footprints = []
    for name, x, y in placed:
        via = vias[name]
        reach = (via["half"] + MERGE, via["half_y"] + MERGE)
        footprints.append((via["bottom"] + "/" + via["top"], x - reach[0], y - reach[1], x + reach[0], y + reach[1]))
    via_index = grid_index(footprints)

    worst = {}
    by_via = defaultdict(list)
    left = {}

    def skip(reason, current, where):
        segments, largest, at = left.get(reason, (0, -1.0, ""))
        left[reason] = (segments + 1, *max((largest, at), (current * 1e3, where)))

    path = f"{folder}/ir/{net}.current.csv"
    with open(path, newline="") as handle:
        rows = csv.reader(handle)
        if next(rows, None) != ["Node0 Layer", "Node0 X location", "Node0 Y location",
                                "Node1 Layer", "Node1 X location", "Node1 Y location", "Current"]:
            raise Unreadable(f"{path}: unexpected header")
        count = 0
        for row in rows:
            count += 1
            if len(row) != 7:
                raise Unreadable(f"{path}: line {count + 1} not read")
            layer0, layer1 = row[0], row[3]
            x0, y0, x1, y1, current = (float(row[i]) for i in (1, 2, 4, 5, 6))
            current = abs(current)
            where = f"({x0:.2f}, {y0:.2f})-({x1:.2f}, {y1:.2f})"
            if layer0 == layer1:
                best = None
                if (x0 == x1) != (y0 == y1):
                    cell = (int((x0 + x1) / 2 // GRID_CELL), int((y0 + y1) / 2 // GRID_CELL))
                    for number in wire_index.get((layer0, *cell), ()):
                        _, _, wx0, wy0, wx1, wy1 = wires[number]
                        if all(wx0 - TOLERANCE <= x <= wx1 + TOLERANCE for x in (x0, x1)) and \
                                all(wy0 - TOLERANCE <= y <= wy1 + TOLERANCE for y in (y0, y1)):
                            width = (wy1 - wy0) if y0 == y1 else (wx1 - wx0)
                            if best is None or width < best[0]:
                                best = (width, kinds[number])
                if best is None:
                    straight = (x0 == x1) != (y0 == y1)
                    skip(f"{layer0} " + ("off the grid's wires" if straight else "links of pins, no metal"), current, where)
                    continue
                density = current * 1e3 / best[0]
                entry = worst.setdefault((layer0, best[1]), [0, -1.0, 0.0, 0.0, ""])
                entry[0] += 1
                if density > entry[1]:
                    entry[1:] = [density, current * 1e3, best[0], where]
                continue

            # a via's end node may be merged into a wire node up to a few microns away, so the nearest via counts
            found = None
            for x, y in ((x0, y0), (x1, y1)):
                cell = (int(x // GRID_CELL), int(y // GRID_CELL))
                for pair in (f"{layer0}/{layer1}", f"{layer1}/{layer0}"):
                    for number in via_index.get((pair, *cell), ()):
                        _, vx0, vy0, vx1, vy1 = footprints[number]
                        if vx0 <= x <= vx1 and vy0 <= y <= vy1:
                            distance = abs(x - (vx0 + vx1) / 2) + abs(y - (vy0 + vy1) / 2)
                            if found is None or distance < found[0]:
                                found = (distance, number, x, y)
            if found is None:
                skip(f"{layer0}-{layer1} off the grid's vias", current, where)
            else:
                by_via[found[1]].append((found[2], found[3], current))
    if not count:
        raise Unreadable(f"{path}: no segments")

    # every cut goes to the nearest via node, as the drop analysis merges a via's nodes
    for number, nodes in by_via.items():
        name, x, y = placed[number]
        via = vias[name]
        columns = (np.arange(via["columns"]) - (via["columns"] - 1) / 2) * via["pitch"][0] + x
        rows = (np.arange(via["rows"]) - (via["rows"] - 1) / 2) * via["pitch"][1] + y
        cuts = np.array([(cx, cy) for cx in columns for cy in rows])
        points = np.array([(nx, ny) for nx, ny, _ in nodes])
        nearest = np.argmin(((cuts[:, None, :] - points[None, :, :]) ** 2).sum(axis=2), axis=1)
        shares = np.bincount(nearest, minlength=len(nodes))
        for (nx, ny, current), share in zip(nodes, shares):
            per_cut = current * 1e3 / max(share, 1)
            entry = worst.setdefault((via["cut"], "vias"), [0, -1.0, 0.0, 0.0, ""])
            entry[0] += 1
            if per_cut > entry[1]:
                entry[1:] = [per_cut, current * 1e3, max(share, 1), f"({nx:.2f}, {ny:.2f}) {name}"]

    failed = []
    for (layer, kind) in REQUIRED[level]:
        if (layer, kind) not in worst:
            failed.append(f"{level} {net}: no segment found on {layer} {kind}")
    for (layer, kind), (segments, density, current, size, where) in sorted(worst.items()):
        if kind == "vias":
            limit = cut_limit.get(layer)
            unit, size_text = "mA/cut", f"{size:.0f} cuts"
        else:
            limit = routing_limit.get(layer)
            unit, size_text = "mA/um", f"{size:.2f} um"
        if limit is None:
            raise Unreadable(f"no DCCURRENTDENSITY for {layer}")
        ratio = density / limit
        lines.append(f"{level:5} {net:4} {layer:10} {kind:10} {segments:7d} {current:9.3f} mA {size_text:>10} "
                     f"{density:8.3f} {unit:6} {limit:6.2f} {ratio * 100:6.1f}%  {where}")
        if ratio > 1:
            failed.append(f"{level} {net} {layer} {kind}: {density:.3f} {unit} over {limit}")
    for reason, (segments, current, where) in sorted(left.items()):
        lines.append(f"{level:5} {net:4} not judged: {segments} segments {reason}, largest {current:.3f} mA at {where}")
    return failed


def main():
    if len(sys.argv) != 5:
        sys.exit("usage: ir_em.py CHIP_SIGNOFF LANE_SIGNOFF TECH_LEF REPORT")
    chip, lane, tech_lef, report = sys.argv[1:]
    folders = {"chip": chip, "lane": lane}
    limits = {level: tomllib.load(open(f"signoff/{level}.limits.toml", "rb"))["limits"]["ir_drop_pct"] for level in folders}
    routing_limit, cut_limit = read_limits(tech_lef)
    lines, failed = [], []

    # static drop
    lines.append("static IR drop at the cells' supply pins, against the supply of the sign-off drop analysis")
    lines.append(f"{'level':5} {'net':4} {'supply':>7} {'worst':>9} {'share':>7} {'limit':>6}  nodes  where")
    totals = defaultdict(float)
    for level, folder in folders.items():
        supply = supplies(folder)
        for net in NETS:
            worst, where, count = drop(level, folder, net, supply)
            percent = worst / supply["VDD"] * 100
            totals[net] += percent
            lines.append(f"{level:5} {net:4} {supply[net]:6.3f}V {worst * 1e3:7.3f}mV {percent:6.3f}% {limits[level]:5.1f}% "
                         f"{count:6d}  {where}")
            if percent > limits[level]:
                failed.append(f"{level} {net} drop {percent:.3f}% over {limits[level]}%")
    for net in NETS:
        lines.append(f"total {net:4} {'':7} {'':9} {totals[net]:6.3f}% {TOTAL_DROP_PCT:5.1f}%  chip and lane added")
        if totals[net] > TOTAL_DROP_PCT:
            failed.append(f"total {net} drop {totals[net]:.3f}% over {TOTAL_DROP_PCT}%")
    lines.append("")

    # electromigration
    lines.append("DC current of the grid, per segment as the drop analysis gives it, against DCCURRENTDENSITY")
    lines.append(f"{'level':5} {'net':4} {'layer':10} {'kind':10} {'segments':>7} {'current':>12} {'size':>10} "
                 f"{'density':>8} {'unit':6} {'limit':>6} {'share':>7}  where")
    for level, folder in folders.items():
        vias, wires, placed = read_def(f"{folder}/layout/final.def")
        for net in NETS:
            failed += electromigration(level, folder, net, vias, wires[net], placed[net], routing_limit, cut_limit, lines)
    lines.append("")

    lines += [f"FAIL {text}" for text in failed] or ["PASS static IR drop and DC current of the grid"]
    with open(report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    try:
        main()
    except (Unreadable, OSError, KeyError, ValueError, IndexError, StopIteration, ArithmeticError) as error:
        print(f"ERROR {error}", file=sys.stderr)
        if len(sys.argv) == 5:
            with open(sys.argv[4], "w") as handle:
                handle.write(f"ERROR {error}\n")
        sys.exit(2)
