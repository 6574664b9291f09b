#!/usr/bin/env python3
"""Write the forces on the bank outputs and the list of the top's state for the banks-off simulation."""

import argparse
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netsim_netlist as netlist  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
BANK = "nfc_bank"
MACRO_CONTROLS = ("ce_in", "we_in", "addr_in", "wen_in", "ren_in", "waddr_in", "raddr_in")


def reference(scope, name, pin=None):
    text = f"{scope}.{netlist.sim_identifier(name)}"
    if pin is not None:
        text += f".{pin}"
    return text


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bank", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--scope", required=True, help="hierarchical name of the top instance")
    parser.add_argument("--output", required=True)
    arguments = parser.parse_args()

    macros = sorted((ROOT / "rtl/macros").glob("*.v"))
    directions = netlist.port_directions(netlist.kit_model_files() + macros)
    netlist.learn_macro_buses(macros)
    bank_modules = netlist.parse(arguments.bank)
    if BANK not in bank_modules:
        raise netlist.NetlistError(f"{arguments.bank} holds no {BANK}")
    directions[BANK] = bank_modules[BANK].ports
    netlist.learn_buses(bank_modules)
    top_modules = netlist.parse(arguments.top)
    if len(top_modules) != 1:
        raise netlist.NetlistError(f"{arguments.top} holds {len(top_modules)} modules, expected one")
    top = next(iter(top_modules.values()))
    connectivity = netlist.Connectivity(top, directions)
    scope = arguments.scope

    # nets that bank outputs drive in the top
    banks = sorted(name for name, instance in top.instances.items() if instance.cell == BANK)
    if not banks:
        raise netlist.NetlistError("the top netlist instantiates no bank")
    outputs = [port for port, direction in bank_modules[BANK].ports.items() if direction == "output"]
    forced = []
    for bank in banks:
        for port in outputs:
            for bit in netlist.port_bits(bank_modules[BANK], port):
                net = connectivity.pin_net.get((bank, bit))
                if net is None:
                    raise netlist.NetlistError(f"{bank} {bit} is not connected")
                if net.startswith("1'b"):
                    raise netlist.NetlistError(f"{bank} {bit} is tied to a constant")
                if net in connectivity.port_net.values():
                    raise netlist.NetlistError(f"{bank} {bit} drives a top port directly")
                forced.append(net)

    # state of the top
    state, names = [], []
    for name, instance in sorted(top.instances.items()):
        cell = instance.cell
        if netlist.SEQUENTIAL.match(cell):
            ports = directions[netlist.model_name(cell)]
            if cell.startswith("ICG"):
                pins = ["ENA"]
            else:
                pins = [pin for pin, direction in ports.items() if direction == "output"]
            for pin in pins:
                state.append(reference(scope, name, pin))
                names.append(f"{name} {pin}")
        elif cell in {path.stem for path in macros}:
            for pin in instance.pins:
                if pin in MACRO_CONTROLS:
                    bits = netlist.pin_bits(cell, pin, len(netlist.bits_of(top, instance.pins[pin])))
                    for bit in bits:
                        state.append(reference(scope, name, bit))
                        names.append(f"{name} {bit}")
    if not state:
        raise netlist.NetlistError("no state elements found in the top netlist")

    lines = [f"localparam int FORCED_BITS = {len(forced)};", f"localparam int STATE_BITS = {len(state)};", ""]
    lines.append("task automatic banks_unknown();")
    lines += [f"  force {reference(scope, net)} = 1'bx;" for net in forced]
    lines += ["endtask", "", "task automatic banks_released();"]
    lines += [f"  release {reference(scope, net)};" for net in forced]
    lines += ["endtask", "", "wire [STATE_BITS-1:0] top_state = {"]
    lines += [f"  {item}," for item in state[:-1]] + [f"  {state[-1]}", "};", ""]
    lines.append("string state_names [STATE_BITS] = '{")
    lines += [f'  "{name.replace(chr(92), chr(92) * 2)}",' for name in reversed(names[1:])]
    lines += [f'  "{names[0].replace(chr(92), chr(92) * 2)}"', "};", ""]
    Path(arguments.output).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.output).write_text("\n".join(lines))
    print(f"{len(banks)} banks, {len(forced)} output bits forced, {len(state)} state bits of the top checked")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except netlist.NetlistError as error:
        print(f"netlist error: {error}", file=sys.stderr)
        sys.exit(1)
