#!/usr/bin/env python3
import argparse
import re
import statistics
import sys
from collections import defaultdict

MIN_BITS = 4
CORE = "u_core"
TOP = "merano_chip"

# ungated classes, in the order in which they are tried
CLASSES = [
    ("sync", "synchroniser or reset synchroniser (sync_bit, sync_reset), takes every edge of its clock"),
    ("cnv", "clk_cnv capture, clocked by the converter clock"),
    ("spi", "clk_spi shift logic, clocked by the SPI clock"),
    ("divider", "report divider or rpt_clk register, sets the phase of clk_rpt and rpt_clk"),
    ("output", "rpt_data or rpt_valid output register, timed against the forwarded clock"),
    ("none", "no load enable, loads in every cycle"),
    ("small", f"load enable shared by fewer than {MIN_BITS} registers"),
    ("fail", f"load enable shared by {MIN_BITS} or more registers, must be gated"),
]
SYNCHRONISERS = re.compile(r"(^|\.)u_sync_(core|cnv|toggle|req|answer|select)\.sync_q[12]$")
DIVIDER = re.compile(r"^u_core\.u_clk_rst\.(divider|rpt_clk_q)$")
OUTPUTS = re.compile(r"^u_core\.u_rpt_port\.(rpt_data\[\d+\]|rpt_valid)$")


class Unreadable(Exception):
    pass


# liberty

LIBERTY_TOKEN = re.compile(r'"(?:[^"\\]|\\.)*"|[{}();:,]|[^\s{}();:,"]+')


def parse_liberty(path):
    text = open(path).read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S).replace("\\\n", " ")
    tokens = LIBERTY_TOKEN.findall(text)
    position = 0

    def group_body():
        nonlocal position
        attributes, children = {}, []
        while position < len(tokens) and tokens[position] != "}":
            name = tokens[position]
            position += 1
            if position < len(tokens) and tokens[position] == ":":
                position += 1
                value = []
                while tokens[position] != ";" and tokens[position] != "}":
                    value.append(tokens[position])
                    position += 1
                if tokens[position] == ";":
                    position += 1
                attributes[name] = " ".join(v.strip('"') for v in value)
            elif position < len(tokens) and tokens[position] == "(":
                position += 1
                arguments = []
                while tokens[position] != ")":
                    if tokens[position] != ",":
                        arguments.append(tokens[position].strip('"'))
                    position += 1
                position += 1
                if position < len(tokens) and tokens[position] == "{":
                    position += 1
                    child_attributes, grandchildren = group_body()
                    position += 1
                    children.append((name, arguments, child_attributes, grandchildren))
                elif position < len(tokens) and tokens[position] == ";":
                    position += 1
        return attributes, children

    _, top = group_body()
    if not top or top[0][0] != "library":
        raise Unreadable(f"{path}: no library group")
    return top[0]


def walk_pins(children, pins):
    for kind, arguments, attributes, grandchildren in children:
        if kind == "pin":
            for name in arguments:
                pins[name] = attributes
        elif kind == "bus":
            for name in arguments:
                pins[name] = attributes
            walk_pins(grandchildren, pins)


class Cell:
    def __init__(self, name, attributes, children):
        self.name = name
        self.pins = {}
        walk_pins(children, self.pins)
        self.inputs = [p for p, a in self.pins.items() if a.get("direction") == "input"]
        self.outputs = {p for p, a in self.pins.items() if a.get("direction") in ("output", "inout")}
        self.functions = {}
        self.register = None
        self.gate = None
        self.buffer = None

        storage = [c for c in children if c[0] in ("ff", "latch", "statetable")]
        if "clock_gating_integrated_cell" in attributes:
            self.gate = {}
            for pin, pin_attributes in self.pins.items():
                for role in ("out", "clock", "enable", "test"):
                    if pin_attributes.get(f"clock_gate_{role}_pin", "false").lower() == "true":
                        self.gate[role] = pin
            if "out" not in self.gate or "clock" not in self.gate:
                raise Unreadable(f"cell {name}: clock gate without its output or clock pin")
            return

        for kind, arguments, group, _ in storage:
            if kind == "ff":
                state, inverse = arguments[0], arguments[1] if len(arguments) > 1 else None
                outputs = {}
                for pin in self.outputs:
                    function = self.pins[pin].get("function", "").replace(" ", "")
                    if function == state:
                        outputs[pin] = False
                    elif function in (inverse, f"!{state}", f"{state}'"):
                        outputs[pin] = True
                self.register = {
                    "clock": Expression(group.get("clocked_on", "")).names,
                    "next": Expression(group.get("next_state", "")),
                    "outputs": outputs,
                }
        if storage:
            return

        for pin in self.outputs:
            if "function" in self.pins[pin]:
                self.functions[pin] = Expression(self.pins[pin]["function"])
        if len(self.functions) == 1 and len(self.inputs) == 1:
            pin, expression = next(iter(self.functions.items()))
            inverted = expression.evaluate({self.inputs[0]: 0}, 1)
            if expression.evaluate({self.inputs[0]: 1}, 1) != inverted:
                self.buffer = (self.inputs[0], pin, bool(inverted))


