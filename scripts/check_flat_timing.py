#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

BANK_COPIES = ["u_bank0", "u_bank1", "u_bank2", "u_bank3"]
STANDARD_CELLS = re.compile(r"asap7sc7p5t_\w+_(SS|TT|FF)_")

# A driver may go without parasitics only where it drives nothing or is a tie cell, whose net is constant.
CONSTANT_DRIVER = re.compile(r"^TIE(HI|LO)")


class CheckError(Exception):
    pass


def number(text, what):
    try:
        return float(text)
    except ValueError:
        raise CheckError(f"{what} is not a number: {text}")


def spef_faults(top_spef, bank_spef):
    faults = []
    for path, expected in ((top_spef, "nfc_top"), (bank_spef, "nfc_bank")):
        try:
            with open(path, errors="replace") as spef:
                head = "".join(line for _, line in zip(range(40), spef))
        except OSError as error:
            faults.append(f"cannot read parasitics {path}: {error.strerror}")
            continue
        match = re.search(r'^\*DESIGN\s+"?([^"\s]+)"?', head, re.M)
        design = match.group(1) if match else None
        if design is None:
            faults.append(f"{path} has no *DESIGN line")
        elif design != expected:
            faults.append(f"{path} describes {design}, not {expected}")
    return faults


def read_log(folder, script, mode, corner):
    log_path = folder / f"{script}.log"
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
    if f"{script.replace('_', ' ')} done" not in text:
        raise CheckError("the log is truncated (no end line)")

    session = {"mode": mode, "corner": corner, "text": text}
    match = re.search(r"^mode (\S+) corner (\S+)$", text, re.M)
    if not match or match.groups() != (mode, corner):
        raise CheckError(f"the log is not of mode {mode} at corner {corner}")
    libraries = re.findall(r"^library (\S+)$", text, re.M)
    cells = [lib for lib in libraries if STANDARD_CELLS.search(pathlib.Path(lib).name)]
    if not cells:
        raise CheckError("no standard-cell library was read")
    other = [lib for lib in cells if f"_{corner}_" not in pathlib.Path(lib).name]
    if other:
        raise CheckError(f"library of another corner read: {other[0]}")
    if not re.search(r"^\s*time 1ps$", text, re.M):
        raise CheckError("the time unit is not 1ps")

    copies = dict(re.findall(r"^bank copy (\S+) cells (\d+)$", text, re.M))
    session["copies"] = {name: int(count) for name, count in copies.items()}
    session["spef"] = dict(re.findall(r"^parasitics (\S+) (\S+)$", text, re.M))

    found = re.search(r"^Found (\d+) unannotated drivers\.$", text, re.M)
    partial = re.search(r"^Found (\d+) partially unannotated drivers\.$", text, re.M)
    if not found or not partial:
        raise CheckError("no parasitic annotation report")
    drivers = re.findall(r"^unannotated driver (\S+) (\S+) loads (\d+)$", text, re.M)
    if len(drivers) != int(found.group(1)):
        raise CheckError(f"{found.group(1)} unannotated drivers reported, {len(drivers)} described")
    session["unannotated"] = [(pin, cell) for pin, cell, loads in drivers
                              if int(loads) > 0 and not CONSTANT_DRIVER.match(cell)]
    session["exempt"] = len(drivers) - len(session["unannotated"])
    session["partial"] = int(partial.group(1))

    clocks = re.search(r"^clocks (ideal|propagated)$", text, re.M)
    if not clocks:
        raise CheckError("no line on the clocks")
    session["clocks"] = clocks.group(1)
    return session


def listing(text, heading):
    # names that check_setup lists under one warning, two spaces in
    match = re.search(rf"^Warning: There (?:is|are) (\d+) {heading}\.\n((?:  \S+\n)*)", text, re.M)
    if not match:
        return []
    names = match.group(2).split()
    if len(names) != int(match.group(1)):
        raise CheckError(f"{match.group(1)} {heading.replace('?', '')} counted, {len(names)} listed")
    return names


