#!/usr/bin/env python3
"""Verdict of one netlist simulation from its log and exit status."""

import argparse
import re
import sys
import tomllib
from pathlib import Path


def figures(text):
    return {m.group(1): float(m.group(2)) for m in re.finditer(r"^FIGURE (\w+) (-?[\d.]+)\s*$", text, re.M)}


def goal_faults(text, limits):
    faults = []
    found = figures(text)
    goals = tomllib.loads(Path(limits).read_text()).get("goal", [])
    bench_goals = [goal for goal in goals if goal.get("figure", "").startswith("bench_")]
    if not bench_goals:
        faults.append(f"{limits} sets no bench goal")
    for goal in bench_goals:
        name = goal["figure"][len("bench_"):]
        if name not in found:
            faults.append(f"no FIGURE {name} in the log")
            continue
        if "min" in goal and found[name] < goal["min"]:
            faults.append(f"{name} {found[name]} below {goal['min']}")
        if "max" in goal and found[name] > goal["max"]:
            faults.append(f"{name} {found[name]} above {goal['max']}")
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("log")
    parser.add_argument("--name", required=True)
    parser.add_argument("--status", required=True, help="file with the exit code and the seconds taken")
    parser.add_argument("--expect", choices=["pass", "fail"], default="pass")
    parser.add_argument("--match", action="append", default=[], help="a line that the log must hold")
    parser.add_argument("--good", help="log of the run on the good netlists, which must not hold the match")
    parser.add_argument("--bench", action="store_true", help="the top testbench runs in the same simulation")
    parser.add_argument("--goals", help="limits file whose bench goals the figures must meet")
    arguments = parser.parse_args()

    faults = []
    status = Path(arguments.status)
    log = Path(arguments.log)
    if not status.is_file() or not log.is_file():
        print(f"{arguments.name}: FAIL, the simulation left no log or status")
        return 1
    words = status.read_text().split()
    code, seconds = int(words[0]), int(words[1])
    text = log.read_text(errors="replace")
    passed = re.findall(r"^NETSIM PASS\b.*$", text, re.M)
    failed = re.findall(r"^NETSIM FAIL\b.*$", text, re.M)
    missing = [pattern for pattern in arguments.match if not re.search(pattern, text, re.M)]

    if arguments.expect == "pass":
        if code != 0:
            faults.append(f"exit code {code}")
        if not passed or failed:
            faults.append("no NETSIM PASS" if not passed else failed[0])
        if arguments.bench:
            bench_lines = re.findall(r"^BENCH (PASS|FAIL).*$", text, re.M)
            if bench_lines != ["PASS"]:
                faults.append("the testbench did not end with BENCH PASS alone")
        if arguments.goals:
            faults += goal_faults(text, arguments.goals)
        faults += [f"no line matching '{pattern}'" for pattern in missing]
        verdict = "PASS" if not faults else "FAIL"
    else:
        # a planted fault counts as found only when the bench names it, never on a crash
        if code == 0:
            faults.append("exit code 0")
        if not failed:
            faults.append("no NETSIM FAIL")
        faults += [f"no line matching '{pattern}'" for pattern in missing]
        if arguments.good:
            good = Path(arguments.good)
            if not good.is_file():
                faults.append(f"no run on the good netlists ({good})")
            else:
                good_text = good.read_text(errors="replace")
                faults += [f"the good run holds '{pattern}' as well" for pattern in arguments.match
                           if re.search(pattern, good_text, re.M)]
        verdict = "FAILED AS PLANTED" if not faults else "NOT FOUND"

    detail = "; ".join(faults) if faults else (passed or failed)[0]
    print(f"{arguments.name}: {verdict} in {seconds} s ({detail})")
    return 0 if not faults else 1


if __name__ == "__main__":
    sys.exit(main())