class Expression:
    TOKEN = re.compile(r"\s*([A-Za-z_][A-Za-z0-9_\[\]\.]*|[01]|[()!'^*&+|])")

    def __init__(self, text):
        self.text = text
        self.tokens = []
        position = 0
        text = text.strip()
        while position < len(text):
            match = self.TOKEN.match(text, position)
            if not match:
                raise Unreadable(f"function '{text}' not understood")
            self.tokens.append(match.group(1))
            position = match.end()
        self.names = []
        self.position = 0
        source = self.sum() if self.tokens else "0"
        if self.position != len(self.tokens):
            raise Unreadable(f"function '{text}' not understood")
        self.code = compile(f"lambda v, m: {source}", "<liberty>", "eval")
        self.call = eval(self.code)

    def peek(self):
        return self.tokens[self.position] if self.position < len(self.tokens) else None

    def sum(self):
        terms = [self.product()]
        while self.peek() in ("+", "|"):
            self.position += 1
            terms.append(self.product())
        return terms[0] if len(terms) == 1 else "(" + " | ".join(terms) + ")"

    def product(self):
        factors = [self.exclusive()]
        while self.peek() is not None and self.peek() not in ("+", "|", ")"):
            if self.peek() in ("*", "&"):
                self.position += 1
            factors.append(self.exclusive())
        return factors[0] if len(factors) == 1 else "(" + " & ".join(factors) + ")"

    def exclusive(self):
        terms = [self.unary()]
        while self.peek() == "^":
            self.position += 1
            terms.append(self.unary())
        return terms[0] if len(terms) == 1 else "(" + " ^ ".join(terms) + ")"

    def unary(self):
        token = self.peek()
        if token == "!":
            self.position += 1
            result = f"({self.unary()} ^ m)"
        elif token == "(":
            self.position += 1
            result = self.sum()
            if self.peek() != ")":
                raise Unreadable(f"function '{self.text}' not understood")
            self.position += 1
        elif token in ("0", "1"):
            self.position += 1
            result = "m" if token == "1" else "0"
        elif token is not None and re.match(r"[A-Za-z_]", token):
            self.position += 1
            if token not in self.names:
                self.names.append(token)
            result = f"v[{token!r}]"
        else:
            raise Unreadable(f"function '{self.text}' not understood")
        while self.peek() == "'":
            self.position += 1
            result = f"({result} ^ m)"
        return result

    def evaluate(self, values, mask):
        return self.call(values, mask)


def read_libraries(paths):
    cells = {}
    for path in paths:
        _, _, _, children = parse_liberty(path)
        for kind, arguments, attributes, grandchildren in children:
            if kind == "cell":
                cells[arguments[0]] = Cell(arguments[0], attributes, grandchildren)
    return cells


# netlist

VERILOG_TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d*'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[\[\]();,.{}:=#]")


