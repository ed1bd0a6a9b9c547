#!/usr/bin/env python3
"""The design description and synthesis file list of a patched copy of the sources, with paths into the copy."""

import argparse
import json


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--source", required=True)
    parser.add_argument("--design", required=True)
    parser.add_argument("--files", required=True)
    options = parser.parse_args()
    prefix = options.source.rstrip("/") + "/"

    design = json.load(open(prefix + "design.json"))
    design["files"] = [prefix + path for path in design["files"]]
    design["model"] = prefix + design["model"]
    bench = design["bench"]
    bench["files"] = [prefix + path for path in bench["files"]]
    bench["data"] = [prefix + path for path in bench["data"]]
    bench["plusargs"] = [f"{run} +cases={prefix}tests/cases" for run in bench["plusargs"]]
    with open(options.design, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")

    # the file list is written again only when it changes, so that a change to the tests alone leaves the
    # synthesis and layout as they are
    with open(prefix + "rtl/files.f") as source:
        lines = [prefix + line.strip() + "\n" for line in source if line.strip() and not line.strip().startswith(("//", "#"))]
    text = "".join(lines)
    try:
        old = open(options.files).read()
    except FileNotFoundError:
        old = None
    if old != text:
        with open(options.files, "w") as target:
            target.write(text)


if __name__ == "__main__":
    main()
