Speed grade plan: revision 3 at 100 MHz
=======================================

The speed grade, level ``kiowa_rgbir_fast``, is revision 3 of Kiowa-RGBIR (the frozen RTL with ECO 1's and ECO 2's
RTL changes and the frame configuration holds, as the ECO 2 and revision 3 plans describe them) with pipeline
changes, laid out on its own outline at a ``pix_clk`` of 10 ns (100 MHz), for a 75 frames/s driver-monitoring mode
that runs the sensor's 1280x960 frame on the same 1,376-clock line (969 lines a frame). Every other target of the
requirements stands as written: the grade corner (ss, 1.60 V, 100 C) with OCV and the 4% late aging derate, hold
there and at ff, 375 ps setup and 50 ps hold uncertainty, transitions of 0.75 ns on data and 0.4 ns on clock nets,
clock insertion at most 3.5 ns and skew at most 0.6 ns, the clock-net layer and width rule, signal layers met1 to
met4 with met5 for supplies and the trunk, static IR drop within 2% per rail, full scan in eight chains with clock
gating, one pixel per clock, and a latency of at most four line times (5,504 clocks). ``cfg_clk`` stays at 25 MHz
and scan shift at 20 MHz.

The grade's constraints stand in their own folder (``constraints/fast``): the pix_clk period, and the two bounds of
one pix_clk period (the register port crossing and the reset release), at 10 ns; every other file is the released
levels' own, which stay byte for byte. The grade's layout runs the derivative's stages (spares, clock tree and
clock ECO, antenna check) with the grade's settings (``flow/fast/settings.tcl``, read after the derivative's) and
the grade's own stage scripts where they differ (``flow/fast``); from release 1.6 its clock tree is its own
(section Clock tree).

Figures marked (trial) come from the trial record (speed grade trial, commit 3e6a217); figures that rest on the
SRAMs' typical-only model are estimates.

The grade's budgets
-------------------

Timing at the slow corner: 10 ns, less 0.375 ns of uncertainty, about 0.3 ns of clock-path pessimism after common
path removal (the late/early derate spread of 1.092 against 0.95, 0.142, over about 2.1 ns of clock path below the
common point), about 0.8 ns of derated scan-flop clock-to-output and setup, leaves about 8.5 ns of derated logic and
wire on a register-to-register path (11.0 ns at 12.5 ns).

SRAM read in half a cycle
~~~~~~~~~~~~~~~~~~~~~~~~~

The macro gives read data after the falling edge of its clock: 0.383 to 0.529 ns in its typical view, 0.44 to
0.61 ns with the macro's late derate of 1.144 (the constraints' 10% OCV for a typical-only view times the 4%
aging; the cells take 5% times 4%, 1.092). The capture flops take the
data at the next rising edge, 5 ns after the falling one. Budget: 5.0 ns, less 0.61 ns of derated access, 0.375 ns
of uncertainty and about 0.3 ns of setup and clock pessimism, leaves about 3.7 ns for the ``dout0`` wire to the
capture flops (5.0 ns at 12.5 ns). The typical view carries no slow-corner slow-down and the falling edge carries the
clock's duty-cycle error, so the read keeps at least 1.2 ns of slack (the access doubled again and 0.2 ns of duty
cycle): all of it is an estimate. The read-data pins drive at most 27.6 fF, so the capture flops stay in the channel
at each macro's data edge, as on the derivative. The trial kept 2.595 ns (guided filter SRAM 3) to 3.372 ns on
these paths after the tree (trial), so the SRAM reads need no change. The address, mask and write data are set up
before the rising edge (0.103 ns) from registers of a whole cycle.

Port budgets
~~~~~~~~~~~~

The port budgets stay in ns as the requirements give them, against the clock's mean arrival at the registers:

- Sensor stream (west): 5.6 ns of input delay leaves 4.4 ns inside the block, less 0.375 ns of uncertainty, the
  capture flop's setup and the whole 0.6 ns skew (one register may sit the whole skew from the mean), about 3.1 ns
  from the pin to the first flop. The stream's input flops stand in the west strip
  within 300 um of the pins, with one buffer each at most: about 1 ns.
- ISP stream (east): 5.0 ns of output delay leaves 5.0 ns, less 0.375 ns of uncertainty, about 0.8 ns of derated
  clock-to-output and the whole 0.6 ns skew, about 3.2 ns from the output flop to the pin. The unmixing change moves
  its final add ahead of the resampling unit's output registers, which the run records report. The output flops (the
  resample unit's registers) stand in the east strip within 400 um of the pins: about 1 ns with one buffer.
