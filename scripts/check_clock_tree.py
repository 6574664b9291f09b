#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys

from check_flat_timing import BANK_COPIES, CheckError, load_faults, read_log, spef_faults

# A sink's latency is its late arrival with the mode's on-chip variation derates, as the timer applies
# them to a launching register.
INSERTION_LIMIT = 595.0

# Skew is taken between the earliest and the latest late arrival of all sinks.
SKEW_LIMIT = 100.0


def read_session(folder, corner):
    session = read_log(folder, "clock_tree", "func", corner)
    text = session["text"]
    port = re.search(r"^port clk (\S+) (\S+)$", text, re.M)
    if not port:
        raise CheckError("no arrival at the clk port")
    try:
        start = float(port.group(2))
    except ValueError:
        raise CheckError(f"the clk port has no arrival ({port.group(2)})")

    sinks = {}
    missing = []
    for kind, pin, early, late in re.findall(r"^sink (register|macro) (\S+) (\S+) (\S+)$", text, re.M):
        try:
            sinks[pin] = (kind, float(early) - start, float(late) - start)
        except ValueError:
            missing.append(pin)
    if missing:
        raise CheckError(f"{len(missing)} sinks without a clock arrival, first {missing[0]}")
    if not sinks:
        raise CheckError("no clock sinks listed")
    session["sinks"] = sinks
    return session


def group(pin):
    head = pin.split("/", 1)[0]
    return head if head in BANK_COPIES and "/" in pin else "top"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", help="folder of the sessions, one subfolder a corner")
    parser.add_argument("--corners", nargs="+", required=True)
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--bank-spef", required=True)
    arguments = parser.parse_args()

    root = pathlib.Path(arguments.folder)
    failed = False
    for error in spef_faults(arguments.top_spef, arguments.bank_spef):
        print(f"ERROR {error}")
        failed = True

    print(f"{'corner':6} {'sinks':>7} {'macro pins':>10} {'insertion':>10} {'earliest':>10} {'skew':>8}   (ps, from the clk port)")
    sessions = []
    for corner in arguments.corners:
        try:
            session = read_session(root / corner, corner)
        except CheckError as error:
            print(f"{corner:6} ERROR {error}")
            failed = True
            continue
        sinks = session["sinks"]
        latest = max(sinks, key=lambda pin: sinks[pin][2])
        earliest = min(sinks, key=lambda pin: sinks[pin][2])
        session["latest"] = latest
        session["earliest"] = earliest
        session["insertion"] = sinks[latest][2]
        session["skew"] = sinks[latest][2] - sinks[earliest][2]
        macros = sum(1 for kind, _, _ in sinks.values() if kind == "macro")
        print(f"{corner:6} {len(sinks):7} {macros:10} {session['insertion']:10.1f} {sinks[earliest][2]:10.1f} "
              f"{session['skew']:8.1f}")
        sessions.append(session)

    for session in sessions:
        corner = session["corner"]
        sinks = session["sinks"]
        groups = {}
        for pin, (kind, _, late) in sinks.items():
            groups.setdefault(group(pin), {}).setdefault(kind, []).append(late)
        parts = []
        for name in ["top"] + BANK_COPIES:
            kinds = groups.get(name, {})
            if not kinds.get("register") or not kinds.get("macro"):
                print(f"FAIL {corner}: {name} has no {'register' if not kinds.get('register') else 'macro'} sinks")
                failed = True
                continue
            times = kinds.get("register", []) + kinds.get("macro", [])
            parts.append(f"{name} {min(times):.1f} to {max(times):.1f}")
        print(f"{corner} latency by level: {', '.join(parts)}")
        print(f"{corner} latest {session['latest']}, earliest {session['earliest']}")

        for fault in load_faults(session, arguments.top_spef, arguments.bank_spef):
            print(f"FAIL {corner}: {fault}")
            failed = True
        if session["insertion"] > INSERTION_LIMIT:
            print(f"FAIL {corner}: insertion delay {session['insertion']:.1f} ps, over {INSERTION_LIMIT:.0f} ps")
            failed = True
        if session["skew"] > SKEW_LIMIT:
            print(f"FAIL {corner}: skew {session['skew']:.1f} ps, over {SKEW_LIMIT:.0f} ps")
            failed = True
    print("CLOCK TREE FAIL" if failed else "CLOCK TREE PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
