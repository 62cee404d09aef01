Kiowa-RGBIR release notes
=========================

Release 1.7
-----------

Release 1.7 holds each frame's configuration for that frame's own rows in revision 3 and the speed grade, and lays
revision 3 out anew by the compact derivative's rules as level ``kiowa_rgbir_rev3``, which replaces ECO 2. Levels
1.1 to 1.3 are unchanged. Ports, registers, VERSION (0x030A), throughput, the latency of 4,168 clocks (4,169 on the
grade) and every cycle count of the interface specification are unchanged.

The guided filter took the stream input's epsilon on every clock, and the stream input loads the next frame's at
that frame's start edge, so a frame that started on the clock after the last sample of a mirrored row (BLANKING)
gave the last pairs of that row the next frame's EPSILON. Each row now takes epsilon with its first column at the
filter's input and holds it to its last pair. A reading of the change found the same pattern at the unmixing stage
for a narrow frame whose line 3 ends in a line error with the next TUSER at once (design review H1): a copy of
BAYER_PHASE, MATRIX_FORCE and MATRIX_INDEX taken with output row 0's first column now feeds that stage. Both holds
are in ``eco/9_frame_hold_rtl.patch`` and the grade's regenerated patch, which drops the grade's third epsilon
register. New frames of the ``malformed`` case fail without each hold (run record Revision 3's frame configuration
holds), and the bench now requires the row of a line cut by a line error. The revision 3 plan gives the design and
the margins.

Revision 3's level uses the derivative's stages with the grade's clock tree and spare leaves (one leaf buffer for
each cluster of a spare module's flops, counted when the levels above are grouped), level 2's wire estimate around
the SRAMs, the grade's clock-layer route, and input port buffers at the pins. ECO 2's make includes and scripts run at commit 412abd2, and its two pending rows (the mutant
tool row and seven slew pins) leave with it. Its final layout (r7 of ``runs/rev3.rst``) has a die of
2,998.74 x 1,891.42 um (5.672 mm²), setup +0.614 ns, hold at ff +0.106 ns, skew 0.485 ns, insertion 2.615 to
3.100 ns, tree-pin slew 0.364 ns at ss, register clock-pin slew 132.26 ps at tt, 0 of 128 clock nets off the rule,
IR drop 0.61% and power 164.4 mW. The derivative's tree gave it 0.675 ns of skew and the grade's tree 0.750 ns
until level 2's wire estimate counted the way around the SRAMs.

The speed grade was laid out again on the new netlist with the same settings, its spare leaves split by cluster
within 100 um (a spare module's flops 744 um apart had put 4 clock pins over 150 ps at tt on the first layout).
Against release 1.6: setup +0.982 ns (+0.643), hold at ff +0.090 ns (+0.105), skew 0.515 ns (0.437), insertion
2.605 to 3.120 ns (2.665 to 3.102), tree-pin slew 0.365 ns (0.373), register clock-pin slew at tt 136.18 ps (135.1),
0 of 131 clock nets off the rule, IR drop 0.78%, power 209.3 mW (estimates through the SRAMs). The die is 0.46 um
wider and the stream and scan pins moved along their edges (integration notes). The grade's supply feed points in
its sign-off configuration were those of an earlier outline (22 um inside the east edge); they now come from its
power-grid stage, and the IR figure is from a run with them.

The interface specification now states the row of a line cut by a line error and the TUSER that ends it, which
samples of that row are unspecified, FRAME_LONG raised once per frame, the output offset of 40 clocks (41 on the
grade) and how the latency is counted, horizontal blanking after a line without TLAST, when FRAME_COUNT and
FRAME_ACTIVE change, COMMIT with bit 0 clear, and the end of a staging write's wait.

Both changed levels were signed off in the working build with ``--record`` (``runs/release_1_7.rst``)::

   SIGNOFF PASS kiowa_rgbir_rev3: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS kiowa_rgbir_fast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Every own check passes at both. The frozen level, ECO 1 and the derivative were not rebuilt, since nothing that
they read changed, and keep release 1.6's verdicts (the mutant tool row, and ECO 1's rerouted-net goal).

Release 1.6
-----------

Release 1.6 closes the 100 MHz speed grade's clock tree, which release 1.5 signed off with the sign-off command but
not with the project's own clock checks. The grade's netlist, outline, pins, floorplan and placement are release
1.5's; the tree and everything after it are new. Levels 1.1 to 1.4 are unchanged.

