#!/usr/bin/env python3
"""The list of gates and connections that the spare stage wires, from the mapped patch netlist and its port map."""

import argparse
import re
import sys
from collections import Counter

SPARE_KINDS = ["sg13g2_nand2_1", "sg13g2_nor2_1", "sg13g2_inv_1", "sg13g2_a21oi_1", "sg13g2_o21ai_1",
               "sg13g2_mux2_1", "sg13g2_xor2_1", "sg13g2_buf_1"]
OUTPUT_PINS = {"Y", "X"}


def fail(text):
    print(f"eco spare patch: {text}")
    sys.exit(1)


def read_netlist(path):
    text = re.sub(r"/\*.*?\*/", "", open(path).read(), flags=re.S)
    text = re.sub(r"//[^\n]*", "", text)
    modules = re.findall(r"\bmodule\s+(\w+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
    if len(modules) != 1:
        fail(f"{path} holds {len(modules)} modules, not one")
    name, _, body = modules[0]
    ports = {}
    for direction, width, names in re.findall(r"\b(input|output)\s+(\[\d+:\d+\])?\s*([^;]+);", body):
        for port in names.replace(" ", "").split(","):
            if width:
                high, low = (int(value) for value in width[1:-1].split(":"))
                for bit in range(low, high + 1):
                    ports[f"{port}[{bit}]"] = direction
            else:
                ports[port] = direction
    gates = []
    for master, instance, connections in re.findall(r"\b(sg13g2_\w+)\s+(\S+)\s*\((.*?)\);", body, re.S):
        pins = dict(re.findall(r"\.(\w+)\s*\(\s*([^()\s]+)\s*\)", connections))
        gates.append((instance, master, pins))
    leftover = re.sub(r"\b(sg13g2_\w+)\s+(\S+)\s*\((.*?)\);", "", body, flags=re.S)
    leftover = re.sub(r"\b(input|output|wire)\b[^;]*;", "", leftover)
    if leftover.strip():
        fail(f"cannot read '{leftover.strip()[:60]}' in {path}")
    return name, ports, gates


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--nets", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    name, ports, gates = read_netlist(options.netlist)
    mapping = {}
    buffered = []
    for line in open(options.nets):
        line = line.rstrip("\n")
        if not line or line.startswith("#"):
            continue
        fields = line.split("\t")
        if len(fields) not in (3, 4) or fields[0] not in ("input", "output") or fields[3:] not in ([], ["buffered"]):
            fail(f"cannot read '{line}' in {options.nets}")
        direction, port, target = fields[:3]
        if ports.get(port) != direction or (fields[3:] and direction != "input"):
            fail(f"{direction} {port} is not a port of {name}, or cannot be buffered")
        mapping[port] = (direction, target)
        if fields[3:]:
            buffered.append(port)
    missing = sorted(set(ports) - set(mapping))
    if missing:
        fail(f"ports without a base net or pin: {' '.join(missing)}")

    kinds = Counter()
    lines = []
    driven = Counter()
    for instance, master, pins in gates:
        if master not in SPARE_KINDS:
            fail(f"{instance} is a {master}, which no spare group holds")
        kinds[master] += 1
        lines.append(f"gate\t{instance}\t{master}")
        for pin, net in pins.items():
            if net in mapping:
                direction, target = mapping[net]
                if pin in OUTPUT_PINS:
                    if direction != "output":
                        fail(f"{instance}/{pin} drives the input port {net}")
                    driven[net] += 1
                    lines.append(f"pin\t{instance}\t{pin}\tnew\teco_{net}")
                else:
                    if direction == "output":
                        fail(f"{instance}/{pin} reads the output port {net}")
                    if net in buffered:
                        lines.append(f"pin\t{instance}\t{pin}\tnew\teco_{net}_buffered")
                    else:
                        lines.append(f"pin\t{instance}\t{pin}\tbase\t{target}")
            else:
                if pin in OUTPUT_PINS:
                    driven[net] += 1
                lines.append(f"pin\t{instance}\t{pin}\tnew\teco_{net.strip(chr(92)).strip('_')}")
    # a base net that a patch gate reads far from its weak driver takes a spare buffer beside the driver
    for port in buffered:
        kinds["sg13g2_buf_1"] += 1
        lines.append(f"gate\tbuffer_{port}\tsg13g2_buf_1")
        lines.append(f"pin\tbuffer_{port}\tX\tnew\teco_{port}_buffered")
        lines.append(f"pin\tbuffer_{port}\tA\tbase\t{mapping[port][1]}")
        lines.append(f"near\tbuffer_{port}\t{mapping[port][1]}")
    for port, (direction, target) in mapping.items():
        if direction == "output":
            if driven[port] != 1:
                fail(f"output {port} has {driven[port]} drivers")
            lines.append(f"end\t{target}\teco_{port}")
    with open(options.out, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(f"eco spare patch: {len(gates) + len(buffered)} gates, " + ", ".join(f"{kinds[kind]} {kind}" for kind in SPARE_KINDS if kinds[kind]))


if __name__ == "__main__":
    main()
