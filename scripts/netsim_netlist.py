#!/usr/bin/env python3
"""Read the structural netlists that the layout flow writes, for the netlist simulations."""

import os
import re
import sys
from pathlib import Path

KIT_SUFFIX = re.compile(r"_ASAP7_75t_(R|L|SL)$")
TOKEN = re.compile(r"\\\S+|[A-Za-z_][A-Za-z0-9_$]*|\d+'[sS]?[bBhHdDoO][0-9a-fA-FxXzZ_?]+|\d+|\S")
SEQUENTIAL = re.compile(r"^(SDF[HL]x\d|DFF\w*|DHL\w*|DLL\w*|ICG\w*)_ASAP7_75t_(R|L|SL)$")
SCAN_FLOP = re.compile(r"^SDF[HL]x\d_ASAP7_75t_(R|L|SL)$")
CLAMP = re.compile(r"^AND2x\d_ASAP7_75t_(R|L|SL)$")


class NetlistError(Exception):
    pass


def kit_model_dir():
    home = os.environ.get("FLOW_HOME", "/opt/orfs/flow")
    folder = Path(home) / "platforms/asap7/verilog/stdcell"
    if not folder.is_dir():
        raise NetlistError(f"no kit cell models in {folder}")
    return folder


def kit_model_files():
    # dff.v redefines cells of the SEQ file without their scan and reset twins
    files = [f for f in sorted(kit_model_dir().glob("*.v")) if f.name != "dff.v"]
    if not files:
        raise NetlistError("no kit cell model files")
    return files


def model_name(cell):
    return KIT_SUFFIX.sub("_ASAP7_75t_R", cell)


UNARY = {}


def unary(cell):
    """'buffer' or 'inverter' for a cell whose model is a lone buf or not gate, else None."""
    return UNARY.get(cell) or UNARY.get(model_name(cell))


def port_directions(files):
    """Direction of each port of every module in the given Verilog files."""
    result = {}
    for path in files:
        text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(errors="replace"), flags=re.S)
        for match in re.finditer(r"\bmodule\s+(\w+)\s*(#\s*\(.*?\)\s*)?\((.*?)\)\s*;(.*?)\bendmodule\b", text, re.S):
            name, header, body = match.group(1), match.group(3), match.group(4)
            ports = {}
            for part in (header, body):
                for declaration in re.finditer(r"\b(input|output|inout)\b([^;(),]*(?:,(?!\s*(?:input|output|inout)\b)[^;(),]*)*)",
                                               part):
                    direction = declaration.group(1)
                    text_after = re.sub(r"\b(wire|reg|logic|signed)\b|\[[^\]]*\]", " ", declaration.group(2))
                    for port in re.findall(r"[A-Za-z_]\w*", text_after):
                        ports[port] = direction
            result[name] = ports
            function = body.split("specify")[0]
            gates = re.findall(r"^\s*(\w+)\s*\(\s*(\w+)\s*,\s*(\w+)\s*\)\s*;", function, re.M)
            if len(ports) == 2 and len(gates) == 1 and gates[0][0] in ("buf", "not"):
                kind, output, source = gates[0]
                if ports.get(output) == "output" and ports.get(source) == "input":
                    UNARY[name] = "buffer" if kind == "buf" else "inverter"
    return result


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = {}
        self.ranges = {}
        self.order = []
        self.instances = {}
        self.assigns = []


class Instance:
    def __init__(self, cell, name, pins):
        self.cell = cell
        self.name = name
        self.pins = pins


def tokens_of(text):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", text, flags=re.S)
    return TOKEN.findall(text)