def read_bounds(session):
    text = session["text"]
    listed_inputs = listing(text, r"input ports? missing set_input_delay")
    listed_endpoints = listing(text, r"unconstrained endpoints?")

    inputs = {port: (int(count), worst) for port, count, worst in
              re.findall(r"^input (\S+) bounded endpoints (\d+) worst slack (\S+)$", text, re.M)}
    if sorted(inputs) != sorted(listed_inputs):
        raise CheckError("the inputs without input delay were not all timed against a bound")
    session["inputs"] = {port: (count, None if worst == "none" else number(worst, f"slack from {port}"))
                         for port, (count, worst) in inputs.items()}
    session["unbounded_inputs"] = re.findall(r"^input (\S+) unbounded to (\S+)$", text, re.M)

    bounded = re.findall(r"^endpoint (\S+) bounded from (\S+) slack (\S+)$", text, re.M)
    unbounded = re.findall(r"^endpoint (\S+) unbounded$", text, re.M)
    if sorted([name for name, _, _ in bounded] + unbounded) != sorted(listed_endpoints):
        raise CheckError("the unconstrained endpoints were not all timed against a bound")
    session["bounded_endpoints"] = [(name, start, number(slack, f"slack at {name}")) for name, start, slack in bounded]
    session["unbounded_endpoints"] = unbounded


def read_session(folder, mode, corner):
    session = read_log(folder, "flat_timing", mode, corner)
    text = session["text"]
    unclocked = re.search(r"There (?:is|are) (\d+) (?:register/latch pins? with no clock|unclocked register)", text)
    session["unclocked"] = int(unclocked.group(1)) if unclocked else 0
    loops = re.search(r"There (?:is|are) (\d+) combinational loops?", text)
    session["loops"] = int(loops.group(1)) if loops else 0
    read_bounds(session)

    for side in ("max", "min"):
        slack = re.search(rf"^worst slack {side} (\S+)$", text, re.M)
        total = re.search(rf"^tns {side} (\S+)$", text, re.M)
        if not slack or not total:
            raise CheckError(f"no {side} slack report")
        session[f"wns_{side}"] = number(slack.group(1), f"worst {side} slack")
        session[f"tns_{side}"] = number(total.group(1), f"total {side} slack")
    return session


def load_faults(session, top_spef, bank_spef):
    faults = []
    copies = session["copies"]
    if sorted(copies) != BANK_COPIES:
        faults.append(f"bank copies {', '.join(sorted(copies)) or 'none'}, expected {', '.join(BANK_COPIES)}")
    elif min(copies.values()) == 0 or len(set(copies.values())) != 1:
        faults.append("bank copies not linked to the bank netlist (cells " +
                      ", ".join(f"{name} {count}" for name, count in sorted(copies.items())) + ")")
    spef = {name: pathlib.Path(path).resolve() for name, path in session["spef"].items()}
    if spef.get("top") != pathlib.Path(top_spef).resolve():
        faults.append(f"top parasitics {spef.get('top', 'not read')}, expected {top_spef}")
    for copy in BANK_COPIES:
        if spef.get(copy) != pathlib.Path(bank_spef).resolve():
            faults.append(f"parasitics of {copy} {spef.get(copy, 'not read')}, expected {bank_spef}")
    if session["unannotated"]:
        pin, cell = session["unannotated"][0]
        faults.append(f"{len(session['unannotated'])} drivers without parasitics, first {pin} ({cell})")
    if session["partial"]:
        faults.append(f"{session['partial']} drivers with partial parasitics")
    if session["clocks"] != "propagated":
        faults.append("clocks ideal, so the layout is timed as before its clock tree")
    return faults


