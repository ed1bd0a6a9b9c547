#!/usr/bin/env python3
"""Sign-off's power of the chip by design unit.

Reads the routed netlist that a sign-off run of the chip read (layout/final.v), its power folder (instances.tsv,
the power of each instance, and clocks.log, whose GROUP clock lines name the cells that the power check counts as
clock network) and the standard cell Liberty file for pin directions. Every instance is given to a unit of the
RTL's hierarchy (u_core.u_detector, u_core.u_detector.u_cross_code, ...):
  - a register, SRAM or lane by its own name, up to the last instance name of the RTL's hierarchy in it;
  - any other cell by the units of everything that its output reaches through cells of the same kind: the
    register, SRAM, lane, clock gate and pad inputs behind it. Where those lie in more than one unit, the cell goes
    to the units' nearest common parent, so a cell shared by two units is never given to either of them alone.
Clock cells (sign-off's clock group) are listed apart from the other cells of their unit: a bank gate and the
leaf buffers behind it belong to the unit of the registers that they clock, while the tree above lies in a parent.
The rows add up to the power of instances.tsv; the script fails if an instance of the netlist has no power row
or a power row no instance, apart from fill, corner and supply pad cells, which are listed as one row.

With --json the split is written for a later comparison; with --against, a split written so by an earlier run is
printed beside this one, unit by unit.
"""

import argparse
import csv
import json
import os
import re
import sys

UNIT_PART = re.compile(r"^(u_[A-Za-z0-9_]+|g_lane\[\d+\])$")
MACROS = re.compile(r"^(RM_IHPSG13|corr_lane|sg13g2_IOPad|bondpad)")


