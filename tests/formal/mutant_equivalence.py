#!/usr/bin/env python3
"""Equivalence of an RTL module with a copy that carries one sign-off mutant."""

import argparse
import concurrent.futures
import pathlib
import re
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "formal"

# Cycles that the step of the line buffer proofs looks back, and the cycles checked from the start
STEP_CYCLES = 10
START_CYCLES = 11

WORD2_LOAD = "assign word2_load = stage_valid[3] && (stage_x[3][2:0] == 3'd3);"

# Each proof names the module, the change that the mutant makes and the signals whose values it may change.
# Those signals are renamed in the copy, so the proof matches every other signal of the two modules and has
# to show that the outputs agree without them. The bad change reaches the outputs, so its proof must fail.
PROOFS = {
    # bit 3 of the IR residual product stuck at 1
    "guided_filter_ir_low_bit3": {
        "module": "kr_guided_filter",
        "file": "rtl/kr_guided_filter.sv",
        "srams": [f"g_sram[{index}].u_sram.u_macro" for index in range(4)],
        "edit": ("ir_low <= pixel.di * $signed({1'b0, coefficient_ir[6:0]});",
                 "ir_low <= (pixel.di * $signed({1'b0, coefficient_ir[6:0]})) | 23'sd8;"),
        "bad": ("ir_low <= pixel.di * $signed({1'b0, coefficient_ir[6:0]});",
                "ir_low <= (pixel.di * $signed({1'b0, coefficient_ir[6:0]})) | 23'sd1024;"),
        "renamed": ["ir_low"],
    },
    # the enable of the word 2 clock gate inverted at the cell
    "line_buffer_word2_gate": {
        "module": "kr_line_buffer",
        "file": "rtl/kr_line_buffer.sv",
        "srams": [f"g_bank[{index}].u_sram.u_macro" for index in range(6)],
        "inverted_gate": "u_word2_gate",
        "bad": (WORD2_LOAD, WORD2_LOAD.replace("== 3'd3", "== 3'd1")),
        "renamed": ["word2_load", "group_word2", "group_bits", "source_pixel", "window_next"],
        "row_stream": True,
    },
    # the slot comparison of the word 2 load inverted
    "line_buffer_word2_slot": {
        "module": "kr_line_buffer",
        "file": "rtl/kr_line_buffer.sv",
        "srams": [f"g_bank[{index}].u_sram.u_macro" for index in range(6)],
        "edit": (WORD2_LOAD, WORD2_LOAD.replace("== 3'd3", "!= 3'd3")),
        "bad": (WORD2_LOAD, WORD2_LOAD.replace("== 3'd3", "== 3'd1")),
        "renamed": ["word2_load", "group_word2", "group_bits", "source_pixel", "window_next"],
        "row_stream": True,
    },
}

# Read data of every SRAM is free in each cycle, the same in both modules
SRAM_MODEL = """\
module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input         clk0,
  input         csb0,
  input         web0,
  input  [3:0]  wmask0,
  input  [8:0]  addr0,
  input  [31:0] din0,
  output [31:0] dout0,
  input         clk1,
  input         csb1,
  input  [8:0]  addr1,
  output [31:0] dout1
);
  (* anyseq *) wire [31:0] proof_data;
  assign dout0 = proof_data;
  assign dout1 = 32'd0;
endmodule

(* blackbox *)
module sky130_fd_sc_hd__sdlclkp_4 (
  input  CLK,
  input  GATE,
  input  SCE,
  output GCLK
);
endmodule
"""

