#!/usr/bin/env python3
"""Equivalence of an RTL module with a copy that carries one sign-off mutant, and the input rule that some of
these proofs assume."""

import argparse
import concurrent.futures
import os
import pathlib
import re
import shutil
import signal
import subprocess
import sys

ROOT = pathlib.Path(__file__).resolve().parents[2]
BUILD = ROOT / "build" / "formal"

# Cycles that the step of the line buffer proofs looks back, and the cycles checked from the start
STEP_CYCLES = 10
START_CYCLES = 11

# Induction depth of the row stream proof on the stream input
RULE_DEPTH = 6

# A tool run that takes longer counts as no result
TIMEOUT_SECONDS = 600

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
    # the two line buffer mutants behind the stream input, with its pins, frame registers and reset free and scan
    # shift off
    "stream_in_line_buffer_word2_gate": {
        "module": "kr_line_buffer",
        "file": "rtl/kr_line_buffer.sv",
        "front": "rtl/kr_stream_in.sv",
        "srams": [f"u_line_buffer.g_bank[{index}].u_sram.u_macro" for index in range(6)],
        "inverted_gate": "u_word2_gate",
        "bad": (WORD2_LOAD, WORD2_LOAD.replace("== 3'd3", "== 3'd1")),
        "renamed": ["word2_load", "group_word2", "group_bits", "source_pixel", "window_next"],
    },
    "stream_in_line_buffer_word2_slot": {
        "module": "kr_line_buffer",
        "file": "rtl/kr_line_buffer.sv",
        "front": "rtl/kr_stream_in.sv",
        "srams": [f"u_line_buffer.g_bank[{index}].u_sram.u_macro" for index in range(6)],
        "edit": (WORD2_LOAD, WORD2_LOAD.replace("== 3'd3", "!= 3'd3")),
        "bad": (WORD2_LOAD, WORD2_LOAD.replace("== 3'd3", "== 3'd1")),
        "renamed": ["word2_load", "group_word2", "group_bits", "source_pixel", "window_next"],
    },
    # The row stream that the line buffer proofs assume, asserted on the stream input for every input sequence
    # after a reset. The bad change starts each row at column 1.
    "stream_in_row_stream": {
        "module": "kr_stream_in",
        "file": "rtl/kr_stream_in.sv",
        "bad": ("      row_x <= 11'd0;", "      row_x <= 11'd1;"),
        "rule": True,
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

# The row stream as the stream input makes it: beats of one row come on consecutive clocks from column 0, and
# no beat comes during reset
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
    assume (rst_n || !row_valid);
    if (row_valid && row_x[2:0] != 3'd0) begin
      assume (proof_previous_valid && row_x == proof_previous_x + 11'd1 && row_y == proof_previous_y
              && row_virtual == proof_previous_virtual);
    end
  end
"""

SCAN_OFF = """
  always_comb begin
    assume (!scan_en);
  end
"""

# The stream input starts in reset, and every input is free after the first cycle
FIRST_RESET = """
  logic proof_started = 1'b0;

  always_ff @(posedge clk) begin
    proof_started <= 1'b1;
  end

  always_comb begin
    if (!proof_started) begin
      assume (!rst_n);
    end
  end
"""

# Stream input in front of the line buffer, connected by name
FRONT = """
module proof_stream_front (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [11:0] s_axis_tdata,
  input  logic        s_axis_tvalid,
  input  logic        s_axis_tuser,
  input  logic        s_axis_tlast,
  input  logic [10:0] width_reg,
  input  logic [10:0] height_reg,
  input  logic [1:0]  phase_reg,
  input  logic [15:0] epsilon_reg,
  output logic        col_valid,
  output logic [10:0] col_x,
  output logic [10:0] col_y,
  output logic        col_first,
  output logic        col_last,
  output logic [83:0] col_data
);

  logic        scan_en;
  logic        row_valid;
  logic [11:0] row_data;
  logic [10:0] row_x;
  logic [10:0] row_y;
  logic        row_first;
  logic        row_last;
  logic        row_virtual;
  logic        frame_start;
  logic        frame_accepted;
  logic        frame_active;
  logic [10:0] frame_width;
  logic [10:0] frame_height;
  logic [1:0]  frame_phase;
  logic [15:0] frame_eps;
  logic        error_line_short;
  logic        error_line_long;
  logic        error_gap;
  logic        error_frame_short;
  logic        error_frame_long;
  logic        error_blanking;
  logic        error_config;

  assign scan_en = 1'b0;

  kr_stream_in u_stream_in (.*);

  LINE_BUFFER u_line_buffer (.*);

endmodule
"""

RULE_SBY = """\
[options]
mode prove
depth {depth}
timeout {timeout}

[engines]
smtbmc z3

[script]
read_slang --top {module} {name}
prep -top {module}

[files]
{path}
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


def append(text, extra):
    return text[:text.rstrip().rfind("endmodule")] + extra.lstrip("\n") + "\nendmodule\n"


def copies(proof, work, bad):
    source = (ROOT / proof["file"]).read_text()
    module = proof["module"]
    change = proof["bad"] if bad else proof.get("edit")
    mutated = source
    if change:
        if source.count(change[0]) != 1:
            fail(f"{proof['file']}: the line of the mutant is not found exactly once")
        mutated = source.replace(change[0], change[1])
    if proof.get("rule"):
        checked = append(mutated, FIRST_RESET + ROW_STREAM.replace("assume (", "assert ("))
        (work / pathlib.Path(proof["file"]).name).write_text(checked)
        return
    gold = source
    if proof.get("row_stream") or proof.get("front"):
        gold = enable_form(source)
        mutated = enable_form(mutated, None if bad else proof.get("inverted_gate"))
    if proof.get("row_stream"):
        gold = append(gold, ROW_STREAM + SCAN_OFF)
    for name in proof["renamed"]:
        mutated, count = re.subn(rf"\b{name}\b", f"{name}_mutated", mutated)
        if count < 2:
            fail(f"{proof['file']}: signal {name} not found")
    mutated, count = re.subn(rf"^module {module}\b", f"module {module}_mutated", mutated, flags=re.MULTILINE)
    if count != 1:
        fail(f"{proof['file']}: module {module} not found")
    if proof.get("front"):
        front = (ROOT / proof["front"]).read_text()
        gold = front + gold + FRONT.replace("LINE_BUFFER", module)
        mutated = front + mutated + FRONT.replace("LINE_BUFFER", f"{module}_mutated")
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
    gold_top = "proof_stream_front" if proof.get("front") else proof["module"]
    gate_top = "proof_stream_front" if proof.get("front") else f"{proof['module']}_mutated"
    load = (read_steps(work, gold_top, work / "gold.sv") + f"rename {gold_top} gold\ndesign -stash gold\n"
            + read_steps(work, gate_top, work / "mutated.sv")
            + f"rename {gate_top} gate\ndesign -stash gate\n"
            + "design -copy-from gold -as gold gold\ndesign -copy-from gate -as gate gate\n")

    # Step: every matched signal of the two modules agrees, given that all agreed in the cycles before
    if proof.get("row_stream"):
        induction = f"equiv_simple -seq 1\nequiv_induct -seq {STEP_CYCLES} -set-assumes\n"
    elif proof.get("front"):
        induction = f"equiv_simple -seq 1\nequiv_induct -seq {STEP_CYCLES}\n"
    else:
        induction = "equiv_simple -seq 2\n"
    step = (load + "equiv_make gold gate equiv\nhierarchy -top equiv\n"
            + share_srams(proof, "{}.proof_data_gold", "{}.proof_data_gate", "n:*_gate")
            + induction + "equiv_status -assert\n")

    # Start: the outputs agree from a start of zeros for longer than the step looks back
    start = None
    if proof.get("row_stream") or proof.get("front"):
        start = (load + "miter -equiv -flatten -make_assert gold gate start\nhierarchy -top start\n"
                 + share_srams(proof, "gold.{}.proof_data", "gate.{}.proof_data", "n:*gate.*")
                 + f"sat -verify -seq {START_CYCLES} -set-init-zero -set-assumes -prove-asserts start\n")
    return step, start


def run_tool(command, cwd=None):
    """Exit status of the command, or None when it runs past the time limit. Its own process group is stopped
    then, because the solvers run as children of the tool."""
    try:
        process = subprocess.Popen(command, cwd=cwd, stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL,
                                   start_new_session=True)
    except OSError:
        return 127
    try:
        return process.wait(timeout=TIMEOUT_SECONDS)
    except subprocess.TimeoutExpired:
        os.killpg(process.pid, signal.SIGKILL)
        process.wait()
        return None


def run_yosys(script_text, path):
    path.write_text(script_text)
    log = path.with_suffix(".log")
    if log.exists():
        log.unlink()
    status = run_tool(["yosys", "-m", "slang", "-q", "-l", str(log), str(path)])
    return status, (log.read_text() if log.exists() else "")


def prove_rule(proof, work, bad):
    """k-induction on the module alone. One solver runs at a time."""
    copies(proof, work, bad)
    name = pathlib.Path(proof["file"]).name
    job = work / "row_stream.sby"
    job.write_text(RULE_SBY.format(depth=RULE_DEPTH, timeout=TIMEOUT_SECONDS, module=proof["module"], name=name,
                                   path=work / name))
    result = work / "row_stream"
    shutil.rmtree(result, ignore_errors=True)
    status = run_tool(["sby", "-f", "-j", "1", str(job)], cwd=work)
    verdict = (result / "status").read_text().split() if (result / "status").exists() else []
    log = (result / "logfile.txt").read_text() if (result / "logfile.txt").exists() else ""
    if status == 0 and verdict[:1] == ["PASS"] and "successful proof by k-induction" in log:
        return "proven", f"k-induction over {RULE_DEPTH} cycles passed", result
    failed = re.search(r"failed assertion \S+ at \S+ step (\d+)", log)
    if status is not None and verdict[:1] == ["FAIL"] and failed:
        return "not proven", f"row stream assertion fails in step {failed[1]} after reset", result
    figure = "timed out" if status is None else f"no result ({' '.join(verdict) or 'no status'}, exit {status})"
    return None, figure, result


def prove(name, bad):
    """The result is "proven", "not proven" (a difference found or a step that does not close), or None when a
    tool gives no answer."""
    proof = PROOFS[name]
    work = BUILD / (name + ("_bad" if bad else ""))
    work.mkdir(parents=True, exist_ok=True)
    if proof.get("rule"):
        return prove_rule(proof, work, bad)
    (work / "cells.v").write_text(SRAM_MODEL)
    wrappers = [ROOT / "rtl" / "kr_sram_512x32.sv"]
    if not (proof.get("row_stream") or proof.get("front")):
        wrappers.append(ROOT / "rtl" / "kr_clock_gate.sv")
    (work / "wrappers.sv").write_text("".join(path.read_text() for path in wrappers))
    copies(proof, work, bad)
    step, start = scripts(proof, work)

    status, text = run_yosys(step, work / "step.ys")
    summary = re.findall(r"Of those cells (\d+) are proven and (\d+) are unproven", text)
    if status == 0 and "Equivalence successfully proven" in text and summary and summary[-1][1] == "0":
        outcome = "proven"
        figure = f"{summary[-1][0]} equivalences proven, 0 not"
    elif status is not None and summary and summary[-1][1] != "0":
        outcome = "not proven"
        figure = f"{summary[-1][0]} equivalences proven, {summary[-1][1]} not"
    else:
        outcome = None
        figure = "step timed out" if status is None else f"no result (exit {status})"
    if start is not None and outcome != "proven":
        figure += ", start not checked"
    elif start is not None:
        status, text = run_yosys(start, work / "start.ys")
        if status == 0 and "no model found: SUCCESS" in text:
            figure += f", outputs equal for {START_CYCLES} cycles from zeros"
        elif status is not None and "model found: FAIL!" in text:
            outcome = "not proven"
            figure += f", outputs differ within {START_CYCLES} cycles from zeros"
        else:
            outcome = None
            figure += ", start " + ("timed out" if status is None else f"gave no result (exit {status})")
    return outcome, figure, work


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("proofs", nargs="*", default=sorted(PROOFS), help="proofs to run (default: all)")
    parser.add_argument("--selftest-bad", action="store_true",
                        help="prove copies with a change that reaches the outputs or breaks the row stream; "
                        "each proof must fail")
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
    for name, (result, figure, work) in zip(names, results):
        if result is None:
            outcome = "NO RESULT"
        elif args.selftest_bad:
            outcome = "FAIL, as it must" if result == "not proven" else "PASS on a change that reaches the outputs"
        else:
            outcome = "PASS" if result == "proven" else "FAIL"
        # a proof without an answer fails in both runs
        failed += result != ("not proven" if args.selftest_bad else "proven")
        print(f"PROOF {name} {outcome}: {figure}; logs in {work.relative_to(ROOT)}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
