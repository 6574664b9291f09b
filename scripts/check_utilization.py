#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

from check_floorplan import UTILIZATION_TOLERANCE

LEVELS = {"bank": ("nfc_bank", 53.0), "top": ("nfc_top", 50.0)}
STAGES = {"start": "start of placement", "final": "final layout"}

LOGIC_TYPES = {"CORE", "CORE_TIEHIGH", "CORE_TIELOW"}
PHYSICAL_TYPES = {"CORE_SPACER", "CORE_WELLTAP", "CORE_ANTENNACELL", "ENDCAP_PRE", "ENDCAP_POST",
                  "ENDCAP_TOPLEFT", "ENDCAP_TOPRIGHT", "ENDCAP_BOTTOMLEFT", "ENDCAP_BOTTOMRIGHT"}
PHYSICAL_NAMES = re.compile(r"^(TAPCELL|FILLER|FILLCELL|DECAP|ENDCAP)")


class CheckError(Exception):
    pass


def read_inventory(folder):
    log_path = folder / "cell_inventory.log"
    exit_path = folder / "exit_code"
    if not log_path.is_file():
        raise CheckError(f"no log {log_path}")
    text = log_path.read_text(errors="replace")
    if not exit_path.is_file():
        raise CheckError(f"no exit code in {folder}")
    code = exit_path.read_text().strip()
    if code != "0":
        lines = [line for line in text.splitlines() if line.strip()]
        cause = ([line for line in lines if line.startswith("[ERROR")] or lines or ["(empty log)"])[-1]
        raise CheckError(f"the session ended with exit {code}: {cause[:200]}")
    if "cell inventory done" not in text:
        raise CheckError("the log is truncated (no end line)")

    design = re.search(r"^design (\S+) dbu (\d+)$", text, re.M)
    core = re.search(r"^core (-?\d+) (-?\d+) (-?\d+) (-?\d+)$", text, re.M)
    if not design or not core:
        raise CheckError("no design or core line")
    inventory = {"design": design.group(1), "dbu": int(design.group(2)),
                 "core": tuple(int(v) for v in core.groups()), "blocks": [], "masters": {}}
    for name, master, status, *box in re.findall(r"^block (\S+) (\S+) (\S+) (-?\d+) (-?\d+) (-?\d+) (-?\d+)$",
                                                   text, re.M):
        inventory["blocks"].append((name, master, status, tuple(int(v) for v in box)))
    for name, kind, width, height, count in re.findall(r"^master (\S+) (\S+) (\d+) (\d+) (\d+)$", text, re.M):
        inventory["masters"][name] = (kind, int(width), int(height), int(count))
    if not inventory["masters"]:
        raise CheckError("no masters listed")
    return inventory


def is_logic(name, kind):
    if kind == "BLOCK":
        return False
    if kind in PHYSICAL_TYPES or (kind in LOGIC_TYPES and PHYSICAL_NAMES.match(name)):
        return False
    if kind in LOGIC_TYPES:
        return True
    raise CheckError(f"master {name} has the class {kind}, which the check does not know")


def clipped_area(box, frame):
    width = min(box[2], frame[2]) - max(box[0], frame[0])
    height = min(box[3], frame[3]) - max(box[1], frame[1])
    return max(0, width) * max(0, height)


def utilization(inventory, design):
    if inventory["design"] != design:
        raise CheckError(f"the database holds {inventory['design']}, not {design}")
    scale = inventory["dbu"] ** 2
    core = inventory["core"]
    unplaced = [name for name, _, status, _ in inventory["blocks"] if status in ("NONE", "UNPLACED")]
    if unplaced:
        raise CheckError(f"{len(unplaced)} blocks are not placed, first {unplaced[0]}")
    blocks = sum(clipped_area(box, core) for _, _, _, box in inventory["blocks"]) / scale
    free = (core[2] - core[0]) * (core[3] - core[1]) / scale - blocks
    if free <= 0:
        raise CheckError("the blocks leave no free core area")
    cells = 0
    count = 0
    for name, (kind, width, height, number) in inventory["masters"].items():
        if is_logic(name, kind):
            cells += width * height * number / scale
            count += number
    return {"cells": cells, "count": count, "free": free, "blocks": len(inventory["blocks"]),
            "figure": 100.0 * cells / free, "core": core}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="folder of the inventories, one subfolder LEVEL_STAGE each")
    arguments = parser.parse_args()
    root = pathlib.Path(arguments.folder)

    failed = False
    results = {}
    print(f"{'level':6} {'stage':20} {'cells':>7} {'cell area':>10} {'free core':>10} {'blocks':>7} {'utilization':>12}")
    print(f"{'':35} {'(um2)':>10} {'(um2)':>10}")
    for level, (design, _) in LEVELS.items():
        for stage, label in STAGES.items():
            try:
                result = utilization(read_inventory(root / f"{level}_{stage}"), design)
            except CheckError as error:
                print(f"{level:6} {label:20} ERROR {error}")
                failed = True
                continue
            results[level, stage] = result
            print(f"{level:6} {label:20} {result['count']:7,} {result['cells']:10,.0f} {result['free']:10,.0f} "
                  f"{result['blocks']:7} {result['figure']:11.1f}%")

    for level, (_, target) in LEVELS.items():
        start = results.get((level, "start"))
        final = results.get((level, "final"))
        if start and final and start["core"] != final["core"]:
            print(f"FAIL {level}: the core of the final layout differs from that at the start of placement")
            failed = True
        if start is None:
            continue
        if abs(start["figure"] - target) > UTILIZATION_TOLERANCE:
            print(f"FAIL {level}: starting utilization {start['figure']:.1f}%, target {target:.0f}% "
                  f"+-{UTILIZATION_TOLERANCE:.0f}")
            failed = True
        else:
            print(f"PASS {level}: starting utilization {start['figure']:.1f}%, target {target:.0f}% "
                  f"+-{UTILIZATION_TOLERANCE:.0f}")
    print("UTILIZATION FAIL" if failed else "UTILIZATION PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
