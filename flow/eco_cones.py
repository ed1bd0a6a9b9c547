#!/usr/bin/env python3
"""Cones of logic that a functional change needs, from the base netlist and the resynthesised one.

Every net of both netlists is simulated over the same random patterns, given to registers, macros, pads
and ports by name. An endpoint (an input pin of a register, macro or pad, or an output port) has changed
when its values differ from the base's, when its instance is new, or when a new register reaches it. The
patch holds the new netlist's cells that drive a changed endpoint, down to nets whose cone is the same logic
as a base net's (the same cell functions and pins, buffers passed through). Random patterns can miss a
difference, so the patched layout is proved equal to the new netlist afterwards.
"""

import argparse
import hashlib
import random
import re
import sys
from collections import defaultdict

SEQUENTIAL = re.compile(r"sg13g2_(s?dfr|dll|dlh|sdl|slgcp|lgcp|sighold)")
TIE = re.compile(r"sg13g2_tie(hi|lo)")
BUFFER = re.compile(r"sg13g2_buf_\d+$")


def read_lef_pins(paths):
    pins = {}
    kinds = {}
    for path in paths:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
                pins[macro] = {}
                kinds[macro] = "core"
            elif macro and words[0] == "CLASS" and pin is None:
                kinds[macro] = words[1]
            elif macro and words[0] == "PIN":
                pin = words[1]
                pins[macro][pin] = "INPUT"
            elif macro and pin and words[0] == "DIRECTION":
                pins[macro][pin] = words[1]
            elif macro and pin and words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
            elif macro and words[0] == "END" and len(words) > 1 and words[1] == macro:
                macro = None
    return pins, kinds



def clean(name):
    return name[1:] if name.startswith("\\") else name


class Netlist:
    def __init__(self, path, lef_pins):
        self.cells = {}
        self.ports = {}
        self.driver = {}
        self.loads = defaultdict(list)
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        module = text[text.index(");") + 2:text.rindex("endmodule")]
        for statement in module.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            words = statement.split(None, 1)
            if words[0] in ("input", "output", "inout"):
                self.read_port(words[0], words[1])
            elif words[0] == "wire":
                continue
            else:
                self.read_cell(statement, lef_pins)
        for name, (master, connections) in self.cells.items():
            directions = lef_pins[master]
            for pin, net in connections.items():
                if net is None:
                    continue
                if directions.get(pin.split("[")[0] if pin not in directions else pin, "INPUT") == "OUTPUT":
                    self.driver[net] = (name, pin)
                else:
                    self.loads[net].append((name, pin))
        for port, direction in self.ports.items():
            if direction == "input":
                self.driver[port] = ("", port)
            else:
                self.loads[port].append(("", port))

    def read_port(self, direction, text):
        match = re.match(r"\[(\d+):(\d+)\]\s*(.*)", text.strip())
        if match:
            high, low, names = int(match.group(1)), int(match.group(2)), match.group(3)
            for name in names.split(","):
                for bit in range(min(high, low), max(high, low) + 1):
                    self.ports[f"{clean(name.strip())}[{bit}]"] = direction
        else:
            for name in text.split(","):
                self.ports[clean(name.strip())] = direction

    def read_cell(self, statement, lef_pins):
        match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, flags=re.S)
        if not match:
            raise SystemExit(f"eco_cones: cannot read '{statement[:80]}'")
        master, name, body = match.group(1), clean(match.group(2)), match.group(3)
        if not body.strip():
            return
        if master not in lef_pins:
            raise SystemExit(f"eco_cones: no LEF for {master}")
        connections = {}
        for pin_match in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|[^()]*?)\s*\)", body):
            pin, value = pin_match.group(1), pin_match.group(2).strip()
            if value.startswith("{"):
                nets = [clean(item.strip()) for item in re.findall(r"\\\S+\s|[^,{}\s]+", value[1:-1]) if item.strip()]
                width = len(nets)
                for index, net in enumerate(nets):
                    connections[f"{pin}[{width - 1 - index}]"] = net
            elif value:
                if f"{pin}[0]" in lef_pins[master]:
                    connections[f"{pin}[0]"] = clean(value)
                else:
                    connections[pin] = clean(value)
            else:
                connections[pin] = None
        self.cells[name] = (master, connections)


