#!/usr/bin/env python3
"""Scan shift check: trace every chain of the final netlist, through buffers, inverters and the gates that the scan
enable sensitizes, then flush a pattern through all of them."""

import argparse
import os
import random
import re
import shlex
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist as reader

CHAINS = 8
PERIOD_NS = 50


def fail(message, figure="input"):
    print(f"scan_shift: {message}", file=sys.stderr)
    print(f"CHECK scan_shift FAIL {figure}")
    sys.exit(1)


# Chain tracing

SHIFT_ENABLE = "scan_en"


def evaluate(function, values):
    """A Liberty function of pin values 0 and 1."""
    text = re.sub(r"([A-Za-z_][A-Za-z_0-9]*)'", r"!\1", function)
    text = text.replace("!", "~").replace("*", "&").replace("+", "|")
    text = re.sub(r"\b([A-Za-z_][A-Za-z_0-9]*)\b", lambda match: str(values[match.group(1)]), text)
    if re.search(r"[^0-9~&|^() ]", text):
        raise reader.ParseError(f"function {function!r} cannot be read")
    return eval(text) & 1


def sensitized_followers(design, cells, followers):
    """Gates of more than one input that pass one input, or its complement, while the scan enable is high: the
    nets that are constant in shift mode are found from the scan enable through buffers, inverters and gates, and a
    gate with a constant input follows a free input where its output equals that input, or its complement, for
    every value of the other free inputs."""
    gates = []
    for name, (cell, pins) in design.instances.items():
        view = cells.get(cell)
        if view is None or view["sequential"] or view["clock_gate"] or name in followers:
            continue
        inputs = [p for p, (d, f) in view["pins"].items() if d == "input" and pins.get(p)]
        outputs = [(p, f) for p, (d, f) in view["pins"].items() if d == "output" and pins.get(p)]
        if len(inputs) < 2 or len(outputs) != 1 or not outputs[0][1] or len(inputs) > 6:
            continue
        gates.append((name, {p: design.net(pins[p][0]) for p in inputs}, design.net(pins[outputs[0][0]][0]),
                      outputs[0][1]))
    constant = {}
    if SHIFT_ENABLE in design.parent:
        stack = [(design.net(SHIFT_ENABLE), 1)]
        by_source = {}
        for name, (source, output, inverting) in followers.items():
            by_source.setdefault(design.net(source), []).append((design.net(output), inverting))
        changed = True
        while changed:
            while stack:
                net, value = stack.pop()
                if net in constant:
                    continue
                constant[net] = value
                stack += [(output, value ^ inverting) for output, inverting in by_source.get(net, [])]
            changed = False
            for name, inputs, output, function in gates:
                if output in constant or not any(net in constant for net in inputs.values()):
                    continue
                free = [p for p, net in inputs.items() if net not in constant]
                seen = set()
                for index in range(1 << len(free)):
                    values = {p: constant[net] for p, net in inputs.items() if net in constant}
                    values.update({p: index >> bit & 1 for bit, p in enumerate(free)})
                    seen.add(evaluate(function, values))
                if len(seen) == 1:
                    stack.append((output, seen.pop()))
                    changed = True
    found = {}
    for name, inputs, output, function in gates:
        if output in constant or not any(net in constant for net in inputs.values()):
            continue
        free = [p for p, net in inputs.items() if net not in constant]
        for pin in free:
            results = set()
            for index in range(1 << len(free)):
                values = {p: constant[net] for p, net in inputs.items() if net in constant}
                values.update({p: index >> bit & 1 for bit, p in enumerate(free)})
                results.add(evaluate(function, values) ^ values[pin])
            if len(results) == 1:
                found[name] = (inputs[pin], output, results.pop() == 1)
                break
    return found