def parse(path):
    """Modules of a netlist: ports with ranges, instances with their pin expressions, assigns."""
    tokens = tokens_of(Path(path).read_text())
    modules = {}
    position = 0
    count = len(tokens)

    def expect(value):
        nonlocal position
        if tokens[position] != value:
            raise NetlistError(f"{path}: expected '{value}' near token {position}, found '{tokens[position]}'")
        position += 1

    def expression():
        nonlocal position
        token = tokens[position]
        if token == "{":
            position += 1
            parts = []
            while True:
                parts.append(expression())
                if tokens[position] == ",":
                    position += 1
                    continue
                expect("}")
                return ("concat", parts)
        if token == ")":
            return ("open",)
        position += 1
        if "'" in token:
            return ("const", token)
        name = token
        if position < count and tokens[position] == "[":
            position += 1
            high = int(tokens[position])
            position += 1
            low = high
            if tokens[position] == ":":
                position += 1
                low = int(tokens[position])
                position += 1
            expect("]")
            return ("slice", name, high, low)
        return ("name", name)

    while position < count:
        if tokens[position] != "module":
            raise NetlistError(f"{path}: unexpected '{tokens[position]}' outside a module")
        position += 1
        module = Module(tokens[position])
        position += 1
        expect("(")
        while tokens[position] != ")":
            if tokens[position] != ",":
                module.order.append(tokens[position])
            position += 1
        expect(")")
        expect(";")
        while tokens[position] != "endmodule":
            word = tokens[position]
            if word in ("input", "output", "inout", "wire"):
                position += 1
                bounds = None
                if tokens[position] == "[":
                    bounds = (int(tokens[position + 1]), int(tokens[position + 3]))
                    position += 5
                while True:
                    name = tokens[position]
                    position += 1
                    if word != "wire":
                        module.ports[name] = word
                    module.ranges[name] = bounds
                    if tokens[position] == ",":
                        position += 1
                        continue
                    expect(";")
                    break
            elif word == "assign":
                position += 1
                left = expression()
                expect("=")
                right = expression()
                expect(";")
                module.assigns.append((left, right))
            else:
                cell = word
                name = tokens[position + 1]
                position += 2
                expect("(")
                pins = {}
                while tokens[position] != ")":
                    expect(".")
                    pin = tokens[position]
                    position += 1
                    expect("(")
                    pins[pin] = expression()
                    expect(")")
                    if tokens[position] == ",":
                        position += 1
                expect(")")
                expect(";")
                module.instances[name] = Instance(cell, name, pins)
        position += 1
        modules[module.name] = module
    return modules


def bits_of(module, expression):
    """Bit nets of an expression, most significant first; constants become '1'b0' or '1'b1'."""
    kind = expression[0]
    if kind == "concat":
        result = []
        for part in expression[1]:
            result.extend(bits_of(module, part))
        return result
    if kind == "const":
        match = re.match(r"(\d+)'[sS]?([bBhHdDoO])(.+)", expression[1])
        width, base, digits = int(match.group(1)), match.group(2).lower(), match.group(3).replace("_", "")
        value = int(digits, {"b": 2, "h": 16, "d": 10, "o": 8}[base])
        return [f"1'b{(value >> index) & 1}" for index in range(width - 1, -1, -1)]
    if kind == "open":
        return []
    if kind == "slice":
        _, name, high, low = expression
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    name = expression[1]
    bounds = module.ranges.get(name)
    if bounds is None:
        return [name]
    high, low = bounds
    step = -1 if high >= low else 1
    return [f"{name}[{index}]" for index in range(high, low + step, step)]


def port_bits(module, port):
    bounds = module.ranges.get(port)
    if bounds is None:
        return [port]
    high, low = bounds
    step = -1 if high >= low else 1
    return [f"{port}[{index}]" for index in range(high, low + step, step)]


BUS_PORTS = {}


def learn_buses(modules):
    """Bus ports of hierarchical modules, so that their pins are named bit by bit."""
    for module in modules.values():
        for port, bounds in module.ranges.items():
            if bounds is not None and port in module.ports:
                BUS_PORTS[(module.name, port)] = bounds


def learn_macro_buses(files):
    for path in files:
        text = Path(path).read_text()
        module = re.search(r"\bmodule\s+(\w+)", text).group(1)
        for match in re.finditer(r"\b(input|output)\s+(?:wire|reg|logic)?\s*\[(\d+):(\d+)\]\s*(\w+)", text):
            BUS_PORTS[(module, match.group(4))] = (int(match.group(2)), int(match.group(3)))


def pin_bits(cell, pin, width):
    bounds = BUS_PORTS.get((cell, pin))
    if bounds is None:
        if width != 1:
            raise NetlistError(f"pin {pin} of {cell} takes {width} bits but is not a known bus")
        return [pin]
    high, low = bounds
    step = -1 if high >= low else 1
    names = [f"{pin}[{index}]" for index in range(high, low + step, step)]
    if len(names) != width:
        raise NetlistError(f"pin {pin} of {cell} is {len(names)} bits wide, connected to {width}")
    return names


