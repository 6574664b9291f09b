#!/usr/bin/env python3
"""Write a copy of the bank and top netlists with one planted fault for a netlist simulation to fail on."""

import argparse
import re
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "scripts"))
import netsim_chains as chains  # noqa: E402
import netsim_netlist as netlist  # noqa: E402

BANK = "nfc_bank"
ZERO = ("const", "1'b0")


def clamp_driving(connectivity, net):
    """The clamp or hold gate that drives net, through buffers."""
    module = connectivity.module
    for _ in range(16):
        drivers = connectivity.drivers.get(net, [])
        if len(drivers) != 1 or drivers[0][0] == "PORT":
            break
        name = drivers[0][0]
        cell = module.instances[name].cell
        if netlist.CLAMP.match(cell) and name.endswith("u_gate"):
            return name
        if netlist.unary(cell) != "buffer":
            break
        net = connectivity.pin_net[(name, "A")]
    raise netlist.NetlistError(f"no clamp or hold gate drives {net}")


def clamp_loading(connectivity, net):
    """The clamp gates that net reaches on pin A, through buffers."""
    module = connectivity.module
    found = []
    queue = [net]
    while queue:
        current = queue.pop(0)
        for name, pin in connectivity.loads.get(current, []):
            if name == "PORT" or pin != "A":
                continue
            cell = module.instances[name].cell
            if netlist.CLAMP.match(cell) and name.endswith("u_gate"):
                found.append(name)
            elif netlist.unary(cell) == "buffer":
                queue.append(connectivity.pin_net[(name, "Y")])
    return found


def flop_behind(connectivity, port):
    """The first scan flop in the fan-in of an output port."""
    module = connectivity.module
    queue = [connectivity.port_net[port]]
    seen = set()
    while queue:
        net = queue.pop(0)
        if net in seen:
            continue
        seen.add(net)
        for name, _ in connectivity.drivers.get(net, []):
            if name == "PORT":
                continue
            instance = module.instances[name]
            if netlist.SCAN_FLOP.match(instance.cell):
                return name
            for pin in instance.pins:
                source = connectivity.pin_net.get((name, pin))
                if source is not None and (name, pin) not in connectivity.drivers.get(source, []):
                    queue.append(source)
    raise netlist.NetlistError(f"no flop found behind {port}")


def scan_select(bank, bank_connectivity, top, top_connectivity):
    # a flop in the middle of bank chain 2 whose scan enable is tied low takes D instead of SI
    flops = chains.trace(bank_connectivity, 2, None)["flops"]
    target = flops[len(flops) // 2]
    bank.instances[target].pins["SE"] = ZERO
    return f"bank: SE of {target}, flop {len(flops) // 2 + 1} of chain 2, tied low"


def scan_hold(bank, bank_connectivity, top, top_connectivity):
    # the hold gate in front of bank 1's scan_in[3] no longer opens in test mode
    gate = clamp_driving(top_connectivity, top_connectivity.pin_net[("u_bank1", "scan_in[3]")])
    top.instances[gate].pins["B"] = ZERO
    return f"top: pass input of {gate} tied low"


def reset_ready(bank, bank_connectivity, top, top_connectivity):
    # the flop behind req0_ready keeps its own value, so its reset is lost
    flop = flop_behind(top_connectivity, "req0_ready")
    top.instances[flop].pins["D"] = top.instances[flop].pins["QN"]
    return f"top: D of {flop} connected to its QN"


def off_clamp(bank, bank_connectivity, top, top_connectivity):
    # one clamp is a plain buffer, so bank 2's port_ready[1] reaches the top unclamped
    gates = clamp_loading(top_connectivity, top_connectivity.pin_net[("u_bank2", "port_ready[1]")])
    if len(gates) != 1:
        raise netlist.NetlistError(f"u_bank2 port_ready[1] reaches {len(gates)} clamp gates")
    instance = top.instances[gates[0]]
    instance.cell = "BUFx2_ASAP7_75t_R"
    del instance.pins["B"]
    return f"top: clamp {gates[0]} replaced by a buffer"


def data_bit(module, cell, name_pattern, pin, index, level):
    macros = sorted(name for name, instance in module.instances.items()
                    if instance.cell == cell and re.search(name_pattern, name))
    if not macros:
        raise netlist.NetlistError(f"no {cell} matching {name_pattern} in the {level}")
    instance = module.instances[macros[0]]
    bits = [netlist.bit_expression(bit) for bit in netlist.bits_of(module, instance.pins[pin])]
    bits[len(bits) - 1 - index] = ZERO
    instance.pins[pin] = ("concat", bits)
    return f"{level}: {pin}[{index}] of {macros[0]} tied low"


def bist_bank(bank, bank_connectivity, top, top_connectivity):
    return data_bit(bank, "fakeram7_64x256", r"way\[1\]", "wd_in", 17, "bank")


def bist_top(bank, bank_connectivity, top, top_connectivity):
    return data_bit(top, "fakeram7_64x256", r"beat1", "wd_in", 200, "top")


# Each target is found by its connections rather than by its name, so that the faults follow the
# placed and the final netlists alike.
FAULTS = {
    "scan-select": scan_select,
    "scan-hold": scan_hold,
    "reset-ready": reset_ready,
    "off-clamp": off_clamp,
    "bist-bank": bist_bank,
    "bist-top": bist_top,
}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("fault", choices=sorted(FAULTS))
    parser.add_argument("--bank", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--output", required=True, help="folder for bank.v and top.v")
    arguments = parser.parse_args()

    macros = sorted((ROOT / "rtl/macros").glob("*.v"))
    directions = netlist.port_directions(netlist.kit_model_files() + macros)
    netlist.learn_macro_buses(macros)
    bank_modules = netlist.parse(arguments.bank)
    bank = bank_modules[BANK]
    netlist.learn_buses(bank_modules)
    directions[BANK] = bank.ports
    top = next(iter(netlist.parse(arguments.top).values()))
    bank_connectivity = netlist.Connectivity(bank, directions)
    top_connectivity = netlist.Connectivity(top, directions)

    text = FAULTS[arguments.fault](bank, bank_connectivity, top, top_connectivity)
    output = Path(arguments.output)
    output.mkdir(parents=True, exist_ok=True)
    (output / "bank.v").write_text(netlist.emit(bank))
    (output / "top.v").write_text(netlist.emit(top))
    (output / "fault.txt").write_text(text + "\n")
    print(f"{arguments.fault}: {text}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except netlist.NetlistError as error:
        print(f"fault not planted: {error}", file=sys.stderr)
        sys.exit(1)