def trace(design, cells):
    flops = {}
    followers = {}
    for name, (cell, pins) in design.instances.items():
        if not any(pins.values()):
            continue
        if cell not in cells:
            raise reader.ParseError(f"cell {cell} of {name} is in no Liberty file")
        view = cells[cell]
        if view["sequential"] and "SCD" in view["pins"]:
            flops[name] = pins
            continue
        kind = reader.follower_kind(view)
        if kind:
            input_pin = next(p for p, (d, f) in view["pins"].items() if d == "input")
            output_pin = next(p for p, (d, f) in view["pins"].items() if d == "output")
            if pins.get(input_pin) and pins.get(output_pin):
                followers[name] = (pins[input_pin][0], pins[output_pin][0], kind == "inverter")
    followers.update(sensitized_followers(design, cells, followers))

    loads = {}
    for name, pins in flops.items():
        for pin in ("SCD", "SCE"):
            for bit in pins.get(pin, []):
                loads.setdefault(design.net(bit), []).append((name, pin))
    for name, (source, _, _) in followers.items():
        loads.setdefault(design.net(source), []).append((name, "A"))
    outputs = {}
    for bit in design.port_bits("output"):
        if bit.startswith("scan_out["):
            outputs.setdefault(design.net(bit), []).append(bit)

    def reach(net, parity, pin_wanted):
        found = []
        stack = [(net, parity)]
        visited = set()
        while stack:
            net, parity = stack.pop()
            if net in visited:
                continue
            visited.add(net)
            for name, pin in loads.get(net, []):
                if name in followers:
                    _, output, inverting = followers[name]
                    stack.append((design.net(output), parity ^ inverting))
                elif pin == pin_wanted:
                    found.append(("flop", name, parity))
            for port in outputs.get(net, []):
                found.append(("port", port, parity))
        return found

    def flop_outputs(name):
        result = []
        pins = flops[name]
        for pin, parity in (("Q", 0), ("Q_N", 1)):
            if pins.get(pin):
                result.extend(reach(design.net(pins[pin][0]), parity, "SCD"))
        return result

    chains = []
    in_chain = set()
    for index in range(CHAINS):
        chain = {"index": index, "flops": [], "parity": 0, "error": None}
        chains.append(chain)
        start = f"scan_in[{index}]"
        if start not in design.parent:
            chain["error"] = f"no port {start}"
            continue
        terminals = reach(design.net(start), 0, "SCD")
        while True:
            if len(terminals) != 1:
                where = chain["flops"][-1] if chain["flops"] else start
                if not terminals:
                    chain["error"] = f"broken after {where}: it reaches no scan input or scan_out"
                else:
                    names = ", ".join(t[1] for t in terminals[:4])
                    chain["error"] = f"fork after {where}: {names}"
                break
            kind, name, parity = terminals[0]
            chain["parity"] = parity
            if kind == "port":
                if name != f"scan_out[{index}]":
                    chain["error"] = f"ends on {name}"
                chain["end"] = name
                break
            if name in in_chain:
                chain["error"] = f"{name} is reached twice"
                break
            in_chain.add(name)
            chain["flops"].append(name)
            terminals = [(k, n, p ^ parity) for k, n, p in flop_outputs(name)]

    unchained = sorted(set(flops) - in_chain)
    enabled = {name for kind, name, parity in reach(design.net("scan_en"), 0, "SCE")
               if kind == "flop" and not parity}
    not_enabled = sorted(set(flops) - enabled)
    return chains, unchained, not_enabled, flops


# Simulation

