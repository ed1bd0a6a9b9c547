#!/usr/bin/env python3
"""Cells and area by unit of a flat netlist, with the areas of the cells' Liberty."""

import argparse
import re
import sys


def liberty_cells(paths):
    areas = {}
    outputs = {}
    for path in paths:
        cell = None
        pin = None
        with open(path) as handle:
            for line in handle:
                found = re.match(r'\s*cell\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if found:
                    cell = found.group(1)
                    continue
                found = re.match(r'\s*pin\s*\(\s*"?([\w$]+)"?\s*\)', line)
                if found:
                    pin = found.group(1)
                    continue
                found = re.match(r"\s*direction\s*:\s*\"?(\w+)", line)
                if found and cell is not None and pin is not None and found.group(1) == "output":
                    outputs.setdefault(cell, set()).add(pin)
                found = re.match(r"\s*area\s*:\s*([0-9.eE+-]+)", line)
                if found and cell is not None and cell not in areas:
                    areas[cell] = float(found.group(1))
    return areas, outputs


# instances of the flat netlist with their pin connections
def instances(path):
    text = open(path).read()
    pattern = re.compile(r"^\s*(sg13g2_\w+|RM_IHPSG13_\w+|corr_lane)\s+(\\\S+|[\w$\[\]]+)\s*\((.*?)\);", re.M | re.S)
    for found in pattern.finditer(text):
        pins = dict((pin, net.strip()) for pin, net in re.findall(r"\.(\w+)\s*\(\s*(.*?)\s*\)(?=\s*[,)]|\s*$)", found.group(3), re.S))
        yield found.group(1), found.group(2).lstrip("\\"), pins


def unit_of(name):
    parts = name.split(".")
    if parts[0] != "u_core" or len(parts) < 3:
        return "top" if parts[0] != "u_core" else "u_core"
    return ".".join(parts[:2])


parser = argparse.ArgumentParser()
parser.add_argument("--netlist", action="append", required=True, help="LABEL=NETLIST")
parser.add_argument("--liberty", action="append", required=True)
options = parser.parse_args()

# a cell that synthesis named after no register belongs to the unit of the nearest named cell that it drives
def assign_units(cells, outputs):
    readers = {}
    for index, (master, name, pins) in enumerate(cells):
        for pin, net in pins.items():
            if pin not in outputs.get(master, ()):
                readers.setdefault(net, []).append(index)
    units = [unit_of(name) if name.startswith("u_core.") else None for master, name, pins in cells]
    pending = [index for index, unit in enumerate(units) if unit is None]
    for _ in range(60):
        if not pending:
            break
        left = []
        for index in pending:
            master, name, pins = cells[index]
            found = None
            for pin, net in pins.items():
                if pin in outputs.get(master, ()):
                    for reader in readers.get(net, ()):
                        if units[reader] is not None:
                            found = units[reader]
                            break
                if found:
                    break
            if found:
                units[index] = found
            else:
                left.append(index)
        pending = left
    return [unit or "top" for unit in units]


areas, outputs = liberty_cells(options.liberty)
table = {}
labels = []
for item in options.netlist:
    label, path = item.split("=", 1)
    labels.append(label)
    cells = [cell for cell in instances(path)
             if not (cell[0].startswith(("sg13g2_IOPad", "sg13g2_Corner", "sg13g2_Filler", "RM_IHPSG13_")) or cell[0] == "corr_lane")]
    for (master, name, pins), unit in zip(cells, assign_units(cells, outputs)):
        if master not in areas:
            sys.exit(f"unit_area: no Liberty area for {master}")
        entry = table.setdefault(unit, {}).setdefault(label, [0, 0.0, 0])
        entry[0] += 1
        entry[1] += areas[master]
        if "gcp" in master:
            entry[2] += 1

header = f"{'unit':22}" + "".join(f"  {label + ' cells':>16}  {label + ' um2':>16}  {label + ' gates':>12}" for label in labels)
print(header)
print("-" * len(header))
totals = {label: [0, 0.0, 0] for label in labels}
for unit in sorted(table):
    row = f"{unit:22}"
    for label in labels:
        cells, area, gates = table[unit].get(label, [0, 0.0, 0])
        totals[label][0] += cells
        totals[label][1] += area
        totals[label][2] += gates
        row += f"  {cells:16,}  {area:16,.0f}  {gates:12,}"
    print(row)
row = f"{'all':22}"
for label in labels:
    cells, area, gates = totals[label]
    row += f"  {cells:16,}  {area:16,.0f}  {gates:12,}"
print(row)
