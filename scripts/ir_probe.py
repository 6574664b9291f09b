#!/usr/bin/env python3
"""Write a probe of the top's static drop in which each piece of a bank's supply pins is a pin of its own.

The drop analysis joins all shapes of one supply pin of a hardened block to a single node and draws
the block's whole current there, so the bank acts as one ideal conductor between its pin pieces.
With each piece as a pin of its own, the bank's current is drawn in equal parts at every piece, as
a load spread over the bank. This writes, into one folder:

- the bank's abstract with every shape of the named supply pins as its own pin NET_P<k>;
- the top's DEF with each such pin joined to its net in place of the whole pin;
- a sign-off configuration that reads them in place of the final ones, for an 'ir' run.

The probe is a measurement for the design notes. It is not sign-off, and its files are not views
of the design.
"""

import argparse
import pathlib
import re
import sys
import tomllib

RECT = re.compile(r"^\s*RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;")
LAYER = re.compile(r"^\s*LAYER\s+(\S+)\s*;")


def split_pins(lef_text, nets):
    """Return the LEF text with each shape of the named pins as a pin of its own, and the pin names."""
    lines = lef_text.splitlines(keepends=True)
    out, names = [], {net: [] for net in nets}
    index = 0
    while index < len(lines):
        line = lines[index]
        match = re.match(r"^(\s*)PIN\s+(\S+)\s*$", line)
        if not match or match.group(2) not in nets:
            out.append(line)
            index += 1
            continue
        indent, net = match.group(1), match.group(2)
        end = index + 1
        while not re.match(rf"^\s*END\s+{re.escape(net)}\s*$", lines[end]):
            end += 1
        body = lines[index + 1:end]
        header = [text for text in body if re.match(r"^\s*(DIRECTION|USE|SHAPE)\b", text)]
        layer, shapes = None, []
        for text in body:
            found = LAYER.match(text)
            if found:
                layer = found.group(1)
                continue
            found = RECT.match(text)
            if found:
                if layer is None:
                    sys.exit(f"ir_probe: a RECT of pin {net} has no LAYER")
                shapes.append((layer, found.groups()))
        if not shapes:
            sys.exit(f"ir_probe: pin {net} has no shapes")
        for number, (layer, box) in enumerate(shapes):
            name = f"{net}_P{number}"
            names[net].append(name)
            out.append(f"{indent}PIN {name}\n")
            out.extend(header)
            out.append(f"{indent}  PORT\n{indent}    LAYER {layer} ;\n")
            out.append(f"{indent}      RECT  {' '.join(box)} ;\n")
            out.append(f"{indent}  END\n{indent}END {name}\n")
        index = end + 1
    for net, pins in names.items():
        if not pins:
            sys.exit(f"ir_probe: no pin {net} in the abstract")
    return "".join(out), names


def join_pins(def_text, names):
    """Return the DEF text with each net's pieces joined beside '( * NET )', which other cells still use."""
    for net, pins in names.items():
        whole = f"( * {net} )"
        if def_text.count(whole) != 1:
            sys.exit(f"ir_probe: expected one '{whole}' in the DEF, found {def_text.count(whole)}")
        def_text = def_text.replace(whole, " ".join([whole] + [f"( * {pin} )" for pin in pins]))
    return def_text


def write_config(config_text, old_def, new_def, old_lef, new_lef):
    """Return the sign-off configuration with the probe's DEF and bank abstract in place."""
    for old, new in ((old_def, new_def), (old_lef, new_lef)):
        if config_text.count(f'"{old}"') != 1:
            sys.exit(f"ir_probe: expected one '{old}' in the configuration")
        config_text = config_text.replace(f'"{old}"', f'"{new}"')
    return "# written by scripts/ir_probe.py: a drop probe, not the sign-off configuration\n" + config_text


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--config", required=True, help="the top's sign-off configuration, whose DEF and bank abstract are read")
    parser.add_argument("--block", default="nfc_bank", help="the hardened block whose pins are cut")
    parser.add_argument("--nets", nargs="+", required=True)
    parser.add_argument("--out", required=True, help="folder for the probe's files, relative to the project")
    args = parser.parse_args()

    config_text = pathlib.Path(args.config).read_text()
    config = tomllib.loads(config_text)
    def_file = config["files"]["def"]
    blocks = [macro for macro in config.get("macro", []) if macro.get("name") == args.block]
    if len(blocks) != 1 or "lef" not in blocks[0]:
        sys.exit(f"ir_probe: the configuration has no one [[macro]] {args.block} with a lef")
    lef_file = blocks[0]["lef"]

    out = pathlib.Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    lef_text, names = split_pins(pathlib.Path(lef_file).read_text(), set(args.nets))
    new_lef = out / "nfc_bank.lef"
    new_def = out / "final.def"
    new_lef.write_text(lef_text)
    new_def.write_text(join_pins(pathlib.Path(def_file).read_text(), names))
    (out / "nfc_top.toml").write_text(write_config(config_text, def_file, str(new_def), lef_file, str(new_lef)))
    for net, pins in sorted(names.items()):
        print(f"{net}: {len(pins)} pins")


if __name__ == "__main__":
    main()
