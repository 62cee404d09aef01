Whole sign-off with every upper clock net on met4 and met5
==========================================================

Layout from ``make layout-place layout-gds views`` at commit 94a6e94 (the RTL frozen at 17d1bcf, the netlist of
the earlier runs), then ``signoff run signoff/kiowa_rgbir.toml -j 10 --record`` (24 minutes), ``make checks
checks-clock`` for the project's own checks on the run's extracted parasitics, and ``make reports``.
``runs/signoff.csv`` is this run's record, and ``runs/aging_slack.txt`` and ``runs/clock_nets.txt`` are its two
reports.

What changed against the run of b46ff41: one stage after the three widening passes,
``flow/11_clock_layers.tcl``. It takes the last pass's wires as they are and routes again, from new global routes,
the one upper clock net that still ran below met4 (the tap net ``clock_level1_53_out`` of 21 gate copies), with
the router's antenna cure left out, since that cure had led it back onto met3 in every pass. Its first route broke
the via4 cut ratio at one gate's clock pin (6.04 against 6.00) and the side-area ratio on three signal nets that
it moved; that route was taken back, a diode went in by each of the six pins named, and the second route left no
antenna violation. Every other stage is unchanged: against the final layout of b46ff41, the rebuilt one differs
in the six diodes, the fillers beside them and the wires of 15 nets (five upper clock nets, two gated leaf nets
and eight signal nets), 737 of 1.57 million lines of the final DEF.

.. code-block:: text

   PASS  lock, design, size, structure, bench (16 of 16), equiv, crossings, coverage, gatesim (24 of 24), rtl
   PASS  placement, macros, grid, routing (0 violations), antenna, lvs (10 of 10), drc (3 of 3)
   PASS  parasitics, corners, slack (45 of 45), clocks (16 of 16), electrical (19 of 19), sdc, constrained,
         exceptions, power, ir, goals (3 of 3)
   PASS  mutants      2 of 2 items passed
         note: nothing fails under the pending row kiowa_rgbir:mutants in signoff 1.6d: remove the row if its
         fault is mended
   SIGNOFF PASS kiowa_rgbir: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The mutant check counted 26 of 30 on the default draw and 19 of 20 in control logic: its proof decided that
survivor 22 changes no output (4.4 s under a 20 s CPU limit) and replaced it. Three runs of the mutant check alone
on the same day and RTL (``--only design,mutants`` with 4 and 8 jobs, and one with ``--only
lock,design,bench,mutants``) were cut off at that limit on the same proof and counted 25 of 30. The pending row
therefore stays as a tool row, with these runs in its reason, although nothing failed under it in this run.

The project's own checks:

.. code-block:: text

   CHECK reset_x PASS unknown=0 samples=536
   CHECK reset_x_netlist PASS unknown=0 samples=536
   CHECK scan_shift PASS lengths=1476,1477,1476,1477,1476,1477,1477,47
   CHECK clock_slew PASS worst=0.365ns at ss_100C_1v60/func:clock_level1_74/A
   CHECK clock_nets PASS nets=122 off_rule=0
   CHECK aging_slack PASS wns=0.610 tns=0.000 unaged_wns=1.060 unaged_tns=0.000 hold=0.097
   CHECK signal_layers PASS nets_on_met5=0 met5_um=0.0
   pix_clk: 10346 sinks, insertion 2.713 to 3.306 ns, skew 0.593 ns (limits 3.50 and 0.60)
   cfg_clk: 47 sinks, insertion 1.209 to 1.218 ns, skew 0.010 ns (limits 3.50 and 0.60)
   clock report: PASS

.. list-table:: Figures against the run of b46ff41
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - b46ff41
     - 94a6e94
   * - setup at ss_100C_1v60, func / shift (ns)
     - +0.610 / +1.545
     - +0.610 / +1.545
   * - setup without the aging derate, func (ns)
     - +1.060
     - +1.060
   * - hold at ff / tt / ss (ns)
     - +0.096 / +0.217 / +0.506
     - +0.097 / +0.218 / +0.506
   * - pix_clk insertion, own report, extracted (ns)
     - 2.712 to 3.306
     - 2.713 to 3.306
   * - pix_clk skew, own report (ns)
     - 0.593
     - 0.593
   * - pix_clk mean arrival at ss / tt / ff, sign-off (ns)
     - 2.889 / 1.640 / 1.132
     - 2.887 / 1.639 / 1.132
   * - register clock-pin slew at tt, sign-off (ps)
     - 149.3
     - 149.3
   * - worst clock-tree slew at ss, own check (ns)
     - 0.365
     - 0.365
   * - clock nets above the leaves off the rule
     - 1 of 122
     - 0 of 122
   * - mutants, default draw / control draw
     - 25 of 30 / 19 of 20
     - 26 of 30 / 19 of 20
   * - power, of it SRAMs (mW, estimate)
     - 158.1, 102.4
     - 158.1, 102.4
   * - static IR drop (estimate)
     - 0.61% (10.9 mV)
     - 0.61% (10.9 mV)
   * - utilisation, cell area
     - 49.4%, 599,299 um²
     - 49.4%, 599,314 um²

The sign-off command passes on this layout, and every one of the project's own checks passes. Still thin: the
skew leaves 7 ps and the register clock-pin slew at the typical corner 0.7 ps to their limits. Not checked: the
SRAM density rules (the deck's density run is off) and the SRAMs' insides (black boxes for DRC and LVS); 974 of
31,786 compare points of the netlist against the RTL rest on random simulation rather than proof.
