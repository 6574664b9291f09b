#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

from check_utilization import CheckError, is_logic, read_inventory

SLVT_LIMIT = 35.0
THRESHOLD = re.compile(r"_ASAP7_75t_(R|L|SL)$")
FLAVOURS = {"L": "LVT", "R": "RVT", "SL": "SLVT"}


def count(inventory, design):
    if inventory["design"] != design:
        raise CheckError(f"the database holds {inventory['design']}, not {design}")
    cells = {flavour: 0 for flavour in FLAVOURS.values()}
    for name, (kind, _, _, number) in inventory["masters"].items():
        if not is_logic(name, kind):
            continue
        match = THRESHOLD.search(name)
        if not match:
            raise CheckError(f"master {name} has no threshold flavour in its name")
        cells[FLAVOURS[match.group(1)]] += number
    if not sum(cells.values()):
        raise CheckError("no standard cells")
    return cells


def share(cells):
    return 100.0 * cells["SLVT"] / sum(cells.values())


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="folder of the inventories, subfolders bank and top")
    arguments = parser.parse_args()
    root = pathlib.Path(arguments.folder)

    failed = False
    levels = {}
    copies = 0
    print(f"{'level':17} {'cells':>8} {'LVT':>8} {'RVT':>8} {'SLVT':>8} {'SLVT share':>11}")
    for level, design in (("bank", "nfc_bank"), ("top", "nfc_top")):
        try:
            inventory = read_inventory(root / level)
            levels[level] = count(inventory, design)
        except CheckError as error:
            print(f"{level:17} ERROR {error}")
            failed = True
            continue
        if level == "top":
            copies = sum(1 for _, master, _, _ in inventory["blocks"] if master == "nfc_bank")
            if not copies:
                print(f"{'top':17} ERROR no nfc_bank block in the top")
                failed = True

    rows = list(levels.items())
    if len(levels) == 2 and copies:
        whole = {flavour: copies * levels["bank"][flavour] + levels["top"][flavour] for flavour in FLAVOURS.values()}
        rows.append((f"design ({copies} banks)", whole))
    for name, cells in rows:
        figure = share(cells)
        print(f"{name:17} {sum(cells.values()):8,} {cells['LVT']:8,} {cells['RVT']:8,} {cells['SLVT']:8,} {figure:10.1f}%")
        if figure > SLVT_LIMIT:
            print(f"FAIL {name}: {figure:.1f}% of the cells are SLVT, over {SLVT_LIMIT:.0f}%")
            failed = True
    print("SLVT FAIL" if failed else "SLVT PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
