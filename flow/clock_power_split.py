#!/usr/bin/env python3
"""Sign-off's clock power split by level of the clock tree.

Reads a sign-off run's power folder (clocks.log, whose GROUP clock lines name every cell that its power check
counts as clock network, and instances.tsv, the power of each instance) and the levels of clk_core's network
written by flow/clock_levels.tcl. Every cell of sign-off's clock group is counted once: by its level where it
lies on clk_core's network, else as "other clocks" (the converter and SPI clocks). The clock pads are in the
group but sign-off's clock figure counts them as pads, so they are listed apart and left out of the sum. The
rows add up to sign-off's clock power; the script fails if a cell of the group has no power row, if a level names a
cell outside the group, or if the sum differs from the group's by more than rounding.
"""

import argparse
import csv
import json
import os
import sys

KINDS = [
    ("trunk", "trunk: to the unit gates and over 256 registers"),
    ("branch", "branches ahead of every gate"),
    ("gate", "unit and bank clock gates"),
    ("unit", "behind a unit gate, ahead of bank gates"),
    ("leaf", "leaves behind bank gates"),
    ("other", "other clocks (converter, SPI)"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("power", help="the power folder of a sign-off run of the chip")
    parser.add_argument("levels", help="TSV of flow/clock_levels.tcl for the same layout")
    parser.add_argument("--report", help="report.json of the same run, for its clock power figure")
    parser.add_argument("--json", help="write the split here too")
    options = parser.parse_args()

    group = set()
    with open(os.path.join(options.power, "clocks.log")) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 3 and fields[0] == "GROUP" and fields[1] == "clock":
                group.add(fields[2])
    if not group:
        sys.exit("clock power split: no GROUP clock line in clocks.log")

    power = {}
    cells = {}
    with open(os.path.join(options.power, "instances.tsv")) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            power[row["instance"]] = float(row["total_w"])
            cells[row["instance"]] = row["cell"]

    levels = {}
    with open(options.levels) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            levels[row["instance"]] = row
    outside = sorted(name for name in levels if name not in group)
    if outside:
        sys.exit(f"clock power split: {len(outside)} cells of clk_core's network are not in sign-off's clock group, such as {outside[0]}")
    missing = sorted(name for name in group if name not in power)
    if missing:
        sys.exit(f"clock power split: {len(missing)} cells of the clock group have no power row, such as {missing[0]}")

    split = {kind: {"cells": 0, "mw": 0.0, "masters": {}} for kind, _ in KINDS + [("pads", "")]}
    for name in group:
        kind = levels[name]["kind"] if name in levels else "other"
        if cells[name].startswith("sg13g2_IOPad"):
            kind = "pads"
        entry = split[kind]
        entry["cells"] += 1
        entry["mw"] += power[name] * 1e3
        master = cells[name]
        entry["masters"][master] = entry["masters"].get(master, 0) + 1
    total = sum(entry["mw"] for kind, entry in split.items() if kind != "pads")

    print(f"{'level':52} {'cells':>6} {'mW':>7} {'share':>6}  cells by kind")
    for kind, label in KINDS:
        entry = split[kind]
        masters = ", ".join(f"{master.replace('sg13g2_', '')} {count}" for master, count in
                            sorted(entry["masters"].items(), key=lambda item: -item[1])[:6])
        print(f"{label:52} {entry['cells']:6d} {entry['mw']:7.3f} {entry['mw'] / total:6.1%}  {masters}")
    print(f"{'clock network (sign-off clock group)':52} {len(group) - split['pads']['cells']:6d} {total:7.3f}")
    print(f"{'clock pads (counted by sign-off as pads)':52} {split['pads']['cells']:6d} {split['pads']['mw']:7.3f}")
    if options.report:
        with open(options.report) as handle:
            figure = json.load(handle)["figures"]["clock_power_mw"]
        print(f"sign-off clock_power_mw {figure:.3f}")
        if abs(figure - total) > 0.001 * max(figure, 1.0):
            sys.exit(f"clock power split: the rows add up to {total:.3f} mW against sign-off's {figure:.3f}")
    if options.json:
        with open(options.json, "w") as handle:
            json.dump({kind: {"cells": entry["cells"], "mw": round(entry["mw"], 4)} for kind, entry in split.items()},
                      handle, indent=1)


if __name__ == "__main__":
    main()
