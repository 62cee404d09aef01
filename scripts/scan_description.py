#!/usr/bin/env python3
"""Scan description for the test team, from the final netlist and the shift mode's constraints."""

import argparse
import collections
import os
import re
import subprocess
import sys
import textwrap

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "checks"))
import netlist as reader
from scan_shift import trace

CONTROLS = ("scan_en", "test_mode")
CLOCKS = ("pix_clk", "cfg_clk")


def fail(message):
    print(f"scan_description: {message}", file=sys.stderr)
    sys.exit(1)


def commit():
    try:
        head = subprocess.run(["git", "rev-parse", "--short", "HEAD"], capture_output=True, text=True,
                              check=True).stdout.strip()
    except (OSError, subprocess.CalledProcessError):
        return "unknown (no git checkout)"
    # The run records under runs/ are outputs, among them this page, and do not count as changes
    if subprocess.run(["git", "diff", "--quiet", "HEAD", "--", ".", ":(exclude)runs"]).returncode != 0:
        head += ", with uncommitted changes"
    return head


def mode_settings(path):
    """Clock periods and case values that a mode's written constraints set."""
    clocks = {}
    cases = {}
    with open(path) as sdc:
        for line in sdc:
            clock = re.match(r"create_clock -name (\S+) -period ([0-9.]+)", line)
            if clock:
                clocks[clock.group(1)] = float(clock.group(2))
            case = re.match(r"set_case_analysis (\S+) \[get_ports \{?([^}\]]+)\}?\]", line)
            if case:
                cases[case.group(2).strip()] = case.group(1)
    return clocks, cases


class Graph:
    """Drivers and loads of every net, with buffers and inverters seen through."""

    def __init__(self, design, cells):
        self.design = design
        self.cells = cells
        self.loads = collections.defaultdict(list)
        self.driver = {}
        for name, (cell, pins) in design.instances.items():
            view = cells.get(cell)
            if view is None:
                if any(pins.values()):
                    raise reader.ParseError(f"cell {cell} of {name} is in no Liberty file")
                continue
            for pin, bits in pins.items():
                direction = view["pins"].get(pin, (None, None))[0]
                for bit in bits:
                    net = design.net(bit)
                    if direction == "output":
                        self.driver[net] = (name, pin)
                    elif direction == "input":
                        self.loads[net].append((name, pin))

    def follower(self, name):
        cell, pins = self.design.instances[name]
        view = self.cells[cell]
        if reader.follower_kind(view) is None:
            return None
        output = next(p for p, (d, f) in view["pins"].items() if d == "output")
        return self.design.net(pins[output][0]) if pins.get(output) else None

    def reached_pins(self, port):
        """Cell pins that a port reaches through buffers and inverters, counted by cell and pin."""
        counts = collections.Counter()
        units = collections.Counter()
        stack = [self.design.net(port)]
        seen = set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in self.loads.get(net, []):
                onward = self.follower(name)
                if onward is not None:
                    stack.append(onward)
                    continue
                cell = self.design.instances[name][0]
                counts[(cell.replace("sky130_fd_sc_hd__", ""), pin)] += 1
                units[unit(name)] += 1
        return counts, units

    def clock_source(self, name):
        """The clock port behind a flop's clock pin, through buffers, inverters and clock gates."""
        cell, pins = self.design.instances[name]
        clock_pins = sorted(self.cells[cell]["clock_pins"])
        if not clock_pins or not pins.get(clock_pins[0]):
            return None
        net = self.design.net(pins[clock_pins[0]][0])
        ports = {self.design.net(port): port for port in CLOCKS if port in self.design.parent}
        for _ in range(64):
            if net in ports:
                return ports[net]
            driver = self.driver.get(net)
            if driver is None:
                return None
            source, _ = driver
            source_cell, source_pins = self.design.instances[source]
            view = self.cells[source_cell]
            if reader.follower_kind(view):
                pin = next(p for p, (d, f) in view["pins"].items() if d == "input")
            elif view["clock_gate"]:
                pin = sorted(view["clock_pins"])[0]
            else:
                return None
            net = self.design.net(source_pins[pin][0])
        return None


def unit(instance):
    return instance.split(".")[0] if "." in instance else "(top)"