class Netlist:
    def __init__(self, path, cells):
        text = open(path).read()
        text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
        text = re.sub(r"//[^\n]*", " ", text)
        self.tokens = [t[1:] if t[0] == "\\" else t for t in VERILOG_TOKEN.findall(text)]
        self.position = 0
        self.cells = cells
        self.widths = {}
        self.ports = set()
        self.instances = []
        self.driver = {}
        self.fanout = defaultdict(list)
        self.read_module(path)

    def next(self):
        token = self.tokens[self.position]
        self.position += 1
        return token

    def expect(self, token):
        if self.next() != token:
            raise Unreadable(f"netlist: '{token}' expected near token {self.position}")

    def read_range(self):
        if self.tokens[self.position] != "[":
            return None
        self.position += 1
        high = int(self.next())
        self.expect(":")
        low = int(self.next())
        self.expect("]")
        return high, low

    def bits(self, name):
        if name not in self.widths or self.widths[name] is None:
            return [name]
        high, low = self.widths[name]
        step = -1 if high >= low else 1
        return [f"{name}[{i}]" for i in range(high, low + step, step)]

    def read_expression(self):
        token = self.next()
        if token == "{":
            bits = []
            while True:
                bits += self.read_expression()
                token = self.next()
                if token == "}":
                    return bits
                if token != ",":
                    raise Unreadable(f"netlist: bad concatenation near token {self.position}")
        if "'" in token:
            size, value = token.split("'")
            base = {"b": 2, "h": 16, "d": 10, "o": 8}[value[0].lower().lstrip("s")]
            digits = value[1:].replace("_", "")
            if re.search(r"[xXzZ]", digits):
                return [None] * int(size or 1)
            number = int(digits, base)
            return [f"1'b{(number >> i) & 1}" for i in reversed(range(int(size or 32)))]
        if self.tokens[self.position] == "[":
            self.position += 1
            high = int(self.next())
            if self.tokens[self.position] == ":":
                self.position += 1
                low = int(self.next())
                self.expect("]")
                step = -1 if high >= low else 1
                return [f"{token}[{i}]" for i in range(high, low + step, step)]
            self.expect("]")
            return [f"{token}[{high}]"]
        return self.bits(token)

    def read_module(self, path):
        if "module" not in self.tokens:
            raise Unreadable(f"{path}: no module")
        self.position = self.tokens.index("module") + 1
        self.name = self.next()
        while self.next() != ";":
            pass
        while True:
            keyword = self.next()
            if keyword == "endmodule":
                break
            if keyword in ("input", "output", "inout", "wire"):
                width = self.read_range()
                while True:
                    name = self.next()
                    self.widths[name] = width
                    if keyword != "wire":
                        self.ports.add(name)
                    if self.next() == ";":
                        break
            elif keyword == "assign":
                target = self.read_expression()
                self.expect("=")
                source = self.read_expression()
                self.expect(";")
                for left, right in zip(target, source):
                    self.add_instance("assign", f"assign {left}", {"Y": left, "A": right})
            else:
                cell = keyword
                if self.tokens[self.position] == "#":
                    depth = 0
                    while True:
                        token = self.next()
                        depth += token == "("
                        depth -= token == ")"
                        if token == ")" and depth == 0:
                            break
                name = self.next()
                self.read_range()
                self.expect("(")
                connections = {}
                while self.tokens[self.position] != ")":
                    self.expect(".")
                    pin = self.next()
                    self.expect("(")
                    bits = self.read_expression() if self.tokens[self.position] != ")" else []
                    self.expect(")")
                    if len(bits) == 1:
                        connections[pin] = bits[0]
                    else:
                        for index, bit in enumerate(reversed(bits)):
                            connections[f"{pin}[{index}]"] = bit
                    if self.tokens[self.position] == ",":
                        self.position += 1
                self.expect(")")
                self.expect(";")
                self.add_instance(cell, name, connections)
        for port in self.ports:
            for bit in self.bits(port):
                self.driver.setdefault(bit, None)

    def add_instance(self, cell, name, connections):
        index = len(self.instances)
        self.instances.append((name, cell, connections))
        master = self.cells.get(cell)
        for pin, net in connections.items():
            if net is None:
                continue
            if cell == "assign":
                if pin == "Y":
                    self.driver[net] = (index, pin)
                else:
                    self.fanout[net].append((index, pin))
            elif master is None:
                continue
            elif pin in master.outputs:
                self.driver[net] = (index, pin)
            else:
                self.fanout[net].append((index, pin))


