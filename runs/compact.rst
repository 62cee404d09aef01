Compact derivative: routing, clock closure and sign-off
=======================================================

The compact derivative (level ``kiowa_rgbir_compact``) after its trial at global route (the record of the
compact derivative's floorplan trial): detailed routing, the clock nets' widening and the whole sign-off with the
project's own checks. Layout runs used four threads pinned to four CPUs. Figures through the SRAMs rest on their
typical-only view and are estimates. Skew and insertion are the own clock report's (``make compact-checks-clock``:
every flop and SRAM clock pin, ss_100C_1v60 with the aged late derate, on the sign-off's extracted parasitics)
unless a line says otherwise.

Route 1: the trial's database routed (commit dc94e68)
-----------------------------------------------------

``make compact-gds`` took trial 2's database through detailed routing (no violation after the router's repair
rounds, no antenna violation) and three widening passes over the 118 clock nets above the leaves. The whole
sign-off (``make compact-signoff``) passed every check but ``record``, which failed only because
``runs/signoff.csv`` had no row for the new level yet:

.. code-block:: text

   PASS  clocks       16 of 16 items passed
   PASS  slack        45 of 45 items passed
   PASS  drc          3 of 3 items passed
   ERROR record       0 of 1 items passed
         error run: runs/signoff.csv has no row for kiowa_rgbir_compact: run once with --record, and commit it
   figures: die_area_um2=5.6701e+06 setup_slack_ns=0.70032 hold_slack_ns=0.11138 power_mw=158.59

Three own checks failed:

.. code-block:: text

   CHECK clock_slew FAIL worst=0.436ns at ss_100C_1v60/func:u_csr.g_bank[6].u_gate.u_gate_copy31/CLK
   pix_clk: 10354 sinks, insertion 2.506 to 3.123 ns, skew 0.617 ns (limits 3.50 and 0.60)
     latest u_csr.g_bank[5].g_coef[1].value[8]$_DFF_PP0_/CLK, through clock_level1_61 (clkinv_8)
     earliest u_line_buffer.g_bank[2].u_sram.u_macro/clk0
   FAIL utilization            no synthesized cell area recorded by the floorplan

Cause of the first two: the skew trim on the global routes (specification, section Clock plan) had weakened 41
drivers above the leaves. Two of them, taps in column C's single channels feeding the register port's coefficient
banks in the east strip, came out wrong once routed: ``clock_level1_72`` (clkinv_8) drove 20 gate copies with
0.436 ns of slew, and ``clock_level1_61`` (clkinv_8) led to the latest sink. The global routes of these nets,
which run about 700 um through the channels, foretold their delay and slew by more than the trim's guard of
0.10 ns and its slew limit of 0.34 ns allowed. With the same parasitics, giving all 41 their clkinv_16 back
brought the latest sink to 3.084 ns and the worst tap slew to 0.335 ns. Cause of the third: the final database is
read from DEF and has lost the floorplan stage's record of the synthesized area; the check now takes the figure
that the floorplan stage printed (``make compact-check-floorplan``).

Route 2: no trim above the leaves
---------------------------------

Taking the trim off above the leaves (``clock_weaker_cells`` without the inverters) and routing again removed the
slew failure but widened the skew to 0.673 ns (2.465 to 3.138 ns), since the trim is what holds the early
branches back. Not kept.