- Register port (north): 20 ns each way, a half of the 40 ns ``cfg_clk`` period, unchanged.
- Scan ports: the pix_clk chains' ports take the stream budgets in the functional mode, as on the other levels.

Crossings
~~~~~~~~~

The register port's request and acknowledge cross through two-flop synchronizers; the held write flag, address,
data and read data that they qualify are bounded by one pix_clk period, now 10 ns, ignoring clock latency. The held
words and the request launch on the same ``cfg_clk`` edge (``kr_csr``: accept loads them and sets ``req_x``). The pix
side acts on the second synchronizer stage's output, so the held words are read no earlier than the second
``pix_clk`` edge after the request is first sampled: they have two periods, less setup. The bound of one period
ignores clock latency and leaves the second period for skew (up to 0.6 ns) and the request's own settling, as on the
released levels at 12.5 ns. The acknowledge and ``held_rdata`` back to ``cfg_clk`` work the same way. The synchronizer's first stage has the rest of the period to settle: 10 ns, less 0.8 ns of
clock-to-output and setup, about 9.2 ns (11.7 ns at 12.5 ns). With a resolution time constant of the order of
0.1 ns for a sky130 flop at the slow corner, e^(9.2/0.1) is about 10^40, so the failure rate stays negligible at a
change rate of one register write per frame. The tightest bounded path of the trial was the read data into
``held_rdata`` (+0.230 ns after the global route's repair, trial): it is watched at every later run. The reset
release reaches every clear pin within 10 ns: in the functional mode the pins reach only the synchronizers' first
stages (0.865 ns, trial); the test-mode bypass, which shift mode uses, crosses the die through the repaired reset
tree (+1.339 ns after the global route's repair, trial).

Hold
~~~~

Hold is repaired at both corners (ss with aging and ff) with the flow's margin, in the functional paths and, with
the scan enable left free in the repair sessions, in the shift paths, as on the derivative. The grade adds
register-to-register paths without logic (the added pixel delay stage and the registered pair base of the SRAM
address); their hold is the sign-off's, at ff in both modes, and the run records give hold at ff against the
derivative's (+0.086 ns at ff in release 1.4's derivative).

IR drop
~~~~~~~

Power scales with the clock. The derivative's sign-off estimate at 12.5 ns was 161.1 mW (release 1.4, its whole
sign-off): 102.4 mW in the SRAMs (at 8 mW each as the requirements count them, plus their pins' switching), 58.7 mW
in the logic. At 10 ns that is about 128 mW in the SRAMs (10 mW each, as the grade's limits give) and 73 mW in the
logic, about 201 mW in all (estimate), or 112 mA at 1.8 V. The derivative's drop was 0.615% (11.07 mV) at 161 mW on
a 2,998 um die; along a met5 strap fed from both ends the drop scales as I L / N, so the grade's is about
0.615 x (201 / 161) x (3,127 / 2,998) x (31 / 33) = 0.75% (estimate), against 2% per rail.

Pipeline changes
----------------

The grade's RTL is revision 3 with one patch (``eco/7_fast_rtl.patch``, applied after revision 3's six), in the
three units where the trial's paths were tightest (trial record, Path kinds). Each change traces to a group of the
trial; the figures are worst slack in ns on placement parasitics after the tree and after the global route's repair,
at the trial and with the change alone on the grade's floorplan, and are the grade's run records' to confirm on the
grade's netlist. The SRAM reads (2.6 ns and more) and the held address to DROPPED_COUNT (1.7 ns) need no change.

.. list-table::
   :header-rows: 1
   :widths: 18 47 35

   * - Unit
     - Change
     - Path group it answers (trial, ns)
   * - tentative
     - Pair sums beside the window: 18 registers, each the sum of two window neighbours plus half the rounding
       constant, loaded in the same clock as the window from the window's next value (so the row-start mirror and
       the mirrored columns after a row's end reach them exactly as they reach the window). The green estimate is
       then the average of two pairs, added in a low and a high half with a carry select. Latency unchanged.
     - window to green_stage1: 0.368 at the tree, 0.203 after global route; none under 1.0 afterwards on the
       listed groups
   * - unmixing
     - The ratio test rewritten in an equal form: stage 1 forms high x G - I - 1 in one multiply-add and low x G as
       two 4 x 12 products; stage 2 decides each threshold by one 22-bit subtraction. The products of stage 4 split
       each coefficient into a signed upper and an unsigned lower 6-bit half, and the final add moves behind stage 5
       into the path to the resampling unit's output registers. Thresholds, G and I are read in the same cycle as
       before, and the matrix selection (force_stage2, forced_stage2 and the selection at the row read) is not
       touched, so every pixel uses the same matrix cycle for cycle against the frame start. Latency unchanged.
     - row_coef to product_stage4 0.342, gf_g to high_product_stage1 0.420 (11 endpoints), thresholds and gf_g to
       low_quotient_stage1 0.234, pixel_stage3 to product_stage4 0.382
   * - guided filter
     - The coefficient products (sG x sG, sR x sG, sB x sG, sI x sG) over three stages instead of two (six 24 x 4
       partial products, two three-operand half sums, then the product), with the guide variance's excess
       formed from the half sums one clock ahead of the denominator; the covariance's round-up flag registered with
       the product; the residual and scale products in radix-4 digits with the triple of the multiplicand
       precomputed a stage earlier; the SRAM address stepping by one through each burst from a registered pair base
       and start strobes (same address sequence); the reciprocal's first remainder loaded into its register one
       cycle earlier. The added coefficient stage adds one clock (GF_LATENCY 27 to 28): the pixel delay line gets a
       stage to match and carries x, y, first and last. Epsilon needs no stage, since each row holds the value
       that it takes with its first column, as in revision 3. The column-sum SRAM schedule and the
       one-cycle running-sum loop (green_sum, green_top_sum) are not changed.
     - coefficient_product to den_top -0.216 placed, pixel_delay to red_high 0.117, window_g to
       coefficient_part2 0.251, recip to scale_low 0.262, g_sram[3].sram_addr -0.091 with global-route parasitics

The latency from the bench grows by one clock, from 4,168 to 4,169 clocks (the limit is 5,504). No stated cycle
count of the interface specification moves: the matrix copy and selection and the register port are untouched, and
each row of the guided filter holds the epsilon of its own frame.

Synthesis aim. At 10 ns synthesis sizes every path to just meet the period: a sum or product that the RTL makes
shallower comes back built of slower cells (ripples of full adders at about 1 ns a carry at the slow corner), so each
unit's change alone raised its worst paths by 0.05 to 0.4 ns, not the 1 ns aimed at. The grade's synthesis therefore
aims at 90% of the period (the layout estimate's aim figure at 0.9), which leaves about 1 ns of every path to the
layout: on revision 3 unchanged it took synthesis's estimate from 0.04 to 1.07 ns of spare time for 5% more cells
(39,653 to 41,659), and the slack after the global route's repair on the grade's floorplan from +0.489 to +0.928 ns
(floorplan trials, aim runs). The trial itself aims at the whole period.

Outline and floorplan
---------------------

The requirements ask for 1.6:1 with the long side east-west and at least 46% starting utilization, and the grade's
die may not pass the block's outline goal of 7,323,260 um² (the frozen level's die). The derivative's floorplan is
reused: its reasons still hold at 10 ns (the pipeline runs west to east; the line-buffer SRAMs stand in paired
columns A and B with their data edges facing a shared channel; the guided filter's four SRAMs stand in column C
beside strip BC; the SRAM reads keep their capture flops in the channels), and its column structure keeps the wires
of the timing-critical units short. What changes is the room around column C (trial, floorplan trials):

- On the derivative's floorplan at 60%, the trial's global route missed 3,510 tracks, all horizontal, in column C's
  single channel: nets that cross column C between strip BC and the east strip can only use its channels, and the
  guided filter's faster logic filled them.
- Capping the single channels' density at 30% moved the miss into the paired channel (2,426 to 3,432 tracks with it
  at 66 to 87 um); widening every channel without caps drew more logic into them (4,977).
