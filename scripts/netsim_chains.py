#!/usr/bin/env python3
"""Trace the scan chains of the bank and top netlists and give the length and polarity of each."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
import netsim_netlist as netlist  # noqa: E402

ROOT = Path(__file__).resolve().parent.parent
BANK = "nfc_bank"


def load(path, directions):
    modules = netlist.parse(path)
    if len(modules) != 1:
        raise netlist.NetlistError(f"{path} holds {len(modules)} modules, expected one")
    module = next(iter(modules.values()))
    netlist.learn_buses(modules)
    return module, netlist.Connectivity(module, directions)


def clock_source(connectivity, instance):
    """The port behind a flop's clock pin, through buffers and clock gates."""
    net = connectivity.pin_net.get((instance, "CLK"))
    for _ in range(64):
        if net is None:
            return "open"
        drivers = connectivity.drivers.get(net, [])
        if len(drivers) != 1:
            return "open" if not drivers else "several"
        name, pin = drivers[0]
        if name == "PORT":
            return pin
        cell = connectivity.module.instances[name].cell
        if cell.startswith("ICG"):
            net = connectivity.pin_net.get((name, "CLK"))
        elif netlist.unary(cell):
            net = connectivity.pin_net.get((name, "A"))
        else:
            return name
    return "too deep"


def follow(connectivity, net):
    """Scan inputs and ports reached from net through buffers, inverters and clamp gates, each with
    the number of inversions on the way."""
    module = connectivity.module
    found = []
    queue = [(net, 0, 0)]
    seen = set()
    while queue:
        current, inversions, depth = queue.pop(0)
        if current in seen or depth > 32:
            continue
        seen.add(current)
        for name, pin in connectivity.loads.get(current, []):
            if name == "PORT":
                if pin.startswith("scan_out["):
                    found.append(("port", pin, inversions))
                continue
            cell = module.instances[name].cell
            if netlist.SCAN_FLOP.match(cell) and pin == "SI":
                found.append(("flop", name, inversions))
                continue
            block = re.match(r"^scan_in\[(\d+)\]$", pin)
            if cell == BANK and block:
                found.append(("bank", (name, int(block.group(1))), inversions))
                continue
            kind = netlist.unary(cell)
            passes = (kind and pin == "A") or (netlist.CLAMP.match(cell) and pin == "A" and name.endswith("u_gate"))
            if passes:
                output = connectivity.pin_net.get((name, "Y"))
                if output is not None:
                    step = 1 if kind == "inverter" else 0
                    queue.append((output, inversions + step, depth + 1))
    return found


def trace(connectivity, chain, banks):
    """Walk one chain from scan_in[chain] and return its flops, banks crossed, length and polarity."""
    net = connectivity.port_net.get(f"scan_in[{chain}]")
    if net is None:
        raise netlist.NetlistError(f"no port scan_in[{chain}]")
    flops, crossed, segments = [], [], []
    length, inversions, inverters = 0, 0, 0
    visited = set()
    segment_start = 0
    while True:
        found = follow(connectivity, net)
        if not found:
            raise netlist.NetlistError(f"chain {chain} stops after {length} flops at net {net}")
        if len(found) > 1:
            names = ", ".join(str(item[1]) for item in found[:4])
            raise netlist.NetlistError(f"chain {chain} forks after {length} flops at net {net} into {names}")
        kind, target, steps = found[0]
        inversions += steps
        inverters += steps
        if kind == "port":
            if target != f"scan_out[{chain}]":
                raise netlist.NetlistError(f"chain {chain} ends at {target}")
            break
        if kind == "flop":
            if target in visited:
                raise netlist.NetlistError(f"chain {chain} meets {target} a second time")
            visited.add(target)
            flops.append(target)
            length += 1
            inversions += 1
            net = connectivity.pin_net.get((target, "QN"))
            if net is None:
                raise netlist.NetlistError(f"chain {chain} stops at {target}, whose QN is open")
            continue
        instance, index = target
        if banks is None:
            raise netlist.NetlistError(f"chain {chain} enters {instance}, but no bank netlist was given")
        if length > segment_start:
            segments.append(("top", length - segment_start))
        bank_length, bank_inversions = banks[index]
        crossed.append((instance, index))
        segments.append((f"{instance} chain {index}", bank_length))
        length += bank_length
        inversions += bank_inversions
        segment_start = length
        net = connectivity.pin_net.get((instance, f"scan_out[{index}]"))
        if net is None:
            raise netlist.NetlistError(f"chain {chain} stops at {instance}, whose scan_out[{index}] is open")
    if length > segment_start or not segments:
        segments.append(("top", length - segment_start))
    return {"flops": flops, "crossed": crossed, "segments": segments, "length": length,
            "invert": inversions % 2, "inverters": inverters}