ASSIGN = Expression("A")


def function_of(netlist, index, pin):
    _, cell, _ = netlist.instances[index]
    if cell == "assign":
        return ASSIGN
    master = netlist.cells.get(cell)
    return master.functions.get(pin) if master else None


def buffer_of(netlist, index):
    _, cell, _ = netlist.instances[index]
    if cell == "assign":
        return ("A", "Y", False)
    master = netlist.cells.get(cell)
    return master.buffer if master else None


# truth tables of n variables, variable i set where bit i of the row number is set
PATTERNS = {}


def patterns(count):
    if count not in PATTERNS:
        rows = 1 << count
        mask = (1 << rows) - 1
        variables = []
        for i in range(count):
            block = (1 << (1 << i)) - 1
            period = 1 << (i + 1)
            word = 0
            for start in range(1 << i, rows, period):
                word |= block << start
            variables.append(word)
        PATTERNS[count] = (mask, variables)
    return PATTERNS[count]


def sensitive_inputs(expression, fixed):
    free = [name for name in expression.names if name not in fixed]
    if len(free) > 8:
        return None, free
    mask, variables = patterns(len(free))
    values = {name: (mask if value else 0) for name, value in fixed.items()}
    values.update(zip(free, variables))
    table = expression.evaluate(values, mask)
    if table in (0, mask):
        return int(table == mask), []
    depends = []
    for name, variable in zip(free, variables):
        shift = 1 << free.index(name)
        if ((table & variable) >> shift) != (table & ~variable & mask):
            depends.append(name)
    return None, depends


# constants of the functional mode

def propagate_constants(netlist, case):
    constant = {}
    pending = []
    for name, value in case.items():
        for bit in netlist.bits(name):
            constant[bit] = value
            pending.append(bit)
    for index, (_, cell, connections) in enumerate(netlist.instances):
        for net in connections.values():
            if net and net.startswith("1'b") and net not in constant:
                constant[net] = int(net[-1])
                pending.append(net)
        master = netlist.cells.get(cell)
        if master and not master.inputs:
            for pin, expression in master.functions.items():
                if pin in connections and connections[pin] is not None:
                    constant[connections[pin]] = expression.evaluate({}, 1)
                    pending.append(connections[pin])

    while pending:
        net = pending.pop()
        for index, _ in netlist.fanout.get(net, []):
            _, cell, connections = netlist.instances[index]
            outputs = ["Y"] if cell == "assign" else [p for p in netlist.cells[cell].functions]
            for pin in outputs:
                target = connections.get(pin)
                expression = function_of(netlist, index, pin)
                if target is None or target in constant or expression is None:
                    continue
                fixed = {name: constant[connections[name]] for name in expression.names
                         if connections.get(name) in constant}
                value, _ = sensitive_inputs(expression, fixed)
                if value is not None:
                    constant[target] = value
                    pending.append(target)
    return constant


# clock sources

def trace_clock(netlist, net, constant):
    # the gate counts only when buffers and inverters alone lie between it and the register
    nearest = None
    gates = []
    buffers_only = True
    while True:
        if net is None:
            return nearest, gates, "open pin"
        if net in constant:
            return nearest, gates, f"constant {constant[net]}"
        source = netlist.driver.get(net)
        if source is None:
            return nearest, gates, net
        index, pin = source
        name, cell, connections = netlist.instances[index]
        master = netlist.cells.get(cell)
        if master and master.gate and pin == master.gate["out"]:
            if buffers_only and nearest is None:
                nearest = index
            gates.append(index)
            buffers_only = False
            net = connections.get(master.gate["clock"])
            continue
        buffer = buffer_of(netlist, index)
        if buffer:
            net = connections.get(buffer[0])
            continue
        if master and master.register:
            return nearest, gates, f"register {name}"
        expression = function_of(netlist, index, pin)
        if expression is None:
            return nearest, gates, f"{cell} {name}"
        fixed = {p: constant[connections[p]] for p in expression.names if connections.get(p) in constant}
        _, depends = sensitive_inputs(expression, fixed)
        if len(depends) != 1:
            return nearest, gates, f"logic {name}"
        buffers_only = False
        net = connections.get(depends[0])