- At 55% the core grows to 714 rows, tall enough for column C's channels at 80.26 um (paired) and 73.36 um (the
  first single), with the paired and single channels capped at 20% density during global placement. The trial's
  netlist then missed 64 tracks, and kept +0.489 ns after the global route's repair.

.. list-table:: The grade's outline (trial netlist; the grade's netlist is sized at its own synthesis)
   :header-rows: 1
   :widths: 45 55

   * - Item
     - Value
   * - utilization
     - 55% of the synthesized cells and the macros (at least 46%)
   * - die
     - 3,126.62 x 1,981.18 um = 6,194,397 um² (under 7,323,260 um²), core 3,086.14 x 1,942.08 um, 1.589:1
   * - column C channels
     - paired 80.26 um, single 73.36 um, north 121.66 um, each capped at 20% density in global placement
   * - columns A and B
     - paired channels of 149.26 um, as on the derivative

The grade's netlist goes to detailed routing only with its global route's overflow near the trial's and no edge
short of tracks; the fallback is 50% utilization (about 6.8 mm², within the goal), keeping the caps. The floorplan
check holds the grade to 55%, 1.6:1 within 2%, the pin sides, the keep-outs, the macro orientations,
the pairs, the chains and the routing layers.

Pins
~~~~

The specification's pin rules (section Floorplan) on the grade's outline, placed by the derivative's rules:
``s_axis_*`` on the west edge within 300 um about mid-height, ``m_axis_*`` on the east edge within 400 um about
mid-height, ``csr_*`` with ``cfg_clk`` and ``cfg_rst_n`` on the north edge above the east strip, ``pix_rst_n`` on the
west edge near the south, ``pix_clk`` on the south edge 30 um from the southwest corner, the test controls and scan
ports on the south edge, signal pins on met2 (north, south) and met3 (west, east).

