#!/usr/bin/env python3
"""New and changed registers between two synthesized netlists, with their cones from the patched one."""
import argparse
import gzip
import os
import random
import re
import subprocess
import sys
from collections import defaultdict

GENERATED = re.compile(r"^_\d+_$")
# Uniform values first, then rounds in which each leaf is one with its own drawn probability, so that
# wide decodes such as an address compare are also met.
ROUNDS = 4
WIDTH = 1 << 15
DENSITIES = (1, 2, 4, 8, 12, 14, 15)


def fail(message):
    sys.exit(f"eco_cones: {message}")


# liberty

class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.clocks = set()
        self.sequential = False


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        depth = 0
        cell = None
        cell_depth = pin_depth = None
        pin = None
        for line in text.splitlines():
            stripped = line.strip()
            group = re.match(r"(\w+)\s*\(\s*\"?([^\")]*)\"?\s*\)\s*\{", stripped)
            if group:
                kind, name = group[1], group[2].strip()
                if kind == "cell":
                    cell = Cell(name)
                    cells[name] = cell
                    cell_depth = depth
                elif cell and depth == cell_depth + 1 and kind == "pin":
                    pin = {"name": name, "direction": None, "function": None, "clock": False}
                    pin_depth = depth
                elif cell and depth == cell_depth + 1 and kind in ("ff", "latch", "statetable"):
                    cell.sequential = True
            elif cell and pin and depth == pin_depth + 1:
                attribute = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;", stripped)
                if attribute and attribute[1] in ("direction", "function"):
                    pin[attribute[1]] = attribute[2].strip()
                elif attribute and attribute[1] == "clock" and attribute[2].strip() == "true":
                    pin["clock"] = True
            elif cell and depth == cell_depth + 1 and stripped.startswith("clock_gating_integrated_cell"):
                cell.sequential = True
            depth += stripped.count("{") - stripped.count("}")
            if pin and depth == pin_depth:
                if pin["direction"] == "output":
                    cell.outputs[pin["name"]] = pin["function"]
                elif pin["direction"] == "input":
                    cell.inputs.append(pin["name"])
                    if pin["clock"]:
                        cell.clocks.add(pin["name"])
                pin = None
            if cell and depth == cell_depth:
                cell = None
    if not cells:
        fail("no cells in the Liberty files")
    return cells


def tokenize(function):
    tokens = re.findall(r"[A-Za-z_][A-Za-z0-9_]*|[01]|[!'()*&+|^]", function)
    if "".join(tokens) != re.sub(r"\s+", "", function):
        fail(f"cannot read the function {function!r}")
    return tokens


def parse_function(function):
    """Liberty function to a tree of ("pin", name), ("const", bit), ("not", x) and ("and" | "or" | "xor", x, y)."""
    tokens = tokenize(function)
    position = 0

    def peek():
        return tokens[position] if position < len(tokens) else None

    def take():
        nonlocal position
        position += 1
        return tokens[position - 1]

    def operand():
        token = take()
        if token == "!":
            node = ("not", operand())
        elif token == "(":
            node = either()
            if take() != ")":
                fail(f"unbalanced {function!r}")
        elif token in ("0", "1"):
            node = ("const", int(token))
        elif token and re.match(r"[A-Za-z_]", token):
            node = ("pin", token)
        else:
            fail(f"unexpected {token!r} in {function!r}")
        while peek() == "'":
            take()
            node = ("not", node)
        return node

    def exclusive():
        node = operand()
        while peek() == "^":
            take()
            node = ("xor", node, operand())
        return node

    def both():
        node = exclusive()
        while peek() in ("*", "&") or (peek() is not None and peek() not in ("+", "|", ")")):
            if peek() in ("*", "&"):
                take()
            node = ("and", node, exclusive())
        return node

    def either():
        node = both()
        while peek() in ("+", "|"):
            take()
            node = ("or", node, both())
        return node

    tree = either()
    if position != len(tokens):
        fail(f"trailing tokens in {function!r}")
    return tree


def compile_function(function):
    """Liberty function to a Python function of (values, mask), values keyed by pin."""
    def build(node):
        kind = node[0]
        if kind == "pin":
            return lambda v, m, name=node[1]: v[name]
        if kind == "const":
            return (lambda v, m: m) if node[1] else (lambda v, m: 0)
        if kind == "not":
            inner = build(node[1])
            return lambda v, m: ~inner(v, m) & m
        left, right = build(node[1]), build(node[2])
        if kind == "and":
            return lambda v, m: left(v, m) & right(v, m)
        if kind == "or":
            return lambda v, m: left(v, m) | right(v, m)
        return lambda v, m: left(v, m) ^ right(v, m)
    return build(parse_function(function))


