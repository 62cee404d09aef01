#!/usr/bin/env python3
"""Four-state reset check: runs reset_x_tb.sv on the RTL, or on a netlist, in the simulator."""

import argparse
import json
import os
import re
import shlex
import shutil
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
PDK = os.environ.get("PDK_ROOT", "/opt/pdk")
CELLS = os.path.join(PDK, "sky130A/libs.ref/sky130_fd_sc_hd/verilog")
SRAM_MODEL = os.path.join(PDK, "sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v")


def fail(name, message, figure="input"):
    print(f"{name}: {message}", file=sys.stderr)
    print(f"CHECK {name} FAIL {figure}")
    sys.exit(1)


def doctor(files, out_dir):
    """Copy of the RTL in which the output valid register keeps no reset value."""
    os.makedirs(out_dir, exist_ok=True)
    copies = []
    changed = None
    for path in files:
        with open(path) as source:
            text = source.read()
        if changed is None:
            text, count = re.subn(r"(?m)^[ \t]*m_axis_tvalid\s*<=\s*1'b0\s*;[ \t]*\n", "", text, count=1)
            if count:
                changed = path
        copy = os.path.join(out_dir, os.path.basename(path))
        with open(copy, "w") as out:
            out.write(text)
        copies.append(copy)
    return copies, changed


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--design", default="design.json")
    parser.add_argument("--netlist", help="run on this gate-level netlist in place of the RTL")
    parser.add_argument("--simulator", default=os.environ.get("CHECK_SIMULATOR"),
                        help="command with {filelist} and {top}, as the tools include gives it")
    parser.add_argument("--out", help="work folder (default: build/checks/ and the check's name)")
    parser.add_argument("--selftest-bad", action="store_true",
                        help="run on a copy of the RTL whose m_axis_tvalid register has no reset")
    args = parser.parse_args()

    name = "reset_x_netlist" if args.netlist else "reset_x"
    if not args.simulator or "{filelist}" not in args.simulator or "{top}" not in args.simulator:
        fail(name, "no simulator command with {filelist} and {top} (CHECK_SIMULATOR)")
    out_dir = os.path.abspath(args.out or os.path.join("build", "checks", name))
    os.makedirs(out_dir, exist_ok=True)

    # Sources
    if args.netlist:
        design_files = [args.netlist]
    else:
        if not os.path.isfile(args.design):
            fail(name, f"missing input {args.design}")
        with open(args.design) as source:
            design = json.load(source)
        root = os.getcwd()
        design_files = [os.path.join(root, path) for path in design["files"]]
    models = [os.path.join(CELLS, "primitives.v"), os.path.join(CELLS, "sky130_fd_sc_hd.v"), SRAM_MODEL]
    testbench = os.path.join(HERE, "reset_x_tb.sv")
    for path in design_files + models + [testbench]:
        if not os.path.isfile(path):
            fail(name, f"missing input {path}")
    if args.selftest_bad:
        if args.netlist:
            fail(name, "the self-test runs on the RTL", "selftest")
        design_files, changed = doctor(design_files, os.path.join(out_dir, "bad_rtl"))
        if not changed:
            fail(name, "no m_axis_tvalid reset assignment found to remove", "selftest")
        print(f"{name}: self-test copy {os.path.join(out_dir, 'bad_rtl')}: "
              f"the reset of m_axis_tvalid removed from {os.path.basename(changed)}")

    # File list; the defines pick the kit models without timing checks, with one unit of clock-to-output
    # delay in each flop so that a zero-delay clock tree cannot race the data.
    header = os.path.join(out_dir, "defines.svh")
    with open(header, "w") as out:
        out.write("`timescale 1ns/1ps\n`define FUNCTIONAL\n`define UNIT_DELAY #1\n")
    filelist = os.path.join(out_dir, "files.f")
    with open(filelist, "w") as out:
        lines = [header, testbench] + [os.path.abspath(p) for p in design_files]
        lines += ["-v " + path for path in models]
        out.write("\n".join(lines) + "\n")

    command = shlex.split(args.simulator.format(filelist=filelist, top="reset_x_tb"))
    log_path = os.path.join(out_dir, "sim.log")
    if shutil.which(command[0]) is None:
        fail(name, f"simulator {command[0]} not found")
    with open(log_path, "w") as log:
        status = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode

    # Result
    result = None
    with open(log_path) as log:
        for line in log:
            match = re.search(r"RESET_X samples=(\d+) unknown=(\d+)", line)
            if match:
                result = (int(match.group(1)), int(match.group(2)))
    if result is None:
        fail(name, f"no result line in {log_path} (exit {status})", "run")
    samples, unknowns = result
    figure = f"unknown={unknowns} samples={samples}"
    if status != 0 or unknowns != 0 or samples == 0:
        print(f"{name}: see {log_path} (exit {status})", file=sys.stderr)
        print(f"CHECK {name} FAIL {figure}")
        sys.exit(1)
    print(f"CHECK {name} PASS {figure}")


if __name__ == "__main__":
    main()