def timing_faults(session):
    faults = []
    if session["unclocked"]:
        faults.append(f"{session['unclocked']} register clock pins without a clock")
    if session["loops"]:
        faults.append(f"{session['loops']} combinational loops")

    # Every path from an input without input delay must be bounded by set_max_delay, as the asynchronous
    # inputs are. The inputs are judged beside the endpoints because check_setup lists no recovery endpoint.
    for name in session["unbounded_endpoints"]:
        faults.append(f"unconstrained endpoint {name}, which no set_max_delay bounds")
    unbounded = {}
    for port, endpoint in session["unbounded_inputs"]:
        unbounded.setdefault(port, []).append(endpoint)
    for port, endpoints in sorted(unbounded.items()):
        faults.append(f"input {port} has no input delay and reaches endpoints that no set_max_delay bounds "
                      f"({len(endpoints)}, first {endpoints[0]})")
    for port, (count, _) in sorted(session["inputs"].items()):
        if not count and port not in unbounded:
            faults.append(f"input {port} has no input delay and no bounded path")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="folder of the sessions, one subfolder MODE_CORNER each")
    parser.add_argument("--modes", nargs="+", required=True)
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--bank-spef", required=True)
    arguments = parser.parse_args()

    root = pathlib.Path(arguments.folder)
    failed = False
    for error in spef_faults(arguments.top_spef, arguments.bank_spef):
        print(f"ERROR {error}")
        failed = True

    print(f"{'mode':6} {'corner':6} {'setup WNS':>10} {'setup TNS':>10} {'hold WNS':>10} {'hold TNS':>10}")
    print(f"{'':13} {'(ps)':>10} {'(ns)':>10} {'(ps)':>10} {'(ns)':>10}")
    sessions = []
    for corner in arguments.corners:
        for mode in arguments.modes:
            try:
                session = read_session(root / f"{mode}_{corner}", mode, corner)
            except CheckError as error:
                print(f"{mode:6} {corner:6} ERROR {error}")
                failed = True
                continue
            sessions.append(session)
            print(f"{mode:6} {corner:6} {session['wns_max']:10.1f} {session['tns_max'] / 1000:10.3f} "
                  f"{session['wns_min']:10.1f} {session['tns_min'] / 1000:10.3f}")

    faults = {}
    for session in sessions:
        name = f"{session['mode']} {session['corner']}"
        for fault in load_faults(session, arguments.top_spef, arguments.bank_spef) + timing_faults(session):
            faults.setdefault(fault, []).append(name)
        if session["wns_max"] < 0:
            faults.setdefault(f"setup slack {session['wns_max']:.1f} ps, TNS {session['tns_max'] / 1000:.3f} ns", []).append(name)
        if session["wns_min"] < 0:
            faults.setdefault(f"hold slack {session['wns_min']:.1f} ps, TNS {session['tns_min'] / 1000:.3f} ns", []).append(name)
    for fault, names in faults.items():
        print(f"FAIL {', '.join(names)}: {fault}")
        failed = True
    if sessions:
        first = sessions[0]
        print(f"banks: {', '.join(f'{name} ({count} cells)' for name, count in sorted(first['copies'].items()))}")
        print(f"drivers without parasitics that drive nothing or are tie cells: {first['exempt']}")
        print("inputs without input delay, with their endpoints under set_max_delay and the worst slack (ps):")
        for session in sessions:
            bounds = "; ".join(f"{port} {count} endpoints" + ("" if worst is None else f", worst {worst:.1f}")
                               for port, (count, worst) in sorted(session["inputs"].items()))
            print(f"  {session['mode']:6} {session['corner']:6} {bounds or 'none'}")
        print("endpoints without a clocked arrival, timed against set_max_delay (setup slack, ps):")
        for session in sessions:
            ends = [f"{name} from {start} {slack:.1f}" for name, start, slack in session["bounded_endpoints"]]
            ends += [f"{name} unbounded" for name in session["unbounded_endpoints"]]
            print(f"  {session['mode']:6} {session['corner']:6} {'; '.join(ends) or 'none'}")
    print("FLAT TIMING FAIL" if failed else "FLAT TIMING PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