# netlist

class Netlist:
    def __init__(self, path):
        self.path = path
        self.inputs = []
        self.outputs = []
        self.instances = {}
        self.drivers = {}
        self.loads = defaultdict(list)


def net_name(text, path):
    text = text.strip()
    if text.startswith("\\"):
        return text[1:].strip()
    if re.fullmatch(r"[A-Za-z_][A-Za-z0-9_$]*(\[\d+\])?", text):
        return text
    fail(f"{path}: connection {text!r} is not a plain net")


def read_netlist(path):
    netlist = Netlist(path)
    with open(path) as handle:
        text = handle.read()
    body = re.search(r"\bmodule\s+\w+\s*\(.*?\);(.*)\bendmodule", text, re.S)
    if not body or text.count("endmodule") != 1:
        fail(f"{path}: expected one flat module")
    statements = body[1].split(";")
    for statement in statements:
        statement = statement.strip()
        if not statement:
            continue
        declaration = re.match(r"(input|output|wire)\s+(\[(\d+):(\d+)\]\s+)?(.+)$", statement, re.S)
        if declaration:
            kind = declaration[1]
            if kind == "wire":
                continue
            names = [name.strip() for name in declaration[5].split(",")]
            for name in names:
                if declaration[2]:
                    high, low = int(declaration[3]), int(declaration[4])
                    bits = [f"{name}[{index}]" for index in range(min(high, low), max(high, low) + 1)]
                else:
                    bits = [name]
                (netlist.inputs if kind == "input" else netlist.outputs).extend(bits)
            continue
        if statement == ")":
            continue
        instance = re.match(r"([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$]*)\s*\((.*)\)$", statement, re.S)
        if not instance:
            if statement.startswith("assign"):
                fail(f"{path}: assign statements are not read: {statement[:60]}")
            fail(f"{path}: unread statement {statement[:80]!r}")
        master, name = instance[1], instance[2].lstrip("\\").strip()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", instance[3]):
            if net.startswith("{") and net.endswith("}"):
                bits = net[1:-1].split(",")
                for index, bit in enumerate(bits):
                    pins[f"{pin}[{len(bits) - 1 - index}]"] = net_name(bit, path)
            elif net:
                pins[pin] = net_name(net, path)
        netlist.instances[name] = (master, pins)
    return netlist


# leaves, sinks and simulation

def classify(netlist, cells):
    """Drivers of each net: a leaf key, or a combinational cell to evaluate."""
    for port in netlist.inputs:
        netlist.drivers[port] = ("leaf", f"port {port}")
    blackbox_pins = []
    for name, (master, pins) in netlist.instances.items():
        cell = cells.get(master)
        if cell is None:
            blackbox_pins.append(name)
            continue
        for pin, net in pins.items():
            if pin in cell.outputs:
                if net in netlist.drivers:
                    fail(f"{netlist.path}: net {net} has several drivers")
                if cell.sequential:
                    netlist.drivers[net] = ("leaf", f"register {name} {pin}")
                elif not GENERATED.match(name):
                    netlist.drivers[net] = ("leaf", f"pin {name} {pin}")
                else:
                    netlist.drivers[net] = ("cell", name)
            else:
                netlist.loads[net].append((name, pin))
    # a block's pin is an output where nothing else drives its net
    for name in blackbox_pins:
        master, pins = netlist.instances[name]
        for pin, net in pins.items():
            if net in netlist.drivers:
                netlist.loads[net].append((name, pin))
            else:
                netlist.drivers[net] = ("leaf", f"pin {name} {pin}")
    for port in netlist.outputs:
        netlist.loads[port].append((None, port))


def sinks_of(netlist, cells):
    """Every pin that ends a cone: register data inputs, block and named cell inputs, output ports."""
    sinks = {}
    for name, (master, pins) in netlist.instances.items():
        cell = cells.get(master)
        if cell is not None and not cell.sequential and GENERATED.match(name):
            continue
        for pin, net in pins.items():
            if cell is not None and (pin in cell.outputs or pin in cell.clocks):
                continue
            if cell is None and netlist.drivers.get(net) == ("leaf", f"pin {name} {pin}"):
                continue
            sinks[(name, pin)] = net
    for port in netlist.outputs:
        sinks[(None, port)] = port
    return sinks


