#!/usr/bin/env python3
import argparse
import re
import sys

TARGET_PCT = 52.0
LANE_MASTER = "corr_lane"


class Unreadable(Exception):
    pass


def read_lefs(paths):
    masters, sites = {}, {}
    for path in paths:
        text = open(path).read()
        for kind, name, body in re.findall(r"^(MACRO|SITE)\s+(\S+)\s*\n(.*?)^END\s+\2\s*$", text, re.M | re.S):
            size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
            kind_line = re.search(r"^\s*CLASS\s+([^;]*);", body, re.M)
            if not size or not kind_line:
                raise Unreadable(f"{path}: {kind} {name} has no SIZE or CLASS")
            entry = (" ".join(kind_line.group(1).split()), float(size.group(1)), float(size.group(2)))
            (masters if kind == "MACRO" else sites)[name] = entry
    return masters, sites


def read_def(path, masters, sites):
    text = open(path).read()
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    block = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    if not units or not block:
        raise Unreadable(f"{path}: UNITS or COMPONENTS missing")
    scale = float(units.group(1))

    # core: the rows' bounding box
    edges = []
    for row in re.finditer(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY (\d+) STEP (\d+) (\d+) ;", text, re.M):
        site, x, y, across, up = row.group(1), *(int(v) / scale for v in row.group(2, 3)), *(int(v) for v in row.group(4, 5))
        _, width, height = sites[site]
        edges.append((x, y, x + across * width, y + up * height))
    if not edges or len(edges) != len(re.findall(r"^ROW ", text, re.M)):
        raise Unreadable(f"{path}: rows not read")
    core = (min(e[0] for e in edges), min(e[1] for e in edges), max(e[2] for e in edges), max(e[3] for e in edges))

    areas = {"cells": 0.0, "srams": 0.0, "left out": 0.0}
    counts = {"cells": 0, "srams": 0, "lanes": 0, "left out": 0}
    statements = [s.split() for s in block.group(2).split(";") if s.strip()]
    if len(statements) != int(block.group(1)):
        raise Unreadable(f"{path}: {len(statements)} components read, the header says {block.group(1)}")
    for words in statements:
        if words[0] != "-" or len(words) < 3:
            raise Unreadable(f"{path}: component not read: {' '.join(words)}")
        master = words[2]
        if master == LANE_MASTER:
            counts["lanes"] += 1
            continue
        if master not in masters:
            raise Unreadable(f"{path}: no LEF for {master}")
        kind, width, height = masters[master]
        if kind == "CORE":
            group = "cells"
        elif kind == "BLOCK":
            group = "srams"
        else:
            group = "left out"
        areas[group] += width * height
        counts[group] += 1
    return core, areas, counts


def main():
    parser = argparse.ArgumentParser(description="utilization of the core by the cells of all levels and the SRAMs")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--stage", action="append", nargs=3, metavar=("NAME", "CHIP_DEF", "LANE_DEF"), required=True)
    parser.add_argument("--lanes", type=int, required=True)
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()
    masters, sites = read_lefs(arguments.lef)

    lines = [
        "utilization: standard cells of the chip level and of every lane, plus the SRAMs, over the chip's core",
        "cells are those of LEF class CORE; fillers and decaps (CORE SPACER), antenna diodes (CORE ANTENNACELL),",
        "pads, pad fillers, corners and bond pads are left out",
        "",
        f"{'stage':7} {'chip cells':>12} {'lane cells':>11} {'lanes':>5} {'SRAMs':>10} {'sum':>12} {'core':>12} "
        f"{'util':>7} {'vs ' + str(TARGET_PCT) + '%':>8}  (um2)",
    ]
    for name, chip_def, lane_def in arguments.stage:
        core, chip, chip_counts = read_def(chip_def, masters, sites)
        _, lane, lane_counts = read_def(lane_def, masters, sites)
        if chip_counts["lanes"] != arguments.lanes or chip_counts["srams"] != 7 or lane_counts["srams"]:
            raise Unreadable(f"{chip_def}: {chip_counts['lanes']} lanes and {chip_counts['srams']} SRAMs, "
                             f"expected {arguments.lanes} and 7; the lane holds {lane_counts['srams']} SRAMs")
        core_area = (core[2] - core[0]) * (core[3] - core[1])
        total = chip["cells"] + arguments.lanes * lane["cells"] + chip["srams"]
        percent = total / core_area * 100
        lines.append(f"{name:7} {chip['cells']:12,.0f} {lane['cells']:11,.0f} {arguments.lanes:5d} {chip['srams']:10,.0f} "
                     f"{total:12,.0f} {core_area:12,.0f} {percent:6.1f}% {percent - TARGET_PCT:+7.1f}")
        lines.append(f"        {chip_counts['cells']:,} chip cells, {lane_counts['cells']:,} cells a lane; "
                     f"left out {chip['left out']:,.0f} um2 at the chip and {lane['left out']:,.0f} um2 a lane; "
                     f"core {core[2] - core[0]:.2f} x {core[3] - core[1]:.2f} um at ({core[0]:.2f}, {core[1]:.2f})")
        lines.append(f"        {name}: {percent:.1f}% of the core, {percent - TARGET_PCT:+.1f} points against {TARGET_PCT:.0f}% "
                     f"({total - TARGET_PCT / 100 * core_area:+,.0f} um2)")
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print("\n".join(lines))


if __name__ == "__main__":
    try:
        main()
    except (Unreadable, OSError, KeyError, ValueError) as error:
        print(f"ERROR {error}", file=sys.stderr)
        if "--report" in sys.argv[:-1]:
            with open(sys.argv[sys.argv.index("--report") + 1], "w") as handle:
                handle.write(f"ERROR {error}\n")
        sys.exit(2)
