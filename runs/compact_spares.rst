Compact derivative with spares: placement, clock closure and sign-off
=====================================================================

The compact derivative laid out again with the 40 spare modules of the spare cell plan, on release 1.3's outline,
floorplan and flow, with the three margins of release 1.3 to take back. Layout runs used four threads pinned to
four CPUs. Figures through the SRAMs rest on their typical-only view and are estimates. Skew and insertion are the
own clock report's (``make compact-checks-clock``: every flop and SRAM clock pin, ss_100C_1v60 with the aged late
derate, on the sign-off's extracted parasitics) unless a line names the clock ECO's own extraction, which reads
about 0.13 ns later than the sign-off's.

Route 1: spares after global placement, as sinks of the tree
-------------------------------------------------------------

The first layout (commit 9e2d066 and the scan-input fix of 46ca48c) added the spares after global placement and
let the tree builder take the 160 spare flops as sinks. The tree had 322 leaf buffers for 4,172 free sinks where
release 1.3 had 301 for 4,012, and 80, 25, 12 and 2 drivers on the levels above where release 1.3 had 74, 23, 12
and 2: the spare flops formed 21 leaves of two to four flops, and the new grouping moved the hubs. A sign-off run of
``clocks`` and ``slack`` alone, with the own clock report on its parasitics:

.. code-block:: text

   pix_clk: 10514 sinks, insertion 2.559 to 3.234 ns, skew 0.675 ns (limits 3.50 and 0.60)
   FAIL pix_clk: skew 0.675 ns over 0.60 ns
   slew/func/tt_025C_1v80  146.6 ps (at most 150), u_csr.g_bank[2].g_coef[5].value[3]$_DFF_PP0_/CLK

The earliest sinks were spare flops on their own small leaves (``spare_03``, 2.751 ns on the clock ECO's
extraction), the latest the register banks behind ``clock_level3_10``, whose net ran 1,060 um with 0.422 ns of slew.
This route also extracted the clock ECO's parasitics from the drawn copy of the clock nets (the fix of release 1.3's
slew estimate), for arrivals as well as for slew, and that copy read the sinks about 0.06 ns later again.

Route 2 kept the clock ECO's arrivals on the wires as routed and used the drawn copy for the slew of drivers above
the leaves only, and restored any weakened leaf driver over the leaf slew limit: 0.678 ns on the ECO's own
extraction before its rounds and 0.806 ns after them, and the clock-layer stage then stopped on an antenna
violation at a gate copy's clock pin that its pin diode did not cure. Not kept.

Route 3: the tree over the logic's sinks alone
----------------------------------------------

The trial tree stage now runs the frozen stage in a session of its own on a copy of the placement whose spare
flops have no clock, and each spare flop then joins the nearest leaf buffer's net (``flow/compact/7_trial_cts.tcl``,
``flow/compact/spare_clock.tcl``). The tree had 307 leaves and 75, 23, 12 and 2 drivers: close to release 1.3's, but
not equal, since legalizing the spares had moved logic cells. One hub, ``clock_level3_3``, now drove a single load
1,495 um away, routed 1,624 um with 0.497 ns of slew, and the ECO's extraction gave 0.687 ns of skew. A lower hub
load limit (0.25 pF, route 4) moved five hubs toward their loads but loaded the bank's two drivers to 0.361 and
0.432 pF and gave 0.783 ns. Neither was kept.

Route 5: spares in free sites after detailed placement (commit 5bbf58a, the final layout)
-----------------------------------------------------------------------------------------

The spares go in once the logic is legalized, and only they move in their own legalization
(``flow/compact/6_detail_place.tcl``, ``flow/compact/spares.tcl``). Every logic cell keeps release 1.3's place, and
the tree is release 1.3's: 301 leaves for 4,012 sinks, 74, 23, 12 and 2 drivers with the same estimated loads.
Each spare flop joins a ``pix_clk`` chain between its two nearest neighbours, and joins the nearest leaf buffer's
net once the tree is built (the farthest 557 um from its leaf buffer, in the register banks' bins where every
register is behind a clock gate). The clock ECO on its own extraction:

.. code-block:: text

   clock eco on drawn wires, round 1: 7 drivers above the leaves given their cells back
   clock eco round 1: sinks 2.824 to 3.428 ns, skew 0.604 ns
   clock eco round 2: sinks 2.824 to 3.360 ns, skew 0.536 ns

Placement of the spares: 40 modules in 28 of the 35 bins; the largest distance from a logic cell to the nearest
module is 441 um (95% within 202 um). 29 of the 960 spare cells settled more than 50 um from their module's site and
7 more than 100 um, the farthest 654 um, in the two densest bins of the guided filter. Global route: 449 tracks of
overflow on 376 gcell edges before its repair (release 1.3: 186); detailed route without violations.

The whole sign-off (``make compact-signoff``) passed every check but two:

.. code-block:: text

   OPEN  mutants      1 of 2 items passed
   FAIL  record       17 of 19 items passed
         fail cell_area_um2: 6.2469e+05, recorded as 5.9742e+05 (within 1.19e+04)
         fail wire_length_um: 3.0527e+06, recorded as 2.8657e+06 (within 5.73e+04)
   figures: die_area_um2=5.6701e+06 setup_slack_ns=0.72401 hold_slack_ns=0.086466 power_mw=161.09
   SIGNOFF FAIL kiowa_rgbir_compact (not signed off): 28 passed; failed: record; open: mutants

``record`` failed because ``runs/signoff.csv`` still held release 1.3's figures: the cell area rose by 27,266 um²,
of which the spares are 10,210 um² (the rest was not broken down), and the wire length by 187,000 um. The row now holds this run's figures. ``mutants`` is open on the
derivative's tool row (25 of 30 in this run, the shared survivor's proof cut off). Own checks:

.. code-block:: text

   CHECK reset_x PASS unknown=0 samples=536
   CHECK reset_x_netlist PASS unknown=0 samples=536
   CHECK scan_shift PASS lengths=1501,1501,1501,1501,1500,1500,1500,47
   CHECK clock_slew FAIL worst=0.415ns at ss_100C_1v60/func:clock_level2_17/A
   CHECK clock_nets PASS nets=118 off_rule=0
   CHECK aging_slack PASS wns=0.724 tns=0.000 unaged_wns=1.180 unaged_tns=0.000 hold=0.086
   CHECK signal_layers PASS nets_on_met5=0 met5_um=0.0
   pix_clk: 10514 sinks, insertion 2.650 to 3.223 ns, skew 0.572 ns (limits 3.50 and 0.60)
   floorplan check: PASS (scan_chains 8 chains of 1501 1501 1501 1501 1500 1500 1500 47 flops)

The clock slew failure is at two hub nets of the sector level, both driven by ``clkinv_16``, the strongest tree
cell, so the clock ECO has nothing to give back there. ``clock_level3_2`` drives a single load 1,512 um away: routed
1,717 um with 668 um on met4 beside signal wires, 0.354 pF (0.206 fF/um) and 0.415 ns, where release 1.3 routed the
same net 1,523 um mostly on met5, 0.216 pF (0.142 fF/um) and 0.266 ns. ``clock_level3_0`` reads 0.414 ns over 1,427
um. The spares raised the signal congestion around these runs, and the router led them onto met4.

Routes 6 to 8: three attempts at the hub nets
---------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 30 40 30

   * - Attempt
     - Result
     - Kept
   * - 6: a hub driver whose farthest load lies beyond 1,100 um moves toward its loads' middle (five moved,
       78 to 454 um)
     - the ECO's extraction: skew 0.739 ns after its rounds, sinks up to 3.565 ns
     - no
   * - 7: a net above the leaves whose strongest driver passes 0.36 ns on the drawn wires is routed again after
       the clock ECO (six nets)
     - sign-off parasitics: ``clock_level3_2`` 0.425 ns (627 um still on met4), skew 0.684 ns
     - no
   * - 8: a ``clkbuf_16`` repeater halfway along the two hub runs beyond 1,300 um
     - the ECO's extraction: skew 1.014 ns, the repeated branches the latest at 3.771 ns
     - no