def liberty_pins(path):
    """Output pins and sequential cells of a Liberty file."""
    outputs, sequential = {}, set()
    cell = None
    pin = None
    with open(path) as handle:
        for line in handle:
            match = re.match(r"\s*cell\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                outputs.setdefault(cell, set())
                continue
            match = re.match(r"\s*pin\s*\(\s*\"?([A-Za-z0-9_]+)\"?\s*\)", line)
            if match:
                pin = match.group(1)
                continue
            if cell and pin and re.match(r"\s*direction\s*:\s*\"?output", line):
                outputs[cell].add(pin)
            if cell and re.match(r"\s*(ff|latch|clock_gating_integrated_cell)\b", line):
                sequential.add(cell)
    return outputs, sequential


def read_netlist(path):
    """Instances of the top module: name -> (cell, {pin: [nets]})."""
    with open(path) as handle:
        text = handle.read()
    instances = {}
    # an instance: cell name, instance name (plain or escaped), then its pin list up to ");"
    pattern = re.compile(r"^\s*([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*?)\);", re.S | re.M)
    for match in pattern.finditer(text):
        cell, name, body = match.group(1), match.group(2), match.group(3)
        if cell in ("module", "input", "output", "wire", "inout", "assign"):
            continue
        pins = {}
        for pin_match in re.finditer(r"\.([A-Za-z0-9_]+)\s*\(((?:[^()\\]|\\\S+\s)*)\)", body):
            nets = [net.strip() for net in pin_match.group(2).strip().strip("{}").split(",") if net.strip()]
            pins[pin_match.group(1)] = [net.lstrip("\\").strip() for net in nets]
        instances[name.lstrip("\\")] = (cell, pins)
    if not instances:
        sys.exit(f"unit power: no instance read from {path}")
    return instances


def unit_of_name(name):
    parts = []
    for part in name.split("."):
        if UNIT_PART.match(part):
            parts.append(part)
        else:
            break
    return ".".join(parts) if parts else "top"


def common(units):
    units = list(units)
    if not units:
        return "top"
    split = [unit.split(".") for unit in units]
    prefix = []
    for parts in zip(*split):
        if all(part == parts[0] for part in parts):
            prefix.append(parts[0])
        else:
            break
    return ".".join(prefix) if prefix else "top"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist", help="layout/final.v of a sign-off run of the chip")
    parser.add_argument("power", help="the power folder of the same run")
    parser.add_argument("--liberty", required=True, help="the standard cell Liberty file, for pin directions")
    parser.add_argument("--json", help="write the split here")
    parser.add_argument("--instances", help="write each instance with its unit, kind and power here (TSV)")
    parser.add_argument("--against", help="a split written by --json for an earlier run, printed beside this one")
    parser.add_argument("--source", default="", help="where the split comes from, kept in the --json file")
    parser.add_argument("--against-label", default="earlier run", help="name of the earlier run in the table")
    options = parser.parse_args()
    sys.setrecursionlimit(200000)

    outputs, sequential = liberty_pins(options.liberty)
    instances = read_netlist(options.netlist)

    group = set()
    with open(os.path.join(options.power, "clocks.log")) as handle:
        for line in handle:
            fields = line.split()
            if len(fields) == 3 and fields[0] == "GROUP" and fields[1] == "clock":
                group.add(fields[2])
    if not group:
        sys.exit("unit power: no GROUP clock line in clocks.log")
    power, cells = {}, {}
    with open(os.path.join(options.power, "instances.tsv")) as handle:
        for row in csv.DictReader(handle, delimiter="\t"):
            power[row["instance"]] = float(row["total_w"]) * 1e3
            cells[row["instance"]] = row["cell"]
    # fill, corner and supply pad cells are in the power rows but not in the netlist
    physical = re.compile(r"^sg13g2_(fill_|Filler|Corner|IOPadIOV|IOPadV)")
    missing = [name for name in instances if name not in power]
    extra = [name for name in power if name not in instances and not physical.match(cells[name])]
    if missing or extra:
        sys.exit(f"unit power: {len(missing)} instances without a power row (such as {missing[:1]}), "
                 f"{len(extra)} power rows without an instance (such as {extra[:1]})")

    # the loads of every net: (instance, pin)
    loads = {}
    for name, (cell, pins) in instances.items():
        outs = outputs.get(cell, set())
        for pin, nets in pins.items():
            if pin in outs:
                continue
            for net in nets:
                loads.setdefault(net, []).append(name)

    def is_end(name):
        cell = instances[name][0]
        return cell in sequential or MACROS.match(cell) is not None

    own = {}

    def end_unit(name):
        cell = instances[name][0]
        if cell.startswith("sg13g2_IOPad") or cell.startswith("bondpad"):
            return "pads"
        if name.startswith("spare_"):
            return "spares"
        if cell.startswith("sg13g2_slgcp") or cell.startswith("sg13g2_lgcp"):
            return reach(name)
        return unit_of_name(name)

    def reach(name):
        """Nearest common unit of what the instance's outputs reach."""
        if name in own:
            return own[name]
        own[name] = None
        cell, pins = instances[name]
        units = set()
        for pin in outputs.get(cell, set()):
            for net in pins.get(pin, []):
                for load in loads.get(net, []):
                    if load == name:
                        continue
                    if is_end(load) and not instances[load][0].startswith("sg13g2_slgcp"):
                        units.add(end_unit(load))
                    else:
                        unit = reach(load)
                        if unit is not None:
                            units.add(unit)
        units.discard(None)
        if "pads" in units and len(units) > 1:
            units.discard("pads")
            units.add("top")
        own[name] = common(units) if units else "unconnected"
        return own[name]

    # the clock cells behind a bank gate: walked up through buffers to a clock gate that is not a unit's gate
    driver = {}
    for name, (cell, pins) in instances.items():
        for pin in outputs.get(cell, set()):
            for net in pins.get(pin, []):
                driver[net] = name

    def behind_bank_gate(name):
        seen = 0
        while seen < 64:
            cell, pins = instances[name]
            if cell.startswith("sg13g2_slgcp"):
                return ".u_cg_" not in name
            nets = pins.get("A", [])
            if not nets or nets[0] not in driver:
                return False
            name = driver[nets[0]]
            if name not in group:
                return False
            seen += 1
        return False

    kinds = ("registers", "logic", "gates", "tree", "macros")
    rows = {}
    given = []
    for name, (cell, pins) in instances.items():
        if is_end(name) and not cell.startswith("sg13g2_slgcp"):
            unit = end_unit(name)
            if cell in sequential:
                kind = "registers"
            elif MACROS.match(cell):
                kind = "macros"
            else:
                kind = "logic"
        else:
            unit = reach(name)
            kind = "logic"
            if name in group:
                kind = "gates" if behind_bank_gate(name) else "tree"
        entry = rows.setdefault(unit, {kind: [0, 0.0] for kind in kinds})
        given.append((name, cell, unit, kind, power[name]))
        entry[kind][0] += 1
        entry[kind][1] += power[name]

    for name in power:
        if name not in instances:
            entry = rows.setdefault("fill and supply pads", {kind: [0, 0.0] for kind in kinds})
            entry["logic"][0] += 1
            entry["logic"][1] += power[name]
    total = sum(power.values())
    summed = sum(entry[kind][1] for entry in rows.values() for kind in entry)
    if abs(total - summed) > 1e-6 * max(total, 1.0):
        sys.exit(f"unit power: rows add up to {summed:.4f} mW against {total:.4f}")

    earlier = {}
    if options.against:
        with open(options.against) as handle:
            earlier = json.load(handle)["units"]

    print(f"power by unit, mW: registers, other cells, bank clock gates with the clock cells behind them, other clock "
          f"cells that clock only the unit, macros; total {total:.3f} mW")
    header = (f"{'unit':40} {'regs':>5} {'mW':>6} {'cells':>6} {'mW':>6} {'gates':>5} {'mW':>6} {'tree':>5} {'mW':>6} "
              f"{'macros':>6} {'total':>7}")
    if earlier:
        header += f" | {options.against_label}: {'regs':>5} {'mW':>6} {'gates':>5} {'mW':>6} {'cell mW':>7} {'total':>7} {'change':>7}"
    print(header)
    empty = {kind: [0, 0.0] for kind in kinds}
    for unit in sorted(set(rows) | set(earlier)):
        entry = rows.get(unit, empty)
        line_total = sum(entry[kind][1] for kind in kinds)
        line = (f"{unit:40} {entry['registers'][0]:5d} {entry['registers'][1]:6.3f} {entry['logic'][0]:6d} {entry['logic'][1]:6.3f} "
                f"{entry['gates'][0]:5d} {entry['gates'][1]:6.3f} {entry['tree'][0]:5d} {entry['tree'][1]:6.3f} "
                f"{entry['macros'][1]:6.3f} {line_total:7.3f}")
        if earlier:
            before = earlier.get(unit, empty)
            before_total = sum(before.get(kind, [0, 0.0])[1] for kind in kinds)
            pad = " " * len(options.against_label)
            line += (f" | {pad}  {before.get('registers', [0, 0])[0]:5d} {before.get('registers', [0, 0])[1]:6.3f} "
                     f"{before.get('gates', [0, 0])[0]:5d} {before.get('gates', [0, 0])[1]:6.3f} "
                     f"{before.get('logic', [0, 0])[1]:7.3f} {before_total:7.3f} {line_total - before_total:+7.3f}")
        print(line)
    if options.instances:
        with open(options.instances, "w") as handle:
            handle.write("instance\tcell\tunit\tkind\tmw\n")
            for row in given:
                handle.write("\t".join(row[:4]) + f"\t{row[4]:.6f}\n")
    if options.json:
        with open(options.json, "w") as handle:
            json.dump({"generated_by": "flow/unit_power.py", "source": options.source, "total_mw": round(total, 4), "units": {unit: {kind: [entry[kind][0], round(entry[kind][1], 5)]
                                                                      for kind in entry} for unit, entry in rows.items()}},
                      handle, indent=1, sort_keys=True)


if __name__ == "__main__":
    main()