def chain_count(module):
    bounds = module.ranges.get("scan_in")
    if bounds is None or "scan_out" not in module.ports:
        raise netlist.NetlistError(f"{module.name} has no scan_in or scan_out bus")
    return abs(bounds[0] - bounds[1]) + 1


def describe(level, module, connectivity, chains):
    lines = [f"{level} ({module.name})"]
    scan_flops = [n for n, i in module.instances.items() if netlist.SCAN_FLOP.match(i.cell)]
    on_chain = sum(len(c["flops"]) for c in chains)
    lines.append(f"  scan flops {len(scan_flops)}, on chains {on_chain}")
    for index, chain in enumerate(chains):
        clocks = {}
        for flop in chain["flops"]:
            source = clock_source(connectivity, flop)
            clocks[source] = clocks.get(source, 0) + 1
        clock_text = ", ".join(f"{name} {count}" for name, count in sorted(clocks.items())) or "none"
        parts = " + ".join(f"{name} {count}" for name, count in chain["segments"])
        lines.append(f"  chain {index}: length {chain['length']}, "
                     f"{'inverting' if chain['invert'] else 'non-inverting'}, {parts}, "
                     f"{chain['inverters']} inverters between flops at this level, own flops by clock {clock_text}")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--bank", required=True)
    parser.add_argument("--top")
    parser.add_argument("--plusargs", required=True)
    parser.add_argument("--summary", required=True)
    arguments = parser.parse_args()

    macros = sorted((ROOT / "rtl/macros").glob("*.v"))
    directions = netlist.port_directions(netlist.kit_model_files() + macros)
    netlist.learn_macro_buses(macros)

    bank_module, bank_connectivity = load(arguments.bank, directions)
    if bank_module.name != BANK:
        raise netlist.NetlistError(f"{arguments.bank} holds {bank_module.name}, expected {BANK}")
    bank_chains = [trace(bank_connectivity, c, None) for c in range(chain_count(bank_module))]
    lines = describe("bank", bank_module, bank_connectivity, bank_chains)
    level_chains = bank_chains

    if arguments.top:
        directions[BANK] = bank_module.ports
        top_module, top_connectivity = load(arguments.top, directions)
        banks = [(c["length"], c["invert"]) for c in bank_chains]
        top_chains = [trace(top_connectivity, c, banks) for c in range(chain_count(top_module))]
        lines += describe("top", top_module, top_connectivity, top_chains)
        bank_instances = sorted(n for n, i in top_module.instances.items() if i.cell == BANK)
        faults = []
        for index, chain in enumerate(top_chains):
            expected = [(name, index) for name in bank_instances] if index < len(bank_chains) else []
            if chain["crossed"] != expected:
                faults.append(f"top chain {index} crosses {chain['crossed']}, expected {expected}")
        if faults:
            Path(arguments.summary).write_text("\n".join(lines + faults) + "\n")
            raise netlist.NetlistError("; ".join(faults))
        level_chains = top_chains

    plusargs = [f"+chains={len(level_chains)}"]
    for index, chain in enumerate(level_chains):
        plusargs.append(f"+length{index}={chain['length']}")
        plusargs.append(f"+invert{index}={chain['invert']}")
    Path(arguments.plusargs).write_text("\n".join(plusargs) + "\n")
    Path(arguments.summary).write_text("\n".join(lines) + "\n")
    print("\n".join(lines))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except netlist.NetlistError as error:
        print(f"scan chain error: {error}", file=sys.stderr)
        sys.exit(1)