class Connectivity:
    """Bit-level nets of one module: drivers and loads of each net, with assigns merged."""

    def __init__(self, module, directions):
        self.module = module
        self.parent = {}
        for left, right in module.assigns:
            for a, b in zip(bits_of(module, left), bits_of(module, right)):
                self.union(a, b)
        self.loads = {}
        self.drivers = {}
        self.pin_net = {}
        for instance in module.instances.values():
            if not instance.pins:
                continue
            ports = directions.get(instance.cell) or directions.get(model_name(instance.cell))
            if ports is None:
                raise NetlistError(f"no model gives the ports of {instance.cell} ({instance.name})")
            for pin, expression in instance.pins.items():
                direction = ports.get(pin)
                if direction is None:
                    raise NetlistError(f"{instance.cell} has no port {pin} ({instance.name})")
                bits = bits_of(module, expression)
                if not bits:
                    continue
                for name, bit in zip(pin_bits(instance.cell, pin, len(bits)), bits):
                    net = self.find(bit)
                    self.pin_net[(instance.name, name)] = net
                    side = self.drivers if direction == "output" else self.loads
                    side.setdefault(net, []).append((instance.name, name))
        self.port_net = {}
        for port, direction in module.ports.items():
            for bit in port_bits(module, port):
                net = self.find(bit)
                self.port_net[bit] = net
                side = self.drivers if direction == "input" else self.loads
                side.setdefault(net, []).append(("PORT", bit))

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, a, b):
        ra, rb = self.find(a), self.find(b)
        if ra != rb:
            self.parent[rb] = ra


def bit_expression(bit):
    """The expression of one bit net as bits_of names it."""
    if bit.startswith("1'b"):
        return ("const", bit)
    match = re.match(r"^([A-Za-z_][\w$]*)\[(\d+)\]$", bit)
    if match:
        return ("slice", match.group(1), int(match.group(2)), int(match.group(2)))
    return ("name", bit)


def expression_text(expression):
    kind = expression[0]
    if kind == "concat":
        return "{" + ", ".join(expression_text(part) for part in expression[1]) + "}"
    if kind == "const":
        return expression[1]
    if kind == "open":
        return ""
    if kind == "slice":
        _, name, high, low = expression
        index = f"{high}" if high == low else f"{high}:{low}"
        return f"{sim_identifier(name)}[{index}]"
    return sim_identifier(expression[1])


def emit(module):
    """Verilog text of a parsed module."""
    lines = [f"module {module.name} (" + ", ".join(sim_identifier(p) for p in module.order) + ");"]
    for name, bounds in module.ranges.items():
        kind = module.ports.get(name, "wire")
        width = f" [{bounds[0]}:{bounds[1]}]" if bounds is not None else ""
        lines.append(f" {kind}{width} {sim_identifier(name)};")
    for instance in module.instances.values():
        pins = ", ".join(f".{pin}({expression_text(value)})" for pin, value in instance.pins.items())
        lines.append(f" {instance.cell} {sim_identifier(instance.name)} ({pins});")
    for left, right in module.assigns:
        lines.append(f" assign {expression_text(left)} = {expression_text(right)};")
    lines.append("endmodule")
    return "\n".join(lines) + "\n"


def sim_identifier(name):
    """A netlist name as it is written in a hierarchical reference."""
    return f"{name} " if name.startswith("\\") else name


def prepare(source, target):
    """A copy of the netlist in which every threshold flavour names the kit's RVT model of the cell."""
    text = Path(source).read_text()
    if "module " not in text:
        raise NetlistError(f"{source} holds no module")
    mapped = re.sub(r"\b(\w+)_ASAP7_75t_(L|SL)\b", r"\1_ASAP7_75t_R", text)
    Path(target).parent.mkdir(parents=True, exist_ok=True)
    Path(target).write_text(mapped)


def main(arguments):
    if len(arguments) == 3 and arguments[0] == "prepare":
        prepare(arguments[1], arguments[2])
        return 0
    print("usage: netsim_netlist.py prepare NETLIST COPY", file=sys.stderr)
    return 2


if __name__ == "__main__":
    try:
        sys.exit(main(sys.argv[1:]))
    except NetlistError as error:
        print(f"netlist error: {error}", file=sys.stderr)
        sys.exit(1)
