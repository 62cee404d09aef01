#!/usr/bin/env python3
"""Functional ECO patch: the fan-in cones of the registers that a new synthesis changed, cut where the routed
netlist already computes the same function."""

import argparse
import json
import random
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "scripts" / "checks"))
from netlist import Netlist, read_liberty_cells  # noqa: E402

# Each net gets a signature: its value under this many random assignments of the leaves, one bit each
PATTERNS = 65536
MASK = (1 << PATTERNS) - 1

# A net is taken as equal to a layout net only if both values occur this often among the patterns, since rare
# signatures can meet by chance. The final netlist is proved equal to the new one after the stage.
RARE = 64

# Cell that takes the complement of a layout net
INVERTER = "sky130_fd_sc_hd__inv_1"

# Scan enable and test mode take random values like other inputs, so that a net behind the reset bypass is
# never taken for the synchronizer output in front of it


def compile_function(text, pins):
    """A Python expression of a Liberty function over signature integers."""
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "MASK", expression)
    expression = re.sub(r"\b0\b", "0", expression)
    names = set(re.findall(r"[A-Za-z_][A-Za-z_0-9]*", expression)) - {"MASK"}
    unknown = names - set(pins)
    if unknown:
        raise SystemExit(f"function {text!r} names {sorted(unknown)}")
    return compile(f"({expression}) & MASK", text, "eval")


class Design:
    """A flat netlist with the signature of every net."""

    def __init__(self, path, cells, seed_leaves):
        self.netlist = Netlist(path, "kiowa_rgbir")
        self.cells = cells
        self.drivers = {}
        self.loads = {}
        for name, (cell, pins) in self.netlist.instances.items():
            info = cells.get(cell)
            if info is None:
                raise SystemExit(f"{path}: cell {cell} of {name} is not in the Liberty files")
            for pin, bits in pins.items():
                if not bits:
                    continue
                net = self.netlist.net(bits[0])
                direction = info["pins"].get(pin, (None, None))[0]
                if direction == "output":
                    self.drivers[net] = (name, pin)
                elif direction == "input":
                    self.loads.setdefault(net, []).append((name, pin))
        self.inputs = {self.netlist.net(bit): bit for bit in self.netlist.port_bits("input")}
        self.outputs = {bit: self.netlist.net(bit) for bit in self.netlist.port_bits("output")}
        self.leaf = seed_leaves
        self.signatures = {}

    def is_register(self, cell):
        info = self.cells[cell]
        return info["sequential"] or info["clock_gate"] or cell.startswith("sky130_sram")

    @staticmethod
    def base(name):
        return name.split("$")[0]

    def signature(self, net):
        """Signature of a net, evaluated through combinational cells down to leaves."""
        net = self.netlist.net(net)
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.signatures:
                stack.pop()
                continue
            if current.startswith("'"):
                self.signatures[current] = MASK if current == "'1" else 0
                stack.pop()
                continue
            if current in self.inputs:
                port = self.inputs[current]
                self.signatures[current] = self.leaf(("port", port))
                stack.pop()
                continue
            if current not in self.drivers:
                self.signatures[current] = self.leaf(("undriven", current))
                stack.pop()
                continue
            name, pin = self.drivers[current]
            cell, pins = self.netlist.instances[name]
            if self.is_register(cell):
                key = ("register", self.base(name), pin)
                if pin == "Q_N":
                    self.signatures[current] = MASK & ~self.leaf(("register", self.base(name), "Q"))
                else:
                    self.signatures[current] = self.leaf(key)
                stack.pop()
                continue
            inputs = {}
            waiting = False
            for input_pin, (direction, _) in self.cells[cell]["pins"].items():
                if direction != "input" or input_pin not in pins or not pins[input_pin]:
                    continue
                input_net = self.netlist.net(pins[input_pin][0])
                if input_net not in self.signatures:
                    stack.append(input_net)
                    waiting = True
                else:
                    inputs[input_pin] = self.signatures[input_net]
            if waiting:
                continue
            function = self.cells[cell]["pins"][pin][1]
            if function is None:
                raise SystemExit(f"{cell}/{pin} has no function")
            code = self.cells[cell].setdefault("compiled", {}).get(pin)
            if code is None:
                code = compile_function(function, self.cells[cell]["pins"])
                self.cells[cell]["compiled"][pin] = code
            self.signatures[current] = eval(code, {"MASK": MASK}, inputs)
            stack.pop()
        return self.signatures[net]

    def register_inputs(self):
        """(register base name, pin) -> net, for every data, reset and enable pin of registers and macros."""
        result = {}
        for name, (cell, pins) in self.netlist.instances.items():
            if not self.is_register(cell):
                continue
            info = self.cells[cell]
            for pin, bits in pins.items():
                if not bits or pin in info["clock_pins"] or pin in ("SCD", "SCE"):
                    continue
                if info["pins"].get(pin, (None,))[0] != "input":
                    continue
                result[(self.base(name), pin)] = self.netlist.net(bits[0])
        return result