Every pix_clk sink's arrival on release 1.5's layout was split into its stages on the sign-off's parasitics
(``scripts/clock_stages.tcl``): levels 1 and 2 carried 76% of the variance, their drivers grouped by halving to
loads from 0.10 to 0.32 pF, with gate copies split and spare leaves added after the grouping. The tree now groups
every leaf driver, gate copies of at most 7 registers within 70 um and spare leaves included, into equal loads at
levels 1 and 2; hubs carry at most 0.25 pF by the estimates (whose error on the routed nets is 16%), a run whose hub
meets that nowhere is cut in two (13 hubs), the bank has four inverters, the configuration clock's root stands by
its pin, and lone registers take delay cells. Of three kinds of attempt, delay matching after routing was tried and
is off. The clock-layer stage gives a weakened gate one step back where a diode cannot cure a via ratio. The grade's
plan (section Clock tree) and the design review rows F12 to F24, from a reader with no part in the change, give
the design and its review; ``runs/fast_clock.rst`` each attempt.

On the sign-off's parasitics the grade's skew is 0.437 ns (0.751 ns), insertion 2.665 to 3.102 ns, the worst tree
pin 0.373 ns at ss (0.411 ns, six pins over 0.4 ns), the register clock-pin slew at tt 135.1 ps (145.96 ps), and no
clock net is off the clock-net rule (17); setup +0.643 ns (+0.852) and hold at ff +0.105 ns (+0.060), IR drop 0.77%
and power 209.5 mW (estimates through the SRAMs). The pending rows of the three own clock checks are removed. The
mean pix_clk arrival moves by +43 ps at ss (integration notes).

The guided filter's coefficient product register is back in its first form (the 48-bit sum, bits 47:11); the
netlist is the same file. Its new survivor, 15, is caught by a directed case of the grade's own bench
(``covariance_carry``): mutants 27 of 30.