# The row stream as the stream input makes it: beats of one row come on consecutive clocks from column 0,
# no beat comes during reset, and scan shift is off.
ROW_STREAM = """
  logic        proof_previous_valid = 1'b0;
  logic [10:0] proof_previous_x;
  logic [10:0] proof_previous_y;
  logic        proof_previous_virtual;

  always_ff @(posedge clk) begin
    proof_previous_valid <= row_valid;
    proof_previous_x <= row_x;
    proof_previous_y <= row_y;
    proof_previous_virtual <= row_virtual;
  end

  always_comb begin
    assume (!scan_en);
    assume (rst_n || !row_valid);
    if (row_valid && row_x[2:0] != 3'd0) begin
      assume (proof_previous_valid && row_x == proof_previous_x + 11'd1 && row_y == proof_previous_y
              && row_virtual == proof_previous_virtual);
    end
  end

endmodule
"""

GATE_PATTERN = re.compile(r"  kr_clock_gate (\w+) \(\s*\.clk\s*\(clk\),\s*\.enable\s*\((.*?)\),\s*"
                          r"\.test_enable\s*\(scan_en\),\s*\.gated_clk\s*\((\w+)\)\s*\);\n", re.S)


def fail(message):
    raise SystemExit(f"mutant_equivalence: {message}")


def enable_form(text, inverted_gate=None):
    """Registers behind a clock gate as registers with an enable. The gate's latch holds the enable that the
    flops in front of it settled during the low phase, so the register loads at the same edges."""
    gates = GATE_PATTERN.findall(text)
    if not gates:
        fail("no clock gates found")
    text = GATE_PATTERN.sub("", text)
    for name, enable, clock in gates:
        enable = f"~({enable})" if name == inverted_gate else f"({enable})"
        text, count = re.subn(rf"always_ff @\(posedge {clock}\) begin",
                              f"always_ff @(posedge clk) if ({enable} | scan_en) begin", text)
        if count != 1:
            fail(f"no single register block on the gated clock {clock}")
    if inverted_gate and inverted_gate not in [gate[0] for gate in gates]:
        fail(f"clock gate {inverted_gate} not found")
    return text


def copies(proof, work, bad):
    source = (ROOT / proof["file"]).read_text()
    module = proof["module"]
    change = proof["bad"] if bad else proof.get("edit")
    mutated = source
    if change:
        if source.count(change[0]) != 1:
            fail(f"{proof['file']}: the line of the mutant is not found exactly once")
        mutated = source.replace(change[0], change[1])
    gold = source
    if proof.get("row_stream"):
        gold = enable_form(source)
        gold = gold[:gold.rstrip().rfind("endmodule")] + ROW_STREAM.lstrip("\n")
        mutated = enable_form(mutated, None if bad else proof.get("inverted_gate"))
    for name in proof["renamed"]:
        mutated, count = re.subn(rf"\b{name}\b", f"{name}_mutated", mutated)
        if count < 2:
            fail(f"{proof['file']}: signal {name} not found")
    mutated, count = re.subn(rf"^module {module}\b", f"module {module}_mutated", mutated, flags=re.MULTILINE)
    if count != 1:
        fail(f"{proof['file']}: module {module} not found")
    (work / "gold.sv").write_text(gold)
    (work / "mutated.sv").write_text(mutated)


def read_steps(work, top, source):
    # assertions and assumptions are kept, the row stream proofs need them
    return (f"read_verilog -formal {work / 'cells.v'}\n"
            f"read_slang --top {top} {work / 'wrappers.sv'} {source}\n"
            "proc\nflatten\nmemory\nasync2sync\nopt_clean\n")


def share_srams(proof, gold_name, gate_name, gate_cells):
    """The mutated module reads the original's SRAM data: both SRAMs see the same accesses."""
    steps = [f"delete t:$anyseq {gate_cells} %i"]
    for path in proof["srams"]:
        steps.append(f"connect -set {gate_name.format(path)} {gold_name.format(path)}")
    steps.append("opt_clean")
    return "\n".join(steps) + "\n"