def leaf_values(seed):
    values = {}
    generator = random.Random(seed)

    def leaf(key):
        if key not in values:
            values[key] = generator.getrandbits(PATTERNS)
        return values[key]
    return leaf


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--layout", required=True, help="netlist of the routed database")
    parser.add_argument("--synth", required=True, help="netlist of the changed RTL")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--prefix", default="eco1_", help="prefix of new cell and net names")
    parser.add_argument("--out", required=True, help="patch as JSON")
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()

    cells = read_liberty_cells(arguments.liberty)
    leaf = leaf_values(arguments.seed)
    layout = Design(arguments.layout, cells, leaf)
    synth = Design(arguments.synth, cells, leaf)

    # Registers and outputs whose inputs differ
    layout_pins = layout.register_inputs()
    synth_pins = synth.register_inputs()
    synth_registers = {Design.base(name): name for name, (cell, _) in synth.netlist.instances.items()
                       if synth.is_register(cell)}
    layout_registers = {Design.base(name): name for name, (cell, _) in layout.netlist.instances.items()
                        if layout.is_register(cell)}
    new_registers = sorted(set(synth_registers) - set(layout_registers))
    # Clock gates are copied by the clock tree, so only flops and macros must pair
    removed_registers = sorted(name for name in set(layout_registers) - set(synth_registers)
                               if not cells[layout.netlist.instances[layout_registers[name]][0]]["clock_gate"])
    if removed_registers:
        raise SystemExit(f"registers removed by the change are not handled: {removed_registers[:10]}")
    changed = []
    for key, net in sorted(synth_pins.items()):
        if key[0] in new_registers:
            continue
        if key not in layout_pins:
            raise SystemExit(f"{key[0]}/{key[1]} has no pin in the layout")
        if synth.signature(net) != layout.signature(layout_pins[key]):
            changed.append(key)
    for port, net in sorted(synth.outputs.items()):
        if port.startswith("scan_out"):
            continue
        if synth.signature(net) != layout.signature(layout.outputs[port]):
            raise SystemExit(f"output {port} changes; only register inputs are patched")

    # Every net of the layout by signature; complements are reached through a new inverter
    by_signature = {}
    for net in list(layout.drivers) + list(layout.inputs):
        signature = layout.signature(net)
        if not RARE <= bin(signature).count("1") <= PATTERNS - RARE:
            continue
        by_signature.setdefault(signature, net)

    # Copy gates of the new netlist from each changed pin back to nets that the layout already has
    cells_added = []
    nets_added = []
    mapped = {}

    def map_net(net):
        net = synth.netlist.net(net)
        if net in mapped:
            return mapped[net]
        signature = synth.signature(net)
        if net.startswith("'"):
            mapped[net] = net
        elif signature in by_signature:
            mapped[net] = by_signature[signature]
        elif MASK & ~signature in by_signature:
            new_net = f"{arguments.prefix}n{len(nets_added)}"
            nets_added.append(new_net)
            mapped[net] = new_net
            cells_added.append({"name": f"{arguments.prefix}g{len(cells_added)}", "master": INVERTER,
                                "pins": {"A": by_signature[MASK & ~signature], "Y": new_net}, "from": "complement"})
        elif net in synth.drivers and Design.base(synth.drivers[net][0]) in new_registers:
            name, pin = synth.drivers[net]
            mapped[net] = Design.base(name) if pin == "Q" else f"{Design.base(name)}_{pin}"
            nets_added.append(mapped[net])
        elif net not in synth.drivers:
            raise SystemExit(f"net {net} of the new netlist has no driver and no equal in the layout")
        else:
            name, pin = synth.drivers[net]
            cell, pins = synth.netlist.instances[name]
            if synth.is_register(cell):
                raise SystemExit(f"register {name} of the new netlist has no equal output in the layout")
            new_net = f"{arguments.prefix}n{len(nets_added)}"
            nets_added.append(new_net)
            mapped[net] = new_net
            connections = {pin: new_net}
            for input_pin, bits in pins.items():
                if bits and cells[cell]["pins"].get(input_pin, (None,))[0] == "input":
                    connections[input_pin] = map_net(bits[0])
            cells_added.append({"name": f"{arguments.prefix}g{len(cells_added)}", "master": cell,
                                "pins": connections, "from": name})
        return mapped[net]

    reconnect = []
    for register, pin in changed:
        net = synth_pins[(register, pin)]
        reconnect.append({"instance": layout_registers[register], "pin": pin, "net": map_net(net),
                          "old_net": layout_pins[(register, pin)]})

    registers_added = []
    for register in new_registers:
        name = synth_registers[register]
        cell, pins = synth.netlist.instances[name]
        connections = {}
        for pin, bits in pins.items():
            if not bits:
                continue
            direction = cells[cell]["pins"].get(pin, (None,))[0]
            if direction == "output":
                connections[pin] = map_net(bits[0]) if synth.netlist.net(bits[0]) in synth.loads else None
            elif pin in cells[cell]["clock_pins"]:
                connections[pin] = {"clock": synth.netlist.net(bits[0])}
            else:
                connections[pin] = map_net(bits[0])
        registers_added.append({"name": name, "master": cell, "pins": connections})

    patch = {
        "changed_pins": [f"{layout_registers[register]}/{pin}" for register, pin in changed],
        "reconnect": reconnect,
        "registers_added": registers_added,
        "cells_added": cells_added,
        "nets_added": nets_added,
        "patterns": PATTERNS,
    }
    Path(arguments.out).write_text(json.dumps(patch, indent=1) + "\n")

    # The same patch as Tcl lists for the edit stage, with names as the database keeps them: brackets that are
    # part of a name are escaped, bits of a bus are not
    def database_name(name):
        bit = re.fullmatch(r"(.*)\[(\d+)\]", name)
        if bit and bit.group(1) in layout.netlist.ranges:
            return name
        return name.replace("[", "\\[").replace("]", "\\]")

    def word(text):
        return "{" + database_name(text) + "}"

    def pin_list(pins):
        return " ".join(f"{word(pin)} {word(net)}" for pin, net in pins.items() if isinstance(net, str))

    lines = ["# Generated by flow/eco_cones.py; do not edit."]
    lines.append("set eco_nets_added {" + " ".join(word(net) for net in nets_added) + "}")
    lines.append("set eco_cells_added {")
    lines += [f"  {{{word(cell['name'])} {cell['master']} {{{pin_list(cell['pins'])}}}}}" for cell in cells_added]
    lines.append("}")
    lines.append("set eco_registers_added {")
    lines += [f"  {{{word(register['name'])} {register['master']} {{{pin_list(register['pins'])}}}}}"
              for register in registers_added]
    lines.append("}")
    lines.append("set eco_reconnect {")
    lines += [f"  {{{word(item['instance'])} {item['pin']} {word(item['net'])}}}" for item in reconnect]
    lines.append("}")
    Path(arguments.out).with_suffix(".tcl").write_text("\n".join(lines) + "\n")
    print(f"eco cones: {len(changed)} register pins changed, {len(new_registers)} registers added, "
          f"{len(cells_added)} gates added, {len(nets_added)} nets added")
    for item in patch["changed_pins"]:
        print(f"changed pin {item}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