Route 9 rebuilt commit 5bbf58a's scripts and settings, and its clock ECO printed route 5's lines exactly; its whole
sign-off and own checks repeated route 5's figures (above) exactly.

Route 10: the spare flops' scan enable on the tree (commit f2796f7, the release layout)
---------------------------------------------------------------------------------------

The landing checks run the derivative's flow through detailed placement with the floorplan check, and on route
5's placed design that check failed: the 160 spare flops' scan enables sat on the ``scan_en`` port's own net
(``scan_enable_tree``: 161 pins against at most 64), since the spares go in after the placement's repair has built
the scan enable tree; the later stages' repair had buffered them by the final layout (1 pin). The spare flops now
join the nearest net of that tree (f2796f7), and the check passes on the placed design. Every logic cell and the
trial tree stay as in route 5, but the repairs after the tree then differ, and the clock came out elsewhere:

.. code-block:: text

   clock eco round 1: sinks 2.814 to 3.405 ns, skew 0.591 ns
   clock eco: 72 drivers changed; sinks 2.814 to 3.437 ns, skew 0.622 ns on the routed wires
   clocks and slack alone (sign-off): slew/func/tt_025C_1v80 151.48 ps (at most 150), 9 of 10551 pins over
   setup_slack_ns=0.3147 hold_slack_ns=0.0894

