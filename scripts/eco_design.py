#!/usr/bin/env python3
# Design description of the patched ECO copy

import argparse
import json
import os
import sys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="folder of the patched copy, from the project's root")
    parser.add_argument("output", help="design description to write")
    args = parser.parse_args()

    with open(os.path.join(args.source, "design.json")) as handle:
        design = json.load(handle)

    # Point every file and folder at the copy
    def moved(path):
        copied = os.path.join(args.source, path)
        if not os.path.exists(copied):
            sys.exit(f"eco_design: {copied} is missing from the patched copy")
        return copied

    design["files"] = [moved(path) for path in design["files"]]
    design["inc"] = [moved(path) for path in design["inc"]]
    bench = design["bench"]
    bench["files"] = [moved(path) for path in bench["files"]]
    bench["inc"] = [moved(path) for path in bench["inc"]]
    bench["data"] = [moved(path) for path in bench["data"]]
    design["model"] = moved(design["model"])

    # Read the case files from the copy as well
    cases = moved("tests/cases")
    bench["plusargs"] = [f"{plusargs} +cases={cases}" for plusargs in bench["plusargs"]]

    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")
    print(f"eco_design: {len(design['files'])} RTL files and {len(bench['plusargs'])} bench runs from {args.source}")


if __name__ == "__main__":
    main()
