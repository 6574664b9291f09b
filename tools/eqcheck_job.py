#!/usr/bin/env python3
"""Prepare an eqcheck job: a copy of the netlist with test outputs turned into wires, and the job file."""
import argparse
import pathlib
import re
import shutil


def strip_outputs(text, ports):
    for port in ports:
        declaration = re.compile(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{re.escape(port)}\s*;", re.M)
        if not declaration.search(text):
            raise SystemExit(f"eqcheck_job.py: no output {port} in the netlist")
        text = declaration.sub(lambda match: f"{match[1]}wire{match[2] or ''} {port};", text, count=1)
        header = re.compile(r"(module\s+\S+\s*\()([^;]*?)(\)\s*;)", re.S)
        match = header.search(text)
        names = [name.strip() for name in match[2].split(",")]
        names = [name for name in names if name != port]
        text = text[: match.start(2)] + ", ".join(names) + text[match.end(2):]
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--folder", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--reference", required=True)
    parser.add_argument("--stages", required=True)
    parser.add_argument("--lib", action="append", default=[])
    parser.add_argument("--remove-output", action="append", default=[])
    parser.add_argument("--constant", action="append", default=[])
    parser.add_argument("--clock", action="append", default=[])
    parser.add_argument("--threads", type=int, required=True)
    parser.add_argument("--budget", type=int, default=3600)
    options = parser.parse_args()

    folder = pathlib.Path(options.folder).resolve()
    inputs = folder / "in"
    netlist = strip_outputs(pathlib.Path(options.netlist).read_text(), options.remove_output)
    (inputs / "net.v").write_text(netlist)
    shutil.copytree(options.stages, inputs / "stages", dirs_exist_ok=True)

    constants = ", ".join(f"{name}: {value}" for name, value in (item.split("=") for item in options.constant))
    job = [
        "input_paths:",
        f"  - ['in/{options.reference}', 'in/{options.reference}.boxes']",
        f"  - ['in/net.v', 'in/{options.reference}.boxes']",
        f"verilog_design1_top: '{options.top}'",
        f"verilog_design2_top: '{options.top}'",
        "liberty_files: [" + ", ".join(f"'{lib}'" for lib in options.lib) + "]",
        "mode: replace",
        "golden_x: free",
        "coarse_cells: true",
        "clock: [" + ", ".join(f"'{clock}'" for clock in options.clock) + "]",
        f"constants: {{{constants}}}",
        "ignored_cells: ['TAPCELL*']",
        "hints: ['in/stages']",
        f"threads: {options.threads}",
        f"budget_wall_s: {options.budget}",
        "report_json: report.json",
        "log_file: eqcheck.log",
    ]
    (folder / "job.yaml").write_text("\n".join(job) + "\n")


if __name__ == "__main__":
    main()