def table(header, rows, widths):
    lines = [".. list-table::", "   :header-rows: 1", f"   :widths: {' '.join(str(w) for w in widths)}", ""]
    for row in [header] + rows:
        for index, cell in enumerate(row):
            lines.append(f"   {'*' if index == 0 else ' '} - {cell}")
    return lines


def literal(name):
    return f"``{name}``"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True, help="final netlist, without supply pins")
    parser.add_argument("--shift-sdc", required=True, help="constraints of the shift mode as the views write them")
    parser.add_argument("--func-sdc", required=True, help="constraints of the functional mode as the views write them")
    parser.add_argument("--top", default="kiowa_rgbir")
    parser.add_argument("--kit", default=os.environ.get("CHECK_KIT", "build/kit"))
    parser.add_argument("--layout", default="", help="layout that the netlist was written from, for the header")
    parser.add_argument("--out", required=True, help="description (reStructuredText)")
    parser.add_argument("--order", required=True, help="full flop order of every chain (text)")
    args = parser.parse_args()

    for path in (args.netlist, args.shift_sdc, args.func_sdc):
        if not os.path.isfile(path):
            fail(f"missing input {path}")
    try:
        liberty = [reader.kit_view(args.kit, "sky130_fd_sc_hd__tt_025C_1v80.lib"),
                   reader.kit_view(args.kit, "sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib")]
        cells = reader.read_liberty_cells(liberty)
        design = reader.Netlist(args.netlist, args.top)
        chains, unchained, not_enabled, flops = trace(design, cells)
        graph = Graph(design, cells)
    except (reader.ParseError, OSError) as error:
        fail(str(error))

    # A description of a broken chain would mislead the test team
    problems = [f"chain {chain['index']}: {chain['error']}" for chain in chains if chain["error"]]
    plain = [name for name, (cell, pins) in design.instances.items()
             if cell.startswith("sky130_fd_sc_hd__") and cells.get(cell, {}).get("sequential")
             and not cells[cell]["clock_gate"] and name not in flops]
    if plain:
        problems.append(f"{len(plain)} flops without a scan input, such as {plain[0]}")
    if unchained:
        problems.append(f"{len(unchained)} scan flops on no chain, such as {unchained[0]}")
    if not_enabled:
        problems.append(f"{len(not_enabled)} scan flops whose scan enable is not scan_en, such as {not_enabled[0]}")
    for chain in chains:
        sources = {graph.clock_source(name) for name in chain["flops"]}
        if len(sources) != 1 or None in sources:
            problems.append(f"chain {chain['index']}: clocks {sorted(map(str, sources))}")
        chain["clock"] = sources.pop() if len(sources) == 1 else None
    if problems:
        fail("; ".join(problems))

    shift_clocks, shift_cases = mode_settings(args.shift_sdc)
    func_clocks, func_cases = mode_settings(args.func_sdc)
    for control in CONTROLS:
        if control not in shift_cases or control not in func_cases:
            fail(f"{control} has no case value in both modes' constraints")
    for clock in CLOCKS:
        if clock not in shift_clocks:
            fail(f"the shift constraints define no clock {clock}")

    # Full order
    revision = commit()
    source = f"{args.netlist}" + (f", written from {args.layout}" if args.layout else "")
    order = [f"# Generated by scripts/scan_description.py (make handoff); do not edit.",
             f"# commit {revision}",
             f"# netlist {source}",
             "# Flop 1 of a chain takes scan_in; the last flop drives scan_out.",
             ""]
    for chain in chains:
        order.append(f"chain {chain['index']} scan_in[{chain['index']}] scan_out[{chain['index']}] "
                     f"{chain['clock']} {len(chain['flops'])} flops")
        for position, name in enumerate(chain["flops"], 1):
            order.append(f"{position:6d} {name} {design.instances[name][0]}")
        order.append("")
    os.makedirs(os.path.dirname(os.path.abspath(args.order)), exist_ok=True)
    with open(args.order, "w") as out:
        out.write("\n".join(order))

    # Description
    title = "Kiowa-RGBIR scan chains"
    text = [f".. Generated by scripts/scan_description.py (make handoff); do not edit.", "",
            title, "=" * len(title), "",
            f"This page is generated by ``scripts/scan_description.py`` from the netlist of commit {revision}",
            f"({literal(args.netlist)}{', written from ' + literal(args.layout) if args.layout else ''}).",
            f"The full flop order of every chain is in ``{os.path.basename(args.order)}`` in the hand-off set.", ""]

    total = sum(len(chain["flops"]) for chain in chains)
    text += [f"Every flop of the block is a mux-D scan flop, {total:,} in {len(chains)} chains. "
             "No chain crosses a clock domain, so the chains have no lockup latches. Flop 1 of a chain "
             "takes its scan input, and the last flop drives its scan output. A bit shifted in appears on "
             "the scan output after as many shift clocks as the chain has flops"
             + (", inverted on the chains marked so." if any(c["parity"] for c in chains) else
                ", and no chain inverts."), ""]

    rows = []
    for chain in chains:
        units = collections.Counter(unit(name) for name in chain["flops"]).most_common(3)
        rows.append([str(chain["index"]), literal(f"scan_in[{chain['index']}]"),
                     literal(f"scan_out[{chain['index']}]"), literal(chain["clock"]),
                     f"{len(chain['flops']):,}" + (" (inverting)" if chain["parity"] else ""),
                     literal(chain["flops"][0]), literal(chain["flops"][-1]),
                     ", ".join(f"{name} {count:,}" for name, count in units)])
    text += ["Chains", "------", ""]
    text += table(["Chain", "Scan in", "Scan out", "Clock", "Flops", "First flop", "Last flop", "Units (flops)"],
                  rows, [5, 9, 9, 8, 7, 24, 24, 14])
    text += [""]

    text += ["Shift mode", "----------", "",
             "Both clocks pulse together during shift. The functional mode holds both controls at 0.", ""]
    rows = []
    for clock in CLOCKS:
        period = shift_clocks[clock]
        rows.append([literal(clock), f"{period:g} ns ({1000.0 / period:g} MHz)",
                     f"{func_clocks[clock]:g} ns" if clock in func_clocks else "-"])
    for control in CONTROLS:
        rows.append([literal(control), shift_cases[control], func_cases[control]])
    text += table(["Signal", "Shift mode", "Functional mode"], rows, [20, 40, 40])
    text += [""]

    text += ["Test-mode controls", "------------------", "",
             "Each control is followed through buffers to the cell pins it drives.", ""]
    rows = []
    for control in CONTROLS:
        counts, units = graph.reached_pins(control)
        if not counts:
            fail(f"{control} drives no cell")
        reached = ", ".join(f"{count:,} {cell}/{pin}" for (cell, pin), count in counts.most_common())
        rows.append([literal(control), reached, ", ".join(f"{name} {count:,}" for name, count in units.most_common())])
    text += table(["Control", "Pins driven", "Units"], rows, [14, 50, 36])
    text += [""]

    gates = [name for name, (cell, _) in design.instances.items() if cells.get(cell, {}).get("clock_gate")]
    gate_counts, _ = graph.reached_pins("scan_en")
    gated_by_scan = sum(count for (cell, pin), count in gate_counts.items() if pin == "SCE" and "dlclkp" in cell)
    text += [f"``scan_en`` selects the scan input of every flop and holds {gated_by_scan:,} of the {len(gates):,} "
             "clock gates open through their test enable, so every flop shifts. ``test_mode`` passes both reset "
             "pins straight to the flops, around the reset synchronizers, so the patterns control every reset. "
             "The constraints define the functional and shift modes only, and a capture cycle (``scan_en`` at 0, "
             "``test_mode`` at 1) has no mode of its own.", ""]

    lines = []
    for line in text:
        lines += textwrap.wrap(line, 110, break_long_words=False, break_on_hyphens=False) if len(line) > 110 \
            and not line.startswith(" ") else [line]
    os.makedirs(os.path.dirname(os.path.abspath(args.out)), exist_ok=True)
    with open(args.out, "w") as out:
        out.write("\n".join(lines) + "\n")
    print(f"scan_description: {len(chains)} chains, {total} flops, lengths "
          f"{','.join(str(len(c['flops'])) for c in chains)}; wrote {args.out} and {args.order}")


if __name__ == "__main__":
    main()