Power grid
~~~~~~~~~~

The derivative's grid: met1 rails, met4 straps of 1.6 um every 100 um, met5 straps of 3.2 um every 60 um, the SRAM
rings reached from met5, and supply pins at both ends of every met5 strap on the west and east edges (the
sign-off's feed points, generated from the grade's power-grid stage). 1,942 um of core height gives 33 straps a
net. The drop is estimated above at 0.75%.

Clock tree
~~~~~~~~~~

Release 1.5 took the derivative's tree unchanged: six inverting levels of clkinv_16 from the pin at the southwest
corner to every leaf driver (root, trunk repeater, a bank of two, twelve hubs near the middle of the leaf drivers,
then two levels grouped by load), clock-gate copies for every eleven registers within 100 um, clkbuf_16 leaf buffers
for up to 26 free registers within 250 um, the trim on the global routes, the gate split after the tree, the clock
ECO after detailed routing, and the widening passes that draw the nets above the leaves on met4 and met5 at double
width and double spacing, as the clock-net rule asks. Its statement that the tree does not depend on the period did
not hold: on the grade's outline and netlist that tree gave 0.751 ns of skew (limit 0.6 ns).

The grade's targets, beyond the limits: skew at most 0.58 ns (20 ps of margin) within the 3.5 ns insertion, tree-pin
slew at most 0.38 ns at ss (20 ps), the typical-corner register clock-pin slew at most 0.145 ns (5 ps), and no clock
net above the leaves off the clock-net rule.

Where the skew arose. Every pix_clk sink's late arrival at ss, split into its stages (``scripts/clock_stages.tcl``
writes one row per sink, ``scripts/clock_stages.py`` sums them up; a stage counts its input net and its own cell), on
release 1.5's layout (route 3) with the sign-off's slow-corner parasitics:

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 28

   * - Stage
     - Delay, ns
     - Spread, ns
     - Share of variance
     - Latest less earliest sink, ns
     - Drivers at the ends
   * - pin to root, trunk
     - 0.526, 0.357
     - 0
     - 0
     - 0
     - one of each
   * - bank
     - 0.402 to 0.435
     - 0.034
     - -0.01
     - 0.000
     - clock_level4_1 / _0
   * - hub
     - 0.328 to 0.431
     - 0.104
     - 0.06
     - 0.059
     - clock_level3_3 / _8
   * - level 2
     - 0.265 to 0.502
     - 0.237
     - 0.40
     - 0.237
     - clock_level2_6 / _20
   * - level 1
     - 0.224 to 0.483
     - 0.259
     - 0.36
     - 0.215
     - clock_level1_33 / _29
   * - leaf driver
     - 0.269 to 0.585
     - 0.316
     - 0.19
     - 0.239
     - a leaf buffer / a matrix-store gate copy
   * - leaf net
     - 0.000 to 0.016
     - 0.016
     - 0.00
     - -0.001
     -