def order_cells(netlist, cells):
    order = []
    state = {}
    for name, (master, pins) in netlist.instances.items():
        if netlist_driver_kind(netlist, name) != "cell" or name in state:
            continue
        stack = [(name, False)]
        while stack:
            current, done = stack.pop()
            if done:
                state[current] = 2
                order.append(current)
                continue
            if state.get(current) == 2:
                continue
            if state.get(current) == 1:
                fail(f"{netlist.path}: combinational loop through {current}")
            state[current] = 1
            stack.append((current, True))
            master, pins = netlist.instances[current]
            for pin in cells[master].inputs:
                driver = netlist.drivers.get(pins.get(pin))
                if driver and driver[0] == "cell" and state.get(driver[1]) != 2:
                    stack.append((driver[1], False))
    return order


def netlist_driver_kind(netlist, name):
    master, pins = netlist.instances[name]
    for net in pins.values():
        driver = netlist.drivers.get(net)
        if driver == ("cell", name):
            return "cell"
    return "other"


class Simulator:
    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.order = order_cells(netlist, cells)
        self.functions = {}
        for name in self.order:
            master = netlist.instances[name][0]
            if master not in self.functions:
                self.functions[master] = {pin: compile_function(function) if function else None
                                          for pin, function in cells[master].outputs.items()}

    def run(self, leaf_values, width):
        mask = (1 << width) - 1
        values = {}
        for net, driver in self.netlist.drivers.items():
            if driver[0] == "leaf":
                values[net] = leaf_values(driver[1])
        for name in self.order:
            master, pins = self.netlist.instances[name]
            cell = self.cells[master]
            inputs = {}
            for pin in cell.inputs:
                net = pins.get(pin)
                if net is None:
                    fail(f"{self.netlist.path}: {name} has no net on {pin}")
                if net not in values:
                    fail(f"{self.netlist.path}: net {net} into {name} has no driver")
                inputs[pin] = values[net]
            for pin, function in self.functions[master].items():
                if pin in pins:
                    if function is None:
                        fail(f"{master} {pin} has no function")
                    values[pins[pin]] = function(inputs, mask)
        return values


def cone(netlist, net, cells_out, leaves_out):
    stack = [net]
    seen = set()
    while stack:
        current = stack.pop()
        if current in seen:
            continue
        seen.add(current)
        driver = netlist.drivers.get(current)
        if driver is None:
            fail(f"{netlist.path}: net {current} has no driver")
        if driver[0] == "leaf":
            leaves_out.add(current)
            continue
        cells_out.add(driver[1])
        master, pins = netlist.instances[driver[1]]
        for pin, input_net in pins.items():
            if netlist.drivers.get(input_net) != ("cell", driver[1]):
                stack.append(input_net)


def write_blif(netlist, cells, path, leaves, outputs):
    """The netlist's logic as BLIF, with the given leaf keys as inputs and sink nets as outputs."""
    names = {}
    lines = [".model cones", ".inputs " + " ".join(f"l{index}" for index in range(len(leaves))),
             ".outputs " + " ".join(f"o{index}" for index in range(len(outputs)))]
    leaf_index = {key: index for index, key in enumerate(leaves)}
    temporary = 0

    def wire(net):
        return names.setdefault(net, f"w{len(names)}")

    def gate(node, pins):
        nonlocal temporary
        kind = node[0]
        if kind == "pin":
            return wire(pins[node[1]])
        temporary += 1
        name = f"t{temporary}"
        if kind == "const":
            lines.append(f".names {name}" + ("\n1" if node[1] else ""))
        elif kind == "not":
            lines.append(f".names {gate(node[1], pins)} {name}\n0 1")
        else:
            left, right = gate(node[1], pins), gate(node[2], pins)
            rows = {"and": "11 1", "or": "1- 1\n-1 1", "xor": "10 1\n01 1"}[kind]
            lines.append(f".names {left} {right} {name}\n{rows}")
        return name

    trees = {}
    for net, (kind, key) in netlist.drivers.items():
        if kind == "leaf":
            if key in leaf_index:
                lines.append(f".names l{leaf_index[key]} {wire(net)}\n1 1")
            continue
        master, pins = netlist.instances[key]
        for pin, function in cells[master].outputs.items():
            if pins.get(pin) == net:
                if (master, pin) not in trees:
                    trees[master, pin] = parse_function(function)
                lines.append(f".names {gate(trees[master, pin], pins)} {wire(net)}\n1 1")
    for index, net in enumerate(outputs):
        lines.append(f".names {wire(net)} o{index}\n1 1")
    lines.append(".end")
    with open(path, "w") as handle:
        handle.write("\n".join(lines) + "\n")


