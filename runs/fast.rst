Speed grade: RTL iterations, layout and closure at 10 ns
=======================================================

The runs that decided the speed grade ``kiowa_rgbir_fast`` after its trial (speed grade trial record). Timing is
at ss_100C_1v60 with OCV, the 4% late aging derate and 0.375 ns of setup uncertainty; figures through the SRAMs rest
on their typical-only view and are estimates. Placement and tree figures are the flow's own reports on placement
parasitics (ideal clocks before the tree); global-route figures are after that stage's repair on global-route
parasitics; sign-off figures are the sign-off command's on its own extraction. Layout iterations ran in their own
folders (``make FAST_DIR=build/fast_gN``, judged with ``signoff run ... -D fast_dir=build/fast_gN``); the grade's
final layout is ``build/fast``, built by ``make fast-views`` from the committed files.

RTL iterations at placement
---------------------------

Each unit's change was judged alone on the grade's floorplan (55%, column C's channels widened and capped), with
the worst slack of the unit's endpoints from ``scripts/fast_paths.tcl`` (placement parasitics), against the trial's
figure of the same group. The grade's plan (section Pipeline changes) gives the changes.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Unit
     - Worst slack of the unit: trial, placed / tree / global route
     - With its change alone, placed / tree / global route
   * - tentative
     - 0.042 / 0.368 / 0.203 (window to green_stage1)
     - 0.323 / 0.414 / 0.283; the window to green_stage1 groups none under 1.0 ns after the tree
   * - unmixing
     - -0.211 / 0.342 / 0.234 (row_coef to product_stage4; thresholds to low_quotient_stage1)
     - 0.092 / 0.557 / 0.616
   * - guided filter
     - -0.216 / 0.439 / 0.117 (coefficient_product to den_top; pixel_delay to red_high); -0.195 with global-route
       parasitics at g_sram[3].sram_addr[7]
     - 0.192 / 0.364 / 0.257; 0.178 with global-route parasitics, no SRAM address endpoint under 1.0 ns

In each unit synthesis, sizing every path to just meet 10 ns, gave the shortened logic back as slower adders, so no
unit reached the 1.0 ns aimed at by RTL alone. Synthesis aimed at 90% of the period took revision 3 unchanged from
+0.489 to +0.928 ns after the global route's repair on the same floorplan (41,659 cells against 39,653); the grade's
synthesis uses that aim.

The grade's netlist (revision 3 with the three units' changes, ``eco/7_fast_rtl.patch``, aim 0.9):

