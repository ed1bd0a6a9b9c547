#!/usr/bin/env python3
"""Cells, registers, clock gates and cell area of netlists of single units, with the areas and register kinds
of the cells' Liberty. Writes one table row a netlist."""

import argparse
import re
import sys


def liberty_cells(paths):
    """Area of every cell, and the set of cells that hold an ff or latch group."""
    areas = {}
    storage = set()
    for path in paths:
        cell = None
        with open(path) as handle:
            for line in handle:
                found = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if found:
                    cell = found.group(1)
                    continue
                if cell is None:
                    continue
                found = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
                if found and cell not in areas:
                    areas[cell] = float(found.group(1))
                if re.match(r"\s*(ff|latch)\s*\(", line):
                    storage.add(cell)
    return areas, storage


def count(path, areas, storage):
    text = open(path).read()
    cells = re.findall(r"^\s*(sg13g2_\w+)\s+(?:\\\S+|[\w$\[\].]+)\s*\(", text, re.M)
    if not cells:
        sys.exit(f"unit_size: no cell in {path}")
    unknown = sorted(set(cell for cell in cells if cell not in areas))
    if unknown:
        sys.exit(f"unit_size: no Liberty area for {', '.join(unknown)}")
    gates = sum(1 for cell in cells if "gcp" in cell)
    registers = sum(1 for cell in cells if cell in storage and "gcp" not in cell)
    return len(cells), registers, gates, sum(areas[cell] for cell in cells)


parser = argparse.ArgumentParser()
parser.add_argument("--netlist", action="append", required=True, help="LABEL=NETLIST")
parser.add_argument("--liberty", action="append", required=True)
options = parser.parse_args()

areas, storage = liberty_cells(options.liberty)
print(f"{'netlist':28} {'cells':>8} {'registers':>10} {'clock gates':>12} {'area um2':>12}")
for item in options.netlist:
    label, path = item.split("=", 1)
    cells, registers, gates, area = count(path, areas, storage)
    print(f"{label:28} {cells:8,} {registers:10,} {gates:12,} {area:12,.0f}")