PATTERNS = 8192
MASK = (1 << PATTERNS) - 1
CONSTANTS = {"1'b0": "sg13g2_tielo", "1'b1": "sg13g2_tiehi"}
# scan inputs of the layout, which the new netlist does not have, are compared with the scan enable held at 0
SCAN_PINS = {"SCD", "SCE", "scan_in"}


def read_functions(path):
    functions = {}
    cell = None
    pin = None
    for line in open(path):
        match = re.match(r"\s*cell\s*\(\s*\"?([\w]+)\"?\s*\)", line)
        if match:
            cell = match.group(1)
            functions[cell] = {}
            continue
        match = re.match(r"\s*pin\s*\(\s*\"?([\w]+)\"?\s*\)", line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and cell and pin:
            text = match.group(1).replace("!", "~").replace("*", "&").replace("+", "|")
            functions[cell][pin] = compile(text, f"{cell}/{pin}", "eval")
    return functions


def pattern(name):
    seed = hashlib.sha256(name.encode()).digest()
    return random.Random(seed).getrandbits(PATTERNS)


class Signatures:
    """Each net's values over random patterns on the registers, macros, pads and ports, which carry the same
    patterns in both netlists under the same names."""

    def __init__(self, netlist, lef_pins, kinds, functions, held):
        self.netlist = netlist
        self.held = held
        self.lef_pins = lef_pins
        self.kinds = kinds
        self.functions = functions
        self.memo = {}
        self.kind = {}

    def leaf_cell(self, master):
        return self.kinds.get(master, "core") != "CORE" or bool(SEQUENTIAL.match(master))

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            if current in CONSTANTS:
                self.memo[current] = MASK if current.endswith("1") else 0
                self.kind[current] = ("tie", CONSTANTS[current])
                stack.pop()
                continue
            if current in self.held:
                self.memo[current] = 0
                self.kind[current] = ("port", current)
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if driver is None:
                self.memo[current] = 0
                self.kind[current] = ("open",)
                stack.pop()
                continue
            cell, pin = driver
            if cell == "":
                self.memo[current] = pattern("port " + pin)
                self.kind[current] = ("port", pin)
                stack.pop()
                continue
            master, connections = self.netlist.cells[cell]
            if TIE.match(master):
                self.memo[current] = MASK if "hi" in master else 0
                self.kind[current] = ("tie", master)
                stack.pop()
                continue
            if self.leaf_cell(master):
                self.memo[current] = 0 if f"{cell}/{pin}" in self.held else pattern(f"{cell}/{pin}")
                self.kind[current] = ("leaf", cell, pin)
                stack.pop()
                continue
            inputs = [p for p in connections if self.lef_pins[master].get(p, "INPUT") != "OUTPUT"]
            pending = [connections[p] for p in inputs if connections[p] is not None and connections[p] not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            if pin not in self.functions.get(master, {}):
                raise SystemExit(f"eco_cones: no function for {master}/{pin}")
            values = {p: self.memo[connections[p]] if connections[p] is not None else 0 for p in inputs}
            self.memo[current] = eval(self.functions[master][pin], {}, values) & MASK
            self.kind[current] = ("logic",)
            stack.pop()
        return self.memo[net]


class Structures:
    """Each net's cone as a hash of cell functions and pins, down to registers, macros, pads, ports and ties,
    with buffers passed through and drive strengths left out: equal hashes are equal logic."""

    def __init__(self, netlist, lef_pins, kinds, table):
        self.netlist = netlist
        self.lef_pins = lef_pins
        self.kinds = kinds
        self.table = table
        self.memo = {}

    def number(self, key):
        return self.table.setdefault(key, len(self.table))

    def of(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.memo:
                stack.pop()
                continue
            driver = self.netlist.driver.get(current)
            if current in CONSTANTS or driver is None or driver[0] == "":
                self.memo[current] = self.number(("net", CONSTANTS.get(current, current if driver is None else "port " + current)))
                stack.pop()
                continue
            cell, pin = driver
            master, connections = self.netlist.cells[cell]
            if TIE.match(master):
                self.memo[current] = self.number(("tie", master))
                stack.pop()
                continue
            if self.kinds.get(master, "core") != "CORE" or SEQUENTIAL.match(master):
                self.memo[current] = self.number(("leaf", cell, pin))
                stack.pop()
                continue
            inputs = sorted(p for p in connections if self.lef_pins[master].get(p, "INPUT") != "OUTPUT")
            pending = [connections[p] for p in inputs if connections[p] is not None and connections[p] not in self.memo]
            if pending:
                stack.extend(pending)
                continue
            if BUFFER.match(master):
                self.memo[current] = self.memo[connections[inputs[0]]]
            else:
                function = re.sub(r"_\d+$", "", master)
                self.memo[current] = self.number(("gate", function, pin, tuple(self.memo.get(connections[p], -1) for p in inputs)))
            stack.pop()
        return self.memo[net]


def endpoints(netlist, sig):
    result = {}
    for name, (master, connections) in netlist.cells.items():
        if not sig.leaf_cell(master):
            continue
        for pin, net in connections.items():
            if pin in SCAN_PINS:
                continue
            if net is not None and sig.lef_pins[master].get(pin, "INPUT") != "OUTPUT":
                result[(name, pin)] = sig.of(net)
    for port, direction in netlist.ports.items():
        if direction == "output":
            result[("", port)] = sig.of(port)
    return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--base", required=True)
    parser.add_argument("--changed", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--hold", action="append", default=[], help="input port or cell output held at 0")
    parser.add_argument("--patch", required=True)
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    sys.setrecursionlimit(10000)
    lef_pins, kinds = read_lef_pins(options.lef)
    base = Netlist(options.base, lef_pins)
    changed = Netlist(options.changed, lef_pins)
    functions = read_functions(options.liberty)
    held = set(options.hold)
    base_sig = Signatures(base, lef_pins, kinds, functions, held)
    changed_sig = Signatures(changed, lef_pins, kinds, functions, held)
    base_ends = endpoints(base, base_sig)
    changed_ends = endpoints(changed, changed_sig)

    # a base net is taken for a new one only where their cones are the same logic, not merely the same values
    structures = {}
    base_structure = Structures(base, lef_pins, kinds, structures)
    changed_structure = Structures(changed, lef_pins, kinds, structures)
    by_structure = {}
    for net in base.driver:
        key = base_structure.of(net)
        cell = base.driver[net][0]
        repeated = cell != "" and bool(BUFFER.match(base.cells[cell][0]))
        if key not in by_structure or not repeated and by_structure[key][1]:
            by_structure[key] = (net, repeated)

    new_cells = [name for name in changed.cells if name not in base.cells and changed_sig.leaf_cell(changed.cells[name][0])]
    removed_cells = [name for name in base.cells if name not in changed.cells and SEQUENTIAL.match(base.cells[name][0])]
    for name in removed_cells:
        raise SystemExit(f"eco_cones: register, macro or pad {name} is gone from the new netlist")
    # nets that the new registers reach through logic: random patterns can miss a rare difference there
    reached = set()
    stack = [net for cell in new_cells for pin, net in changed.cells[cell][1].items()
             if net is not None and lef_pins[changed.cells[cell][0]].get(pin, "INPUT") == "OUTPUT"]
    while stack:
        net = stack.pop()
        if net in reached:
            continue
        reached.add(net)
        for cell, pin in changed.loads.get(net, []):
            if cell == "" or changed_sig.leaf_cell(changed.cells[cell][0]):
                continue
            master, connections = changed.cells[cell]
            for output_pin, output_net in connections.items():
                if output_net is not None and lef_pins[master].get(output_pin, "INPUT") == "OUTPUT":
                    stack.append(output_net)

    moved_ends = []
    for key, signature in changed_ends.items():
        if key[0] in new_cells:
            continue
        if key not in base_ends:
            raise SystemExit(f"eco_cones: pin {key} has no counterpart in the base")
        net = changed.cells[key[0]][1][key[1]] if key[0] else key[1]
        if base_ends[key] != signature or net in reached:
            moved_ends.append(key)

    # cells to copy: the fan-in of every changed endpoint and of every new register, down to base nets
    copy = set(new_cells)
    stack = []
    for cell, pin in moved_ends:
        stack.append(changed.cells[cell][1][pin] if cell else cell + pin)
    for cell in new_cells:
        master, connections = changed.cells[cell]
        for pin, net in connections.items():
            if net is not None and lef_pins[master].get(pin, "INPUT") != "OUTPUT":
                stack.append(net)
    new_nets = set()
    while stack:
        net = stack.pop()
        if net in new_nets:
            continue
        changed_sig.of(net)
        if changed_structure.of(net) in by_structure and net not in reached:
            continue
        new_nets.add(net)
        cell, pin = changed.driver[net]
        if cell == "" or cell in copy and cell not in new_cells:
            continue
        copy.add(cell)
        master, connections = changed.cells[cell]
        for input_pin, input_net in connections.items():
            if input_net is not None and lef_pins[master].get(input_pin, "INPUT") != "OUTPUT":
                stack.append(input_net)

    def reference(net):
        if net in new_nets:
            return f"new\t{net}"
        if changed_sig.kind[net][0] == "tie":
            return f"tie\t{changed_sig.kind[net][1]}"
        # A register's, macro's or pad's output is taken from the same pin in the base; any other signal from the
        # one base net with its values, preferring a driver that is not a buffer. The layout step adds the nets
        # that the base's buffers repeat it on. Other nets with the same values are not offered, since a net can
        # agree on every pattern and still differ.
        kind = changed_sig.kind[net]
        base_net = None
        if kind[0] == "leaf":
            base_net = base.cells[kind[1]][1].get(kind[2]) if kind[1] in base.cells else None
        if base_net is None:
            base_net = by_structure[changed_structure.of(net)][0]
        base_sig.of(base_net)
        if base_sig.kind[base_net][0] == "tie":
            return f"tie\t{base_sig.kind[base_net][1]}"
        if base_sig.kind[base_net][0] == "open":
            raise SystemExit(f"eco_cones: {net} would take the undriven base net {base_net}")
        cell, pin = base.driver[base_net]
        return f"base\t{base_net}\t{cell}\t{pin}"

    with open(options.patch, "w") as handle:
        for cell in sorted(copy):
            master, connections = changed.cells[cell]
            kind = "register" if cell in new_cells else "logic"
            handle.write(f"cell\t{cell}\t{master}\t{kind}\n")
            for pin, net in sorted(connections.items()):
                if net is None:
                    continue
                if lef_pins[master].get(pin, "INPUT") == "OUTPUT":
                    handle.write(f"drive\t{cell}\t{pin}\t{net}\n")
                else:
                    handle.write(f"pin\t{cell}\t{pin}\t{reference(net)}\n")
        for cell, pin in sorted(moved_ends):
            net = changed.cells[cell][1][pin] if cell else pin
            handle.write(f"end\t{cell}\t{pin}\t{reference(net)}\n")

    area_cells = defaultdict(int)
    for cell in copy:
        area_cells[changed.cells[cell][0]] += 1
    with open(options.report, "w") as handle:
        handle.write(f"base cells {len(base.cells)}, new netlist cells {len(changed.cells)}\n")
        handle.write(f"new registers {len(new_cells)}\n")
        handle.write(f"changed endpoints {len(moved_ends)}\n")
        handle.write(f"cells to copy {len(copy)}, new nets {len(new_nets)}\n")
        for cell, pin in sorted(moved_ends):
            handle.write(f"  end {cell}/{pin}\n")
        for master, count in sorted(area_cells.items()):
            handle.write(f"  {master} {count}\n")
    print(open(options.report).read().split("\n  end")[0])


if __name__ == "__main__":
    main()
