#!/usr/bin/env python3
"""ECO chain check: the ECO layout's scan flush measures the derivative's chain lengths, and every spare flop that
the ECO uses lies on a chain, traced in the netlist from the scan input ports through scan data pins, across any
buffers and inverters of the scan path."""

import argparse
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent / "checks"))
from netlist import Netlist  # noqa: E402

# Cells that pass the scan path along: buffers, inverters and delay cells
FOLLOWER = re.compile(r"sky130_fd_sc_hd__(buf|clkbuf|inv|clkinv|dlygate|dlymetal|clkdlybuf)")
FOLLOWER_INPUT = "A"


def lengths(path):
    found = re.findall(r"^CHECK scan_shift PASS lengths=([0-9,]+)$", Path(path).read_text(), re.MULTILINE)
    if not found:
        raise SystemExit(f"FAIL {path}: no passing scan flush with its lengths")
    return [int(value) for value in found[-1].split(",")]


def chains(netlist):
    loads = {}
    outputs = {}
    for name, (cell, pins) in netlist.instances.items():
        for pin, bits in pins.items():
            for bit in bits:
                loads.setdefault(netlist.net(bit), []).append((name, cell, pin))
        if "Q" in pins and pins["Q"]:
            outputs[name] = netlist.net(pins["Q"][0])
        for pin in ("X", "Y"):
            if pin in pins and pins[pin]:
                outputs[name] = netlist.net(pins[pin][0])
    found = []
    for index in range(64):
        if f"scan_in[{index}]" not in netlist.parent:
            break
        net = netlist.net(f"scan_in[{index}]")
        order = []
        seen = set()
        while net not in seen:
            seen.add(net)
            following = None
            frontier = [net]
            visited = set()
            while frontier and following is None:
                current = frontier.pop(0)
                visited.add(current)
                for name, cell, pin in loads.get(current, []):
                    if pin == "SCD":
                        order.append(name)
                        following = outputs.get(name)
                        break
                    if FOLLOWER.match(cell) and pin == FOLLOWER_INPUT and outputs.get(name) not in visited:
                        frontier.append(outputs.get(name))
            if following is None:
                break
            net = following
        found.append(order)
    return found


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--derivative", required=True, help="scan flush log of the derivative")
    parser.add_argument("--eco", required=True, help="scan flush log of the ECO layout")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--used", required=True, help="spare cells that the ECO uses, one name first on each line")
    parser.add_argument("--top", default="kiowa_rgbir")
    args = parser.parse_args()

    before = lengths(args.derivative)
    after = lengths(args.eco)
    failures = []
    if before != after:
        failures.append(f"lengths {after} against the derivative's {before}")

    used = [line.split()[0] for line in Path(args.used).read_text().splitlines() if line.strip()]
    netlist = Netlist(args.netlist, args.top)
    missing = [name for name in used if name not in netlist.instances]
    if missing:
        failures.append(f"used spares not in the netlist: {', '.join(missing)}")
    flops = [name for name in used if name in netlist.instances and "SCD" in netlist.instances[name][1]]
    traced = chains(netlist)
    if [len(order) for order in traced] != after:
        failures.append(f"traced lengths {[len(order) for order in traced]} against the flush's {after}")
    members = {name: index for index, order in enumerate(traced) for name in order}
    for name in flops:
        if name not in members:
            failures.append(f"used spare flop {name} on no chain")
    where = ", ".join(f"{name} chain {members[name]}" for name in flops if name in members)
    if not flops:
        failures.append("no used spare flop listed")
    if failures:
        print("CHECK chains FAIL " + "; ".join(failures))
        return 1
    print(f"CHECK chains PASS lengths={','.join(map(str, after))} used flops {len(flops)}: {where}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
