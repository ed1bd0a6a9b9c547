#!/usr/bin/env python3
"""Shares of sign-off's power by kind of cell, from its list of instances."""

import argparse
import csv
import re

parser = argparse.ArgumentParser()
parser.add_argument("instances", help="power/instances.tsv of a sign-off run")
options = parser.parse_args()

kinds = {}
total = 0.0
with open(options.instances) as handle:
    for row in csv.DictReader(handle, delimiter="\t"):
        power = float(row["total_w"])
        name, cell = row["instance"], row["cell"]
        if re.match(r"clkbuf_|clkload", name):
            kind = "clock tree buffers"
        elif cell.startswith("sg13g2_slgcp") and ".u_cg_" in name:
            kind = "unit clock gates"
        elif cell.startswith("sg13g2_slgcp"):
            kind = "bank and other clock gates"
        elif re.match(r"sg13g2_s?df", cell):
            kind = "registers"
        elif cell.startswith("RM_IHPSG13"):
            kind = "SRAMs"
        elif cell == "corr_lane":
            kind = "lanes"
        elif cell.startswith("sg13g2_IOPad"):
            kind = "pads"
        else:
            kind = "logic and repair buffers"
        kinds[kind] = kinds.get(kind, 0.0) + power
        total += power

print(f"{'kind':28}  {'mW':>8}  {'share':>6}")
for kind, power in sorted(kinds.items(), key=lambda item: -item[1]):
    print(f"{kind:28}  {power * 1e3:8.2f}  {power / total:6.1%}")
print(f"{'all':28}  {total * 1e3:8.2f}")