def testbench(design, top, patterns, length):
    inputs = []
    for name, kind in design.ports.items():
        if kind == "input" and name not in ("pix_clk", "cfg_clk", "scan_en", "test_mode", "scan_in",
                                            "pix_rst_n", "cfg_rst_n"):
            inputs.append(name)
    lines = [
        "`timescale 1ns/1ps",
        "`define FUNCTIONAL",
        "// One unit of clock-to-output delay in every flop model, so that a zero-delay clock tree",
        "// cannot let a flop see its neighbour's new value on the same edge.",
        "`define UNIT_DELAY #1",
        "",
        "module scan_shift_tb;",
        "",
        "  reg pix_clk = 1'b0;",
        "  reg cfg_clk = 1'b0;",
        "  reg [7:0] scan_in = 8'd0;",
        "  wire [7:0] scan_out;",
    ]
    connections = ["    .pix_clk(pix_clk)", "    .cfg_clk(cfg_clk)", "    .pix_rst_n(1'b1)",
                   "    .cfg_rst_n(1'b1)", "    .scan_en(1'b1)", "    .test_mode(1'b1)",
                   "    .scan_in(scan_in)", "    .scan_out(scan_out)"]
    for name in inputs:
        connections.append(f"    .{name}({{{width(design, name)}{{1'b0}}}})")
    for name, kind in design.ports.items():
        if kind == "output" and name != "scan_out":
            connections.append(f"    .{name}()")
    for index, pattern in enumerate(patterns):
        bits = "".join(str(b) for b in reversed(pattern))
        lines.append(f"  reg [{length - 1}:0] pattern{index} = {length}'b{bits};")
    lines += [
        "  integer cycle;",
        "",
        f"  {top} dut (",
        ",\n".join(connections),
        "  );",
        "",
        "  // shift clocks at 20 MHz, both domains on the same edges",
        "  initial begin",
        f"    for (cycle = 0; cycle < {length}; cycle = cycle + 1) begin",
    ]
    for index in range(CHAINS):
        lines.append(f"      scan_in[{index}] = pattern{index}[cycle];")
    lines += [
        f"      #{PERIOD_NS // 2 - 1};",
        "      $display(\"SHIFT %0d %b\", cycle, scan_out);",
        "      #1;",
        "      pix_clk = 1'b1;",
        "      cfg_clk = 1'b1;",
        f"      #{PERIOD_NS // 2};",
        "      pix_clk = 1'b0;",
        "      cfg_clk = 1'b0;",
        "    end",
        "    $display(\"SHIFT DONE\");",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


def width(design, name):
    if name in design.ranges:
        high, low = design.ranges[name]
        return abs(high - low) + 1
    return 1


def macro_shells(design, liberty_cells):
    """Empty models of the macros: shifting never reads them, and their outputs stay unknown."""
    widths = {}
    for cell, pins in design.instances.values():
        if not cell.startswith("sky130_fd_sc_hd__"):
            for pin, bits in pins.items():
                widths.setdefault(cell, {})[pin] = max(len(bits), widths.get(cell, {}).get(pin, 1))
    text = []
    for master, pins in sorted(widths.items()):
        text.append(f"module {master} ({', '.join(pins)});")
        for pin, count in pins.items():
            direction = liberty_cells[master]["pins"].get(pin, (None, None))[0]
            if direction not in ("input", "output", "inout"):
                raise reader.ParseError(f"{master} pin {pin} has no direction in Liberty")
            bus = f" [{count - 1}:0]" if count > 1 else ""
            text.append(f"  {direction}{bus} {pin};")
            if direction == "output":
                text.append(f"  assign {pin} = {{{count}{{1'bx}}}};")
        text.append("endmodule\n")
    return "\n".join(text)


def measure(samples, pattern, parity, margin):
    """Smallest delay at which scan_out repeats the pattern for at least margin cycles."""
    length = len(samples)
    for delay in range(0, length - margin + 1):
        if all(samples[k] == str(pattern[k - delay] ^ parity) for k in range(delay, length)):
            return delay
    return None


def doctor(path, chains, out_dir):
    """Copy of the netlist with the middle flop of chain 0 fed from a constant in place of its neighbour."""
    chain = chains[0]["flops"]
    if len(chain) < 3:
        fail("chain 0 is too short to cut in a self-test", "selftest")
    victim = chain[len(chain) // 2]
    with open(path) as source:
        text = source.read()
    name = re.escape(victim)
    pattern = re.compile(r"(\\" + name + r"\s|(?<![\w\\])" + name + r"\s)[^;]*?\.SCD\(\s*([^)]*?)\s*\)")
    match = pattern.search(text)
    if not match:
        fail(f"cannot find the SCD pin of {victim} in {path}", "selftest")
    start, end = match.span(2)
    bad = os.path.join(out_dir, "bad_netlist.v")
    with open(bad, "w") as out:
        out.write(text[:start] + "1'b0" + text[end:])
    print(f"scan_shift: self-test copy {bad}: SCD of {victim} (chain 0, flop {len(chain) // 2 + 1}) tied low")
    return bad


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--top", default="kiowa_rgbir")
    parser.add_argument("--kit", default=os.environ.get("CHECK_KIT", "build/kit"),
                        help="folder of the kit views, for the cells' pin directions")
    parser.add_argument("--cells", default=os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"),
                                                         "sky130A/libs.ref/sky130_fd_sc_hd/verilog"))
    parser.add_argument("--simulator", default=os.environ.get("CHECK_SIMULATOR"),
                        help="command with {filelist} and {top}, as the tools include gives it")
    parser.add_argument("--out", default="build/checks/scan_shift")
    parser.add_argument("--margin", type=int, default=32)
    parser.add_argument("--selftest-bad", action="store_true",
                        help="run on a copy of the netlist with chain 0 cut")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    out_dir = os.path.abspath(args.out)
    if not os.path.isfile(args.netlist):
        fail(f"missing input {args.netlist}")
    try:
        liberty = [reader.kit_view(args.kit, "sky130_fd_sc_hd__tt_025C_1v80.lib"),
                   reader.kit_view(args.kit, "sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib")]
    except reader.ParseError as error:
        fail(str(error))
    for model in ("primitives.v", "sky130_fd_sc_hd.v"):
        if not os.path.isfile(os.path.join(args.cells, model)):
            fail(f"missing cell model {model} in {args.cells}")
    if not args.simulator or "{filelist}" not in args.simulator or "{top}" not in args.simulator:
        fail("no simulator command with {filelist} and {top} (CHECK_SIMULATOR)")

    try:
        cells = reader.read_liberty_cells(liberty)
        netlist_path = args.netlist
        design = reader.Netlist(netlist_path, args.top)
        chains, unchained, not_enabled, flops = trace(design, cells)
        if args.selftest_bad:
            netlist_path = doctor(netlist_path, chains, out_dir)
            design = reader.Netlist(netlist_path, args.top)
            chains, unchained, not_enabled, flops = trace(design, cells)
    except (reader.ParseError, OSError) as error:
        fail(str(error), "parse")

    # Trace report
    report = [f"netlist {netlist_path}", f"scan flops {len(flops)}"]
    problems = []
    for chain in chains:
        state = chain["error"] or "ok"
        inverting = " inverting" if chain["parity"] else ""
        report.append(f"chain {chain['index']}: {len(chain['flops'])} flops{inverting}, {state}")
        if chain["error"]:
            problems.append(f"chain {chain['index']} {chain['error']}")
    if unchained:
        report.append(f"scan flops on no chain: {len(unchained)}, first {', '.join(unchained[:5])}")
        problems.append(f"{len(unchained)} scan flops on no chain")
    if not_enabled:
        report.append(f"scan flops whose SCE is not scan_en: {len(not_enabled)}, "
                      f"first {', '.join(not_enabled[:5])}")
        problems.append(f"{len(not_enabled)} scan flops without scan_en")
    if not flops:
        problems.append("no scan flops")

    # Shift simulation
    traced = [len(c["flops"]) for c in chains if not c["error"]]
    length = (max(traced) if traced else len(flops)) + args.margin
    generator = random.Random(2026)
    patterns = [[generator.randint(0, 1) for _ in range(length)] for _ in range(CHAINS)]
    tb_path = os.path.join(out_dir, "scan_shift_tb.v")
    with open(tb_path, "w") as out:
        out.write(testbench(design, args.top, patterns, length))
    shell_path = os.path.join(out_dir, "macro_shells.v")
    try:
        shells = macro_shells(design, cells)
    except reader.ParseError as error:
        fail(str(error), "parse")
    with open(shell_path, "w") as out:
        out.write(shells)
    filelist = os.path.join(out_dir, "files.f")
    with open(filelist, "w") as out:
        out.write("\n".join([tb_path, os.path.abspath(netlist_path), shell_path,
                             "-v " + os.path.join(args.cells, "primitives.v"),
                             "-v " + os.path.join(args.cells, "sky130_fd_sc_hd.v")]) + "\n")
    command = shlex.split(args.simulator.format(filelist=filelist, top="scan_shift_tb"))
    if shutil.which(command[0]) is None:
        fail(f"simulator {command[0]} not found")
    log_path = os.path.join(out_dir, "sim.log")
    with open(log_path, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode

    samples = {}
    done = False
    with open(log_path) as log:
        for line in log:
            match = re.match(r"\s*SHIFT (\d+) ([01xzXZ]{8})\s*$", line)
            if match:
                samples[int(match.group(1))] = match.group(2).lower()
            elif line.strip() == "SHIFT DONE":
                done = True
    if status != 0 or not done or len(samples) != length:
        problems.append(f"simulation did not finish (exit {status}, {len(samples)} of {length} cycles, "
                        f"see {log_path})")
        measured = [None] * CHAINS
    else:
        measured = []
        for chain in chains:
            bit = CHAINS - 1 - chain["index"]
            column = [samples[k][bit] for k in range(length)]
            delay = measure(column, patterns[chain["index"]], chain["parity"], args.margin)
            measured.append(delay)
            traced_length = len(chain["flops"])
            if delay is None:
                report.append(f"chain {chain['index']}: the pattern never appears on scan_out")
                problems.append(f"chain {chain['index']} shifts no pattern")
            else:
                report.append(f"chain {chain['index']}: pattern on scan_out after {delay} cycles")
                if delay != traced_length:
                    problems.append(f"chain {chain['index']} shifts in {delay} cycles, traced {traced_length}")

    with open(os.path.join(out_dir, "report.txt"), "w") as out:
        out.write("\n".join(report + problems) + "\n")
    for line in report + problems:
        print(line)
    lengths = ",".join("-" if m is None else str(m) for m in measured)
    if problems:
        print(f"CHECK scan_shift FAIL lengths={lengths}")
        sys.exit(1)
    print(f"CHECK scan_shift PASS lengths={lengths}")


if __name__ == "__main__":
    main()
