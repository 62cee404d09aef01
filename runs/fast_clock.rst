Speed grade clock closure
=========================

The runs that closed the speed grade's clock tree after release 1.5, where the grade signed off but the project's
own clock checks failed on it: skew 0.751 ns (limit 0.6 ns), six tree pins over 0.4 ns at ss (0.411 ns), 17 clock
nets above the leaves off the clock-net rule. Timing is at ss_100C_1v60 with OCV and the 4% late aging derate;
figures through the SRAMs rest on their typical-only view and are estimates. The grade's plan (section Clock tree)
gives the design that came out of these runs.

How the runs were made
----------------------

Every candidate is the grade's netlist (synthesized netlist md5 6c903937, unchanged since release 1.5; the product
register's restored form synthesizes to the same file) on the same floorplan and placement, laid out from the tree
stage on in a folder of its own (``build/fast_NAME``), from the working tree between commits bf08790 and 5fd528c,
with the grade's settings changed as each row says. Candidates were judged with:

- the stage decomposition (``scripts/clock_stages.tcl`` writes every pix_clk sink's arrival split by stage,
  ``scripts/clock_stages.py`` sums it up) on the global route's estimate (``_gr``), the flow's own extraction of the
  final DEF (``_fx``) and the sign-off's slow-corner parasitics (``_so``); ``make fast-clock-stages`` runs it on
  the final layout. The summary stops with a failure on a missing file and on a row it cannot parse (both tried),
  and on a sink whose stages do not sum to its arrival;
- for routed candidates, ``signoff run signoff/kiowa_rgbir_fast.toml -D fast_dir=build/fast_NAME --only
  clocks,electrical,slack -j 4 --out build/signoff/NAME_clk``, then the project's clock report
  (``make fast-checks-clock``), clock slew check and clock-net report on those parasitics.

Skew below is the project's clock report over all 11,312 pix_clk sinks (spare flops included) unless it says "the
sign-off's figure" (its clocks check, which reads lower).

Where the skew arose (release 1.5, route 3)
-------------------------------------------

On the sign-off's parasitics: 2.484 to 3.234 ns, skew 0.751 ns, 1% to 99% 0.616 ns, standard deviation 154 ps.

.. code-block:: text

   stage        min    mean     max  spread   1-99% var share  driver at min / at max
   root       0.526   0.526   0.526   0.000   0.000      0.00  clock_root_0 / clock_root_0
   trunk      0.357   0.357   0.357   0.000   0.000      0.00  clock_trunk_0 / clock_trunk_0
   bank       0.402   0.416   0.435   0.034   0.034     -0.01  clock_level4_1 / clock_level4_0
   hub        0.328   0.391   0.431   0.104   0.104      0.06  clock_level3_3 / clock_level3_8
   level2     0.265   0.414   0.502   0.237   0.237      0.40  clock_level2_6 / clock_level2_20
   level1     0.224   0.355   0.483   0.259   0.259      0.36  clock_level1_33 / clock_level1_29
   leaf       0.269   0.449   0.585   0.316   0.227      0.19  clock_leaf_294 / u_matrix_store.g_matrix\[5\].u_gate.u_gate_copy5
   net        0.000   0.002   0.016   0.016   0.007     -0.00  (leaf nets)

By sector (hub), the mean arrival ran from 2.666 ns (clock_level3_11) to 3.075 ns (clock_level3_6). The earliest
sinks were line-buffer SRAM clock pins via clock_level2_6 (0.265 ns) and clock_level1_21 (0.242 ns); the latest,
matrix-store registers via clock_level2_20 (0.502 ns), clock_level1_52 (0.457 ns) and a gate copy (0.585 ns).
The tree stage's log gave the cause: level 1's 83 drivers carried 0.110 to 0.295 pF and level 2's 25 carried 0.103
to 0.323 pF (groups halved until within the limit), hubs drove one to three level-2 drivers, and after the grouping
102 gate copies were split and 40 spare leaf buffers joined level-1 nets. Gate copies averaged 0.13 ns later than
leaf buffers (sdlclkp_4 with up to 11 registers). The latest sink less the earliest, split by stage: hub 0.059,
level 2 0.237, level 1 0.215, leaf driver 0.239 ns.

Attempts
--------

Three kinds, each judged as above. Global-route skew is the flow's estimate after that stage's repair and trim.

Kind 1, even loads at the levels (tree construction). Levels 1 and 2 cut into groups of equal estimated load,
gate copies of 7 within 70 um and spare leaves before the grouping, then variants at the hubs and the bank:

