Whole sign-off with the designed clock tree
===========================================

Layout from ``make kit synth layout-place layout-gds views`` at commit b46ff41 (the flow of that commit, the RTL
frozen at 17d1bcf), then ``signoff run signoff/kiowa_rgbir.toml -j 10 --record`` (24 minutes, DRC the longest
part), ``make checks checks-clock`` for the project's own checks on the run's extracted parasitics, and ``make
reports``. ``runs/signoff.csv`` is this run's record, and ``runs/aging_slack.txt`` and ``runs/clock_nets.txt`` are
its two reports.

.. code-block:: text

   PASS  lock, design, size, structure, bench (16 of 16), equiv, crossings, coverage, gatesim (24 of 24), rtl
   PASS  placement, macros, grid, routing (0 violations), antenna, lvs (10 of 10), drc (3 of 3)
   PASS  parasitics, corners, slack (45 of 45), clocks (16 of 16), electrical (19 of 19), sdc, constrained,
         exceptions, power, ir, goals (3 of 3)
   OPEN  mutants      1 of 2 items passed (25 of 30 on all modules, a tool row; 19 of 20 in control logic)
   SIGNOFF OPEN kiowa_rgbir (not signed off): 28 passed; open: mutants; not applicable: frozen, rebuilt, levels,
   faults, record

The project's own checks:

.. code-block:: text

   CHECK reset_x PASS unknown=0 samples=536
   CHECK reset_x_netlist PASS unknown=0 samples=536
   CHECK scan_shift PASS lengths=1476,1477,1476,1477,1476,1477,1477,47
   CHECK clock_slew PASS worst=0.365ns at ss_100C_1v60/func:clock_level1_74/A
   CHECK clock_nets FAIL nets=122 off_rule=1
   CHECK aging_slack PASS wns=0.610 tns=0.000 unaged_wns=1.060 unaged_tns=0.000 hold=0.096
   CHECK signal_layers PASS nets_on_met5=0 met5_um=0.0
   pix_clk: 10346 sinks, insertion 2.712 to 3.306 ns, skew 0.593 ns (limits 3.50 and 0.60)
   cfg_clk: 47 sinks, insertion 1.209 to 1.218 ns, skew 0.010 ns (limits 3.50 and 0.60)
   clock report: PASS

.. list-table:: Figures, before and after the clock work
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - 098a844 (tree builder)
     - b46ff41 (designed tree)
   * - setup at ss_100C_1v60, func / shift (ns)
     - +0.519 / +1.754
     - +0.610 / +1.545
   * - setup without the aging derate, func (ns)
     - +1.016
     - +1.060
   * - hold at ff / tt / ss (ns)
     - +0.102 / +0.227 / +0.510
     - +0.096 / +0.217 / +0.506
   * - pix_clk insertion, own report, extracted (ns)
     - 3.19 to 3.78
     - 2.71 to 3.31
   * - pix_clk skew, own report (ns)
     - 0.59
     - 0.59
   * - pix_clk mean arrival at ss / tt / ff, sign-off (ns)
     - not recorded
     - 2.889 / 1.640 / 1.132
   * - register clock-pin slew at tt, sign-off (ps)
     - 146.8
     - 149.3
   * - worst clock-tree slew at ss, own check (ns)
     - 0.331
     - 0.365
   * - clock nets above the leaves off the rule
     - 10 of 159
     - 1 of 122
   * - power, of it SRAMs (mW, estimate)
     - 158.7, 102.4
     - 158.1, 102.4
   * - static IR drop (estimate)
     - 0.60% (10.9 mV)
     - 0.61% (10.9 mV)
   * - utilisation, cell area
     - 49.4%, 596,741 um²
     - 49.4%, 599,299 um²

The clock insertion and skew now meet the specification on the extracted layout. Open after this run: one clock
net above the leaves that the router keeps on met3 (see the clock reach record), and the mutant score, a tool
row. The skew leaves 7 ps and the register clock-pin slew 0.7 ps to their limits. The SRAM density rules were not
checked (the deck's density run is off), the SRAMs' insides are black boxes for DRC and LVS, and 974 of 31,786
compare points of the netlist against the RTL rest on random simulation rather than proof.
