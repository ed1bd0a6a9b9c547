# run as: klayout -zz -r flow/base_layers.py -rd reference=GDS -rd candidate=GDS
#         klayout -zz -r flow/base_layers.py -rd reference=GDS -rd selftest=1
import os
import sys
import time
import traceback

import pya

started = time.time()

if "reference" not in globals() or ("candidate" not in globals() and "selftest" not in globals()):
    print("base_layers: needs -rd reference=GDS and -rd candidate=GDS or -rd selftest=1")
    sys.exit(1)


def read(path):
    if not os.path.isfile(path):
        print(f"base_layers: no layout at {path}")
        sys.exit(1)
    layout = pya.Layout()
    layout.read(path)
    tops = layout.top_cells()
    if len(tops) != 1:
        print(f"base_layers: expected one top cell in {path}, found {[cell.name for cell in tops]}")
        sys.exit(1)
    return layout, tops[0]


# Metal1 to TopMetal2 and the vias between them, on every datatype (drawing, pin, text, fill, no-fill, slit)
ECO_LAYERS = {8, 19, 10, 29, 30, 49, 50, 66, 67, 125, 126, 133, 134}
NAMES = {
    1: "Activ", 5: "GatPoly", 6: "Cont", 7: "nSD", 9: "Passiv", 14: "pSD", 26: "TRANS", 28: "SalBlock", 31: "NWell",
    32: "nBuLay", 39: "EdgeSeal", 41: "dfpad", 44: "ThickGateOx", 46: "PWell", 160: "NoMetFiller", 189: "prBoundary",
}
TILE = 200.0
WORKERS = 4
SHOWN = 5


def label(pair):
    number, datatype = pair
    return f"{number}/{datatype} {NAMES.get(number, '')}".rstrip()


def compare(reference, reference_top, candidate, candidate_top):
    if reference.dbu != candidate.dbu or reference_top.name != candidate_top.name:
        print(f"base_layers: top cells {reference_top.name} and {candidate_top.name}, dbu {reference.dbu} and {candidate.dbu}")
        return False
    pairs = set()
    for layout, top in ((reference, reference_top), (candidate, candidate_top)):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer not in ECO_LAYERS and not top.begin_shapes_rec(index).at_end():
                pairs.add((info.layer, info.datatype))
    pairs = sorted(pairs)
    if not pairs:
        print("base_layers: no layer below Metal1 holds a shape")
        return False

    area = reference_top.bbox() + candidate_top.bbox()
    step = int(round(TILE / reference.dbu))
    tiles = [
        pya.Box(x, y, min(x + step, area.right), min(y + step, area.top))
        for x in range(area.left, area.right, step)
        for y in range(area.bottom, area.top, step)
    ]

    # each tile flattened and clipped on both sides; texts by string and position
    def shapes(layout, top, pair, tile):
        index = layout.find_layer(*pair)
        if index is None:
            return pya.Region(), set()
        region = pya.Region(pya.RecursiveShapeIterator(layout, top, index, tile, False)) & pya.Region(tile)
        texts = pya.Texts(pya.RecursiveShapeIterator(layout, top, index, tile, False))
        return region, {(text.string, text.x, text.y) for text in texts.each() if tile.contains(pya.Point(text.x, text.y))}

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
                    for pair in pairs:
                        ours, our_texts = shapes(reference, reference_top, pair, tile)
                        theirs, their_texts = shapes(candidate, candidate_top, pair, tile)
                        difference = ours ^ theirs
                        texts = sorted(our_texts ^ their_texts)
                        if difference.is_empty() and not texts:
                            continue
                        lines.append(f"count {pair[0]} {pair[1]} {difference.count() + len(texts)}\n")
                        for polygon in list(difference.each())[:SHOWN]:
                            box = polygon.bbox().to_dtype(reference.dbu)
                            lines.append(f"place {pair[0]} {pair[1]} {box.left} {box.bottom} {box.right} {box.top}\n")
                        for text in texts[:SHOWN]:
                            x, y = text[1] * reference.dbu, text[2] * reference.dbu
                            lines.append(f"place {pair[0]} {pair[1]} {x} {y} {x} {y}\n")
                    lines.append(f"tile {number}\n")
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

    done, found, failed = set(), {}, 0
    for pid, read_end in readers:
        with os.fdopen(read_end) as stream:
            for line in stream:
                words = line.split()
                if words[0] == "tile":
                    done.add(int(words[1]))
                    continue
                pair = (int(words[1]), int(words[2]))
                count, places = found.get(pair, (0, []))
                if words[0] == "count":
                    found[pair] = (count + int(words[3]), places)
                else:
                    found[pair] = (count, places + [" ".join(words[3:])])
        failed += os.waitpid(pid, 0)[1] != 0
    if failed or len(done) != len(tiles):
        print(f"base_layers: comparison incomplete, {failed} workers failed, {len(done)} of {len(tiles)} tiles")
        return None

    print(f"base_layers: {len(pairs)} layers below Metal1 over {len(tiles)} tiles of {TILE:g} um")
    for pair in pairs:
        count, places = found.get(pair, (0, []))
        print(f"  {label(pair):<22} {'same' if count == 0 else f'{count} differences, at ' + '; '.join(places[:SHOWN])}")
    return found


if "selftest" in globals():
    reference, reference_top = read(reference)
    candidate = reference.dup()
    candidate_top = candidate.top_cell()
    squares = candidate_top.shapes(candidate.layer(1, 22))
    if squares.is_empty():
        print("base_layers: selftest needs Activ fill in the top cell")
        sys.exit(1)
    square = next(iter(squares.each()))
    moved = square.bbox().to_dtype(candidate.dbu)
    square.transform(pya.Trans(pya.Vector(int(round(0.5 / candidate.dbu)), 0)))
    print(f"base_layers: selftest moves the Activ fill square at {moved} by 0.5 um")
    found = compare(reference, reference_top, candidate, candidate_top)
    if found is None:
        sys.exit(1)
    expected = list(found) == [(1, 22)] and any(
        pya.DBox(*[float(word) for word in place.split()]).overlaps(moved) for place in found[(1, 22)][1]
    )
    print(f"BASE LAYERS SELFTEST {'PASS' if expected else 'FAIL'} in {time.time() - started:.0f} s")
    sys.exit(0 if expected else 1)

reference, reference_top = read(reference)
candidate, candidate_top = read(candidate)
found = compare(reference, reference_top, candidate, candidate_top)
if found is None or found is False or found:
    print(f"BASE LAYERS FAIL in {time.time() - started:.0f} s")
    sys.exit(1)
print(f"BASE LAYERS PASS in {time.time() - started:.0f} s")
