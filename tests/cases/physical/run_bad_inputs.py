#!/usr/bin/env python3
import argparse
import pathlib
import re
import shlex
import shutil
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
SCRIPTS = ROOT / "scripts"

# The bad runs time one mode at one corner, which is enough to show each fault.
FLAT = {"FLAT_MODES": "func", "FLAT_CORNERS": "SS"}
CLOCK = {"CLOCK_CORNERS": "SS"}

GOOD = [
    ("good_flat_timing", "check-flat-timing", FLAT, "FLAT TIMING"),
    ("good_clock_tree", "check-clock-tree", CLOCK, "CLOCK TREE"),
    ("good_utilization", "check-utilization", {}, "UTILIZATION"),
    ("good_slvt", "check-slvt", {}, "SLVT"),
]

# name, target, settings, check, reason that the check must give
CASES = [
    ("flat_bank_parasitics_missing", "check-flat-timing", {**FLAT, "BANK_FINAL_SPEF": "{inputs}/absent.spef"},
     "FLAT TIMING", r"cannot read parasitics .*absent\.spef"),
    ("flat_bank_parasitics_cut", "check-flat-timing", {**FLAT, "BANK_FINAL_SPEF": "{inputs}/bank_cut.spef"},
     "FLAT TIMING", r"FAIL func SS: \d+ drivers without parasitics"),
    ("flat_top_parasitics_for_bank", "check-flat-timing", {**FLAT, "BANK_FINAL_SPEF": "{top_spef}"},
     "FLAT TIMING", r"describes nfc_top, not nfc_bank"),
    ("flat_bank_netlist_missing", "check-flat-timing", {**FLAT, "BANK_FINAL_NETLIST": "{inputs}/absent.v"},
     "FLAT TIMING", r"func +SS +ERROR the session ended with exit"),
    ("flat_heavy_top_wires", "check-flat-timing", {**FLAT, "TOP_FINAL_SPEF": "{inputs}/top_heavy.spef"},
     "FLAT TIMING", r"FAIL func SS: setup slack (-[\d.]+) ps"),
    ("flat_hold_uncertainty", "check-flat-timing", {**FLAT, "FLAT_SDC": "{inputs}/hold_margin.sdc"},
     "FLAT TIMING", r"FAIL func SS: hold slack (-[\d.]+) ps"),
    ("flat_sleep_request_unbounded", "check-flat-timing", {**FLAT, "FLAT_SDC": "{inputs}/sleep_unbounded.sdc"},
     "FLAT TIMING", r"FAIL func SS: unconstrained endpoint u_pwr\.u_sleep_sync\.first_stage\S*/D, which no set_max"),
    ("flat_reset_unbounded", "check-flat-timing", {**FLAT, "FLAT_SDC": "{inputs}/reset_unbounded.sdc"},
     "FLAT TIMING", r"FAIL func SS: input rst_n has no input delay and reaches endpoints that no set_max_delay"),
    ("clock_top_parasitics_missing", "check-clock-tree", {**CLOCK, "TOP_FINAL_SPEF": "{inputs}/absent.spef"},
     "CLOCK TREE", r"cannot read parasitics .*absent\.spef"),
    ("clock_heavy_wires", "check-clock-tree",
     {**CLOCK, "TOP_FINAL_SPEF": "{inputs}/top_heavy.spef", "BANK_FINAL_SPEF": "{inputs}/bank_heavy.spef"},
     "CLOCK TREE", r"FAIL SS: insertion delay ([\d.]+) ps"),
    ("utilization_crowded_bank", "check-utilization", {"BANK_START_DB": "{inputs}/bank_crowded.odb"},
     "UTILIZATION", r"FAIL bank: starting utilization ([\d.]+)%"),
    ("utilization_levels_swapped", "check-utilization", {"BANK_START_DB": "{top_start_db}"},
     "UTILIZATION", r"bank +start of placement +ERROR the database holds nfc_top, not nfc_bank"),
    ("utilization_database_missing", "check-utilization", {"TOP_FINAL_DB": "{inputs}/absent.odb"},
     "UTILIZATION", r"top +final layout +ERROR the session ended with exit"),
    ("slvt_swapped_bank", "check-slvt", {"BANK_FINAL_DB": "{inputs}/bank_slvt.odb"},
     "SLVT", r"FAIL bank: ([\d.]+)% of the cells are SLVT"),
    ("slvt_database_missing", "check-slvt", {"BANK_FINAL_DB": "{inputs}/absent.odb"},
     "SLVT", r"bank +ERROR the session ended with exit"),
]


# Where the good inputs already fail an item, the bad run must show its figures moved the wrong way:
# for each, its pattern in the bad run and in the good run, and the way it must move.
WORSE = {
    "flat_heavy_top_wires": [(r"FAIL func SS: setup slack (-[\d.]+) ps", r"^func +SS +(-?[\d.]+)", "lower")],
    "flat_hold_uncertainty": [(r"FAIL func SS: hold slack (-[\d.]+) ps",
                               r"^func +SS +-?[\d.]+ +-?[\d.]+ +(-?[\d.]+)", "lower")],
    "clock_heavy_wires": [(r"^SS +\d+ +\d+ +([\d.]+)", r"^SS +\d+ +\d+ +([\d.]+)", "higher"),
                          (r"^SS +\d+ +\d+ +[\d.]+ +[\d.]+ +([\d.]+)", r"^SS +\d+ +\d+ +[\d.]+ +[\d.]+ +([\d.]+)",
                           "higher")],
    "slvt_swapped_bank": [(r"FAIL bank: ([\d.]+)% of the cells", r"^bank +[\d,]+ +[\d,]+ +[\d,]+ +[\d,]+ +([\d.]+)%",
                           "higher")],
}