# load enables

def find_enable(netlist, index, constant, max_depth, max_inputs):
    name, cell, connections = netlist.instances[index]
    master = netlist.cells[cell]
    register = master.register
    outputs = {}
    for pin, inverted in register["outputs"].items():
        if connections.get(pin) is not None:
            outputs[connections[pin]] = inverted
    if not outputs:
        return []

    data_pins = [p for p in register["next"].names if p not in register["clock"]]
    starts = []
    for pin in data_pins:
        net = connections.get(pin)
        if net is not None and net not in starts:
            starts.append(net)

    # cone, breadth first, cut so that at most max_inputs nets stay free
    depth = {net: 0 for net in starts}
    order = list(starts)
    expanded = {}
    leaves = []
    position = 0
    while position < len(order):
        net = order[position]
        position += 1
        pending = len(order) - position
        if net in constant or net in outputs:
            continue
        source = netlist.driver.get(net)
        expression = None
        if source is not None and depth[net] < max_depth:
            expression = function_of(netlist, *source)
        if expression is not None:
            inputs = [netlist.instances[source[0]][2].get(p) for p in expression.names]
            new = {n for n in inputs if n is not None and n not in depth}
            if None not in inputs and len(leaves) + pending + len(new) <= max_inputs:
                expanded[net] = (expression, list(zip(expression.names, inputs)))
                for n in inputs:
                    if n not in depth:
                        depth[n] = depth[net] + 1
                        order.append(n)
                continue
        leaves.append(net)

    state = f"{name}/state"
    variables_of = [state] + leaves
    mask, variables = patterns(len(variables_of))
    table = dict(zip(variables_of, variables))
    for net, inverted in outputs.items():
        table[net] = table[state] ^ mask if inverted else table[state]
    for net in depth:
        if net in constant:
            table[net] = mask if constant[net] else 0

    def value(net):
        if net not in table:
            expression, pins = expanded[net]
            table[net] = expression.evaluate({p: value(n) for p, n in pins}, mask)
        return table[net]

    fixed = {p: value(connections[p]) for p in data_pins}
    next_state = register["next"].evaluate(fixed, mask)
    difference = next_state ^ table[state]
    if difference == 0:
        return []

    # the enable holds the register over the widest set of rows, and every net that does so is kept
    widest = 0
    found = []
    for net in depth:
        if net in outputs or net in constant:
            continue
        truth = value(net)
        if truth in (table[state], table[state] ^ mask, 0, mask):
            continue
        for inactive, rows in ((0, truth ^ mask), (1, truth)):
            if difference & rows == 0:
                count = rows.bit_count()
                if count > widest:
                    widest, found = count, []
                if count == widest:
                    found.append((depth[net], net, inactive))
    return [top_of_buffers(netlist, net, inactive, constant) for _, net, inactive in sorted(found, reverse=True)]


def top_of_buffers(netlist, net, inactive, constant):
    seen = set()
    while net not in seen:
        seen.add(net)
        source = netlist.driver.get(net)
        if source is None:
            break
        buffer = buffer_of(netlist, source[0])
        upper = netlist.instances[source[0]][2].get(buffer[0]) if buffer else None
        if upper is None or upper in constant:
            break
        net = upper
        inactive ^= buffer[2]
    return net, inactive


# report helpers

def unit_of(name):
    parts = name.split(".")
    if len(parts) == 1:
        return TOP
    if parts[0] == CORE:
        return CORE if len(parts) == 2 else f"{CORE}.{parts[1]}"
    return parts[0]


def register_name(name):
    return name.split("$", 1)[0].rstrip()


def compact(names, listed):
    buses = defaultdict(int)
    for name in names:
        buses[re.sub(r"\[\d+\]$", "[]", name)] += 1
    ordered = sorted(buses, key=lambda bus: (-buses[bus], bus))
    shown = [f"{bus} ({buses[bus]})" if buses[bus] > 1 else bus for bus in ordered[:listed]]
    if len(ordered) > listed:
        shown.append(f"{len(ordered) - listed} more")
    return shown


