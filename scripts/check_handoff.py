#!/usr/bin/env python3
"""Load test of the hand-off views: judges what the reading sessions wrote, and opens the GDS."""
import argparse
import csv
import pathlib
import re
import sys

LEVELS = {"top": "nfc_top", "bank": "nfc_bank"}
MODES = ["func", "iso", "shift"]
CORNERS = ["slow", "typical", "fast"]
SUPPLIES = {"top": {"VDD", "VDD_RT", "VSS"}, "bank": {"VDD_RT", "VSS"}}
SUPPLY_LAYERS = {"top": {"M9"}, "bank": {"M6"}}
SIGNAL_LAYERS = {"top": {f"M{index}" for index in range(1, 8)}, "bank": {f"M{index}" for index in range(1, 7)}}
BANKS = ["u_bank0", "u_bank1", "u_bank2", "u_bank3"]
CLOCK_PERIODS = {"func": 1111.0, "iso": 1111.0, "shift": 10000.0}
APB_PERIOD = 10000.0
DIRECTIONS = {"bidirect": "inout"}
SHOWN = 5

UNCHECKED = [
    "the values of the Liberty arcs, the SPEF and the constraints (sign-off judges timing)",
    "the GDS beyond its top cell, cell count, outline and bank instances (sign-off runs DRC and LVS)",
    "the UPF isolation signals, which name RTL nets that the flat netlist no longer has",
]


class Result:
    def __init__(self):
        self.faults = []

    def line(self, part, level, text, ok=True):
        print(f"{'PASS' if ok else 'FAIL'} {part:<12} {level:<5} {text}")
        if not ok:
            self.faults.append(f"{part} {level}: {text}")


def sample(names):
    names = sorted(names)
    more = f" and {len(names) - SHOWN} more" if len(names) > SHOWN else ""
    return ", ".join(names[:SHOWN]) + more


def session_ok(result, part, level, folder):
    code_file = folder / "exit_code"
    if not code_file.is_file():
        result.line(part, level, f"no exit code in {folder}", False)
        return False
    code = code_file.read_text().strip()
    if code != "0":
        result.line(part, level, f"the session in {folder} ended with exit {code}", False)
        return False
    return True


def read_pins(path):
    view = {"netlist": {}, "lef": {}, "supply": {}, "liberty": {}, "obstruction": set(), "domains": {},
            "isolations": [], "size": None, "banks": None}
    for line in path.read_text().splitlines():
        words = line.split()
        if not words:
            continue
        kind = words[0]
        if kind == "netlist":
            view["netlist"][words[1]] = DIRECTIONS.get(words[2], words[2])
        elif kind == "lef":
            places = words[4].split(",") if len(words) > 4 else []
            view["lef"][words[1]] = (words[2].lower(), words[3], places)
        elif kind == "supply_shape":
            view["supply"].setdefault(words[1], []).append((words[2], *map(float, words[3:7])))
        elif kind.startswith("liberty:"):
            view["liberty"].setdefault(kind.split(":", 1)[1], {})[words[1]] = words[2]
        elif kind == "obstruction":
            view["obstruction"].add(words[1])
        elif kind == "power_domain":
            view["domains"][words[1]] = sorted(words[2:])
        elif kind == "isolation":
            view["isolations"].append(words[1])
        elif kind == "size":
            view["size"] = (float(words[1]), float(words[2]))
        elif kind == "instances":
            view["banks"] = int(words[2])
        else:
            raise ValueError(f"{path}: unknown line: {line}")
    return view


def compare_pins(result, level, reference, other, what):
    missing = set(reference) - set(other)
    extra = set(other) - set(reference)
    turned = {name for name in set(reference) & set(other) if reference[name] != other[name]}
    ok = not (missing or extra or turned)
    text = f"{what}: {len(other)} pins"
    if missing:
        text += f"; lacks {sample(missing)}"
    if extra:
        text += f"; adds {sample(extra)}"
    if turned:
        text += f"; other direction on {sample(turned)}"
    result.line("pins", level, text, ok)


def pg_pins(path):
    return set(re.findall(r'pg_pin\s*\(\s*"?(\w+)"?\s*\)', path.read_text()))