The share of variance of a stage is its covariance with the arrival over the arrival's variance (the shares sum
to 1); the last column splits the latest sink's arrival less the earliest's (0.750 ns) by stage. Level 2 and level 1
made three quarters of the spread: grouped by halving until a group fell within the load limit, their drivers
carried 0.103 to 0.323 pF and 0.110 to 0.295 pF (the tree stage's estimates), so their stages took from 0.265 to
0.502 ns and from 0.224 to 0.483 ns. After the tree, 102 gate copies split in two and 40 spare leaf buffers joined
level-1 nets, load that no level had counted. The earliest sinks were line-buffer SRAM clock pins on lightly loaded
level-1 and level-2 nets; the latest, registers behind a matrix-store gate copy after stages of 0.50 and 0.46 ns.
Hubs, with one to three level-2 drivers each, were the third source.

The tree now:

- Gate copies take at most 7 registers within 70 um as the tree stage makes them (the derivative's later split,
  done before the levels are grouped), and each spare module's leaf buffer stands beside the nearest leaf driver
  and joins the leaf drivers before the grouping (``flow/fast/spare_leaves.tcl``), so that every leaf driver is
  counted. A module whose flops the legalizer put more than 100 um apart gets a leaf buffer for each cluster,
  since one leaf net across them can pass the typical-corner clock-pin slew limit.
- Levels 1 and 2 cut their inputs into the fewest groups of equal estimated load within 0.30 pF (level kind
  ``even``: halving across the longer side at the cut where both sides carry the same load for each of their
  groups), level 2 into a multiple of twelve (24 drivers).
- The hubs take runs of level-2 drivers by angle around the hub point with their loads as even as the runs allow
  (one to three drivers a hub), as before; a hub then moves out toward its run until it carries at most 0.25 pF by
  the estimates (0.30 pF before), and a run whose hub meets that nowhere on the way is cut in two runs with a hub
  each: 13 hubs of 0.220 to 0.250 pF. The limit leaves the estimates' error (below) under the 0.33 pF at which a
  clkinv_16 reaches the 0.4 ns limit.
- The bank has four inverters of equal load from the hub point (level kind ``balanced``) in place of two; six put
  0.372 pF on the trunk repeater.
- The configuration clock's root inverter moves beside its pin on the north edge (``flow/fast/cfg_root.tcl``;
  52.7 um from it, 207.7 um where the tree builder put it), since that wire gave its input 0.396 ns of slew at ss.
- The trim on the global routes and the clock ECO after detailed routing stay, with the grade's slew limits for
  weakened drivers above the leaves: 0.30 ns on the global routes and 0.32 ns on the routed wires (0.34 and 0.36 ns
  on the derivative).
- A register alone on a leaf buffer takes the derivative's delay cells for a lone SRAM clock pin, to the ECO's
  skew goal.
- In the clock-layer stage, a gate pin that breaks the antenna ratio again after a diode gets back the next
  stronger cell of the trim's steps: the open tool's check gave no diode credit on via4 (a weakened gate copy,
  sdlclkp_2 with 0.318 um2 of CLK gate, stayed at 6.04 against 6.00 with one to five diodes), and the larger gate
  lowers every ratio of the pin. The finishing stage routes again with its met5 and antenna checks.
- Delay matching after detailed routing (``flow/fast/clock_pad.tcl``, a clock buffer in front of an early level-1
  driver, chosen on the clock ECO's extraction with a guard to the latest sink, an input-slew limit and a hold guard
  at the fast corner) was tried and is off: its smallest step is about 0.35 ns, it chooses on the timer's estimates
  of the wires that its buffers cut, and with the hub limit and cut runs no branch needs it.

