#!/usr/bin/env python3
import argparse
import pathlib
import re
import sys


def scale_capacitance(source, target, factor):
    # every grounded and coupling capacitance and every net total
    section = None
    with open(source, errors="replace") as reader, open(target, "w") as writer:
        for line in reader:
            fields = line.split()
            if line.startswith("*D_NET") and len(fields) == 3:
                line = f"{fields[0]} {fields[1]} {float(fields[2]) * factor:.6g}\n"
            elif line.startswith("*"):
                section = fields[0] if fields else None
            elif section == "*CAP" and len(fields) in (3, 4):
                line = " ".join(fields[:-1] + [f"{float(fields[-1]) * factor:.6g}"]) + "\n"
            writer.write(line)


def drop_nets(source, target):
    # every second net goes, from its *D_NET line to its *END
    kept = 0
    dropped = 0
    skipping = False
    with open(source, errors="replace") as reader, open(target, "w") as writer:
        for line in reader:
            if line.startswith("*D_NET"):
                skipping = (kept + dropped) % 2 == 1
                if skipping:
                    dropped += 1
                else:
                    kept += 1
            if not skipping:
                writer.write(line)
            if skipping and line.startswith("*END"):
                skipping = False
    if not dropped:
        sys.exit(f"{source} has no nets to drop")
    return dropped


def unbound_input(text, port, sdc):
    pattern = re.compile(r"^(set asynchronous_inputs \[get_ports \{)([^}]*)(\}\])$", re.M)
    match = pattern.search(text)
    if not match or port not in match.group(2).split():
        sys.exit(f"{sdc} does not bound {port} as an asynchronous input")
    kept = " ".join(name for name in match.group(2).split() if name != port)
    return text[:match.start()] + match.group(1) + kept + match.group(3) + text[match.end():]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top-spef", required=True)
    parser.add_argument("--bank-spef", required=True)
    parser.add_argument("--sdc", required=True)
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()
    output = pathlib.Path(arguments.output)
    output.mkdir(parents=True, exist_ok=True)

    for path in (arguments.top_spef, arguments.bank_spef, arguments.sdc):
        if not pathlib.Path(path).is_file():
            sys.exit(f"no good input {path}")

    scale_capacitance(arguments.top_spef, output / "top_heavy.spef", 20.0)
    print(f"top_heavy.spef: every capacitance of {arguments.top_spef} times 20")
    scale_capacitance(arguments.bank_spef, output / "bank_heavy.spef", 10.0)
    print(f"bank_heavy.spef: every capacitance of {arguments.bank_spef} times 10")
    dropped = drop_nets(arguments.bank_spef, output / "bank_cut.spef")
    print(f"bank_cut.spef: {dropped} nets of {arguments.bank_spef} left out")

    # A hold uncertainty of 400 ps is more than any hold path of the design has to spare.
    text = pathlib.Path(arguments.sdc).read_text()
    if not re.search(r"^set_clock_uncertainty -hold ", text, re.M):
        sys.exit(f"{arguments.sdc} sets no hold uncertainty to raise")
    (output / "hold_margin.sdc").write_text(text + "\nset_clock_uncertainty -hold 400 [all_clocks]\n")
    print(f"hold_margin.sdc: {arguments.sdc} with a hold uncertainty of 400 ps")

    # the synchronized request, and then the core reset, left out of the bound on asynchronous inputs
    for port, name in (("rt_sleep_req", "sleep_unbounded.sdc"), ("rst_n", "reset_unbounded.sdc")):
        (output / name).write_text(unbound_input(text, port, arguments.sdc))
        print(f"{name}: {arguments.sdc} without the set_max_delay on {port}")


if __name__ == "__main__":
    main()
