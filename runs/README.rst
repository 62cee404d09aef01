Runs
====

One row for each run that decided something. Timing is setup and hold at ss_100C_1v60 with the aged derates
unless a row says otherwise; figures that depend on the SRAMs rest on their typical-only view and are estimates.

.. list-table::
   :header-rows: 1
   :widths: 16 9 16 9 8 8 8 8 10 8

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
     - Record
   * - trial synthesis
     - 0f31cd6
     - synthesis at 8, 10, 11, 12 matrices
     -
     -
     -
     -
     -
     - 37,873 cells at 10
     - trial_synthesis
   * - trial placement
     - 4ca5e1e
     - detailed placement, trial tree
     - +0.048 placed, -0.136 behind the tree
     - 0, -0.136
     - +0.549, +0.131
     - not routed
     - not routed
     - 46.3% (48.8% placed)
     - placement_trial
   * - first whole sign-off
     - 95f2c1e
     - routed, GDS, whole sign-off
     - +0.45 (trunk without parasitics)
     - 0
     - +0.10 at ff
     - 0
     - 4 npc.2
     - 49.5%
     - signoff_first
   * - whole sign-off, baseline tree
     - d4c3f08
     - routed, GDS, whole sign-off: OPEN (mutants only)
     - +0.384
     - 0
     - +0.082 at ff
     - 0
     - 0
     - 49.4%
     - signoff_baseline
   * - clock reach attempts, tree builder
     - 098a844
     - routed, slack, clocks, electrical
     - +0.519 (kept attempt)
     - 0
     - +0.102 at ff
     - 0
     - 0
     - 49.4%
     - clock_reach
   * - whole sign-off, frozen RTL
     - 098a844
     - routed, GDS, views, whole sign-off: OPEN (mutants only); own checks: insertion and clock-net width miss
     - +0.519
     - 0
     - +0.102 at ff
     - 0
     - 0
     - 49.4%
     - signoff_final
   * - clock reach: designed trees, builder variants, denser placement
     - e6d8cd0 to b46ff41
     - routed, extracted, own clock report (about 40 layouts)
     - not run
     - not run
     - not run
     - 0 (96 at density 0.80)
     - 0
     - 49.4%
     - clock_reach
   * - mutant survivors
     - c340341
     - bench, coverage, mutants
     -
     -
     -
     -
     -
     -
     - mutants
   * - whole sign-off, designed clock tree
     - b46ff41
     - routed, GDS, views, whole sign-off: OPEN (mutants only); own checks: one clock net off the rule
     - +0.610
     - 0
     - +0.096 at ff
     - 0
     - 0
     - 49.4%
     - signoff_closure
   * - release 1.0 from a clean clone
     - 64ee8a2
     - make signoff (OPEN, mutants only; own checks: one clock net off the rule), make handoff, signoff --release: FAIL (mutants)
     - +0.610
     - 0
     - +0.096 at ff
     - 0
     - 0
     - 49.4%
     - release
   * - whole sign-off, upper clock nets routed again
     - 94a6e94
     - routed, GDS, views, whole sign-off: PASS (mutants 26 of 30 in this run); own checks: all pass
     - +0.610
     - 0
     - +0.097 at ff
     - 0
     - 0
     - 49.4%
     - signoff_clock_layers
   * - release 1.1 from a clean clone
     - 3121424
     - layout, signoff --release: FAIL (mutants 25 of 30 in this run); own checks: all pass
     - +0.610
     - 0
     - +0.097 at ff
     - 0
     - 0
     - 49.4%
     - release_1_1
   * - ECO 1, first route with every wire free
     - before f5782cd
     - edit, route; frozen, goals, equiv: FAIL (met5 vias and a trunk net moved; 424 nets rerouted)
     -
     -
     -
     - 0
     -
     -
     - eco1
   * - ECO 1, held nets, first timing
     - before f5782cd
     - routed, parasitics, slack, electrical, clocks: FAIL (unescaped names, slews 3.78 ns, clock-pin slew 186.8 ps)
     - -2.936
     -
     -
     - 0
     -
     -
     - eco1
   * - ECO 1, sizing and repair on new nets
     - before f5782cd
     - routed; slack, electrical: FAIL (setup of the clear, scan-enable slew 0.769 ns)
     - -0.341
     - -0.623
     - +0.097 at ff
     - 0
     -
     -
     - eco1
   * - ECO 1, cells moved by sizing
     - before f5782cd
     - routed; frozen, parasitics: FAIL (two held cells shifted a site)
     -
     -
     -
     - 0
     -
     -
     - eco1
   * - ECO 1, first whole sign-off
     - before f5782cd
     - whole sign-off: FAIL (clock-pin slew 169.6 ps at tt on one clkbuf_4 leaf), run stopped at DRC
     - not negative
     - 0
     - +0.097 at ff
     - 0
     -
     - 49.4%
     - eco1
   * - ECO 1, whole sign-off
     - a56e5ce
     - whole sign-off: OPEN (mutants tool row, nets_rerouted 406); own checks: all pass
     - +0.074
     - 0
     - +0.097 at ff
     - 0
     - 0
     - 49.4%
     - eco1
   * - release 1.2 from a clean clone
     - 19339bb
     - make signoff: frozen OPEN (mutants), ECO OPEN (goals); own checks: all pass at both levels; signoff --release: FAIL at both levels
     - +0.610 / +0.074
     - 0
     - +0.097 at ff
     - 0
     - 0
     - 49.4%
     - release_1_2
   * - compact derivative, trial 1
     - 8bc3076
     - global route (floorplan judged before detailed routing)
     - -0.110 before repair, +0.481 after
     - -0.212, 0
     - +0.150
     - 695
     - not routed
     - 60.0% (62.8% placed)
     - compact_trial
   * - compact derivative, trial 2 (paired channel partly blocked)
     - dc94e68
     - global route
     - +0.225 before repair, +0.673 after
     - 0
     - +0.150
     - 186
     - not routed
     - 60.0% (62.8% placed)
     - compact_trial
   * - compact route 1
     - dc94e68
     - whole sign-off: FAIL on record alone (no row yet); own checks: clock slew 0.436 ns and skew 0.617 ns FAIL
     - +0.700
     - 0
     - +0.111 at ff
     - 186
     - 0
     - 60.0% (63.5% placed)
     - compact
   * - compact route 2 (no trim above the leaves)
     - before 8c41c39
     - detailed route, sign-off parasitics: skew 0.673 ns
     -
     -
     -
     - 186
     - 0
     - 60.0%
     - compact
   * - compact routes 3 and 4 (clock ECO after detailed routing)
     - 8c41c39
     - detailed route, sign-off parasitics: skew 0.614 and 0.619 ns
     -
     -
     -
     - 186
     - 0
     - 60.0%
     - compact
   * - compact route 5 (lone SRAM clock held back)
     - eb8f8fb
     - whole sign-off: PASS; own checks: clock slew 0.421 ns FAIL, skew 0.558 ns
     - +0.698
     - 0
     - +0.087 at ff
     - 186
     - 0
     - 60.0% (63.5% placed)
     - compact
   * - compact route 6, final
     - 16bb731
     - whole sign-off: FAIL on mutants (proof cut off; now the tool row); own checks: all pass, skew 0.566 ns
     - +0.699
     - 0
     - +0.088 at ff
     - 186
     - 0
     - 60.0% (63.5% placed)
     - compact
   * - release 1.3 from a clean clone
     - 1ffe9e8
     - make signoff: frozen OPEN (mutants), ECO OPEN (goals), derivative OPEN (mutants); own checks: all pass at every level; signoff --release: derivative PASS, frozen and ECO FAIL
     - +0.610 / +0.074 / +0.699
     - 0
     - +0.097 / +0.097 / +0.088 at ff
     - 0
     - 0
     - 49.4% / 49.4% / 63.5%
     - release_1_3
   * - compact with spares, route 1 (spares as sinks of the tree)
     - 46ca48c
     - clocks and slack alone: skew 0.675 ns FAIL (21 small spare leaves, hubs moved)
     -
     -
     -
     - 452
     - 0
     - 60.0%
     - compact_spares
   * - compact with spares, routes 2 to 4 (tree over the logic's sinks)
     - 46ca48c and after
     - detailed route, the clock ECO's extraction: skew 0.806, 0.687 and 0.783 ns; not kept
     -
     -
     -
     -
     - 0
     - 60.0%
     - compact_spares
   * - compact with spares, route 5, final (spares in free sites)
     - 5bbf58a
     - whole sign-off: FAIL on record (new figures, since recorded), mutants open; own checks: clock slew 0.415 ns FAIL, skew 0.572 ns
     - +0.724
     - 0
     - +0.086 at ff
     - 449
     - 0
     - 60.0% (spares 1.7% more)
     - compact_spares
   * - compact with spares, routes 6 to 8 (hub moves, reroute, repeaters)
     - 5bbf58a with changes
     - clock ECO extraction or sign-off parasitics: skew 0.739, 0.684 and 1.014 ns; not kept
     -
     -
     -
     -
     - 0
     - 60.0%
     - compact_spares
   * - ECO 2, attempt 1
     - c2ec9e9
     - routed on met1 to met3, 0 violations; frozen PASS, goals met (125 rerouted nets); timing at ss: force path -1.692 ns, read-back -0.083 ns, slew up to 3.13 ns
     - -1.692
     -
     - +0.306
     -
     - 0
     - 73 spares used
     - eco2
   * - ECO 2, attempt 2 (multiplexers kept, more buffers)
     - c2ec9e9 with changes
     - own extraction: force path -1.187 ns, read-back -1.894 ns, 138 pins over the slew limit; not kept
     - -1.894
     -
     -
     -
     - 0
     - 75 spares used
     - eco2
   * - compact with spares, routes 11 to 20 (four buffers a module, port buffers, hub and tree settings, gate-copy
       split, antenna check)
     - 9ac66a3 with changes
     - best of them route 14: tt clock-pin slew 135.27 ps, skew 0.591 ns, one antenna net; others not kept
     - +0.699
     -
     - +0.077
     -
     - 0
     - 60.0%
     - compact_spares
   * - compact with spares, route 21
     - 9ac66a3
     - sign-off of clocks, slack, electrical, antenna: pass; own clock_nets FAIL (one tapered met4 stretch)
     - +0.675
     - 0.000
     - +0.089
     -
     - 0
     - 60.0%
     - compact_spares
   * - compact with spares, route 23 (release layout)
     - 41e3c6e
     - skew 0.535 ns, tree slew 0.376 ns, tt clock-pin slew 135.24 ps; every own check passes
     - +0.675
     - 0.000
     - +0.089
     -
     - 0
     - 60.0%
     - compact_spares
   * - ECO 2, attempt 3 on route 10 (3a to 3i)
     - 41f7830
     - best 3h: setup +0.315 ns, 25 pins over the slew limit, 123 rerouted nets
     - +0.315
     -
     - +0.089
     -
     - 0
     - 2 buf_4 a module
     - eco2
   * - ECO 2, attempt 4 on route 21
     - fdec526
     - 153 rerouted nets (goal 150), 21 pins over the slew limit, scan chain 3 broken at the substitution
     - +0.569
     -
     - +0.089
     -
     - 0
     - 92 spares used
     - eco2
   * - ECO 2, attempt 4 on route 23 (release layout)
     - 5183902
     - 150 rerouted nets; frozen, equivalence, antenna, clocks pass; 7 pins over the slew limit
     - +0.387
     - 0.000
     - +0.089
     -
     - 0
     - 89 spares used
     - eco2
   * - release 1.4, second release run (four levels, --release)
     - 5183902 and fef0c09
     - frozen and ECO 1 rebuilt byte for byte; verdicts in the record
     -
     -
     -
     -
     -
     -
     - release_1_4
   * - speed grade trial: revision 3 at 10 ns
     - 3e6a217
     - synthesis 39,653 cells; placement, tree, global route on the derivative's floorplan
     - -0.091
     - -0.120
     - +0.150
     - 3,510
     -
     - 451,163 um² cells
     - fast_trial
   * - speed grade floorplan trials (ten runs, trial netlist)
     - 3e6a217
     - global route; b80 taken: 55%, column C channels 80 and 73 um, capped
     - +0.489
     - 0.000
     - +0.150
     - 64
     -
     - 6.194 mm² die
     - fast_trial
   * - speed grade netlist (eco/7_fast_rtl.patch, aim 0.9)
     - f0e1af5
     - synthesis 42,027 cells; placement +0.402; global route
     - +0.890
     - 0.000
     - +0.150
     - 137
     -
     -
     - fast
   * - speed grade route 1 (slack, electrical, clocks)
     - f0e1af5
     - detailed route; 23 register-port inputs without a buffer
     - +0.838
     - 0.000
     - +0.050
     -
     - 0
     -
     - fast
   * - speed grade route 2
     - f7d35d6
     - port buffers; 22 clock pins over 150 ps at tt
     - +0.838
     - 0.000
     - +0.050
     -
     - 0
     -
     - fast
   * - speed grade route 3 (release layout), whole sign-off
     - 9971c16
     - 29 checks passed, record without rows; own clock checks fail (skew 0.751 ns)
     - +0.852
     - 0.000
     - +0.060
     -
     - 0
     - 656,627 um² cells, 6.237 mm² die
     - fast
   * - speed grade clock tree attempts (four)
     - 9971c16
     - detailed route; skew 0.676 to 0.876 ns on the flow's extraction
     -
     -
     -
     -
     - 0
     -
     - fast
   * - release 1.5 release run (five levels, --release)
     - f7d35d6 to 67efed1
     - 1.1, 1.2, 1.4's two levels rebuilt byte for byte; the grade SIGNOFF PASS, own clock checks fail
     - +0.852
     - 0.000
     - +0.060
     -
     - 0
     -
     - release_1_5
   * - speed grade clock decomposition of release 1.5's layout
     - ec108a7
     - stage split of every sink's arrival on the sign-off's parasitics; levels 1 and 2 carry 76% of the variance
     -
     -
     -
     -
     -
     -
     - fast_clock
   * - speed grade clock attempts, kind 1: even level loads (t1 to t12)
     - bf08790 to 5fd528c (working tree)
     - tree and global route; t4 and t8 routed: t8 skew 0.628 ns on the sign-off's parasitics
     - +0.641 (t8)
     - 0.000
     - +0.097 (t8)
     -
     - 0
     -
     - fast_clock
   * - speed grade clock attempts, kind 2: delay matching after routing (p1 to p4)
     - bf08790 to 5fd528c (working tree)
     - routed; p2 skew 0.572 ns but 0.418 ns tree slew, p3 0.512 ns; step off
     - +0.687 (p3)
     - 0.000
     - +0.042 (p3)
     -
     - 0
     -
     - fast_clock
   * - speed grade clock attempts, kind 3: hub load limit, cut runs (p7 to p9)
     - bf08790 to 5fd528c (working tree)
     - routed; p9 skew 0.437 ns, tree slew 0.373 ns, 0 clock nets off the rule (taken)
     - +0.643 (p9)
     - 0.000
     - +0.105 (p9)
     -
     - 0
     -
     - fast_clock
   * - speed grade release 1.6 layout, whole sign-off
     - 5fd528c
     - 29 checks passed, record renewed (setup, excepted endpoints); every own check passes
     - +0.643
     - 0.000
     - +0.105
     -
     - 0
     - 655,967 um² cells, 6.237 mm² die
     - fast_clock
   * - release 1.6 release run (five levels, --release)
     - ec108a7 and 59ee413
     - 1.1, 1.2, 1.4's two levels rebuilt byte for byte at both commits; the grade SIGNOFF PASS, every own check passes
     - +0.643
     - 0.000
     - +0.105
     -
     - 0
     -
     - release_1_6
   * - revision 3 frame holds: bench cases, reading
     - 4430f4b
     - the new malformed frames fail without each hold (28 beats each) and pass with both; bench, mutants (26 and
       27 of 30), coverage and the side-by-side comparison pass
     -
     -
     -
     -
     -
     -
     - rev3
   * - revision 3 on the derivative's rules, r1 to r7
     - 86604f6 to 2103dac
     - routed; r4 SIGNOFF PASS with skew 0.675 ns by the clock report; r7 skew 0.485 ns (taken)
     - +0.614 (r7)
     - 0.000
     - +0.106 (r7)
     -
     - 0
     - 5.672 mm² die
     - rev3
   * - speed grade with the holds, g1 and g2
     - 86604f6
     - routed; g1 failed tt clock-pin slew (154.96 ps); g2 whole sign-off SIGNOFF PASS, every own check passes
     - +0.982 (g2)
     - 0.000
     - +0.090 (g2)
     -
     - 0
     - 657,843 um² cells, 6.238 mm² die
     - rev3
