#!/usr/bin/env python3
"""Chain tracing through a gate that the scan enable sensitizes: a multiplexer whose select is the scan enable
passes the chain in shift mode, and the same multiplexer with its select on a functional input breaks it. Run
from the project's root with the kit views built (make kit)."""

import importlib.util
import os
import sys
import tempfile

ROOT = os.path.dirname(os.path.dirname(os.path.dirname(os.path.dirname(os.path.abspath(__file__)))))
sys.path.insert(0, os.path.join(ROOT, "scripts", "checks"))
import netlist as reader  # noqa: E402

spec = importlib.util.spec_from_file_location("scan_shift", os.path.join(ROOT, "scripts", "checks", "scan_shift.py"))
scan_shift = importlib.util.module_from_spec(spec)
spec.loader.exec_module(scan_shift)

NETLIST = """module kiowa_rgbir (clk, scan_en, scan_in, scan_out, d, f, g);
  input clk;
  input scan_en;
  input [0:0] scan_in;
  output [0:0] scan_out;
  input d;
  input f;
  input g;
  wire q0, m, q1;
  sky130_fd_sc_hd__sdfxtp_1 ff0 (.CLK(clk), .D(d), .SCD(scan_in[0]), .SCE(scan_en), .Q(q0));
  sky130_fd_sc_hd__mux2_1 pass (.A0(f), .A1(q0), .S(SELECT), .X(m));
  sky130_fd_sc_hd__sdfxtp_1 ff1 (.CLK(clk), .D(d), .SCD(m), .SCE(scan_en), .Q(q1));
  sky130_fd_sc_hd__buf_1 out (.A(q1), .X(scan_out[0]));
endmodule
"""


def chain_zero(select, cells, folder):
    path = os.path.join(folder, f"{select}.v")
    with open(path, "w") as out:
        out.write(NETLIST.replace("SELECT", select))
    chains, _, _, _ = scan_shift.trace(reader.Netlist(path, "kiowa_rgbir"), cells)
    return chains[0]


def main():
    kit = os.environ.get("CHECK_KIT", os.path.join(ROOT, "build", "kit"))
    cells = reader.read_liberty_cells([reader.kit_view(kit, "sky130_fd_sc_hd__tt_025C_1v80.lib")])
    with tempfile.TemporaryDirectory() as folder:
        good = chain_zero("scan_en", cells, folder)
        bad = chain_zero("g", cells, folder)
    print(f"select on scan_en: {len(good['flops'])} flops, {good['error'] or 'ok'}")
    print(f"select on a functional input: {len(bad['flops'])} flops, {bad['error'] or 'ok'}")
    if good["error"] or len(good["flops"]) != 2:
        print("FAIL the chain through the sensitized multiplexer is not traced")
        return 1
    if not bad["error"]:
        print("FAIL a chain through a multiplexer that shift mode does not sensitize is traced")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