Levels at the estimates' limits: the tree stage's loads are estimates (0.18 fF a micron of the rectilinear spanning
tree and 1.8 fF a pin), which on the routed trees read the tree nets' wire capacitance with a relative error of 16%
(standard deviation over the 126 nets above the leaves of one route, against the sign-off's extraction); no fit on
length, pin count and extent did better than 15%, since the error is the routes' own detours. The limits at the hub
level and the cut runs keep each level's real load clear of the slew limit rather than equal to the estimate.

Skew budget, as an allowance for the latest sink's arrival less the earliest's split by stage, on the sign-off's
parasitics at ss, against release 1.5 and the final layout (run record Speed grade clock closure):

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - Stage
     - Allowance, ns
     - Release 1.5, ns
     - Final layout, ns
   * - pin to root, trunk
     - 0.00
     - 0.000
     - 0.000
   * - bank
     - 0.07
     - 0.000
     - 0.067
   * - hub
     - 0.08
     - 0.059
     - 0.016
   * - level 2
     - 0.10
     - 0.237
     - 0.053
   * - level 1
     - 0.10
     - 0.215
     - 0.090
   * - leaf driver
     - 0.22
     - 0.239
     - 0.210
   * - leaf net
     - 0.01
     - 0.000
     - 0.001
   * - total
     - 0.58
     - 0.750
     - 0.437

Nothing bounds a stage's share by construction: the allowance is the target that the construction aims at, and
the split of each candidate against it names the stage to mend. Insertion, from the stages' upper delays on the final
layout: pin to root 0.56 ns, trunk 0.44 ns, bank 0.47 ns, hub 0.40 ns, level 2 0.39 ns, level 1 0.38 ns, leaf driver
0.52 ns and leaf net 0.02 ns: 3.18 ns against the measured latest sink at 3.102 ns, within 3.5 ns.

Which extraction judges a candidate. Five layouts measured with the global route's estimate, the flow's own
extraction of the final DEF (the kit's rules, as the clock ECO uses them) and the sign-off's:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - pix_clk skew, ns
     - global route
     - flow's extraction
     - sign-off's
   * - release 1.5 (route 3)
     - 0.660
     - 0.843
     - 0.751
   * - even loads (t8)
     - 0.463
     - 0.638
     - 0.628
   * - even loads with delay matching (p2)
     - 0.463
     - 0.590
     - 0.572
   * - hub limit 0.25 pF, bank of four, no delay matching (p7)
     - 0.460
     - 0.482
     - 0.465
   * - final: heavy runs cut (p9)
     - 0.369
     - 0.415
     - 0.437

The global route's estimate reads 0.068 to 0.165 ns below the sign-off's, since it prices the long met4 and met5
nets above the leaves poorly; the flow's extraction of the routed wires reads from 0.022 ns below to 0.092 ns above.
The global route therefore only screens (a candidate goes to detailed routing with its global-route skew well within
0.58 ns); candidates are judged on the routed layout with the sign-off's parasitics (``signoff run ... --only
clocks,electrical,slack -D fast_dir=build/FOLDER`` and the project's clock report and clock slew check on its
parasitics).

Spares
------

The spare plan's 40 modules of 25 cells (four buf_4 each) are placed as on the derivative. ECO 2's lesson: its
first-pixel strobe, driven by an or4_1, had no free spare buffer within a ``_1`` driver's slew reach (the nearest was
171 um away; the net reached 0.960 ns). The reach: at the slow corner with a 0.22 ns input slew, an or4_1 reaches
0.75 ns at 0.052 pF and an and2_1 at 0.048 pF (run-time Liberty). Less about 0.010 pF of the driver's own load and
0.002 pF for a buffer's input, the wire may take about 0.040 pF; at about 0.2 fF per um of routed wire and a detour
of 1.3 times the Manhattan distance, that is about 154 um for the or4_1 and 138 um for the and2_1 (0.048 pF less
0.012 pF). The weaker sets the reach: the routed layout holds every logic driver within 138 um of a spare buffer
(``make fast-check-spares``). The clock tree's legalization moves spare buffers by up to 10 um, so the
detailed-placement stage places further spare buf_4 cells where a logic driver would be more than 125 um from the
nearest spare buffer, and stops when one is; a second pass after the global route's repair does the same for the
cells that the tree and the repairs add.

The buffers stand on a grid of 110 um: a driver is at most one pitch from its grid square's middle, and the rest of
the reach leaves room for the buffer to find free sites. Each takes a spare tie cell's low output within 40 um, or a
tie cell of its own, and is held from repair like every spare cell. On the trial's netlist the modules' 160 buffers
left 11,059 of 49,301 drivers beyond 150 um (the farthest 386.4 um, 95% within 206.7 um), and at a first reach of
150 um 77 added buffers took the farthest to 149.7 um without moving a logic cell, the global route's result staying
the same (+0.496 ns after its repair). Measured on the first routed layout, 151 drivers that the tree and the
repairs had added stood beyond 138 um (the farthest 284.4 um), which the second pass answers. A metal-only change on
the grade would need its assignment to read these buffers as well as the modules'.

How it is judged
----------------

Each RTL change is judged at synthesis and at placement on the trial's floorplan; the RTL is taken to routing only
when the placed WNS at ss with the aging derate is within 5% of the period (at least -0.5 ns), and the tree and
global route then judge the layout before any detailed routing (no overflow, timing nearly met). Closure runs are
recorded by class. The whole sign-off runs with every own check (aging report at 10 ns, clock-net report, scan
flush, four-state reset simulation, floorplan check, signal layers, clock report) on the layout that looks closed.
