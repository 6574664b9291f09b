#!/usr/bin/env python3
"""Structural check of the reset synchronizers that watch another domain's reset."""
import argparse
import json
import pathlib
import subprocess
import sys

RESET_SYNC = "nfc_reset_sync"
DATA_SYNC = "nfc_sync"

# data pins of the flop and latch cells that the elaboration can leave
FLOP_DATA = {
    "$dff": ("D",), "$dffe": ("D", "EN"), "$adff": ("D",), "$adffe": ("D", "EN"),
    "$aldff": ("D", "AD"), "$aldffe": ("D", "AD", "EN"), "$sdff": ("D", "SRST"),
    "$sdffe": ("D", "SRST", "EN"), "$sdffce": ("D", "SRST", "EN"), "$dffsr": ("D",),
    "$dffsre": ("D", "EN"), "$dlatch": ("D", "EN"), "$adlatch": ("D", "EN"),
}
LOGIC = {
    "$buf", "$pos", "$neg", "$not", "$and", "$or", "$xor", "$xnor", "$reduce_and", "$reduce_or",
    "$reduce_xor", "$reduce_xnor", "$reduce_bool", "$logic_not", "$logic_and", "$logic_or", "$mux",
    "$pmux", "$bmux", "$demux", "$bwmux", "$eq", "$ne", "$eqx", "$nex", "$lt", "$le", "$gt", "$ge",
    "$add", "$sub", "$mul", "$div", "$mod", "$divfloor", "$modfloor", "$pow", "$shl", "$shr", "$sshl",
    "$sshr", "$shift", "$shiftx", "$concat", "$slice", "$tribuf", "$lut", "$sop", "$alu", "$lcu",
    "$fa", "$macc", "$macc_v2",
}
IGNORED = {"$scopeinfo"}


class CheckError(Exception):
    pass


def elaborate(files, top, libraries, work, yosys, timeout):
    work.mkdir(parents=True, exist_ok=True)
    netlist = work / "flat.json"
    netlist.unlink(missing_ok=True)
    lines = [f"read_liberty -lib {library}" for library in libraries]
    lines += [
        f"read_slang --keep-hierarchy --top {top} " + " ".join(str(path) for path in files),
        f"hierarchy -check -top {top}",
        "proc",
        "flatten -scopename",
        f"write_json {netlist}",
    ]
    script = work / "elaborate.ys"
    script.write_text("\n".join(lines) + "\n")
    log = work / "elaborate.log"
    try:
        run = subprocess.run([yosys, "-q", "-l", str(log), str(script)], stdout=subprocess.DEVNULL,
                             stderr=subprocess.PIPE, text=True, timeout=timeout)
    except FileNotFoundError:
        raise CheckError(f"{yosys} not found")
    except subprocess.TimeoutExpired:
        raise CheckError(f"the elaboration took over {timeout} s (log {log})")
    if run.returncode != 0 or not netlist.is_file():
        text = log.read_text(errors="replace").splitlines() if log.is_file() else []
        messages = [line.strip() for line in text + run.stderr.splitlines() if "error" in line.lower()]
        first = messages[0] if messages else "no message"
        raise CheckError(f"the elaboration failed with exit {run.returncode}: {first} (log {log})")
    modules = json.loads(netlist.read_text())["modules"]
    if top not in modules:
        raise CheckError(f"the netlist holds no module {top}")
    return modules[top]


class Netlist:
    def __init__(self, module):
        self.cells = module["cells"]
        self.nets = {name: net["bits"] for name, net in module["netnames"].items()}
        self.pins = {}
        self.outputs = {}
        for name, port in module["ports"].items():
            for index, bit in enumerate(port["bits"]):
                label = name if len(port["bits"]) == 1 else f"{name}[{index}]"
                if port["direction"] == "input":
                    self.pins[bit] = label
                else:
                    self.outputs[bit] = label
        self.drivers = {}
        self.loads = {}
        for name, cell in self.cells.items():
            for port, bits in cell["connections"].items():
                direction = cell.get("port_directions", {}).get(port)
                if direction is None:
                    raise CheckError(f"cell {name} of type {cell['type']} has no direction for pin {port}")
                for index, bit in enumerate(bits):
                    if isinstance(bit, str):
                        continue
                    if direction == "output":
                        self.drivers[bit] = (name, port, index)
                    else:
                        self.loads.setdefault(bit, []).append((name, port))
        self.instances = {}
        for name, cell in self.cells.items():
            if cell["type"] == "$scopeinfo" and cell["parameters"].get("TYPE") == "module":
                attributes = cell["attributes"]
                path = attributes["hdlname"].replace(" ", ".")
                self.instances[path] = attributes["module"].split("$")[0]

    def scope(self, name):
        return self.cells[name]["attributes"].get("scopename", "").replace(" ", ".")

    def flop_name(self, name):
        if "$driver$" not in name:
            bits = self.cells[name]["connections"]["Q"]
            return next((net for net, net_bits in self.nets.items() if net_bits == bits and "$" not in net), name)
        scope = self.scope(name)
        local = name.split("$driver$")[-1]
        return f"{scope}.{local}" if scope else local

    def port_bits(self, instance, port):
        bits = self.nets.get(f"{instance}.{port}")
        if bits is None:
            raise CheckError(f"no net {instance}.{port}")
        return bits

    def pin_of(self, bit):
        for _ in range(1000):
            if bit in self.pins:
                return self.pins[bit]
            driver = self.drivers.get(bit)
            if driver is None or self.cells[driver[0]]["type"] not in ("$buf", "$pos"):
                return None
            bit = self.cells[driver[0]]["connections"]["A"][driver[2]]
            if isinstance(bit, str):
                return None
        return None

    def clock_of(self, name):
        bit = self.cells[name]["connections"]["CLK"][0]
        pin = self.pin_of(bit)
        if pin:
            return pin
        return next((net for net, bits in self.nets.items() if bits == [bit] and "$" not in net), f"net {bit}")