.. list-table::
   :header-rows: 1
   :widths: 8 46 12 34

   * - Run
     - Levels and settings
     - Global route, ns
     - Result
   * - t1
     - even 0.30, even {0.30 12}, sectors 12, bank 2
     - 0.498
     - level 1 estimates 0.257 to 0.299 pF, level 2 0.170 to 0.262; bank and hub now 86% of the variance
   * - t2
     - level 2 at 0.22 pF (36 groups), balanced bank of 2
     - 0.637
     - level 2 groups of one to three drivers, 0.043 to 0.201 pF; bank 0.51 to 0.59 pF
   * - t3
     - even, even {0.30 12}, sectors 12, balanced 2
     - 0.484
     - a hub with one far driver at 0.384 ns of slew
   * - t4
     - sectors_even 12 (two drivers a hub), balanced 2
     - 0.433
     - clock ECO 0.515 ns on the routed wires; bank slew 0.41 to 0.45 ns; the clock-layer stage stopped on an
       antenna ratio at clock_leaf_43/A (clkbuf_4) that diodes did not cure
   * - t5, t6
     - hubs at their groups' middles, bank of 4 or 6
     - 0.637, 0.598
     - hub loads 0.043 to 0.214 pF, bank overloaded
   * - t7
     - sectors_even, balanced 4, trim and ECO slews 0.30 and 0.32 ns
     - 0.599
     - stopped at the global route
   * - t8
     - sectors 12, balanced 4, trim and ECO slews 0.30 and 0.32 ns
     - 0.463
     - routed: 0.638 ns on the flow's extraction, 0.628 ns on the sign-off's (its figure 0.587); setup +0.641,
       hold +0.097 ns; 0 clock nets off the rule
   * - t9
     - sectors_even, hub limit 0.20 pF, balanced 4
     - 0.538
     - bank slew 0.39 to 0.40 ns at the global route
   * - t11, t12
     - hubs at the hub point, level-2 drivers dealt by distance (far with near), level 1 in 78 or 96 groups
     - 0.513, none
     - hub loads 0.276 to 0.412 pF (0.51 ns of slew), 0.419 to 0.567 pF; stopped

Kind 2, delay matching after detailed routing (``flow/fast/clock_pad.tcl``): on t8's tree, a clock buffer in front
of each early level-1 driver, chosen on the clock ECO's extraction:

.. list-table::
   :header-rows: 1
   :widths: 8 46 12 34

   * - Run
     - Settings
     - Flow's extraction before / after, ns
     - Result
   * - p1
     - goal 0.45 ns, no "none" choice
     - 0.640 / 0.586
     - 36 buffers, all clkbuf_4 (the smallest step, about 0.35 ns); the clock-layer stage stopped: via4 ratio 6.04
       against 6.00 at a weakened gate copy's CLK (sdlclkp_2) with one to five diodes
   * - p2
     - with the "none" choice
     - 0.640 / 0.592
     - 4 buffers; sign-off's parasitics: skew 0.572 ns, hold at ff +0.047 ns (shift paths behind clock_pad_37),
       tree-pin slew 0.418 ns at clock_level2_0/A (a hub with one far level-2 driver): FAIL
   * - p3
     - p2 with lone registers on delay cells
     - 0.604 / 0.564
     - skew 0.512 ns, hold +0.042 ns, worst clock pin 0.396 ns (the configuration clock's root input)
   * - p4
     - hub limit 0.25 pF, bank of 6, hold guard at the fast corner
     - 0.544 / 0.655
     - the routed buffers made it wider (the step chooses on estimates of the wires it cuts); trunk repeater at
       0.372 pF with six bank inputs

Kind 3, loads held under the slew limit at the hubs (tree construction): hubs move out until they carry at most
0.25 pF by the estimates, four bank inverters, the configuration clock's root beside its pin, lone registers on
delay cells, no delay matching:

.. list-table::
   :header-rows: 1
   :widths: 8 46 12 34

   * - Run
     - Settings
     - Global route, ns
     - Result on the sign-off's parasitics
   * - p7
     - as above
     - 0.460
     - skew 0.465 ns (flow's extraction 0.482), insertion 2.685 to 3.150 ns, tree-pin slew 0.391 ns at
       clock_level2_8/A, tt clock-pin slew 133.2 ps, setup +0.957, hold +0.086 ns
   * - p8
     - p7 with delay matching on
     - 0.460
     - no buffer placed; the same figures
   * - p9 (final)
     - p7 with a run whose hub meets the limit nowhere cut in two (13 hubs, 0.220 to 0.250 pF)
     - 0.369
     - skew 0.437 ns (flow's extraction 0.415; the sign-off's figure 0.407), insertion 2.665 to 3.102 ns, tree-pin
       slew 0.373 ns at clock_level4_0/A, tt clock-pin slew 135.1 ps, setup +0.643, hold +0.105 ns, 0 of 127 clock
       nets off the rule

The final settings are p9's (commit 5fd528c); the working build made from them (``make fast-views fast-gds``) wrote
p9's DEF byte for byte (md5 bc23dccf...).

Final decomposition
-------------------

Layout p9 on the sign-off's parasitics: 2.665 to 3.102 ns, skew 0.437 ns, 1% to 99% 0.279 ns, standard deviation
72 ps.

.. code-block:: text

   stage        min    mean     max  spread   1-99% var share  driver at min / at max
   root       0.562   0.562   0.562   0.000   0.000      0.00  clock_root_0 / clock_root_0
   trunk      0.436   0.436   0.436   0.000   0.000      0.00  clock_trunk_0 / clock_trunk_0
   bank       0.408   0.451   0.474   0.067   0.067      0.22  clock_level4_0 / clock_level4_1
   hub        0.293   0.367   0.397   0.104   0.104      0.14  clock_level3_4 / clock_level3_1
   level2     0.302   0.352   0.394   0.092   0.092      0.23  clock_level2_9 / clock_level2_5
   level1     0.278   0.337   0.380   0.101   0.089      0.16  clock_level1_2 / clock_level1_55
   leaf       0.293   0.450   0.521   0.228   0.131      0.25  clock_leaf_76 / u_matrix_store.g_matrix\[5\].u_gate.u_gate_copy1
   net        0.000   0.001   0.015   0.015   0.006     -0.00  (leaf nets)

Sector means run from 2.826 ns (clock_level3_3) to 3.026 ns (clock_level3_11), against 2.666 to 3.075 ns before.
The latest sink (u_csr.g_bank[2].g_coef[7].value[6], 3.102 ns) less the earliest (u_stream_in.row_data[0], 2.665
ns), split by stage: bank 0.067, hub 0.016, level 2 0.053, level 1 0.090, leaf driver 0.210, leaf net 0.001 ns.

Before and after
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - On the sign-off's parasitics
     - Release 1.5 (route 3)
     - Final (p9)
   * - pix_clk skew (project's clock report)
     - 0.751 ns
     - 0.437 ns
   * - pix_clk insertion
     - 2.484 to 3.234 ns
     - 2.665 to 3.102 ns
   * - tree-pin slew at ss (project's clock slew check)
     - 0.411 ns, 6 pins over 0.4 ns
     - 0.373 ns, none over
   * - register clock-pin slew at tt (sign-off)
     - 145.96 ps
     - 135.1 ps
   * - clock nets above the leaves off the rule
     - 17 of 130
     - 0 of 127
   * - setup at ss with aging / hold at ff
     - +0.852 / +0.060 ns
     - +0.643 / +0.105 ns

Setup at ss fell by 0.209 ns and stays positive; its worst path was not traced against release 1.5's. Hold at ff rose
by 0.045 ns.

What failed or was not run
--------------------------

- Delay matching (kind 2) did not close the skew alone, chose cells on estimates of the wires it cut (the
  extraction refuses a layout whose wire still ends on a pin that a buffer took over), and made p4 wider; it is
  kept, off, for the record.
- t2, t5, t6, t7, t9, t11 and t12 were judged at the tree or the global route only; t4 and p1 stopped in the
  clock-layer stage before the fallback that gives a weakened gate one step back existed (p1's clock-layer stage,
  run again by hand with the fallback, ended with 0 violations at its fourth try; p4's gave clock_leaf_43 a clkbuf_8
  and ended with 0); p4 was not signed off, and p5 and p6 stopped at the configuration root's first reach of 30 um
  (the nearest free sites were 52.7 um away).
- The global route's skew read 0.068 to 0.165 ns below the sign-off's on the five layouts measured, so it only
  screened; the sign-off's parasitics judged.
- The tree-pin slew figures come from the project's clock slew check; the sign-off's electrical check passed on
  every routed candidate measured.
- The final layout's clock-layer stage rerouted nets that the widening passes left below met4, gave three weakened
  leaf drivers one step of the trim back for their gate area (clock_leaf_43 to clkbuf_8, two gate copies to
  sdlclkp_4) and ended with 0 antenna violations at its fourth try, the last that the flow allows
  (``route_diode_tries``): a change that moves those nets may need more.
