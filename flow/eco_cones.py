#!/usr/bin/env python3
"""Functional ECO patch: the fan-in cones of the registers that a new synthesis changed, cut where the routed
netlist already computes the same function."""

import argparse
import fnmatch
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

# Cell that takes the complement of a layout net, and the multiplexer of a rectified input
INVERTER = "sky130_fd_sc_hd__inv_1"
MULTIPLEXER = "sky130_fd_sc_hd__mux2_1"

# Nets of the old cone, nearest the register first, tried as the point of an inner rectification. A register
# read shows its new bits in few patterns (30 of 65,536 for a CONTROL read), so the term that an inner
# rectification adds is matched on fewer ones than RARE.
INNER_CANDIDATES = 60

# The scan enable input of the new netlist, which a substituted gate reads where a scan path runs through it
SCAN_ENABLE = "scan_en"
INNER_RARE = 16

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
    parser.add_argument("--spares", help="pattern of spare cells of the layout, which the new netlist lacks")
    parser.add_argument("--rectify", action="store_true",
                        help="keep the old cone of a changed input where a multiplexer or one added term mends it")
    parser.add_argument("--frozen-def", help="DEF whose nets with wire on via3 or above are never read by new "
                        "logic nor a point of an inner rectification, since such a net is routed again")
    parser.add_argument("--rare", type=int, default=RARE,
                        help="fewest patterns of each value at which a new net is taken as equal to a layout net; a "
                        "register write strobe shows in fewer than the default, and the final netlist is proved equal")
    parser.add_argument("--substitute", action="store_true",
                        help="mend the inputs that no rectification mends by one gate on each of a few register "
                        "outputs of their old cones, between the old output and new registers")
    parser.add_argument("--equivalents", action="store_true",
                        help="list the layout nets equal to each cut net, and its complement, for a choice by distance")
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
                               if not cells[layout.netlist.instances[layout_registers[name]][0]]["clock_gate"]
                               and not (arguments.spares and fnmatch.fnmatchcase(name, arguments.spares)))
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

    frozen_wire = set()
    if arguments.frozen_def:
        net = None
        with open(arguments.frozen_def) as source:
            for line in source:
                match = re.match(r"\s*-\s+(\S+)", line)
                if match:
                    net = match.group(1).replace("\\", "")
                if net is not None and re.search(r"\b(met4|met5|M3M4_PR\w*|M4M5_PR\w*|via3_\w+|via4_\w+)\b", line):
                    frozen_wire.add(net)
                if ";" in line:
                    net = None

    # Every net of the layout by signature; complements are reached through a new inverter. A net with wire on
    # via3 or above is never taken, since a net that gains pins is routed again on the ECO's layers; where every
    # equal net has such wire, the complement or a copy of the gates serves.
    by_signature = {}
    equal_nets = {}
    for net in list(layout.drivers) + list(layout.inputs):
        signature = layout.signature(net)
        ones = bin(signature).count("1")
        if not arguments.rare <= ones <= PATTERNS - arguments.rare or net in frozen_wire:
            continue
        by_signature.setdefault(signature, net)
        equal_nets.setdefault(signature, []).append(net)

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

    # Rectification: where a changed input equals its old net while one new register reads 0, the new input is a
    # multiplexer on that register between the old net and a function of new registers alone, and the old cone
    # stays in use
    def new_leaves(net):
        found = set()
        stack = [synth.netlist.net(net)]
        seen = set()
        while stack:
            current = stack.pop()
            if current in seen or current not in synth.drivers:
                continue
            seen.add(current)
            name, _ = synth.drivers[current]
            cell, pins = synth.netlist.instances[name]
            if synth.is_register(cell):
                if Design.base(name) in new_registers:
                    found.add(current)
                continue
            for input_pin, bits in pins.items():
                if bits and cells[cell]["pins"].get(input_pin, (None,))[0] == "input":
                    stack.append(synth.netlist.net(bits[0]))
        return sorted(found)

    def cofactor(net, fixed):
        saved = synth.signatures, synth.leaf
        synth.signatures = {}
        synth.leaf = lambda key: fixed[key] if key in fixed else saved[1](key)
        try:
            return synth.signature(net)
        finally:
            synth.signatures, synth.leaf = saved

    def leaf_key(net):
        name, _ = synth.drivers[net]
        return ("register", Design.base(name), "Q")

    def truth_table(signature, inputs):
        """Minterms of a signature over leaf signatures, or None where it depends on more."""
        minterms = []
        for index in range(1 << len(inputs)):
            care = MASK
            for bit, leaf_signature in enumerate(inputs):
                care &= leaf_signature if index >> bit & 1 else MASK & ~leaf_signature
            if care == 0:
                return None
            if signature & care == care:
                minterms.append(index)
            elif signature & care:
                return None
        return minterms

    rectified = {}
    for register, pin in changed if arguments.rectify else []:
        net = synth_pins[(register, pin)]
        old = layout.signature(layout_pins[(register, pin)])
        leaves = [candidate for candidate in new_leaves(net)
                  if synth.drivers[candidate][1] == "Q"]
        for select in leaves:
            if cofactor(net, {leaf_key(select): 0}) != old:
                continue
            others = [leaf for leaf in leaves if leaf != select]
            selected = cofactor(net, {leaf_key(select): MASK})
            minterms = truth_table(selected, [synth.signature(leaf) for leaf in others]) if len(others) <= 6 else None
            if minterms is None:
                continue
            if not minterms:
                term = "1'b0"
            elif len(minterms) == 1 << len(others):
                term = "1'b1"
            else:
                term = " | ".join("(" + " & ".join(("" if index >> bit & 1 else "~") + f"I{bit}"
                                                   for bit in range(len(others))) + ")" for index in minterms)
            function_net = f"{arguments.prefix}n{len(nets_added)}"
            nets_added.append(function_net)
            function_pins = {f"I{bit}": map_net(leaf) for bit, leaf in enumerate(others)}
            function_pins["Y"] = function_net
            cells_added.append({"name": f"{arguments.prefix}g{len(cells_added)}", "function": term,
                                "pins": function_pins, "from": f"{register}/{pin} forced"})
            output = f"{arguments.prefix}n{len(nets_added)}"
            nets_added.append(output)
            cells_added.append({"name": f"{arguments.prefix}g{len(cells_added)}", "master": MULTIPLEXER,
                                "pins": {"A0": layout_pins[(register, pin)], "A1": function_net,
                                         "S": map_net(select), "X": output},
                                "from": f"{register}/{pin} rectified"})
            rectified[(register, pin)] = output
            break

    # Rectification inside the old cone: a net R of the layout, read only on the way to the changed input, whose
    # loads take R | (select & Y) or R & ~(select & Y) instead, where Y is a net of the layout (or its complement)
    # and select a new register at whose 0 the input keeps its old function (or no select at all). The rest of
    # the old cone stays as it is.
    output_nets = set(layout.outputs.values())
    layout_nets = [(name, layout.signatures[name]) for name in list(layout.drivers) + list(layout.inputs)
                   if name in layout.signatures]

    def output_pins(cell):
        return [pin for pin, (direction, _) in cells[cell]["pins"].items() if direction == "output"]

    def reach(net, target):
        """Nets that a net reaches through gates, or None if it reaches a register pin other than target."""
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            if current in output_nets or len(seen) > 400:
                return None
            seen.add(current)
            for instance, load_pin in layout.loads.get(current, []):
                cell, pins = layout.netlist.instances[instance]
                if layout.is_register(cell):
                    if (instance, load_pin) != target:
                        return None
                    continue
                for output in output_pins(cell):
                    if pins.get(output):
                        stack.append(layout.netlist.net(pins[output][0]))
        return seen

    def with_net(top, net, value):
        saved = layout.signatures
        layout.signatures = {net: value}
        try:
            return layout.signature(top)
        finally:
            layout.signatures = saved

    # Nets that an accepted rectification changes, and the nets that its new term reads: a later one may neither
    # read the first nor change the second
    changed_by_inner = set()
    read_by_inner = set()

    # Drive of a net's cell, in units of a _1 cell with an output stage. The new gate's input joins that net, so a
    # weak driver (an o21ai_0 of a read multiplexer) would carry a wire to the nearest spare, and the new gate, a
    # _1 cell, then drives the net's old loads, so a net of many loads counts less.
    def drive(net):
        if net not in layout.drivers:
            return 0.0
        cell = layout.netlist.instances[layout.drivers[net][0]][0].replace("sky130_fd_sc_hd__", "")
        size = re.search(r"_(\d+)$", cell)
        size = min(max(int(size.group(1)), 0.5) if size else 1.0, 2.0)
        if re.match(r"(a\d+oi|o\d+ai|and[34]|or[34]|nand[34]|nor[34])", cell):
            size *= 0.5
        elif re.match(r"(inv|nand2|nor2|clkinv)_", cell):
            size *= 0.8
        return size * min(1.0, 2.0 / max(1, len(layout.loads.get(net, []))))

    def inner_rectify(register, pin):
        synth_net = synth_pins[(register, pin)]
        old_net = layout_pins[(register, pin)]
        old = layout.signature(old_net)
        target = (layout_registers[register], pin)
        selects = [None] + [leaf for leaf in new_leaves(synth_net) if synth.drivers[leaf][1] == "Q"]
        candidates = []
        queue = [old_net]
        while queue and len(candidates) < INNER_CANDIDATES:
            net = queue.pop(0)
            if net in candidates:
                continue
            candidates.append(net)
            if net in layout.drivers:
                cell, pins = layout.netlist.instances[layout.drivers[net][0]]
                if not layout.is_register(cell):
                    queue += [layout.netlist.net(bits[0]) for input_pin, bits in pins.items()
                              if bits and cells[cell]["pins"].get(input_pin, (None,))[0] == "input"]
        for select in selects:
            if select is None:
                wanted, care = synth.signature(synth_net), MASK
            else:
                if cofactor(synth_net, {leaf_key(select): 0}) != old:
                    continue
                wanted, care = cofactor(synth_net, {leaf_key(select): MASK}), synth.signature(select)
            found = []
            for net in candidates:
                if found and drive(net) <= max(drive(point) for point, *_ in found):
                    continue
                if net in frozen_wire:
                    continue
                reached = reach(net, target)
                if reached is None or reached & read_by_inner:
                    continue
                value = layout.signature(net)
                low = with_net(old_net, net, 0)
                high = with_net(old_net, net, MASK)
                seen = low ^ high
                if (wanted ^ low) & ~seen & care:
                    continue
                needed = MASK & ~(wanted ^ high) & seen & care
                for form, region, goal in (("or", seen & care & ~value, needed),
                                           ("and", seen & care & value, MASK & ~needed)):
                    if form == "or" and value & seen & care & ~needed:
                        continue
                    if form == "and" and ~value & seen & care & needed:
                        continue
                    goal &= region
                    if bin(goal).count("1") < INNER_RARE or bin(region & ~goal).count("1") < RARE:
                        continue
                    for other, signature in layout_nets:
                        if other in reached or other in changed_by_inner or other in frozen_wire:
                            continue
                        if signature & region == goal:
                            term = "I2"
                        elif ~signature & region == goal:
                            term = "~I2"
                        else:
                            continue
                        term = f"(I1 & {term})" if select is not None else term
                        function = f"I0 | {term}" if form == "or" else f"I0 & ~{term}"
                        found.append((net, other, function, reached))
                        break
                    if found and found[-1][0] == net:
                        break
            if found:
                net, other, function, reached = max(found, key=lambda entry: drive(entry[0]))
                changed_by_inner.update(reached)
                read_by_inner.update({net, other})
                return net, select, other, function
        return None

    inner = {}
    for register, pin in changed if arguments.rectify else []:
        if (register, pin) in rectified:
            continue
        found = inner_rectify(register, pin)
        if found is None:
            continue
        net, select, other, function = found
        output = f"{arguments.prefix}n{len(nets_added)}"
        nets_added.append(output)
        pins = {"I0": net, "I2": other, "Y": output}
        if select is not None:
            pins["I1"] = map_net(select)
        cells_added.append({"name": f"{arguments.prefix}g{len(cells_added)}", "function": function, "pins": pins,
                            "from": f"{register}/{pin} rectified at {net}"})
        inner[(register, pin)] = [
            {"instance": instance, "pin": load_pin, "net": output, "old_net": net}
            for instance, load_pin in layout.loads.get(net, [])
            if output_pins(layout.netlist.instances[instance][0])
            or layout.is_register(layout.netlist.instances[instance][0])]

    # Substitution at register outputs: where the new netlist computes a gate between an old register's output
    # and new registers, which reads the old output while one new register reads 0, and where that gate in place
    # of the old output mends every remaining input at once, the gate goes on the output and its functional loads
    # move to it. Scan inputs stay on the register's own output, so that the chain is unchanged. Where the layout
    # feeds a scan input through buffers or inverters behind a moved load, the gate passes the old output while the
    # scan enable is high, so that the chain still shifts through it and the nets behind it keep their pins.
    substituted = set()
    substitution = None
    scan_lines = []
    remaining = [(register, pin) for register, pin in changed if (register, pin) not in rectified
                 and (register, pin) not in inner]
    if arguments.substitute and remaining:
        register_outputs = {}
        for net in layout.drivers:
            cell = layout.netlist.instances[layout.drivers[net][0]][0]
            if layout.is_register(cell) and net in layout.signatures:
                register_outputs.setdefault(layout.signatures[net], net)

        def cone_size(net):
            seen = set()
            stack = [synth.netlist.net(net)]
            while stack:
                current = stack.pop()
                if current in seen or current not in synth.drivers:
                    continue
                cell, pins = synth.netlist.instances[synth.drivers[current][0]]
                if synth.is_register(cell):
                    continue
                seen.add(current)
                stack += [synth.netlist.net(bits[0]) for input_pin, bits in pins.items()
                          if bits and cells[cell]["pins"].get(input_pin, (None,))[0] == "input"]
            return len(seen)

        # Gates of the new netlist in the remaining inputs' cones, by the old output they replace, the smallest
        # cone for each
        found = {}
        seen = set()
        stack = [synth.netlist.net(synth_pins[key]) for key in remaining]
        while stack:
            net = stack.pop()
            if net in seen or net not in synth.drivers:
                continue
            seen.add(net)
            cell, pins = synth.netlist.instances[synth.drivers[net][0]]
            if synth.is_register(cell):
                continue
            stack += [synth.netlist.net(bits[0]) for input_pin, bits in pins.items()
                      if bits and cells[cell]["pins"].get(input_pin, (None,))[0] == "input"]
            leaves = [leaf for leaf in new_leaves(net) if synth.drivers[leaf][1] == "Q"]
            if not 1 <= len(leaves) <= 4:
                continue
            for select in leaves:
                old_output = register_outputs.get(cofactor(net, {leaf_key(select): 0}))
                if old_output is None:
                    continue
                size = cone_size(net)
                if old_output not in found or size < found[old_output][0]:
                    found[old_output] = (size, net, leaves)
                break

        # All of them at once must give every remaining input its new function
        overrides = {old_output: synth.signature(net) for old_output, (_, net, _) in found.items()}
        saved = layout.signatures
        layout.signatures = dict(overrides)
        try:
            mended = all(layout.signature(layout_pins[key]) == synth.signature(synth_pins[key]) for key in remaining)
        finally:
            layout.signatures = saved
        targets = {(layout_registers[register], pin) for register, pin in remaining}

        def functional_loads(net):
            """Loads of an old output other than scan inputs, or None if one reaches a register pin that is not a
            remaining input."""
            loads = [(instance, load_pin) for instance, load_pin in layout.loads.get(net, [])
                     if load_pin not in ("SCD", "SCE")]
            for instance, load_pin in loads:
                cell, pins = layout.netlist.instances[instance]
                if layout.is_register(cell):
                    if (instance, load_pin) not in targets:
                        return None
                    continue
                for output in output_pins(cell):
                    if pins.get(output) and not all_reach_targets(layout.netlist.net(pins[output][0])):
                        return None
            return loads

        def all_reach_targets(net):
            seen_nets = set()
            stack = [net]
            while stack:
                current = stack.pop()
                if current in seen_nets:
                    continue
                if current in output_nets:
                    return False
                seen_nets.add(current)
                for instance, load_pin in layout.loads.get(current, []):
                    cell, pins = layout.netlist.instances[instance]
                    if layout.is_register(cell):
                        if (instance, load_pin) not in targets and load_pin not in ("SCD", "SCE"):
                            return False
                        continue
                    stack += [layout.netlist.net(pins[output][0]) for output in output_pins(cell) if pins.get(output)]
            return True

        def scan_inputs_behind(loads):
            """Scan inputs that the moved loads feed through buffers and inverters, each with the number of
            inverters on the way; a scan input behind other logic stops the stage."""
            found_pins = []
            stack = [(instance, load_pin, 0) for instance, load_pin in loads]
            while stack:
                instance, load_pin, inversions = stack.pop()
                cell, pins = layout.netlist.instances[instance]
                if layout.is_register(cell):
                    if load_pin == "SCD":
                        found_pins.append((instance, load_pin, inversions))
                    continue
                outputs = [output for output in output_pins(cell) if pins.get(output)]
                for output in outputs:
                    function = (cells[cell]["pins"][output][1] or "").replace(" ", "").replace("(", "").replace(")", "")
                    net = layout.netlist.net(pins[output][0])
                    behind = [(other, other_pin) for other, other_pin in layout.loads.get(net, [])]
                    if function in (load_pin, f"!{load_pin}"):
                        stack += [(other, other_pin, inversions + function.startswith("!"))
                                  for other, other_pin in behind]
                    elif any(other_pin == "SCD" for other, other_pin in behind):
                        raise SystemExit(f"scan input behind {instance}, which is no buffer or inverter")
            return found_pins

        moves = {old_output: functional_loads(old_output) for old_output in found}
        scan_behind = {old_output: scan_inputs_behind(loads or []) for old_output, loads in moves.items()}
        if mended and all(loads for loads in moves.values()):
            for old_output, (_, net, leaves) in sorted(found.items()):
                inputs = [layout.signatures[old_output]] + [synth.signature(leaf) for leaf in leaves]
                minterms = truth_table(synth.signature(net), inputs)
                if minterms is None:
                    raise SystemExit(f"the gate substituted at {old_output} is no function of it and new registers")
                term = " | ".join("(" + " & ".join(("" if index >> bit & 1 else "~") + f"I{bit}"
                                                   for bit in range(len(inputs))) + ")" for index in minterms)
                output = f"{arguments.prefix}n{len(nets_added)}"
                nets_added.append(output)
                gate_pins = {"I0": old_output}
                gate_pins.update({f"I{bit + 1}": map_net(leaf) for bit, leaf in enumerate(leaves)})
                gate_pins["Y"] = output
                if scan_behind[old_output]:
                    enable = f"I{len(inputs)}"
                    gate_pins[enable] = map_net(SCAN_ENABLE)
                    term = f"(({term or 'I0 & ~I0'}) & ~{enable}) | (I0 & {enable})"
                    for instance, load_pin, _ in scan_behind[old_output]:
                        scan_lines.append(f"eco cones: {instance}/{load_pin} behind {old_output}: the gate passes "
                                          f"{old_output} while {SCAN_ENABLE} is high")
                cells_added.append({"name": f"{arguments.prefix}g{len(cells_added)}", "function": term or "1'b0",
                                    "pins": gate_pins, "from": f"substituted at {old_output}"})
                substituted.update(remaining)
                inner[("", old_output)] = [{"instance": instance, "pin": load_pin, "net": output, "old_net": old_output}
                                           for instance, load_pin in moves[old_output]]
        substitution = (f"eco cones: {len(remaining)} inputs left to substitution, {len(found)} register outputs "
                        f"found, {'mended' if substituted else 'not mended'}")

    reconnect = []
    for key in [key for key in inner if key[0] == ""]:
        reconnect += inner[key]
    for register, pin in changed:
        if (register, pin) in substituted:
            continue
        if (register, pin) in inner:
            reconnect += inner[(register, pin)]
            continue
        net = synth_pins[(register, pin)]
        new_net = rectified[(register, pin)] if (register, pin) in rectified else map_net(net)
        reconnect.append({"instance": layout_registers[register], "pin": pin, "net": new_net,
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
    if arguments.equivalents:
        used = set()
        for cell in cells_added + registers_added:
            used.update(net for net in cell["pins"].values() if isinstance(net, str))
        used = {net for net in used if net in layout.signatures}
        patch["complement_nets"] = {net: by_signature[MASK & ~layout.signatures[net]] for net in sorted(used)
                                    if MASK & ~layout.signatures[net] in by_signature}
        used.update(patch["complement_nets"].values())
        patch["equivalent_nets"] = {net: equal_nets[layout.signatures[net]] for net in sorted(used)
                                    if len(equal_nets.get(layout.signatures[net], [])) > 1}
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
    lines += [f"  {{{word(cell['name'])} {cell.get('master', '')} {{{pin_list(cell['pins'])}}}}}"
              for cell in cells_added]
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
    if substitution:
        print(substitution)
    for line in scan_lines:
        print(line)
    for item in patch["changed_pins"]:
        print(f"changed pin {item}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
