#!/usr/bin/env python3
"""Write the design description of the patched copy, with its paths under that copy."""
import argparse
import json
import os
import sys


def under(root, path):
    return os.path.join(root, path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="design.json of the patched copy")
    parser.add_argument("root", help="the patched copy, relative to the project's root")
    parser.add_argument("output")
    args = parser.parse_args()

    with open(args.source) as handle:
        design = json.load(handle)

    for key in ("files", "inc"):
        design[key] = [under(args.root, path) for path in design[key]]
    bench = design["bench"]
    for key in ("files", "inc", "data"):
        bench[key] = [under(args.root, path) for path in bench.get(key, [])]
    design["model"] = under(args.root, design["model"])

    for path in design["files"] + bench["files"] + bench["data"] + [design["model"]]:
        if not os.path.isfile(path):
            sys.exit(f"eco_design: {path} is missing from the patched copy")

    with open(args.output, "w") as handle:
        json.dump(design, handle, indent=2)
        handle.write("\n")


if __name__ == "__main__":
    main()