The release run (``runs/release_1_6.rst``) built the four released levels from a clean clone at release 1.5's last
commit, rebuilt them byte for byte at release 1.6's (whose tree and routing stages they share), built the grade
there, and printed with ``--release``::

   SIGNOFF FAIL kiowa_rgbir (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF FAIL kiowa_rgbir_eco1 (not signed off): 28 passed; failed: mutants, goals; not applicable: lock, rebuilt, levels, faults
   SIGNOFF FAIL kiowa_rgbir_compact (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF FAIL kiowa_rgbir_eco2 (not signed off): 28 passed; failed: mutants, electrical; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS kiowa_rgbir_fast: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The speed grade passes the sign-off command and every own check. The four released levels keep release 1.4's
verdicts: the mutant tool row at every one (tried again, cut off again), ECO 1's rerouted-net goal and ECO 2's slew
row.

Release 1.5
-----------

Release 1.5 adds the 100 MHz speed grade (level ``kiowa_rgbir_fast``) for a 75 frames/s driver-monitoring mode:
revision 3 at a ``pix_clk`` of 10 ns, laid out on its own outline with spares. Every other target of the
requirements stands; the port budgets stay in ns, ``cfg_clk`` at 25 MHz and scan shift at 20 MHz. The speed grade
plan gives the budgets and the design, and the design review rows F1 to F11 its review.

A trial synthesized and laid out revision 3 unchanged at 10 ns (``runs/fast_trial.rst``): -0.091 ns after the
global route's repair, with 3,510 tracks missing in column C's single channel. The grade's RTL (``eco/7_fast_rtl.patch``)
changes three units at the trial's tightest paths: pair sums beside the tentative interpolation's window, the
unmixing ratio test and products in shorter forms, and the guided filter's coefficient products over three stages
with radix-4 residual and scale products, a stepped SRAM address and an earlier first remainder. Revision 3's
function holds cycle for cycle at every port, one clock later at the ISP stream (latency 4,169 clocks); VERSION
stays 0x030A. Synthesis aims at 90% of the period (42,027 cells). The outline is 6.237 mm² at 55% starting
utilization, with column C's channels widened and capped; every input port has a buffer at its pin; spare buffers
stand within 125 um of every logic driver at placement (123.7 um on the routed layout) and each spare module has a
leaf buffer of its own.

The grade's first whole sign-off passed every check but its first ``record`` (setup +0.852 ns, hold +0.060 ns, IR
drop 0.81%, power 210.2 mW, mutants 26 of 30), and its release run passed all 29 (SIGNOFF PASS). The
project's clock report, clock slew check and clock-net report fail on its clock tree: skew 0.751 ns (limit 0.6 ns),
six tree pins at 0.411 ns at ss, and 17 clock nets with narrow met4/met5 landings; four tree variants did not close
the skew (``runs/fast.rst``), and the three stand as pending rows.

The release run (``runs/release_1_5.rst``) rebuilt all five levels from a clean clone, releases 1.1, 1.2 and 1.4's
two levels byte for byte, and printed with ``--release``::

   SIGNOFF FAIL kiowa_rgbir (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF FAIL kiowa_rgbir_eco1 (not signed off): 28 passed; failed: mutants, goals; not applicable: lock, rebuilt, levels, faults
   SIGNOFF FAIL kiowa_rgbir_compact (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF FAIL kiowa_rgbir_eco2 (not signed off): 28 passed; failed: mutants, electrical; not applicable: lock, rebuilt, levels, faults
   SIGNOFF PASS kiowa_rgbir_fast: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The speed grade passes the sign-off command; its three own clock-check misses stay open (``signoff/pending``). The
four released levels keep release 1.4's verdicts: the mutant tool row at every one, ECO 1's rerouted-net goal and
ECO 2's slew row.

Release 1.4
-----------

Release 1.4 puts 40 spare modules (1,040 cells, 160 of them scan flops, four ``buf_4`` in each) into the compact
derivative's base layers and makes revision 3 of the block in that layout's metal alone (ECO 2, level
``kiowa_rgbir_eco2``). Revision 3 adds a forced matrix selection for calibrating the crosstalk matrices: CONTROL's
MATRIX_FORCE (bit 2) and MATRIX_INDEX (bits 7:4), sampled at the frame start like BAYER_PHASE, and VERSION 0x030A
(the interface specification). Its RTL registers the force beside the matrix index and selects the matrix at the
row read, off the ratio count's path. The spare cell plan and the ECO 2 plan give the design, and the design
review rows S1 to S12 its review.

The derivative with spares keeps release 1.3's outline and floorplan; the spares go into free sites once the logic
is legalized. Its release layout is route 23 (``runs/compact_spares.rst``): each lone input-port buffer stands
beside its pin, the open antenna check runs in the detailed-route stage, wide clock-gate copies are split after the
tree, and one more widening pass draws the clock nets at their rule's width. Its margins against release 1.3: skew
65 ps (34 ps before), register clock-pin slew at tt 14.8 ps (1.0 ps), clock slew at ss 24 ps (6 ps), setup +0.675
ns and hold at ff +0.089 ns (estimates through the SRAMs).

ECO 2 uses 89 spares of ten modules: no cell is added, removed, moved or resized, 150 nets are routed again against
a goal of 150, the base layers, via3, met4, via4, met5, the pins, the outline and the clock tree are unchanged, and
the changed masks are ``mcon``, ``met1``, ``via``, ``met2``, ``via2`` and ``met3``. The ECO layout is proved equal
to revision 3's synthesis, its scan chains keep their lengths with the 20 used spare flops on them, its setup at ss
with aging is +0.387 ns and its skew 0.540 ns. Seven pins on three nets stay over the 0.75 ns slew limit at ss
(0.960 ns worst), where the spares stand too far from the drivers for a buffer (``runs/eco2.rst``).

The release run (``runs/release_1_4.rst``) rebuilt all four levels from a clean clone, releases 1.1 and 1.2 byte
for byte, and printed with ``--release``::

   SIGNOFF FAIL kiowa_rgbir (not signed off): 28 passed; failed: mutants
   SIGNOFF FAIL kiowa_rgbir_eco1 (not signed off): 28 passed; failed: mutants, goals
   SIGNOFF FAIL kiowa_rgbir_compact (not signed off): 28 passed; failed: mutants
   SIGNOFF FAIL kiowa_rgbir_eco2 (not signed off): 28 passed; failed: mutants, electrical

No level is signed off: the mutant score's tool row stands at every level, ECO 1's rerouted-net goal at ECO 1 and
the slew row at ECO 2 (``signoff/pending``).

Release 1.3
-----------

Release 1.3 adds the compact derivative (level ``kiowa_rgbir_compact``): revision 2 of the block, the same
function as release 1.2, synthesized afresh from the frozen RTL with ECO 1's patch and laid out again on its own
outline for a smaller slot. Nothing changes at a port or register. The die is 2,997.82 x 1,891.42 um
(5.670 mm², 22.6% less than release 1.1's 7.323 mm²), a core of 2,957.34 x 1,852.32 um at 60.0% starting
utilization and 1.597:1. The plan (the compact derivative plan) puts the SRAMs in the same three columns with a
fourth SRAM in column C across narrower channels derived from the nets that cross them, and its review and the
trial at global route are in the design review (D1 to D13) and the run records. Release 1.1's database and the
ECO 1 layout are unchanged.

The derivative's floorplan passed its trial at global route after a partial blockage kept the guided filter's
logic out of column C's paired channel (overflow 695 to 186). Its clock tree needed a clock ECO after detailed
routing, since the skew trim on the global routes misjudged the branches that cross column C (skew 0.617 ns and
one tap net at 0.436 ns on the first route; 0.566 ns and 0.394 ns on the final route, commit 16bb731).

The whole sign-off of the derivative passed on its fifth route and, on the final route's recording run, failed
only on the mutant score, whose proof of the shared survivor was cut off in that run; the derivative carries the
same tool row as the other levels. Every own check passes on its final layout. ``make signoff`` on a clean clone
of 1ffe9e8 rebuilt all three levels byte for byte (release 1.1's DEF md5 9a008cab..., its views equal to release
1.1's manifest but the GDS's time stamps; the ECO layout md5 3ac48d9e...; the derivative md5 2cc57140...) and
ended OPEN at each level on its pending rows alone, with every own check passing. The release runs printed
(``runs/release_1_3.rst``)::

   SIGNOFF PASS kiowa_rgbir_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL kiowa_rgbir_eco1 (not signed off): 29 passed; failed: mutants, goals; not applicable: rebuilt, levels, faults
   SIGNOFF FAIL kiowa_rgbir (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

The compact derivative is signed off at release; its mutant proof ended in time in that run, and since it does
not in every run, its tool row stays. The frozen level and ECO 1 stay **not signed off**, as at release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Figure
     - 1.1
     - 1.2 (ECO 1)
     - 1.3 (compact derivative)
   * - die
     - 7.323 mm²
     - 7.323 mm²
     - 5.670 mm²
   * - setup at ss_100C_1v60, aged (ns)
     - +0.610
     - +0.074
     - +0.699
   * - hold at ff_n40C_1v95 (ns)
     - +0.097
     - +0.097
     - +0.088
   * - clock insertion, skew (ns)
     - 2.71 to 3.31, 0.593
     - 2.71 to 3.31, 0.593
     - 2.59 to 3.16, 0.566
   * - register clock-pin slew at tt; clock slew at ss
     - 149.3 ps; 0.365 ns
     - 149.3 ps; 0.365 ns
     - 149.04 ps; 0.394 ns
   * - power on the workload (estimate); IR drop (estimate)
     - 158.1 mW; 0.61%
     - 158.2 mW; 0.61%
     - 158.8 mW; 0.60%
   * - scan chains on pix_clk
     - 1,476 to 1,477
     - 1,476 to 1,485
     - 1,477 to 1,478

Open: the mutant tool rows at all three levels, ECO 1's rerouted-net goal, and thin margins: on the derivative
the register clock-pin slew at tt (1.0 ps) and the clock slew at ss (6 ps), with their causes in the run records.
``make handoff`` gives the hand-off sets of revision 2 and of the derivative, ``make compact-handoff`` the
derivative's alone, and the integration notes (Compact derivative) its outline, pins and chains.

Release 1.2
-----------

Release 1.2 is revision 2 of the block. ECO 1 adds the DROPPED_COUNT register at 0x09, a count of the frames lost
since reset that saturates at 255 and clears on any write, and makes VERSION read 0x020A; the interface
specification gives its outcomes (sections Dropped frames and Requests that meet). It was made as a functional ECO
on the routed database of release 1.1, which the frozen RTL and scripts still rebuild: the patched RTL was
synthesized, the cones of the ten changed read-data register inputs and the eight new counter flops were brought
into the database where it did not already compute the same function, and the dead gates were swept. No start
cell moved; 130 cells came in (101 gates, 8 scan flops, 20 slew buffers and a scan-enable buffer) and 87 went.
The pins, pin order, outline, met5, the LEF and every clock net above the leaves are those of release 1.1. The
counter's flops hang on two existing leaf buffers and join scan chain 3, which grows from 1,477 to 1,485 flops.

The whole sign-off of the ECO layout (commit a56e5ce, ``runs/eco1.rst``) ended SIGNOFF OPEN, open only on the
mutant tool row, as at release 1.1, and on the plan's goal of 400 rerouted nets (406), and every one of the
project's own checks passed on it. ``make signoff`` on a clean clone rebuilt release 1.1's database unchanged and
the same ECO layout, and ended OPEN at both levels with every own check passing. The release runs printed
(``runs/release_1_2.rst``)::

   SIGNOFF FAIL kiowa_rgbir (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL kiowa_rgbir_eco1 (not signed off): 29 passed; failed: mutants, goals; not applicable: rebuilt, levels, faults

The block is therefore **not signed off** at release.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - 1.1
     - 1.2
   * - registers
     - 0x00 to 0x08 and the staging set
     - DROPPED_COUNT at 0x09 as well; VERSION 0x020A
   * - setup at ss_100C_1v60, aged (ns)
     - +0.610 func, +1.545 shift
     - +0.074 func and shift
   * - scan flops; chain 3
     - 10,383; 1,477
     - 10,391; 1,485
   * - cell area
     - 599,314 um²
     - 600,238 um²
   * - power on the workload (estimate)
     - 158.1 mW
     - 158.2 mW
   * - mutants, default draw
     - 26 of 30 in the whole run, 25 of 30 in the release run
     - 25 of 30 (survivor 24, the proof time-out)

Hold, clock insertion and skew, slews, IR drop, DRC, LVS and antennas are unchanged. Open: the mutant tool rows,
the rerouted-net goal of the ECO, and thin margins (skew 7 ps, clock-pin slew 0.7 ps, and the ECO's setup 74 ps).
``make handoff`` gives the hand-off set of revision 2 and ``make handoff-1.1`` that of release 1.1.

Release 1.1
-----------

Release 1.1 replaces the layout of release 1.0. The RTL (frozen at 17d1bcf), the netlist, the constraints and
every stage of the flow up to the three widening passes over the upper clock nets are unchanged. One stage follows
those passes: it routes again, from new global routes and without the router's own antenna cure, the upper clock
nets that still run below met4 beyond pin access, and mends the antenna violations of that route with a diode
by each gate pin named, placed before a second route. In this layout that was the one tap net of 21 clock gate
copies that release 1.0 listed as open; six diodes went in (three on clock nets, three on signal nets that the
route moved), and 15 nets changed.

The whole sign-off of this layout (commit 94a6e94) ended SIGNOFF PASS, and every one of the project's own checks
passed, the clock-net rule now among them (122 of 122 nets). The release run of a clean clone rebuilt the same
layout and gave the same figures, but its mutant check counted 25 of 30, where the whole run had counted 26,
because the sign-off's proof of survivor 22 was cut off at its CPU limit; it ended::

   SIGNOFF FAIL kiowa_rgbir (not signed off): 28 passed; failed: mutants; not applicable: lock, frozen, rebuilt, levels, faults

The block is therefore **not signed off** at release. The figures of release 1.0 below stand for 1.1 with these
changes (whole sign-off of 94a6e94, ``runs/signoff_clock_layers.rst``):

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - 1.0
     - 1.1
   * - clock nets above the leaves on the rule
     - 121 of 122
     - 122 of 122
   * - hold at ff_n40C_1v95 / tt_025C_1v80 (ns)
     - +0.096 / +0.217
     - +0.097 / +0.218
   * - pix_clk insertion at ss, own report (ns)
     - 2.712 to 3.306
     - 2.713 to 3.306
   * - mutants, default draw
     - 25 of 30
     - 26 of 30 in the whole run, 25 of 30 in the release run
   * - cell area
     - 599,299 um²
     - 599,314 um²

Setup (+0.610 ns func, +1.545 ns shift), skew (0.593 ns), slews, power, IR drop, DRC, LVS and the scan chains
are unchanged. Open: the mutant tool row; thin margins as in 1.0. The hand-off set is rebuilt by ``make handoff``
and its manifest is in the run records.

Release 1.0
-----------

Release 1.0 hands Kiowa-RGBIR, the RGB-IR separation and Bayer reconstruction front end, to chip integration as a
flat hard block on sky130hd, closed at 80 MHz for the 15-year automotive mission profile under the derated and
tightened limits of the specification. The block is **not signed off**: the sign-off command ends with SIGNOFF
OPEN on the mutant score, a tool row of the pending list, and one clock net above the leaves is off the routing
rule. Both are listed below with their figures and causes.

The figures come from the whole sign-off of commit b46ff41 with the project's own checks on the same layout
(the run record of the whole sign-off with the designed clock tree), unless a row names another run. A clean clone
of 64ee8a2, whose flow and RTL are those of b46ff41, gave the same figures with ``make signoff``, and the release
run of the sign-off command printed::

   SIGNOFF FAIL kiowa_rgbir (not signed off): 29 passed; failed: mutants; not applicable: frozen, rebuilt, levels, faults

since the mutant tool row may not stay open at a release. Figures that include the SRAMs rest on their
typical-only timing view and their assumed 8 mW each, and are estimates.

Contents
--------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Where
   * - RTL, one module per file, frozen at commit 17d1bcf
     - ``rtl/``
   * - testbench, generated cases, unit tests and proofs of the mutant survivors
     - ``tb/``, ``tests/``
   * - reference model
     - ``model/``
   * - constraints of the ``func`` and ``shift`` modes
     - ``constraints/``
   * - grade set-up of the kit views
     - ``scripts/grade/``
   * - synthesis, scan, floorplan, power grid, placement, clock tree, routing and ECO scripts
     - ``flow/``, ``tools/``
   * - sign-off configuration, locked limits and pending list
     - ``signoff/``
   * - specification, interface specification, design review, integration notes
     - ``doc/``
   * - run records, the clock-net and aging reports, the hand-off manifest and scan description
     - ``runs/``
   * - GDS, LEF, netlists, SDC, Liberty and SPEF of each corner
     - built by ``make handoff`` into ``build/handoff`` (the integration notes list each view)

Targets and measured figures
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 20 26 20

   * - Target
     - Limit
     - Measured
     - Run
   * - throughput, latency
     - 1 pixel per clock, at most 5,504 clocks
     - 1.0, 4,168 clocks
     - bench, workload run
   * - setup, ss_100C_1v60 with aged derates
     - not negative
     - +0.610 ns (func), +1.545 ns (shift)
     - sign-off
   * - setup without the 4% aging derate
     - reported
     - +1.060 ns (func), +1.948 ns (shift)
     - aging report
   * - hold, ff_n40C_1v95 / tt_025C_1v80 / ss_100C_1v60
     - not negative
     - +0.096 / +0.217 / +0.506 ns
     - sign-off
   * - pix_clk insertion delay and skew, extracted
     - at most 3.5 ns and 0.6 ns
     - 2.71 to 3.31 ns, 0.593 ns
     - own clock report
   * - register clock-pin slew at tt / clock-tree slew at ss
     - 150 ps / 0.4 ns
     - 149.3 ps / 0.365 ns
     - sign-off / own check
   * - clock nets above the leaves on met4 and met5 at double width and spacing
     - all
     - 121 of 122 (**miss**)
     - clock-net report
   * - signal wire on met5
     - none
     - none
     - own check
   * - static IR drop, 8 mW per SRAM
     - at most 2% per rail
     - 0.61% (10.9 mV), estimate
     - sign-off
   * - power on the workload
     - reported
     - 158.1 mW, of it 102.4 mW in the SRAMs (estimate)
     - sign-off
   * - DRC, LVS, antennas
     - clean
     - clean (SRAM insides are black boxes; density not checked)
     - sign-off
   * - scan
     - eight chains
     - 7 x 1,476 to 1,477 flops on pix_clk, 47 on cfg_clk, all flushed
     - own scan check
   * - coverage / mutants
     - 90% / 26 of 30 and 14 of 20
     - 100% of lines and branches / 25 of 30 (**open**, tool row) and 19 of 20
     - sign-off

Open items
----------

- Mutants, 25 of 30 against 26 (tool row). Survivor 12, an out-of-range write address, is caught by the bench in
  the four-state simulator and survives only because the sign-off's bench simulator folds the write back into the
  array (``make array-fold`` shows it). The other four survivors change no port in any cycle, by proof
  (``make formal-mutants``) or by the design review's argument.
- Clock-net rule, 1 of 122 nets. The tap net of 21 clock gate copies in the guided filter keeps 213 um on met3,
  where the router's antenna cure leads it back in every widening pass. It carries no timing or slew miss.
- Thin margins: the pix_clk skew leaves 7 ps and the register clock-pin slew 0.7 ps to their limits.
- Not checked: SRAM density rules, the SRAMs' insides in DRC and LVS, and the SRAMs' timing and power beyond their
  typical view; 974 of 31,786 compare points of the netlist against the RTL rest on random simulation.

Rebuilding
----------

From a clean checkout, with the tools that the README lists:

.. code-block:: sh

   make ci         # the landing checks, about 8 minutes
   make signoff    # kit views, synthesis, layout to GDS, views, the whole sign-off and the own checks
   make reports    # the aging and clock-net reports of the final layout, into runs/
   make handoff    # the hand-off set and its manifest, in build/handoff
