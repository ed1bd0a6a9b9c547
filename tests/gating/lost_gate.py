#!/usr/bin/env python3
# Writes a copy of a netlist in which one enable group has lost its bank clock gate: every gate that shares the
# chosen gate's enable net is removed, and its registers take the gate's clock input instead. The registers keep
# no enable, so the gating check sees them as registers without one and only the floor of gated bits fails.
# The gate is the first by name whose registers all lie in the named unit, so that a change of the RTL elsewhere
# does not move the test to another unit.
import re
import sys

netlist, unit, out = sys.argv[1:4]
text = open(netlist).read()
instance = re.compile(r"^\s*sg13g2_slgcp_1\s+(\S+)\s*\((.*?)\);\n", re.S | re.M)
cell = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\S+)\s*\((.*?)\);\n", re.S | re.M)
pins = re.compile(r"\.(\w+)\(([^)]*)\)")

gates = {match.group(1): (match, dict((pin, net.strip()) for pin, net in pins.findall(match.group(2))))
         for match in instance.finditer(text)}
if not gates:
    sys.exit(f"lost gate: no bank gate in {netlist}")

# the registers behind each gated clock net, by instance name
loads = {}
for match in cell.finditer(text):
    if match.group(1).startswith("sg13g2_slgcp"):
        continue
    connections = dict((pin, net.strip()) for pin, net in pins.findall(match.group(3)))
    if "CLK" in connections:
        loads.setdefault(connections["CLK"], []).append(match.group(2).lstrip("\\"))

prefix = unit + "."
gate = None
for name in sorted(gates, key=lambda name: [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", name)]):
    registers = loads.get(gates[name][1]["GCLK"], [])
    if registers and all(register.startswith(prefix) for register in registers):
        gate = name
        break
if gate is None:
    sys.exit(f"lost gate: no bank gate of {unit} in {netlist}")

enable = gates[gate][1]["GATE"]
group = [name for name, (_, connections) in gates.items() if connections["GATE"] == enable]

renamed = {}
for name in group:
    match, connections = gates[name]
    renamed[connections["GCLK"]] = connections["CLK"]
    text = text.replace(match.group(0), "")
for old, new in renamed.items():
    text = re.sub(r"\.CLK\(\s*" + re.escape(old) + r"\s*\)", f".CLK({new})", text)
    if re.search(r"\(\s*" + re.escape(old) + r"\s*\)", text):
        sys.exit(f"lost gate: {old} still has a load")
open(out, "w").write(text)
print(f"lost gate: {len(group)} gates of {unit} on the enable {enable} removed ({', '.join(sorted(group))})")