def check_pins(result, level, views, sessions, lef_path):
    design = LEVELS[level]
    folder = sessions / f"pins_{level}"
    if not session_ok(result, "pins", level, folder):
        return None
    view = read_pins(folder / "pins.txt")
    netlist = view["netlist"]
    result.line("pins", level, f"netlist {design}.v: {len(netlist)} ports", bool(netlist))

    signals = {name: entry[0] for name, entry in view["lef"].items() if entry[1] not in ("POWER", "GROUND")}
    compare_pins(result, level, netlist, signals, f"LEF {lef_path.name} against the netlist")
    libraries = {f"{design}_{corner}" for corner in CORNERS}
    if set(view["liberty"]) != libraries:
        result.line("pins", level, f"Liberty libraries read: {sample(view['liberty'])}, expected {sample(libraries)}", False)
    for library in sorted(set(view["liberty"]) & libraries):
        compare_pins(result, level, netlist, view["liberty"][library], f"Liberty {library} against the netlist")

    # supplies
    supplies = {name for name, entry in view["lef"].items() if entry[1] in ("POWER", "GROUND")}
    result.line("pins", level, f"LEF supply pins {sample(supplies)}", supplies == SUPPLIES[level])
    for corner in CORNERS:
        found = pg_pins(views / f"{design}_{corner}.lib")
        result.line("pins", level, f"Liberty {design}_{corner}.lib supply pins {sample(found)}", found == SUPPLIES[level])
    layers = {shape[0] for shapes in view["supply"].values() for shape in shapes}
    result.line("pins", level, f"LEF supply shapes on {sample(layers)}", layers == SUPPLY_LAYERS[level])

    # layers and sides
    places = {}
    for name, (_, _, spots) in view["lef"].items():
        if name in signals:
            for spot in spots:
                places.setdefault(spot, set()).add(name)
    inside = set().union(*[names for spot, names in places.items() if spot.endswith("/inside")] or [set()])
    layers = {spot.split("/")[0] for spot in places}
    counts = ", ".join(f"{spot} {len(names)}" for spot, names in sorted(places.items()))
    result.line("pins", level, f"LEF signal pins by layer and side: {counts}",
                not inside and layers <= SIGNAL_LAYERS[level])
    if inside:
        result.line("pins", level, f"signal pins off the die edge: {sample(inside)}", False)
    result.line("pins", level, f"LEF obstructions on {', '.join(sorted(view['obstruction']))}", bool(view["obstruction"]))

    # estimate note
    for corner in CORNERS:
        head = (views / f"{design}_{corner}.lib").read_text()[:2000]
        result.line("pins", level, f"{design}_{corner}.lib header marks the view as an estimate", "/* Estimate." in head)
    return view


def check_upf(result, views, view):
    text = (views / "nfc_top.upf").read_text()
    ports = set(re.findall(r"^create_supply_port\s+(\w+)", text, re.M))
    result.line("upf", "top", f"supply ports {sample(ports)} against the LEF's supply pins", ports == SUPPLIES["top"])
    domains = view["domains"]
    result.line("upf", "top", f"power domains read: {', '.join(sorted(domains))}", set(domains) == {"PD_TOP", "PD_RT"})
    banks = domains.get("PD_RT", [])
    result.line("upf", "top", f"PD_RT holds {' '.join(banks)}", banks == BANKS)
    written = re.findall(r"^set_isolation\s+(\w+)", text, re.M)
    result.line("upf", "top", f"isolation strategies read: {len(view['isolations'])} of the {len(written)} in the file",
                bool(written) and sorted(view["isolations"]) == sorted(written))


def check_parasitics(result, level, views, sessions):
    design = LEVELS[level]
    folder = sessions / f"parasitics_{level}"
    if not session_ok(result, "parasitics", level, folder):
        return
    with open(views / f"{design}.spef", errors="replace") as spef:
        head = "".join(line for _, line in zip(range(20), spef))
    found = re.search(r'^\*DESIGN\s+"?([^"\s]+)"?', head, re.M)
    result.line("parasitics", level, f"{design}.spef describes {found.group(1) if found else 'nothing'}",
                bool(found) and found.group(1) == design)
    log = (folder / "read_parasitics.log").read_text()
    nets = re.search(r"^nets (\d+)$", log, re.M)
    if not nets:
        result.line("parasitics", level, "the session did not reach its net count", False)
        return
    loaded, unloaded = [], []
    for name, loads in re.findall(r"^unannotated driver (\S+) loads (\d+)$", log, re.M):
        (loaded if int(loads) else unloaded).append(name)
    result.line("parasitics", level, f"{nets.group(1)} nets; unannotated drivers with loads: {len(loaded)}"
                + (f" ({sample(loaded)})" if loaded else "")
                + f"; without loads: {len(unloaded)}" + (f" ({sample(unloaded)})" if unloaded else ""), not loaded)


def check_constraints(result, level, sessions, allowed):
    design = LEVELS[level]
    for mode in MODES:
        folder = sessions / f"constraints_{level}_{mode}"
        if not session_ok(result, "constraints", level, folder):
            continue
        log = (folder / "read_constraints.log").read_text()
        found = re.search(r"^constraints begin$(.*?)^constraints end$", log, re.M | re.S)
        if not found:
            result.line("constraints", level, f"{design}_{mode}.sdc: the session did not finish reading", False)
            continue
        messages, known = [], []
        for line in found.group(1).splitlines():
            tag = re.match(r"\[(WARNING|ERROR) (\S+)\]", line)
            if tag:
                (known if tag.group(1) == "WARNING" and tag.group(2) in allowed else messages).append(line)
        clocks = dict(re.findall(r"^clock (\S+) period ([\d.]+)$", log, re.M))
        expected = {"clk": CLOCK_PERIODS[mode]}
        if level == "top":
            expected["pclk"] = APB_PERIOD
        periods = {name: float(value) for name, value in clocks.items()}
        text = f"{design}_{mode}.sdc: clocks {', '.join(f'{name} {value:g}' for name, value in sorted(periods.items()))}"
        text += f"; warnings while reading: {len(messages)}, and {len(known)} of the kinds allowed"
        result.line("constraints", level, text, not messages and periods == expected)
        for message in (messages + known)[:SHOWN]:
            print(f"     {message[:300]}")