def run_make(make, folder, name, target, settings, context):
    values = [f"{key}={value.format(**context)}" for key, value in settings.items()]
    command = make + [target, f"PHYSICAL_CHECKS={folder / name}"] + values
    result = subprocess.run(command, capture_output=True, text=True, cwd=ROOT, timeout=3600)
    output = result.stdout + result.stderr
    (folder / f"{name}.out").write_text(output)
    return result.returncode, output


def run_check(script, arguments):
    result = subprocess.run([sys.executable, str(SCRIPTS / script)] + arguments, capture_output=True, text=True,
                            timeout=600)
    return result.returncode, result.stdout + result.stderr


def truncate(log):
    lines = log.read_text().splitlines(keepends=True)
    log.write_text("".join(lines[:len(lines) * 3 // 5]))


def parser_cases(folder, good_flat, good_utilization, spef):
    # copies of good logs, cut short, given straight to the parsers
    flat = folder / "parser_flat_truncated"
    shutil.copytree(good_flat / "flat_timing", flat)
    truncate(flat / "func_SS" / "flat_timing.log")
    utilization = folder / "parser_inventory_truncated"
    shutil.copytree(good_utilization / "utilization", utilization)
    truncate(utilization / "bank_final" / "cell_inventory.log")
    return [
        ("parser_flat_truncated", "FLAT TIMING", r"func +SS +ERROR the log is truncated",
         lambda: run_check("check_flat_timing.py", [str(flat), "--modes", "func", "--corners", "SS"] + spef)),
        ("parser_inventory_truncated", "UTILIZATION", r"bank +final layout +ERROR the log is truncated",
         lambda: run_check("check_utilization.py", [str(utilization)])),
    ]


def figure(pattern, text):
    match = re.search(pattern, text, re.M)
    return float(match.group(1).replace(",", "")) if match else None


def judge(name, code, output, check, reason, baseline, context):
    faults = []
    if code == 0:
        faults.append("exit 0")
    if f"{check} FAIL" not in output:
        faults.append(f"no final {check} FAIL")
    matched = re.search(reason, output, re.M)
    if not matched:
        faults.append(f"no line giving '{reason}'")
    if re.search(reason, baseline, re.M) and name not in WORSE:
        faults.append("the good inputs give the same reason")
    for bad_pattern, good_pattern, direction in WORSE.get(name, []):
        value = figure(bad_pattern, output)
        good = figure(good_pattern, baseline)
        if value is None or good is None or (value >= good if direction == "lower" else value <= good):
            faults.append(f"figure {value}, not {direction} than the good {good}")
    if matched and name == "utilization_crowded_bank":
        value = float(matched.group(1))
        good = figure(r"^bank +start of placement +[\d,]+ +[\d,]+ +[\d,]+ +\d+ +([\d.]+)%", baseline)
        free = figure(r"^bank +start of placement +[\d,]+ +[\d,]+ +([\d,]+)", baseline)
        expected = good + 100.0 * context["crowd_area"] / free if good is not None and free else None
        if expected is None or abs(value - expected) > 0.2:
            faults.append(f"utilization {value}%, expected {expected}")
    lines = [line for line in output.splitlines() if matched and matched.group(0) in line]
    shown = lines[0] if lines else (output.strip().splitlines() or ["(no output)"])[-1]
    return not faults, f"{'ok  ' if not faults else 'BAD '} {name}: {shown.strip()[:160]}" + \
        ("" if not faults else f" ({'; '.join(faults)})")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--make", required=True, help="the make command that reaches the check targets")
    parser.add_argument("--folder", required=True, help="the folder of the bad inputs and runs")
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--bank-spef", required=True)
    parser.add_argument("--top-start-db", required=True)
    arguments = parser.parse_args()

    folder = pathlib.Path(arguments.folder).resolve()
    inputs = folder / "inputs"
    make = shlex.split(arguments.make)
    context = {"inputs": str(inputs), "top_spef": arguments.top_spef, "top_start_db": arguments.top_start_db}
    crowd = re.search(r"^added \d+ cells of \S+, ([\d.]+) um2$", (inputs / "crowd_core.log").read_text(), re.M)
    if not crowd:
        sys.exit("the crowded bank database was not made")
    context["crowd_area"] = float(crowd.group(1))

    baselines = {}
    print("good inputs:")
    for name, target, settings, check in GOOD:
        code, output = run_make(make, folder, name, target, settings, context)
        verdict = [line for line in output.splitlines() if line.startswith(check + " ")]
        if not verdict:
            sys.exit(f"{target} does not run on the good inputs (see {folder / name}.out)")
        baselines[check] = output
        print(f"  {target}: {verdict[-1]}")

    results = []
    for name, target, settings, check, reason in CASES:
        code, output = run_make(make, folder, name, target, settings, context)
        results.append(judge(name, code, output, check, reason, baselines[check], context))
    spef = ["--top-spef", arguments.top_spef, "--bank-spef", arguments.bank_spef]
    for name, check, reason, action in parser_cases(folder, folder / "good_flat_timing", folder / "good_utilization",
                                                    spef):
        code, output = action()
        (folder / f"{name}.out").write_text(output)
        results.append(judge(name, code, output, check, reason, baselines[check], context))

    print("bad inputs:")
    for _, text in results:
        print("  " + text)
    failed = sum(1 for passed, _ in results if not passed)
    print(f"{len(results) - failed} of {len(results)} bad inputs rejected for the expected reason")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