def table_text(header, rows, right=()):
    widths = [max(len(str(row[i])) for row in [header] + rows) for i in range(len(header))]
    lines = []
    for row in [header] + rows:
        cells = []
        for i, value in enumerate(row):
            text = str(value)
            cells.append(text.rjust(widths[i]) if i in right else text.ljust(widths[i]))
        lines.append("  ".join(cells).rstrip())
        if row is header:
            lines.append("  ".join("-" * w for w in widths))
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--liberty", action="append", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--case", action="append", default=["test_mode=0", "scan_en=0"],
                        help="port held constant in functional mode, as PORT=VALUE")
    parser.add_argument("--converter-clock", default="cnv_clk")
    parser.add_argument("--spi-clock", default="spi_sclk")
    parser.add_argument("--wrapper-cell", default="u_cell",
                        help="instance name of the gate cell inside the RTL's clock gate wrapper")
    parser.add_argument("--depth", type=int, default=6,
                        help="levels of logic traced back from D, four more on a second try")
    parser.add_argument("--inputs", type=int, default=14, help="free nets of a cone at most, four more on a second try")
    parser.add_argument("--listed", type=int, default=3, help="buses named for each failing group")
    parser.add_argument("--floor", help="gated bits by unit that none may fall below (unit, unit gate, bank gate)")
    parser.add_argument("--write-floor", help="write this netlist's gated bits by unit as a floor file")
    parser.add_argument("--kept-enables", help="synthesis's count of enable multiplexers kept, as 'NAME VALUE' lines")
    parser.add_argument("--kept-limit", type=int, default=2, help="most enable bits that synthesis may keep on multiplexers")
    arguments = parser.parse_args()

    cells = read_libraries(arguments.liberty)
    netlist = Netlist(arguments.netlist, cells)
    case = {}
    for item in arguments.case:
        port, value = item.split("=")
        case[port] = int(value)
    constant = propagate_constants(netlist, {p: v for p, v in case.items() if p in netlist.ports})

    unknown = sorted({cell for _, cell, _ in netlist.instances if cell != "assign" and cell not in cells})
    registers = [i for i, (_, cell, _) in enumerate(netlist.instances)
                 if cell in cells and cells[cell].register]
    gates = [i for i, (_, cell, _) in enumerate(netlist.instances) if cell in cells and cells[cell].gate]
    if not registers:
        raise Unreadable(f"{arguments.netlist}: no registers found with the given Liberty")

    def gate_name(index):
        name = netlist.instances[index][0]
        suffix = "." + arguments.wrapper_cell
        return name[: -len(suffix)] if name.endswith(suffix) else None

    # gate and clock root of every register
    traced = {}
    record = {}
    for index in registers:
        _, cell, connections = netlist.instances[index]
        clock_pins = cells[cell].register["clock"]
        net = connections.get(clock_pins[0]) if clock_pins else None
        if net not in traced:
            traced[net] = trace_clock(netlist, net, constant)
        nearest, above, root = traced[net]
        record[index] = {"gate": nearest, "root": root, "gates": above}

    # classes of the ungated registers
    ungated = [i for i in registers if record[i]["gate"] is None]
    candidates = []
    for index in ungated:
        name = register_name(netlist.instances[index][0])
        root = record[index]["root"]
        if SYNCHRONISERS.search(name):
            record[index]["class"] = "sync"
        elif root == arguments.converter_clock:
            record[index]["class"] = "cnv"
        elif root == arguments.spi_clock:
            record[index]["class"] = "spi"
        elif DIVIDER.search(name):
            record[index]["class"] = "divider"
        elif OUTPUTS.search(name):
            record[index]["class"] = "output"
        else:
            candidates.append(index)

    # registers whose enables share a net form one group, named by the net that most of them share
    parent = {}

    def find(item):
        while parent.setdefault(item, item) != item:
            parent[item] = parent[parent[item]]
            item = parent[item]
        return item

    enables = {}
    for index in candidates:
        found = find_enable(netlist, index, constant, arguments.depth, arguments.inputs)
        if not found:
            found = find_enable(netlist, index, constant, arguments.depth + 4, arguments.inputs + 4)
        if not found:
            record[index]["class"] = "none"
            continue
        enables[index] = [(record[index]["root"],) + enable for enable in found]
        for enable in enables[index]:
            parent[find(enable)] = find(("register", index))
    members_of = defaultdict(list)
    for index in enables:
        members_of[find(("register", index))].append(index)
    groups = {}
    for members in members_of.values():
        shared = defaultdict(int)
        for index in members:
            for enable in enables[index]:
                shared[enable] += 1
        name = max(shared, key=lambda enable: (shared[enable], not enable[1].startswith("_"), enable[1]))
        groups[name] = members
    failing = []
    for key, members in groups.items():
        kind = "fail" if len(members) >= MIN_BITS else "small"
        for index in members:
            record[index]["class"] = kind
        if kind == "fail":
            failing.append((key, members))
    failing.sort(key=lambda item: (-len(item[1]), item[0][1]))

    # counts by unit
    units = defaultdict(lambda: defaultdict(int))
    for index in registers:
        unit = unit_of(register_name(netlist.instances[index][0]))
        units[unit]["total"] += 1
        gate = record[index]["gate"]
        if gate is None:
            units[unit][record[index]["class"]] += 1
        elif gate_name(gate) is not None:
            units[unit]["unit gate"] += 1
        else:
            units[unit]["bank gate"] += 1

    columns = ["total", "unit gate", "bank gate"] + [key for key, _ in CLASSES]
    rows = []
    totals = defaultdict(int)
    for unit in sorted(units):
        rows.append([unit] + [units[unit][c] for c in columns])
        for c in columns:
            totals[c] += units[unit][c]
    rows.append(["all"] + [totals[c] for c in columns])

    lines = [f"Clock gating of {netlist.name} ({arguments.netlist})", ""]
    lines += [f"Registers: {len(registers)}, gated by a unit gate {totals['unit gate']}, "
              f"by a bank gate {totals['bank gate']}, ungated {len(ungated)}.", ""]
    lines += ["Registers by unit", ""]
    lines += table_text(["unit"] + columns, rows, right=range(1, len(columns) + 1))
    lines += ["", "Classes of ungated registers", ""]
    lines += table_text(["class", "registers", "reason"],
                        [[key, totals[key], reason] for key, reason in CLASSES], right=(1,))

    # gates
    direct = defaultdict(int)
    below = defaultdict(set)
    for index in registers:
        chain = record[index]["gates"]
        if record[index]["gate"] is not None:
            direct[record[index]["gate"]] += 1
        for gate in chain[1:] if record[index]["gate"] is not None else chain:
            below[gate].add(index)
    unit_gates = sorted((gate_name(g), g) for g in gates if gate_name(g) is not None)
    bank_gates = [g for g in gates if gate_name(g) is None]
    lines += ["", "Unit gates", ""]
    rows = []
    for name, gate in unit_gates:
        fed = {g for g in bank_gates if any(g in record[i]["gates"] and gate in record[i]["gates"]
                                            for i in below[gate])}
        rows.append([name, direct[gate], len(fed), len(below[gate])])
    lines += table_text(["gate", "registers", "bank gates below", "registers below them"], rows,
                        right=(1, 2, 3)) if rows else ["none"]
    lines += ["", "Bank gates", ""]
    fanout = sorted(direct[g] for g in bank_gates)
    if fanout:
        lines += table_text(["gates", "least", "median", "most", "without registers"],
                            [[len(fanout), min(fanout), f"{statistics.median(fanout):g}", max(fanout),
                              sum(1 for f in fanout if f == 0)]], right=range(5))
        histogram = defaultdict(int)
        for count in fanout:
            histogram[count] += 1
        lines += ["", "Registers behind each bank gate", ""]
        lines += table_text(["registers", "gates"], [[count, histogram[count]] for count in sorted(histogram)],
                            right=(0, 1))
    else:
        lines += ["none"]

    # failing groups
    bits = sum(len(m) for _, m in failing)
    lines += ["", f"Ungated enable groups of {MIN_BITS} bits or more: {len(failing)} ({bits} registers)", ""]
    rows = []
    for (root, net, inactive), members in failing:
        names = sorted(register_name(netlist.instances[i][0]) for i in members)
        unit_names = sorted({unit_of(n) for n in names})
        listed = ", ".join(compact(names, arguments.listed))
        rows.append([net, "low" if inactive else "high", ", ".join(unit_names), len(members), listed])
    lines += table_text(["enable", "active", "unit", "bits", "registers"], rows, right=(3,)) if rows else ["none"]

    roots = defaultdict(int)
    for index in registers:
        roots[record[index]["root"]] += 1
    lines += ["", "Clock roots", ""]
    lines += table_text(["root", "registers"], [[r, n] for r, n in sorted(roots.items())], right=(1,))
    if unknown:
        lines += ["", "Cells without Liberty, read as black boxes: " + ", ".join(unknown)]

    # gated bits by unit against the floor, and the enables that synthesis kept on multiplexers
    floor_misses = []
    if arguments.floor:
        floor = read_floor(arguments.floor)
        rows = []
        for unit in sorted(floor):
            for column in ("unit gate", "bank gate"):
                least = floor[unit][column]
                have = units[unit][column] if unit in units else 0
                rows.append([unit, column, least, have, "below" if have < least else "kept"])
                if have < least:
                    floor_misses.append(f"{unit} {column} {have} of {least}")
        lines += ["", f"Gated bits by unit against the floor ({arguments.floor})", ""]
        lines += table_text(["unit", "gate", "floor", "bits", "verdict"], rows, right=(2, 3))
    kept_misses = []
    if arguments.kept_enables:
        counts = read_counts(arguments.kept_enables)
        kept = counts["multiplexer_kept"] + counts["late_enable_bits"]
        lines += ["", f"Enable bits that synthesis kept on multiplexers: {kept} "
                  f"({counts['multiplexer_kept']} beside gates, {counts['late_enable_bits']} late or untimed), "
                  f"at most {arguments.kept_limit}"]
        if kept > arguments.kept_limit:
            kept_misses.append(f"{kept} enable bits kept on multiplexers, above {arguments.kept_limit}")
    if arguments.write_floor:
        with open(arguments.write_floor, "w") as handle:
            handle.write("unit\tunit gate\tbank gate\n")
            for unit in sorted(units):
                if units[unit]["unit gate"] or units[unit]["bank gate"]:
                    handle.write(f"{unit}\t{units[unit]['unit gate']}\t{units[unit]['bank gate']}\n")

    verdict = "FAIL" if failing or floor_misses or kept_misses else "PASS"
    summary = (f"{verdict} clock gating: {len(failing)} ungated enable groups of {MIN_BITS} bits or more "
               f"({bits} registers); {totals['unit gate']} registers behind unit gates, "
               f"{totals['bank gate']} behind {len(bank_gates)} bank gates, {len(ungated)} ungated")
    for miss in floor_misses:
        summary += f"; below the floor: {miss}"
    for miss in kept_misses:
        summary += f"; {miss}"
    lines += ["", summary]
    with open(arguments.report, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    print(summary)
    return 1 if verdict == "FAIL" else 0


def read_floor(path):
    floor = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        if header != ["unit", "unit gate", "bank gate"]:
            raise Unreadable(f"{path}: unexpected header {header}")
        for number, line in enumerate(handle, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 3 or not fields[1].isdigit() or not fields[2].isdigit():
                raise Unreadable(f"{path}:{number}: unparsed line {line.strip()!r}")
            floor[fields[0]] = {"unit gate": int(fields[1]), "bank gate": int(fields[2])}
    if not floor:
        raise Unreadable(f"{path}: no units")
    return floor


def read_counts(path):
    counts = {}
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            fields = line.split()
            if len(fields) != 2 or not fields[1].isdigit():
                raise Unreadable(f"{path}:{number}: unparsed line {line.strip()!r}")
            counts[fields[0]] = int(fields[1])
    for name in ("multiplexer_kept", "late_enable_bits"):
        if name not in counts:
            raise Unreadable(f"{path}: no count {name}")
    return counts


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (Unreadable, OSError) as error:
        print(f"ERROR clock gating: {error}")
        sys.exit(2)