def scripts(proof, work):
    module = proof["module"]
    load = (read_steps(work, module, work / "gold.sv") + f"rename {module} gold\ndesign -stash gold\n"
            + read_steps(work, f"{module}_mutated", work / "mutated.sv")
            + f"rename {module}_mutated gate\ndesign -stash gate\n"
            + "design -copy-from gold -as gold gold\ndesign -copy-from gate -as gate gate\n")

    # Step: every matched signal of the two modules agrees, given that all agreed in the cycles before
    step = (load + "equiv_make gold gate equiv\nhierarchy -top equiv\n"
            + share_srams(proof, "{}.proof_data_gold", "{}.proof_data_gate", "n:*_gate")
            + (f"equiv_simple -seq 1\nequiv_induct -seq {STEP_CYCLES} -set-assumes\n" if proof.get("row_stream")
               else "equiv_simple -seq 2\n")
            + "equiv_status -assert\n")

    # Start: the outputs agree from a start of zeros for longer than the step looks back
    start = None
    if proof.get("row_stream"):
        start = (load + "miter -equiv -flatten -make_assert gold gate start\nhierarchy -top start\n"
                 + share_srams(proof, "gold.{}.proof_data", "gate.{}.proof_data", "n:*gate.*")
                 + f"sat -verify -seq {START_CYCLES} -set-init-zero -set-assumes -prove-asserts start\n")
    return step, start


def run_yosys(script_text, path):
    path.write_text(script_text)
    log = path.with_suffix(".log")
    status = subprocess.run(["yosys", "-m", "slang", "-q", "-l", str(log), str(path)],
                            stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL).returncode
    return status, (log.read_text() if log.exists() else "")


def prove(name, bad):
    proof = PROOFS[name]
    work = BUILD / (name + ("_bad" if bad else ""))
    work.mkdir(parents=True, exist_ok=True)
    (work / "cells.v").write_text(SRAM_MODEL)
    wrappers = [ROOT / "rtl" / "kr_sram_512x32.sv"]
    if not proof.get("row_stream"):
        wrappers.append(ROOT / "rtl" / "kr_clock_gate.sv")
    (work / "wrappers.sv").write_text("".join(path.read_text() for path in wrappers))
    copies(proof, work, bad)
    step, start = scripts(proof, work)

    status, text = run_yosys(step, work / "step.ys")
    summary = re.findall(r"Of those cells (\d+) are proven and (\d+) are unproven", text)
    proven = status == 0 and "Equivalence successfully proven" in text
    figure = (f"{summary[-1][0]} equivalences proven, {summary[-1][1]} not" if summary
              else f"no result (exit {status})")
    if start is not None and not proven:
        figure += ", start not checked"
    elif start is not None:
        status, text = run_yosys(start, work / "start.ys")
        start_proven = status == 0 and "no model found: SUCCESS" in text
        proven = proven and start_proven
        figure += (", outputs " + ("equal" if start_proven else "not shown equal")
                   + f" for {START_CYCLES} cycles from zeros")
    return proven, figure, work


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("proofs", nargs="*", default=sorted(PROOFS), help="proofs to run (default: all)")
    parser.add_argument("--selftest-bad", action="store_true",
                        help="prove copies with a change that reaches the outputs; each proof must fail")
    parser.add_argument("--jobs", type=int, default=3, help="proofs run at once, one thread each")
    args = parser.parse_args()

    failed = 0
    unknown = [name for name in args.proofs if name not in PROOFS]
    for name in unknown:
        print(f"PROOF {name} FAIL unknown proof")
        failed += 1
    names = [name for name in args.proofs if name in PROOFS]
    with concurrent.futures.ThreadPoolExecutor(max_workers=max(1, args.jobs)) as pool:
        results = list(pool.map(lambda name: prove(name, args.selftest_bad), names))
    for name, (proven, figure, work) in zip(names, results):
        if args.selftest_bad:
            outcome = "FAIL, as it must" if not proven else "PASS on a change that reaches the outputs"
            failed += proven
        else:
            outcome = "PASS" if proven else "FAIL"
            failed += not proven
        print(f"PROOF {name} {outcome}: {figure}; logs in {work.relative_to(ROOT)}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
