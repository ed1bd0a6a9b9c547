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

    with open(prefix + "rtl/files.f") as source, open(options.files, "w") as target:
        for line in source:
            path = line.strip()
            if path and not path.startswith(("//", "#")):
                target.write(prefix + path + "\n")


if __name__ == "__main__":
    main()