The worst tt pin is the one of route 5 (a coefficient flop of the register port's bank 2), on the same
``sdlclkp_4`` gate copy, whose leaf net now runs 163 um against 150 um. The release run rebuilt this layout from a
clean clone of eb76704 (``runs/release_1_4.rst``):

.. code-block:: text

   FAIL  antenna      scan_in[4] and scan_in[7] on met4 at their port buffers (ratio 5535.62 and 5611.47, at most 2773.88)
   FAIL  clocks       slew/func/tt_025C_1v80 151.48 ps (at most 150), 9 of 10551 pins over
   FAIL  record       setup_slack_ns 0.31469, recorded as 0.72401 (route 5's figures, since replaced)
   SIGNOFF FAIL kiowa_rgbir_compact (not signed off): 25 passed; failed: antenna, clocks, record; open: mutants
   CHECK clock_slew FAIL worst=0.417ns at ss_100C_1v60/func:clock_level2_0/A
   CHECK aging_slack PASS wns=0.315 tns=0.000 unaged_wns=0.802 unaged_tns=0.000 hold=0.089
   pix_clk: 10514 sinks, insertion 2.581 to 3.260 ns, skew 0.679 ns (limits 3.50 and 0.60)   FAIL

Route 5 stays the best closure of the derivative with spares, and route 10 is the one that the committed scripts
build. The clock closure's margins (tens of ps) are smaller than the changes that a small edit upstream brings
about; the next step is a tree whose hub runs and gate-copy groups are planned against the routed capacitance,
not another trim.

Route 11: four buffers a module, input port buffers beside their pins
---------------------------------------------------------------------

The metal-only change of ECO 2 used up the spare buffers first, so each module now holds four ``buf_4`` (spare
counts in ``flow/compact/settings.tcl``): 40 modules of 25 cells and a tie cell, 1,040 cells. The scan input antenna
misses of the release build had a cause that a diode could not cure. Repair had put each port's buffer beside its
first flop, 460 um from the pin, so the port net ran up the whole way on met4 into one ``dlygate4sd1_1`` gate. A
``diode_2`` on that net (``ANTENNA_13`` was there already) lifts the met4 side-area limit only from 400 to 2,774,
against a ratio of 5,536. The detailed placement stage now moves an input port's single buffer beside its pin when it
stands more than 50 um away (seven ports, ``flow/compact/6_detail_place.tcl``), so the long wire hangs on the
buffer's output. Sign-off ``--only clocks,antenna,slack,electrical`` (``build/signoff/wk_compact_11``) and the own
clock checks on its parasitics:

.. code-block:: text

   antenna: 0 nets break an antenna rule
   slew/func/tt_025C_1v80  149.3 ps (at most 150), u_csr.g_bank[2].g_coef[6].value[5]$_DFF_PP0_/CLK
   setup_slack_ns=0.69066 hold_slack_ns=0.091043
   CHECK clock_slew FAIL worst=0.402ns at ss_100C_1v60/func:clock_level2_17/A
   pix_clk: 10514 sinks, insertion 2.575 to 3.250 ns, skew 0.674 ns (limits 3.50 and 0.60)

A moved port buffer at the south edge is now the logic cell farthest from a spare module (460 um, 441 um before), and
the chains keep their lengths (four of 1,501 and three of 1,500). Kept. The latest sink was a coefficient flop of the
register port's bank 5 behind ``u_csr.g_bank[5].u_gate.u_gate_copy17`` (nine flops over 84 um, 0.589 ns through the
gate at the slow corner), so the gate copies that set the tt slew also set the latest arrival.

Routes 12 to 14: the register banks' gate copies
------------------------------------------------

Of the 1,019 gates and copies of route 11, the worst tt pins were all on ``sdlclkp_4`` copies of the register port's
coefficient banks and the matrix store that drive nine flops over 84 to 99 um (half-perimeter). The frozen stage's
groups allow 11 within 100 um.

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - Route
     - Result
     - Kept
   * - 12: hub load 0.26 pF and a bank of three
     - trial: hubs 0.120 to 0.258 pF, bank 0.199 to 0.302 pF; the clock ECO's extraction: sinks 2.711 to 3.539 ns,
       skew 0.828 ns
     - no
   * - 13: gate-copy span 80 um in the tree build (1,141 gates and copies)
     - the trim's latest sink 3.420 ns (route 11: 3.170 ns); ECO extraction 2.924 to 3.565 ns, skew 0.641 ns; the
       clock-layer stage stopped: the pin diodes did not cure ``u_matrix_store.g_matrix[9].u_gate.u_gate_copy8/CLK``
     - no
   * - 14: wide gate copies split in two once the tree is built (144 copies of more than seven flops over more than
       70 um, ``flow/compact/gate_split.tcl``)
     - ECO extraction 2.767 to 3.325 ns, skew 0.557 ns; sign-off below
     - yes

Route 13 rebuilt the whole tree around the extra copies and moved every level above them. Route 14 keeps the tree as
built and only adds one clock pin to each split copy's level-1 net. Its sign-off (``build/signoff/wk_compact_12``):

.. code-block:: text

   slew/func/tt_025C_1v80  135.27 ps (at most 150), u_matrix_store.g_matrix[4].bank[36]$_DFF_PP0_/CLK
   setup_slack_ns=0.69943 hold_slack_ns=0.077209
   antenna: net10775 on met4 at u_matrix_store._2051_/B (ratio 3126.35, at most 3091.96)
   CHECK clock_slew PASS worst=0.397ns at ss_100C_1v60/func:clock_level2_22/A
   pix_clk: 10514 sinks, insertion 2.592 to 3.183 ns, skew 0.591 ns (limits 3.50 and 0.60)

The new antenna miss has a driver and a diode, and the router's own check read its ratio as 703. The kit's cell
views give ``diode_2`` a gate area of 0.4347 um² as well as its diffusion, and the router's check adds that to the
gate area of every net that holds a diode, which put this net's ratio 4.45 times lower. The platform's views, which
the sign-off reads, give the diode its diffusion alone. The scan inputs of the release build carried a diode too, so
the same cause hid them.

Routes 15 to 19: the hub runs and the clock ECO
-----------------------------------------------

Route 14's worst clock slew and its latest sink were on the same hub, ``clock_level3_3`` (1,158 um, 417 um of it on
met4, two ``clkinv_16`` loads of 0.038 pF each). The latest path took 0.441, 0.436 and 0.427 ns through the hub and
the two levels below it, and the earliest 0.269 and 0.259 ns through two lightly loaded levels.