def reset_syncs(netlist, domains):
    views, own = [], []
    for instance, module in sorted(netlist.instances.items()):
        if module != RESET_SYNC:
            continue
        clock = netlist.pin_of(netlist.port_bits(instance, "clk")[0])
        reset = netlist.pin_of(netlist.port_bits(instance, "rst_in_n")[0])
        if clock is None or reset is None:
            raise CheckError(f"{instance}: clock or reset input does not come straight from a pin")
        if clock not in domains:
            raise CheckError(f"{instance}: clock {clock} is not among the domains {', '.join(domains)}")
        owner = next((name for name, name_reset in domains.items() if name_reset == reset), None)
        if owner is None:
            raise CheckError(f"{instance}: reset input {reset} is the reset of no domain given")
        (own if owner == clock else views).append((instance, clock, reset, owner))
    return views, own


def trace(netlist, instance):
    start = netlist.port_bits(instance, "rst_out_n")
    reached = set(bit for bit in start if not isinstance(bit, str))
    queue = list(reached)
    synchronized, faults, done = set(), {}, set()
    while queue:
        bit = queue.pop()
        if bit in netlist.outputs:
            faults[f"pin {netlist.outputs[bit]}"] = "output pin"
        for name, port in netlist.loads.get(bit, []):
            cell = netlist.cells[name]
            kind = cell["type"]
            scope = netlist.scope(name)

            # the first stage of a data synchronizer
            if netlist.instances.get(scope) == DATA_SYNC and bit in netlist.port_bits(scope, "data_in"):
                synchronized.add(scope)
                continue

            if kind in IGNORED:
                continue
            if kind in FLOP_DATA:
                if port in FLOP_DATA[kind]:
                    faults[netlist.flop_name(name)] = f"flop on {netlist.clock_of(name)}, pin {port}"
                continue
            if not kind.startswith("$"):
                faults[f"{scope + '.' if scope else ''}{name.split('.')[-1]}"] = f"{kind} pin {port}, not looked into"
                continue
            if kind not in LOGIC:
                raise CheckError(f"cell {name} of type {kind} is of no known kind")
            if name in done:
                continue
            done.add(name)
            for out_port, bits in cell["connections"].items():
                if cell["port_directions"][out_port] != "output":
                    continue
                for out_bit in bits:
                    if not isinstance(out_bit, str) and out_bit not in reached:
                        reached.add(out_bit)
                        queue.append(out_bit)
    return synchronized, faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--design", default="design.json", help="design description with top and files")
    parser.add_argument("--root", help="folder that the file names are relative to; default the design's")
    parser.add_argument("--lib", action="append", default=[], help="Liberty file of instantiated cells, read as boxes")
    parser.add_argument("--domain", action="append", default=[], metavar="CLOCK=RESET",
                        help="a clock pin and the reset pin of its own domain")
    parser.add_argument("--expect", nargs="+", default=[], metavar="INSTANCE",
                        help="the cross-domain reset views that the design must have")
    parser.add_argument("--work", required=True, help="folder for the elaboration")
    parser.add_argument("--yosys", default="yosys")
    parser.add_argument("--timeout", type=int, default=300)
    arguments = parser.parse_args()

    try:
        design_path = pathlib.Path(arguments.design)
        design = json.loads(design_path.read_text())
        root = pathlib.Path(arguments.root) if arguments.root else design_path.resolve().parent
        files = [root / name for name in design["files"]]
        missing = [str(path) for path in files if not path.is_file()]
        missing += [library for library in arguments.lib if not pathlib.Path(library).is_file()]
        if missing:
            raise CheckError(f"missing {', '.join(missing)}")
        domains = dict(entry.split("=", 1) for entry in arguments.domain)
        if not domains:
            raise CheckError("no --domain given")

        netlist = Netlist(elaborate(files, design["top"], arguments.lib, pathlib.Path(arguments.work),
                                    arguments.yosys, arguments.timeout))
        views, own = reset_syncs(netlist, domains)
        for instance, clock, reset, _ in own:
            print(f"own reset   {instance}: clock {clock}, reset input {reset}")
        if not views:
            raise CheckError(f"no {RESET_SYNC} takes the reset of another domain")
        found = sorted(instance for instance, _, _, _ in views)
        if arguments.expect and found != sorted(arguments.expect):
            raise CheckError(f"cross-domain reset views {', '.join(found)}, expected {', '.join(arguments.expect)}")

        failed = 0
        for instance, clock, reset, owner in views:
            print(f"reset view  {instance}: clock {clock}, reset input {reset} of {owner}")
            synchronized, faults = trace(netlist, instance)
            for sync in sorted(synchronized):
                print(f"synchronized {instance} at {sync}")
            for name, how in sorted(faults.items()):
                print(f"FAIL {name} ({how}) reads {instance} without a synchronizer")
            if not synchronized and not faults:
                print(f"FAIL {instance} reaches nothing, so nothing was checked")
                failed += 1
            failed += len(faults)
    except CheckError as error:
        print(f"ERROR {error}")
        print("RESET VIEWS FAIL: the check could not run")
        return 2

    if failed:
        print(f"RESET VIEWS FAIL: {failed} unsynchronized reads of {len(views)} cross-domain reset view(s)")
        return 1
    print(f"RESET VIEWS PASS: {len(views)} cross-domain reset view(s), each read only through {DATA_SYNC}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
