"""Writes a copy of the kit's extraction rules with every capacitance scaled by one factor.

Sign-off scales the nominal extraction by the spread of the kit's other rule sets: 1.12 at the slow corner and
0.88 at the fast one. The router extracts one model of one rules file, so the flow reads a scaled copy where it
times a corner."""

import argparse
import re

parser = argparse.ArgumentParser()
parser.add_argument("rules")
parser.add_argument("factor", type=float)
parser.add_argument("out")
options = parser.parse_args()

section = None
scaled = 0
lines = []
with open(options.rules) as handle:
    for line in handle:
        header = re.match(r"^Metal \d+ (\w+)", line)
        if header:
            section = header.group(1)
        fields = line.split()
        # distance, coupling, ground and resistance; a resistance table holds no capacitance
        if section != "RESOVER" and len(fields) == 4 and re.fullmatch(r"[-0-9.e+]+", "".join(fields)):
            distance, coupling, ground, resistance = fields
            line = f"{distance} {float(coupling) * options.factor:.6g} {float(ground) * options.factor:.6g} {resistance}\n"
            scaled += 1
        lines.append(line)

if scaled == 0:
    raise SystemExit(f"rcx_spread: no capacitance table found in {options.rules}")
with open(options.out, "w") as handle:
    handle.write("".join(lines))
print(f"rcx_spread: {scaled} rows scaled by {options.factor} into {options.out}")
