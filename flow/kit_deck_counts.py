#!/usr/bin/env python3
# In deep mode a marker is stored once in the cell variant that holds it, and is
# counted once here, not once per placement of that cell.

import argparse
import collections
import sys
import xml.etree.ElementTree as ElementTree


def fail(message):
    print(f"ERROR {message}", file=sys.stderr)
    sys.exit(1)


def rule_names(categories, prefix=""):
    names = set()
    for category in categories.findall("category"):
        name = (category.findtext("name") or "").strip()
        if not name:
            fail("category without a name")
        names.add(prefix + name)
        children = category.find("categories")
        if children is not None:
            names |= rule_names(children, prefix + name + ".")
    return names


def cell_names(cells):
    names = set()
    for cell in cells.findall("cell"):
        name = (cell.findtext("name") or "").strip()
        variant = (cell.findtext("variant") or "").strip()
        names.add(f"{name}:{variant}" if variant else name)
    return names


def read_counts(path):
    try:
        root = ElementTree.parse(path).getroot()
    except FileNotFoundError:
        fail(f"{path}: no such report")
    except (ElementTree.ParseError, OSError) as error:
        fail(f"{path}: {error}")

    if root.tag != "report-database":
        fail(f"{path}: not a report database (root element {root.tag})")
    top = (root.findtext("top-cell") or "").strip()
    sections = {tag: root.find(tag) for tag in ("categories", "cells", "items")}
    missing = [tag for tag, element in sections.items() if element is None]
    if missing:
        fail(f"{path}: no {', '.join(missing)} section")

    rules = rule_names(sections["categories"])
    cells = cell_names(sections["cells"]) | {top}
    counts = collections.Counter()
    for number, item in enumerate(sections["items"].findall("item"), 1):
        rule = (item.findtext("category") or "").strip().strip("'")
        cell = (item.findtext("cell") or "").strip()
        if rule not in rules:
            fail(f"{path}: item {number} has undeclared rule '{rule}'")
        if cell not in cells:
            fail(f"{path}: item {number} has undeclared cell '{cell}'")
        counts[rule, cell] += 1
    return top, counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("reports", nargs="+")
    parser.add_argument("--by-cell", action="store_true", help="one line per rule and cell")
    args = parser.parse_args()

    for path in args.reports:
        top, counts = read_counts(path)
        if args.by_cell:
            for (rule, cell), count in sorted(counts.items()):
                print(f"{rule} {cell} {count}")
        else:
            totals = collections.Counter()
            for (rule, _), count in counts.items():
                totals[rule] += count
            for rule, count in sorted(totals.items()):
                print(f"{rule} {count}")


if __name__ == "__main__":
    main()