def miter_outputs(path):
    """For each output of a swept miter, whether it is constant zero."""
    with open(path) as handle:
        text = handle.read().replace("\\\n", " ")
    outputs = re.search(r"^\.outputs (.*)$", text, re.M)
    if not outputs:
        fail(f"{path} has no outputs")
    tables = {}
    for block in text.split(".names")[1:]:
        lines = [line.strip() for line in block.strip().split("\n") if line.strip() and not line.startswith(".")]
        signals = lines[0].split()
        tables[signals[-1]] = (signals[:-1], lines[1:])
    return [tables.get(name, (None, None))[0] == [] and tables[name][1] in ([], ["0"]) for name in outputs[1].split()]


def tcl_word(text):
    if re.search(r"[{}\\\s]", text):
        fail(f"name {text!r} cannot be written as a Tcl word")
    return "{" + text + "}"


def tcl_list(items):
    return " ".join(tcl_word(item) if isinstance(item, str) else "{" + tcl_list(item) + "}" for item in items)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("released", help="the released synthesized netlist")
    parser.add_argument("patched", help="the patched synthesized netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--output", required=True, help="Tcl file of the change")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--work", required=True, help="folder for the miter")
    parser.add_argument("--abc", default="yosys-abc", help="the logic prover that sweeps the miter")
    args = parser.parse_args()

    cells = read_liberty(args.liberty)
    released = read_netlist(args.released)
    patched = read_netlist(args.patched)
    for netlist in (released, patched):
        classify(netlist, cells)

    released_sinks = sinks_of(released, cells)
    patched_sinks = sinks_of(patched, cells)
    missing = sorted(name for name, pin in released_sinks if name and name not in patched.instances)
    if missing:
        fail(f"{len(missing)} cells of the released netlist are gone from the patched one, such as {missing[0]}")

    # bit-parallel simulation from shared leaf values
    simulators = [Simulator(released, cells), Simulator(patched, cells)]
    changed = set()
    for round_index in range(ROUNDS):
        generator = random.Random(args.seed + round_index)
        leaf_cache = {}

        def leaf_values(key):
            # each bit is one with probability density / 16: a uniform word picks, bit by bit of the
            # density from the lowest, between all ones or zeros and the value so far
            if key not in leaf_cache:
                density = 8 if round_index == 0 else generator.choice(DENSITIES)
                mask = (1 << WIDTH) - 1
                value = 0
                for bit in range(4):
                    word = generator.getrandbits(WIDTH)
                    value = (word if density >> bit & 1 else 0) | (value & ~word & mask)
                leaf_cache[key] = value
            return leaf_cache[key]

        before, after = (simulator.run(leaf_values, WIDTH) for simulator in simulators)
        for sink, net in patched_sinks.items():
            if sink[0] is not None and sink[0] not in released.instances:
                continue
            if sink not in released_sinks or before[released_sinks[sink]] != after[net]:
                changed.add(sink)
    dropped = sorted(set(released_sinks) - set(patched_sinks))
    if dropped:
        fail(f"{len(dropped)} pins lose their nets in the patched netlist, such as {dropped[0]}")

    # the pins that simulation found equal are proved so by SAT sweeping of a miter
    unresolved = sorted((sink for sink in patched_sinks if sink in released_sinks and sink not in changed), key=str)
    leaves = sorted({key for netlist in (released, patched) for kind, key in netlist.drivers.values() if kind == "leaf"})
    os.makedirs(args.work, exist_ok=True)
    released_blif = os.path.join(args.work, "released.blif")
    patched_blif = os.path.join(args.work, "patched.blif")
    miter_blif = os.path.join(args.work, "miter.blif")
    write_blif(released, cells, released_blif, leaves, [released_sinks[sink] for sink in unresolved])
    write_blif(patched, cells, patched_blif, leaves, [patched_sinks[sink] for sink in unresolved])
    script = f"miter -m -n {released_blif} {patched_blif}; fraig; dc2; fraig -C 20000; write_blif {miter_blif}"
    result = subprocess.run([args.abc, "-c", script], capture_output=True, text=True)
    if result.returncode != 0 or not os.path.isfile(miter_blif):
        fail(f"the miter proof did not run: {result.stdout[-400:]} {result.stderr[-400:]}")
    open_outputs = miter_outputs(miter_blif)
    if len(open_outputs) != len(unresolved):
        fail(f"the miter has {len(open_outputs)} outputs for {len(unresolved)} pins")
    unproved = [sink for sink, constant in zip(unresolved, open_outputs) if not constant]
    print(f"pins: {len(patched_sinks)}, {len(changed)} differ in simulation, "
          f"{len(unresolved) - len(unproved)} proved equal, {len(unproved)} not proved and taken as changed")
    changed.update(unproved)

    added = sorted(name for name in patched.instances
                   if name not in released.instances and not GENERATED.match(name))
    unsupported = sorted(f"{name or 'port'} {pin}" for name, pin in changed
                         if name is None or not cells.get(patched.instances[name][0], Cell("")).sequential)
    if unsupported:
        fail(f"changed sinks other than register inputs: {', '.join(unsupported[:5])}")
    for name in added:
        master = patched.instances[name][0]
        if master not in cells or not cells[master].sequential or not re.match(r"DFFHQNx\d_ASAP7_75t_\w+$", master):
            fail(f"new cell {name} ({master}) is not a plain register")

    # cones of the new and changed register inputs, from the patched netlist
    cone_cells = set()
    cone_leaves = set()
    rewired = []
    for name, pin in sorted(changed):
        rewired.append((name, pin, patched_sinks[(name, pin)]))
    for name in added:
        master, pins = patched.instances[name]
        for pin in cells[master].inputs:
            if pin not in cells[master].clocks:
                rewired.append((name, pin, pins[pin]))
    for name, pin, net in rewired:
        cone(patched, net, cone_cells, cone_leaves)

    # each load of a new register must lie in the new cones
    for name in added:
        master, pins = patched.instances[name]
        for pin in cells[master].outputs:
            for load, load_pin in patched.loads.get(pins.get(pin), []):
                if load not in cone_cells and (load, load_pin) not in {(n, p) for n, p, _ in rewired}:
                    fail(f"{name} {pin} feeds {load} {load_pin}, outside the new cones")

    new_nets = {}
    leaf_rows = {}

    def net_reference(net):
        kind, key = patched.drivers[net]
        if kind == "cell" or key.split()[1] in added:
            return new_nets.setdefault(net, "eco_net_" + re.sub(r"\W", "_", net).strip("_"))
        if key not in leaf_rows:
            leaf_rows[key] = [f"leaf_{len(leaf_rows)}"] + key.split()
        return leaf_rows[key][0]

    cell_rows = []
    for name in sorted(cone_cells, key=lambda text: int(text.strip("_"))):
        master, pins = patched.instances[name]
        connections = [[pin, net_reference(net)] for pin, net in sorted(pins.items())]
        cell_rows.append(["eco_" + name.strip("_"), master, connections])
    register_rows = []
    for name in added:
        master, pins = patched.instances[name]
        register_rows.append([name, master, [[pin, net_reference(net)] for pin, net in sorted(pins.items())]])
    sink_rows = [[name, pin, net_reference(net)] for name, pin, net in rewired if name not in added]

    with open(args.output, "w") as handle:
        handle.write(f"set eco_registers {{{tcl_list(register_rows)}}}\n")
        handle.write(f"set eco_cells {{{tcl_list(cell_rows)}}}\n")
        handle.write(f"set eco_sinks {{{tcl_list(sink_rows)}}}\n")
        handle.write(f"set eco_leaves {{{tcl_list(list(leaf_rows.values()))}}}\n")

    print(f"registers: {len(added)} new, {len({name for name, pin in changed})} changed")
    for name, pin in sorted(changed):
        print(f"  changed {name} {pin}")
    print(f"cone cells {len(cone_cells)}, leaves {len(leaf_rows)}, new nets {len(new_nets)}")
    kinds = defaultdict(int)
    for row in leaf_rows.values():
        kinds[row[1]] += 1
    print("leaves by kind: " + ", ".join(f"{kind} {count}" for kind, count in sorted(kinds.items())))


if __name__ == "__main__":
    main()
