#!/usr/bin/env python3
# Writes a copy of a netlist in which one enable group has lost its bank clock gate: every gate that shares the
# named gate's enable net is removed, and its registers take the gate's clock input instead. The registers keep
# no enable, so the gating check sees them as registers without one and only the floor of gated bits fails.
import re
import sys

netlist, gate, out = sys.argv[1:4]
text = open(netlist).read()
instance = re.compile(r"^\s*sg13g2_slgcp_1\s+(\S+)\s*\((.*?)\);\n", re.S | re.M)
pins = re.compile(r"\.(\w+)\(([^)]*)\)")

gates = {match.group(1): (match, dict((pin, net.strip()) for pin, net in pins.findall(match.group(2))))
         for match in instance.finditer(text)}
if gate not in gates:
    sys.exit(f"lost gate: no gate {gate} in {netlist}")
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
print(f"lost gate: {len(group)} gates of the enable {enable} removed ({', '.join(sorted(group))})")
