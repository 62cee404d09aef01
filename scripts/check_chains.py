#!/usr/bin/env python3
"""ECO chain check: the ECO layout's scan flush measures the derivative's chain lengths, and every spare flop that
the ECO uses lies on a chain, traced in the netlist from the scan input ports through scan data pins, across the
buffers, inverters and scan-enabled gates of the scan path (the scan flush check's trace)."""

import argparse
import importlib.util
import os
import re
import sys
from pathlib import Path

CHECKS = Path(__file__).resolve().parent / "checks"
sys.path.insert(0, str(CHECKS))
import netlist as reader  # noqa: E402
from netlist import Netlist  # noqa: E402

_spec = importlib.util.spec_from_file_location("scan_shift", CHECKS / "scan_shift.py")
scan_shift = importlib.util.module_from_spec(_spec)
_spec.loader.exec_module(scan_shift)

def lengths(path):
    found = re.findall(r"^CHECK scan_shift PASS lengths=([0-9,]+)$", Path(path).read_text(), re.MULTILINE)
    if not found:
        raise SystemExit(f"FAIL {path}: no passing scan flush with its lengths")
    return [int(value) for value in found[-1].split(",")]


def chains(netlist, cells):
    """Flop order of each chain, by the scan flush check's trace: through buffers, inverters and the gates that the
    scan enable sensitizes."""
    found, _, _, _ = scan_shift.trace(netlist, cells)
    return [chain["flops"] for chain in found]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--derivative", required=True, help="scan flush log of the derivative")
    parser.add_argument("--eco", required=True, help="scan flush log of the ECO layout")
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--used", required=True, help="spare cells that the ECO uses, one name first on each line")
    parser.add_argument("--top", default="kiowa_rgbir")
    parser.add_argument("--kit", default=os.environ.get("CHECK_KIT", "build/kit"), help="the kit views' folder")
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
    cells = reader.read_liberty_cells([reader.kit_view(args.kit, "sky130_fd_sc_hd__tt_025C_1v80.lib"),
                                       reader.kit_view(args.kit, "sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib")])
    traced = chains(netlist, cells)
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