.. list-table::
   :header-rows: 1
   :widths: 34 46 20

   * - Route
     - Result
     - Kept
   * - 15: wire cost 0.20 fF/um and a bank of three
     - trial: hubs 0.140 to 0.300 pF, bank 0.244 to 0.308 pF; ECO extraction 2.812 to 3.563 ns, skew 0.751 ns
     - no
   * - 16: hubs at the middle of the leaf drivers (no shift toward the pin)
     - trial: hubs 0.189 to 0.294 pF, bank 0.256 to 0.292 pF; ECO extraction 2.687 to 3.368 ns, skew 0.682 ns
     - no
   * - 17: the clock ECO's goals at 0.45 and 0.46 ns (and at 0.42 and 0.43 ns)
     - ECO extraction 0.575 ns in both: the late side gave 126 and 212 drivers their cells back, whose larger inputs
       slowed the levels above them (latest 3.342 ns)
     - no
   * - 18: level-1 groups up to 0.28 pF
     - trial: 81 level-1 drivers, bank 0.314 to 0.333 pF; ECO extraction 0.814 ns in its first round (stopped)
     - no
   * - 19: the clock ECO's early side on level-1 drivers too, their slew judged on the drawn wires
     - four more drivers tried, none kept: the same layout as route 14
     - no

A hub moved toward its far loads shortens its own run by what it adds to the bank's, and each of the two bank
inverters already carries six hubs. Pricing the hubs at 0.21 fF/um moved seven of them 29 to 338 um on route 14's
tree, which would have added about 0.1 pF to each bank net. Every bank of three came out later and wider.

Routes 20 and 21: the open tool's antenna check in the detailed route stage
---------------------------------------------------------------------------

The detailed route stage now writes its DEF, runs the open tool's ``check_antennas`` on the views that the sign-off
reads (``flow/compact/antenna_check.tcl``), puts a diode in the next row over each gate pin that it names and routes
those nets again. It repeats that until the check is clean, at most four times. Route 20 ran it after the clock ECO.
It found net10775 and cured it in one try, but the route that followed moved the clock nets' neighbours
(``build/signoff/wk_compact_14``):

.. code-block:: text

   antenna: 0 nets break an antenna rule
   slew/func/tt_025C_1v80  138.37 ps;  setup_slack_ns=0.70036 hold_slack_ns=0.073303
   CHECK clock_slew FAIL worst=0.402ns at ss_100C_1v60/func:clock_level2_22/A
   pix_clk: 10514 sinks, insertion 2.522 to 3.158 ns, skew 0.636 ns (limits 3.50 and 0.60)

Route 21 (commit 9ac66a3) runs the check before the clock ECO, whose extraction then sees the signal routes as they
stay, and again after the ECO's own route (clean there). It was the layout that commit 9ac66a3 builds (``make
compact-gds`` in a clean folder; a second build from scratch gave the same DEF, byte for byte). Sign-off
(``build/signoff/wk_compact_15``), own clock checks and the placed design's floorplan check:

.. code-block:: text

   antenna diode pin_diode_0 by u_matrix_store._2051_/B on net10775
   clock eco: 105 drivers changed; sinks 2.766 to 3.347 ns, skew 0.581 ns on the routed wires
   antenna: 0 nets break an antenna rule
   PASS electrical 19 of 19;  PASS slack 45 of 45
   slew/func/tt_025C_1v80  135.24 ps (at most 150), u_matrix_store.g_matrix[4].bank[36]$_DFF_PP0_/CLK
   setup_slack_ns=0.67464 hold_slack_ns=0.088977
   CHECK clock_slew PASS worst=0.376ns at ss_100C_1v60/func:clock_level2_22/A
   pix_clk: 10514 sinks, insertion 2.630 to 3.165 ns, skew 0.535 ns (limits 3.50 and 0.60)
   floorplan check: PASS (scan_enable_tree 1 pin on the port's own net; chains 1501 1501 1501 1501 1500 1500 1500 47)

Route 22 was route 21 with the split span at 60 um (222 copies split). The ECO's extraction put it at 0.579 ns too,
but on the sign-off's parasitics (``build/signoff/wk_compact_vs``) the skew was 0.725 ns and the clock slew 0.440 ns
at the same pin, ``clock_level2_22/A``. Its router had taken ``clock_level3_3`` 1,443 um with 699 um on met4, against
1,183 um with 452 um on met4 on route 21, and its widening passes routed six more level-1 nets again. Not kept.

The margins of route 21 are held, but they rest on where the router takes a dozen hub nets. Between routes 14, 20,
21 and 22 the same tree gave 0.376 to 0.440 ns at that hub pin and 0.535 to 0.725 ns of skew, and the clock ECO's
extraction, taken before the widening passes, saw none of that spread. The cure is a tree whose hub runs are short
enough, or routed on fixed guides, for the route to stop mattering, not another trim.

Margins with four buffers a module (routes 21 and 23)
-----------------------------------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Margin
     - Release 1.3
     - Route 21
     - Goal
   * - skew, own clock report
     - 0.566 ns (34 ps)
     - 0.535 ns (65 ps)
     - at least 20 ps: held
   * - register clock-pin slew at tt, sign-off
     - 149.04 ps (1.0 ps)
     - 135.24 ps (14.8 ps)
     - at least 5 ps: held
   * - clock slew at every tree pin at ss, own check
     - 0.394 ns (6 ps)
     - 0.376 ns (24 ps)
     - at least 20 ps: held
   * - setup at ss, aged; hold at ff (sign-off)
     - +0.699 ns; +0.088 ns
     - +0.675 ns; +0.089 ns
     -

The project's own checks on route 21 (on the parasitics of ``build/signoff/wk_compact_15``, which was extracted from
the same DEF) and the floorplan check of the final layout:

.. code-block:: text

   CHECK reset_x PASS unknown=0 samples=536
   CHECK reset_x_netlist PASS unknown=0 samples=536
   CHECK scan_shift PASS lengths=1501,1501,1501,1501,1500,1500,1500,47
   CHECK clock_slew PASS worst=0.376ns at ss_100C_1v60/func:clock_level2_22/A
   CHECK clock_nets FAIL nets=118 off_rule=1
   CHECK aging_slack PASS wns=0.675 tns=0.000 unaged_wns=1.148 unaged_tns=0.000 hold=0.089
   CHECK signal_layers PASS nets_on_met5=0 met5_um=0.0
   floorplan check: PASS (scan_enable_tree 11714 of 11714 scan enables reached, 1 pin on the port's own net)

The whole sign-off of route 21 (``build/signoff/wk_compact_21``) passed lock, design, size, structure, placement,
crossings, routing, equivalence, grid, bench, power and LVS, and its antenna check found no net (the pending row for
the scan inputs now matches nothing). It stopped at coverage when the machine's disk filled, so mutants, coverage,
gate-level simulation, the RTL check, the record and the timing checks of that run did not complete. A second run of
the rest (``build/signoff/wk_compact_21b``) passed macros, corners, exceptions, constrained, sdc and IR drop (0.61%
at worst) and DRC.

``clock_nets`` failed on route 21 on one net, ``clock_level4_0_out``, the bank inverter's net among the hubs: 3.0 um
of met4 at the default width (``met4 TAPER ( 1318735 1021700 ) ( 1321750 * )``). The last widening pass left this net
with wire below met4, so the clock-layer stage routed it again from new global routes, and that stage takes its own
wires as they are. Route 10 had nothing for that stage to route again.

Route 23: one more widening pass at the finish
----------------------------------------------

The derivative's finish stage (``flow/compact/11_finish.tcl``) now runs one more pass like the widening passes
before the fillers: it draws at the rule's width what the clock-layer stage's new routes left tapered and lets the
router mend what that breaks, with the clock nets routed first. On route 21's database it drew 25 segments of the
118 clock nets above the leaves, and no clock net was left below met4 beyond pin access. The stage took seconds,
and the DEF of ``make compact-gds`` in the working build equals the trial's byte for byte. The sign-off of route 23
(``--only clocks,antenna,routing,drc,slack,electrical``, ``build/signoff/wk_compact_cn``) and the own checks on its
parasitics:

.. code-block:: text

   PASS antenna, electrical (19 of 19), slack (45 of 45), routing, clocks (16 of 16), drc (3 of 3)
   slew/func/tt_025C_1v80  135.24 ps (at most 150), u_matrix_store.g_matrix[4].bank[36]$_DFF_PP0_/CLK
   setup_slack_ns=0.674643 hold_slack_ns=0.089033
   CHECK reset_x PASS unknown=0 samples=536
   CHECK reset_x_netlist PASS unknown=0 samples=536
   CHECK scan_shift PASS lengths=1501,1501,1501,1501,1500,1500,1500,47
   CHECK clock_slew PASS worst=0.376ns at ss_100C_1v60/func:clock_level2_22/A
   CHECK clock_nets PASS nets=118 off_rule=0
   CHECK aging_slack PASS wns=0.675 tns=0.000 unaged_wns=1.148 unaged_tns=0.000 hold=0.089
   CHECK signal_layers PASS nets_on_met5=0 met5_um=0.0
   pix_clk: 10514 sinks, insertion 2.630 to 3.165 ns, skew 0.535 ns (limits 3.50 and 0.60)

Route 23 keeps route 21's margins and passes ``clock_nets``; it is the release layout (its whole sign-off is in the
release record).

Margins against release 1.3
---------------------------

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Margin
     - Release 1.3
     - With spares (route 5)
     - Goal
   * - skew, own clock report
     - 0.566 ns (34 ps)
     - 0.572 ns (28 ps)
     - at least 20 ps: held
   * - register clock-pin slew at tt, sign-off
     - 149.04 ps (1.0 ps)
     - 148.5 ps (1.5 ps)
     - at least 5 ps: not held
   * - clock slew at every tree pin at ss, own check
     - 0.394 ns (6 ps)
     - 0.415 ns (-15 ps)
     - at least 20 ps: not held
   * - setup at ss, aged; hold at ff
     - +0.699 ns; +0.088 ns
     - +0.724 ns; +0.086 ns
     - (release build, route 10: +0.315 ns; +0.089 ns; skew 0.679 ns; tt slew 151.48 ps; clock slew 0.417 ns)
   * - static IR drop (estimate); power on the workload (estimate)
     - 0.60%; 158.8 mW
     - 0.62% (VSS), 0.59% (VDD); 161.1 mW
     -

The register clock-pin slew at tt is not set by the trim's leaf limit, as release 1.3's record had it: the worst
pin is on a gate copy that keeps its strongest cell (``sdlclkp_4`` driving nine coefficient flops of the register
port's bank 2 over 150 um), which no trim limit touches. The leaf limit of 0.22 ns and the ECO's restore of weakened
leaf drivers over it took the slowest weakened leaves back but moved the worst pin only from 149.04 to 148.5 ps.
Holding 5 ps would take smaller gate-copy groups in the register banks, so more gate copies and a tree balanced
anew; route 5 did not try it. The clock slew fix that release 1.3 named was made: the clock ECO judges drivers above
the leaves on the drawn wires (route 5 gave seven of them their cells back, and ``clock_level3_11``, the weakened hub
of release 1.3, reads 0.369 ns), but the two hub nets above now miss for another cause, their route.