.. code-block:: text

   synthesis: 42,027 cells, 11,189 registers, area 3,319,125 um2 with the macros; the 10 ns clock met with 1.00 ns
              to spare by synthesis's own estimate; equivalence with the grade's RTL proved
   bench at 10 ns: 16 of 16 runs, 1.0 pixel per clock, latency 4,169 clocks (revision 3: 4,168); coverage 100% of
              lines and branches; mutants pass (the draw's survivors: 8, 11, 12, 31 and control 92)
   side by side with revision 3 (tests/fast_compare, six seeds): 0 mismatches, every ISP beat one clock later,
              the register port cycle for cycle
   placement: WNS -1.808 ns, then +0.402 ns once the scan links to spare flops were buffered at placement (5 failing
              endpoints, four of them u_unmix.matrix_stage2 behind one 0.4 pF link from low_lower_stage1 to a
              spare flop)
   tree: +0.532 ns; global route: -0.138 ns before and +0.890 ns after its repair, 137 tracks missing, no edge
              short of tracks

The placed WNS met the plan's bar (within 5% of the period, at least -0.5 ns) before any routing of the grade's
netlist.

Closure by class
----------------

Route 1 (folder build/fast_g1, commit f0e1af5): detailed route without violations, 0 antenna violations. Its
sign-off on slack, electrical and clocks (``fast_g1_timing``): setup +0.838 ns, hold +0.050 ns, and one class
failing:

- Ports: ``electrical`` failed its port check, 23 register-port inputs (csr_addr, csr_wdata and others) meeting
  logic with no buffer. On the released levels the placer's rebuffering had happened to put a buffer on each; on
  the grade's netlist it did not. Fix: every input port other than the clocks gets a buffer held from repair at its
  pin in the placement stage (40 ports; commit f7d35d6). Route 2: ``electrical`` 19 of 19.

Route 2 (``fast_g1b_timing``): setup +0.838 ns, hold +0.050 ns, ``electrical`` and ``slack`` pass; ``clocks``
failed one class:

- Clock-pin slew at tt: 22 of 11,349 register clock pins over 150 ps (210.74 ps at spare_00_ff_3/CLK). Twelve
  spare flops of three modules had joined the leaf buffer nearest to them, which drove two line-buffer SRAMs'
  clocks, and its net ran some 650 um up the west strip and 470 um east. Most registers sit behind clock-gate
  copies, so leaf buffers are sparse and spare modules stood 145 to 626 um from the nearest. Attempts:

  * the leaf of the nearest register clock pin, leaves with macros left out: a spare flop 873 um from it, and the
    global route's slack fell to +0.196 ns; not routed further;
  * the nearest leaf buffer without a macro: a spare flop 892 um from it; the clock-layer stage stopped on a gate
    copy's clock pin that its diode did not cure;
  * a leaf buffer of its own for each spare module, beside its flops, fed from the nearest net that feeds leaf
    drivers (a gate copy's or a leaf buffer's input), with spare modules only in bins of at least 50 logic cells
    (three modules had stood in bins that held only two to five port buffers at the south edge): the feeding nets
    grew by up to 438 um and three gate copies' clock pins broke the antenna ratio in every try of the clock-layer
    stage, even with a second diode each;
  * the same leaf buffer placed beside the feeding driver instead, so that the feeding nets keep their extent and
    the leaf net carries four flops (route 3, commit f4d233b).

Route 3 (``fast_g1h_timing``): ``slack``, ``electrical`` and ``clocks`` (16 of 16) pass; setup +0.852 ns, hold
+0.060 ns. Spare reach on the routed layout: every logic driver within 123.7 um of a spare buffer
(``scripts/checks/spare_reach.py``, limit 138 um); the first routed layout, before the second spare-buffer pass
after the global route's repair, had 151 drivers beyond 138 um (the farthest 284.4 um).

Clock tree (class of its own)
-----------------------------

The whole sign-off's ``clocks`` check passes (16 of 16), but the project's clock report measures the grade's skew
at 0.751 ns on the sign-off's slow-corner parasitics, over the specification's 0.6 ns (insertion 2.484 to 3.234 ns;
arrivals 1% 2.601, 10% 2.697, median 2.916, 90% 3.108, 99% 3.216 ns). The earliest sink is a line-buffer SRAM's
clock pin (leaf clock_leaf_40, level-1 and level-2 stages of 0.24 and 0.27 ns), the latest a matrix-store clock-gate
copy behind level-2 and level-1 stages of 0.50 and 0.46 ns. The clock ECO after detailed routing began at 0.793 ns
on the drawn wires and ended at 0.841 ns. Attempts on the same netlist, each through detailed routing with the
project's clock report on the flow's own extraction of the final stage (which read 0.843 ns for the release layout,
0.09 ns above the sign-off's), folders build/fast_NAME:

.. list-table::
   :header-rows: 1
   :widths: 22 38 20 20

   * - Attempt
     - Change (reason)
     - Skew, insertion (flow's extraction)
     - Clock-net rule, setup after global route
   * - release layout
     - the derivative's tree: hubs a tenth of the way toward the pin, twelve sectors
     - 0.843 ns, 2.630 to 3.473 ns (0.751 ns and 3.234 ns on the sign-off's)
     - 17 nets off the rule; +0.912 ns
   * - hub0
     - hubs at the middle of the leaf drivers (the latest branches lie to the north-east, far from the pin)
     - 0.792 ns, 2.719 to 3.511 ns; on the sign-off's parasitics (``signoff run ... --only slack,electrical,clocks
       -D fast_dir=build/fast_hub0``) 0.707 ns, 2.594 to 3.301 ns, setup +0.684 ns, hold +0.086 ns, those checks pass
     - 0 off the rule; +0.494 ns
   * - notrim
     - no trim on the global routes (the ECO restored hundreds of trimmed drivers)
     - 0.876 ns at the ECO
     - 0 off the rule; +0.887 ns
   * - hub0s16
     - hubs at the middle and sixteen sectors (shorter level-2 runs)
     - 0.676 ns, 3.009 to 3.685 ns (insertion over 3.5 ns)
     - 0 off the rule; +0.863 ns
   * - hub0l25
     - hubs at the middle, level loads 0.25 and 0.28 pF
     - 0.816 ns at the ECO
     - 0 off the rule; +0.505 ns

The clock-net rule: in the release layout the last widening pass's router wrote 194.2 um of 14 nets as taper,
since it could not keep the rule away from pins there (its warning), and 17 nets keep 5.7 to 15.6 um of met4 and
6.0 to 12.7 um of met5 below the rule's widths at those spots; the four variants, with other trees, pass the
clock-net report.

None meets 0.6 ns with its insertion within 3.5 ns; the skew, the tree slew (6 pins over 0.4 ns at ss, 0.411 ns
worst) and the clock-net rule (17 nets with narrow met4 and met5 landings) stay open as pending rows, and the
release goes on from the layout that has its whole sign-off. The hub variant read 0.044 ns less skew on the sign-off's parasitics and met the
clock-net rule, with 0.17 ns less setup margin; it was judged on slack, electrical and clocks only, not through a
whole sign-off, and its own clock slew check was not run.

Whole sign-off of the release layout
------------------------------------

``make fast-signoff`` on build/fast (commit 9971c16 for the stages; its DEF equals route 3's), sign-off 1.6d,
four jobs:

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         3 of 3 items passed, 1 s
   PASS  design       14 of 14 items passed, 2 s
   PASS  size         2 of 2 items passed, 13 s
   PASS  structure    6 of 6 items passed, 37 s
   PASS  equiv        6 of 6 items passed, 109 s
   PASS  placement    4 of 4 items passed, 256 s
   PASS  antenna      1 of 1 items passed, 280 s
   PASS  parasitics   3 of 3 items passed, 860 s
   PASS  electrical   19 of 19 items passed, 860 s
   PASS  slack        45 of 45 items passed, 864 s
   PASS  corners      12 of 12 items passed, 864 s
   PASS  grid         7 of 7 items passed, 908 s
   PASS  crossings    6 of 6 items passed, 1112 s
   PASS  lvs          10 of 10 items passed, 1142 s
   PASS  routing      5 of 5 items passed, 1328 s
   PASS  exceptions   3 of 3 items passed, 1479 s
   PASS  sdc          23 of 23 items passed, 1480 s
   PASS  constrained  19 of 19 items passed, 1480 s
   PASS  clocks       16 of 16 items passed, 1480 s
   PASS  bench        16 of 16 items passed, 1764 s
   PASS  macros       7 of 7 items passed, 1957 s
   PASS  power        4 of 4 items passed, 1978 s
   PASS  drc          3 of 3 items passed, 2140 s
   PASS  coverage     3 of 3 items passed, 2142 s
   PASS  ir           2 of 2 items passed, 2203 s
   PASS  rtl          7 of 7 items passed, 2389 s
   PASS  gatesim      24 of 24 items passed, 2699 s
   PASS  mutants      2 of 2 items passed, 2938 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL kiowa_rgbir_fast (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, le

The one failing check, ``record``, had no row for the new level; its rows in ``runs/signoff.csv`` are this run's
recorded figures. Own checks on the same layout and parasitics:

.. code-block:: text

   CHECK reset_x PASS unknown=0 samples=536
   CHECK reset_x_netlist PASS unknown=0 samples=536
   CHECK scan_shift PASS lengths=1615,1615,1615,1615,1614,1614,1614,47
   CHECK clock_slew FAIL worst=0.411ns at ss_100C_1v60/func:clock_level1_28/A
   CHECK clock_nets FAIL nets=130 off_rule=17
   CHECK aging_slack PASS wns=0.852 tns=0.000 unaged_wns=1.204 unaged_tns=0.000 hold=0.060
   CHECK signal_layers PASS nets_on_met5=0 met5_um=0.0
   pix_clk: 11312 sinks, insertion 2.484 to 3.234 ns, skew 0.751 ns (limits 3.50 and 0.60)   (clock report: FAIL)
   floorplan check: PASS   (outline 1.600:1, 55.0% from the synthesized netlist, closest macros 73.4 um apart)
   CHECK spare_reach PASS drivers=53294 largest=123.7um within95=91.7um beyond=0 limit=138.0um

Margins against release 1.4's derivative with spares (route 23): setup +0.852 ns at 10 ns (+0.675 ns at 12.5 ns),
hold at ff +0.060 ns (+0.089 ns), skew 0.751 ns (0.535 ns, over the limit), register clock-pin slew at tt 145.96 ps
(135.24 ps; 4.0 ps of margin against the 5 ps target), tree-pin slew at ss 0.411 ns (0.376 ns, over the limit),
insertion at most 3.234 ns (3.165 ns), static IR drop 0.81% (0.61%), power 210.2 mW (160.8 mW), both estimates
through the SRAMs' typical-only view.