Two probes on their own extraction (not the sign-off's), each with the hub point at the leaf drivers' middle
instead of a tenth of the way toward the pin, gave 0.661 ns (no trim above the leaves) and 0.625 ns (trim with
a guard of 0.20 ns and a slew limit of 0.30 ns). Not kept: the latest sinks stayed the register port's banks in the
northeast, so moving the hubs did not reach the cause.

Routes 3 to 5: a clock ECO on the routed wires
----------------------------------------------

The derivative's own detailed-route stage (``flow/compact/10_detail_route.tcl``) keeps the trim and, after
routing, extracts the wires at the slow corner and corrects it there, before the widening passes:

- every weakened driver on the way to a sink later than the earliest plus 0.50 ns gets its cell back, and so does
  a weakened driver above the leaves whose slew passes 0.36 ns (route 3: 70 drivers; skew 0.614 ns on the
  sign-off's parasitics, insertion 2.546 to 3.160 ns);
- a driver whose every sink is more than 0.25 ns ahead of the latest takes the next weaker cell under the trim's
  slew limits and a 0.12 ns guard (route 4: 3 more; skew 0.619 ns). The earliest sink was then a single pin, line
  buffer 2's SRAM clock, alone on a clkbuf_16 leaf and 0.14 ns ahead of every other sink;
- such a lone SRAM clock pin takes the first of clkbuf_4 and the clock delay buffers clkdlybuf4s15_2, 4s18_2 and
  4s25_2 that brings it within the goal with its slew under the leaf limit (route 5, commit eb8f8fb:
  clkdlybuf4s15_2, the pin at 2.877 ns on the stage's own extraction).

Route 5's log:

.. code-block:: text

   clock eco round 1: sinks 2.691 to 3.360 ns, skew 0.669 ns
   clock eco round 1: 62 drivers given their cells back
   clock eco round 1: 8 early drivers tried, 3 weakened
   clock eco round 2: sinks 2.691 to 3.296 ns, skew 0.605 ns
   clock eco round 2: 8 drivers given their cells back
   clock eco: u_line_buffer.g_bank[2].u_sram.u_macro/clk0 on clock_leaf_73 arrives at 2.877 ns with sky130_fd_sc_hd__clkdlybuf4s15_2
   clock eco: 74 drivers changed; sinks 2.729 to 3.298 ns, skew 0.569 ns on the routed wires
   clock eco: 154 nets routed again

The stage's extraction runs before the widening passes and reads about 0.13 ns later everywhere than the
sign-off's extraction of the final layout, with the skew within 0.012 ns of it. On the sign-off's parasitics
route 5 gives:

.. code-block:: text

   pix_clk: 10354 sinks, insertion 2.643 to 3.202 ns, skew 0.558 ns (limits 3.50 and 0.60)
     latest u_csr.g_bank[3].g_coef[4].value[8]$_DFF_PP0_/CLK
     earliest u_line_buffer.read_word[2][18]$_DFF_P_/CLK

Route 5's whole sign-off (the layout of eb8f8fb) passed every check (``SIGNOFF PASS``, 29 passed, the record
written in the same run), but the own clock-slew check failed on one tap net: the early side had weakened
``clock_level1_51`` (clkinv_16 to clkinv_8) at 0.36 ns or less on the stage's extraction, and once drawn at
double width its net reached 0.421 ns. The early side now weakens leaf drivers only.

Route 6: the final layout (commit 16bb731)
------------------------------------------

The same ECO with the early side on leaf drivers only: 72 drivers changed (62 and 8 weakened drivers given their
cells back in two rounds, one leaf held back, line buffer 2's lone SRAM clock on clkdlybuf4s15_2), 154 nets routed
again, no router violation. Final DEF md5 2cc57140...

Whole sign-off, ``signoff run signoff/kiowa_rgbir_compact.toml --record -j 8`` (the figures recorded in
``runs/signoff.csv``, commit ``Compact derivative: sign-off record of the final route``):

.. code-block:: text

   PASS  slack        45 of 45 items passed
   PASS  clocks       16 of 16 items passed
         slew/func/tt_025C_1v80 149.04 ps (at most 150), u_csr.g_bank[2].g_coef[6].value[5]$_DFF_PP0_/CLK
   PASS  ir           2 of 2 items passed
         drop/VSS 0.60361 % (at most 2), 10.9 mV at clock_level1_4 (929.2, 791.52)
   PASS  drc          3 of 3 items passed
   PASS  lvs          10 of 10 items passed
   FAIL  mutants      1 of 2 items passed
         fail all: 83.333 % (at least 85), 25 of 30 caught (2 others proved equivalent)
   figures: die_area_um2=5.6701e+06 cell_area_um2=5.9742e+05 wire_length_um=2.8657e+06 power_mw=158.76
            setup_slack_ns=0.69868 hold_slack_ns=0.088031
   SIGNOFF FAIL kiowa_rgbir_compact (not signed off): 28 passed; failed: mutants

The mutant check's proof of survivor 24 (the guided filter's IR residual product, the same mutant as at the other
levels) was cut off in this run, where it had ended in time in the whole runs of routes 1 and 5 (26 of 30). The
derivative now has the same tool row in ``signoff/pending`` as the other levels, so such a run ends OPEN.

Own checks on the final layout (``make compact-checks compact-checks-clock compact-check-floorplan``):

.. code-block:: text

   CHECK reset_x PASS unknown=0 samples=536
   CHECK reset_x_netlist PASS unknown=0 samples=536
   CHECK scan_shift PASS lengths=1477,1478,1478,1477,1478,1478,1478,47
   CHECK clock_slew PASS worst=0.394ns at ss_100C_1v60/func:clock_level2_6/A
   CHECK clock_nets PASS nets=118 off_rule=0
   CHECK aging_slack PASS wns=0.699 tns=0.000 unaged_wns=1.156 unaged_tns=0.000 hold=0.088
   CHECK signal_layers PASS nets_on_met5=0 met5_um=0.0
   pix_clk: 10354 sinks, insertion 2.594 to 3.159 ns, skew 0.566 ns (limits 3.50 and 0.60)
   cfg_clk: 47 sinks, insertion 1.201 to 1.208 ns, skew 0.007 ns (limits 3.50 and 0.60)
   clock report: PASS
   floorplan check: PASS

The held address to DROPPED_COUNT, the ECO layout's worst path (+0.074 ns there), synthesized and placed as a whole
here: +1.516 ns at ss_100C_1v60 in the functional mode (``scripts/trial_paths.tcl`` on the final database with the
sign-off's slow parasitics; ``u_csr.dropped_count[4]``), +1.517 ns in the shift mode (aging report).

The read half cycle at each SRAM's capture flops on the final layout, worst per SRAM (same script; estimates, the
SRAM being typical-only): +3.500 ns (guided filter 3) to +4.811 ns (line buffer 0); line buffer 2, whose clock the
ECO holds back by a delay buffer, +4.516 ns.

Margins against release 1.1
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Margin
     - Release 1.1
     - Derivative
     - Run
   * - skew, to 0.6 ns (own clock report)
     - 7 ps (0.593 ns)
     - 34 ps (0.566 ns)
     - own clock report on the final route's sign-off parasitics
   * - register clock-pin slew at tt, to 150 ps
     - 0.7 ps (149.3 ps)
     - 1.0 ps (149.04 ps)
     - sign-off ``clocks`` of the final route
   * - hold at ff_n40C_1v95
     - +0.097 ns
     - +0.088 ns
     - sign-off ``slack`` and aging report of the final route
   * - clock slew at every tree pin at ss, to 0.4 ns
     - 35 ps (0.365 ns)
     - 6 ps (0.394 ns)
     - own clock-slew check of the final route

Causes of the margins under 10 ps. The register clock-pin slew at tt: the trim gives a leaf driver a weaker cell
as long as its output slew at ss stays within 0.23 ns, a limit chosen to keep those pins under 150 ps at tt, so the
worst pin sits at that limit by design on either outline; the smaller die shortens the trunk, not the leaf nets.
The clock slew at ss: the worst pin is the input of the region driver ``clock_level2_6``, fed over 862 um of
double-width wire by the hub ``clock_level3_11``, which the trim weakened to clkinv_8 on the global routes (limit
0.34 ns there); its branch is early, so the ECO kept the trim, and its slew before the widening passes was under
the ECO's 0.36 ns. Once drawn at double width the net carries more capacitance and reads 0.394 ns.
Hold at ff is set by the repair's target of 0.15 ns on the global
routes, less what routing takes; its worst endpoints here are in the matrix store and the guided filter, not the
line buffer's of release 1.1, and the smaller die did not move that floor.
