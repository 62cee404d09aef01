#!/usr/bin/env python3
"""The new gates of an ECO patch as one combinational Verilog module, for mapping onto the spare kinds."""

import argparse
import collections
import json
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[1] / "scripts" / "checks"))
from netlist import read_liberty_cells  # noqa: E402

MODULE = "eco2_cone"


def verilog_expression(function, names):
    """A Liberty function over pin names as a Verilog expression over net names."""
    tokens = re.findall(r"[A-Za-z_][A-Za-z_0-9]*|\S", function)
    for first, second in zip(tokens, tokens[1:]):
        if re.match(r"\w", first) and (re.match(r"\w", second) or second in "(!"):
            sys.exit(f"function {function!r} joins terms without an operator")
    text = []
    for token in tokens:
        if re.match(r"[A-Za-z_]", token):
            if token not in names:
                sys.exit(f"function {function!r} names {token}, which is not connected")
            text.append(names[token])
        else:
            text.append({"!": "~", "*": "&", "+": "|"}.get(token, token))
    return " ".join(text)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("patch", help="patch.json of eco_cones.py")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--verilog", required=True, help="module to write")
    parser.add_argument("--ports", required=True, help="port names and their nets, as JSON")
    parser.add_argument("--spares", help="list of spare cells (name, cell, module)")
    parser.add_argument("--weighted", help="copy of the first Liberty file with the spare kinds' areas weighted")
    parser.add_argument("--kinds", help="list of the combinational spare cells to write")
    arguments = parser.parse_args()

    patch = json.loads(Path(arguments.patch).read_text())
    cells = read_liberty_cells(arguments.liberty)

    # Nets driven by the new gates, and what each gate computes
    driven = {}
    gates = []
    for cell in patch["cells_added"]:
        if "function" in cell:
            outputs = {"Y": cell["function"]}
        else:
            pins = cells[cell["master"]]["pins"]
            outputs = {pin: pins[pin][1] for pin in cell["pins"] if pins[pin][0] == "output"}
        inputs = {pin: net for pin, net in cell["pins"].items() if pin not in outputs}
        for pin, function in outputs.items():
            driven[cell["pins"][pin]] = cell["name"]
            gates.append((cell["name"], cell["pins"][pin], function, inputs))

    # Ports: every net a gate reads that no gate drives, and every driven net that a register pin takes
    read = sorted({net for _, _, _, inputs in gates for net in inputs.values()} - set(driven))
    wanted = [item["net"] for item in patch["reconnect"]]
    for register in patch["registers_added"]:
        wanted += [net for net in register["pins"].values() if isinstance(net, str)]
    outputs = [net for net in dict.fromkeys(wanted) if net in driven]
    inputs = [net for net in read if not net.startswith("'")]

    # A cut net whose complement is also cut is read as the inverse of that one, so that synthesis sees the
    # multiplexers behind them; an inverter that it then maps is taken from the layout's own net
    complements = patch.get("complement_nets", {})
    inverted = {net: complements[net] for net in inputs
                if complements.get(net) in inputs and complements[net] < net}
    inputs = [net for net in inputs if net not in inverted]
    names = {net: f"in_{index}" for index, net in enumerate(inputs)}
    names.update({net: f"(~{names[other]})" for net, other in inverted.items()})
    names.update({net: f"out_{index}" for index, net in enumerate(outputs)})
    wires = [net for net in driven if net not in names]
    names.update({net: f"w_{index}" for index, net in enumerate(wires)})
    names["'0"] = "1'b0"
    names["'1"] = "1'b1"

    lines = [f"module {MODULE} ("]
    lines += [f"  input {names[net]}," for net in inputs]
    lines += [f"  output {names[net]}{',' if index < len(outputs) - 1 else ''}" for index, net in enumerate(outputs)]
    lines.append(");")
    lines += [f"  wire {names[net]};" for net in wires]
    for name, net, function, pins in gates:
        if function is None:
            sys.exit(f"{name} has an output without a function")
        expression = verilog_expression(function, {pin: names[value] for pin, value in pins.items()})
        lines.append(f"  assign {names[net]} = {expression};")
    lines.append("endmodule")
    Path(arguments.verilog).write_text("\n".join(lines) + "\n")
    Path(arguments.ports).write_text(json.dumps({names[net]: net for net in inputs + outputs}, indent=1) + "\n")

    # Synthesis counts area, so the copy gives each spare kind the share of a module that one cell takes. A module
    # has four multiplexers but one AOI, and revision 3's cone mapped by real area took seven AOIs and 19 NANDs and
    # NORs, against 18 multiplexers, 19 ANDs and ORs and 6 NANDs and NORs by share.
    counts = collections.Counter()
    if arguments.spares:
        for line in Path(arguments.spares).read_text().split("\n"):
            if line.strip():
                counts[line.split()[1]] += 1
    if arguments.kinds:
        kinds = [cell for cell in sorted(counts) if not cells[cell]["sequential"]
                 and any(direction == "input" for direction, _ in cells[cell]["pins"].values())]
        Path(arguments.kinds).write_text("\n".join(kinds) + "\n")
    if arguments.weighted:
        most = max(counts.values())
        text = Path(arguments.liberty[0]).read_text()
        pieces = []
        position = 0
        for match in re.finditer(r'cell \("([^"]+)"\) \{.*?\barea : ([0-9.]+);', text, re.S):
            if match.group(1) in counts:
                start, end = match.span(2)
                pieces += [text[position:start], f"{most / counts[match.group(1)]:.4f}"]
                position = end
        pieces.append(text[position:])
        Path(arguments.weighted).write_text("".join(pieces))

    print(f"eco2 module: {len(gates)} gate outputs, {len(inputs)} inputs ({len(inverted)} more read as complements), "
          f"{len(outputs)} outputs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