def check_gds(result, views, pins):
    try:
        import klayout.db as db
    except ImportError as error:
        result.line("gds", "", f"cannot load the GDS reader: {error}", False)
        return
    for level, design in LEVELS.items():
        view = pins.get(level)
        layout = db.Layout()
        layout.read(str(views / f"{design}.gds"))
        tops = [cell.name for cell in layout.top_cells()]
        result.line("gds", level, f"{design}.gds top cells {', '.join(tops)}, {layout.cells()} cells", tops == [design])
        if view is None:
            result.line("gds", level, "outline not compared, since the level's pins session gave nothing", False)
        if tops != [design] or view is None:
            continue
        top = layout.top_cells()[0]
        box = top.dbbox()
        size = (round(box.width(), 3), round(box.height(), 3))
        result.line("gds", level, f"outline {size[0]} x {size[1]} um against the LEF's {view['size'][0]:g} x {view['size'][1]:g}",
                    box.left == 0 and box.bottom == 0 and size == tuple(round(value, 3) for value in view["size"]))
        if level == "top":
            copies = sum(1 for instance in top.each_inst() if instance.cell.name == "nfc_bank")
            result.line("gds", level, f"nfc_bank placed {copies} times, {view['banks']} in the netlist",
                        copies == view["banks"] == len(BANKS))


def check_bumps(result, views, view):
    with open(views / "bump_map.csv") as handle:
        rows = list(csv.DictReader(line for line in handle if not line.startswith("#")))
    if not rows:
        result.line("bumps", "top", "bump_map.csv holds no bump", False)
        return
    unlanded, counts = [], {}
    for row in rows:
        x, y, half = float(row["x_um"]), float(row["y_um"]), float(row["pad_um"]) / 2
        counts[row["net"]] = counts.get(row["net"], 0) + 1
        landed = any(layer == "M9" and min(x + half, x1) > max(x - half, x0) and min(y + half, y1) > max(y - half, y0)
                     for layer, x0, y0, x1, y1 in view["supply"].get(row["net"], []))
        if not landed:
            unlanded.append(row["bump"])
    text = f"{len(rows)} bumps ({', '.join(f'{net} {count}' for net, count in sorted(counts.items()))})"
    text += f"; bumps on no M9 supply pin of their net in the LEF: {len(unlanded)}"
    if unlanded:
        text += f" ({sample(unlanded)})"
    result.line("bumps", "top", text, not unlanded and set(counts) <= SUPPLIES["top"])


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--views", required=True, help="the hand-off folder")
    parser.add_argument("--sessions", required=True, help="the folder of the reading sessions")
    parser.add_argument("--top-lef", help="the top's LEF that the pins session read, if not the hand-off one")
    parser.add_argument("--levels", default="top,bank")
    parser.add_argument("--allow-warnings", default="",
                        help="message tags that reading constraints may give without fault, space-separated")
    parser.add_argument("--parts", default="pins,upf,parasitics,constraints,gds,bumps")
    args = parser.parse_args()
    views, sessions = pathlib.Path(args.views), pathlib.Path(args.sessions)
    parts = args.parts.split(",")
    result = Result()

    pins = {}
    try:
        for level, design in LEVELS.items():
            if level not in args.levels.split(","):
                continue
            if "pins" in parts:
                lef = pathlib.Path(args.top_lef) if level == "top" and args.top_lef else views / f"{design}.lef"
                pins[level] = check_pins(result, level, views, sessions, lef)
            if "parasitics" in parts:
                check_parasitics(result, level, views, sessions)
            if "constraints" in parts:
                check_constraints(result, level, sessions, args.allow_warnings.split())
        for part, check in (("upf", check_upf), ("bumps", check_bumps)):
            if part not in parts:
                continue
            if pins.get("top"):
                check(result, views, pins["top"])
            else:
                result.line(part, "top", "not judged, since the top's pins session gave nothing", False)
        if "gds" in parts:
            check_gds(result, views, pins)
    except (OSError, ValueError, KeyError) as error:
        result.line("input", "", f"cannot read: {error}", False)

    print("not checked: " + "; ".join(UNCHECKED))
    if result.faults:
        print(f"HANDOFF LOAD TEST FAIL: {len(result.faults)} faults")
        sys.exit(1)
    print("HANDOFF LOAD TEST PASS")


if __name__ == "__main__":
    main()
