#!/usr/bin/env python3
"""Prefix the via cells of a level's GDS with the level's name, in place."""

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("gds")
    parser.add_argument("prefix")
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.gds)
    renamed = 0
    for cell in layout.each_cell():
        if cell.name.startswith("VIA_"):
            cell.name = args.prefix + cell.name
            renamed += 1
    if renamed == 0:
        sys.exit(f"gds_prefix.py: no via cells in {args.gds}")
    layout.write(args.gds)
    print(f"gds_prefix.py: {renamed} via cells of {args.gds} renamed with {args.prefix}")


if __name__ == "__main__":
    main()
