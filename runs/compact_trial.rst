Compact derivative: floorplan trial at placement and global route
===================================================================

The derivative's floorplan (the compact derivative plan, sections Outline to Channels) was taken through the
floorplan, power grid, scan swap, global placement, scan stitching, detailed placement, the trial clock tree, the
final clock tree and global route with ``make compact-trial`` (four threads, pinned to CPUs 4 to 7), and judged
there before any detailed routing. Timing is at ss_100C_1v60 with the aged derates and 0.375 ns of uncertainty;
every path through an SRAM uses its typical-only view scaled by the derates, so those figures are estimates.
The netlist is revision 2's synthesis (37,077 cells, 440,668 um²).

Both trials used the same outline and macro places, and both passed the floorplan check:

.. code-block:: text

   die 2997.82 x 1891.42 um, core 2957.34 x 1852.32 um, 681 rows
   die area 5670137 um2
   strips: west 200.0 um, others 236.0 um
   channels: columns A and B paired 149.26 um, column C paired 66.46 um, single 59.56 and 59.56 um
   PASS outline                core 2957.3 x 1852.3 um, 1.597:1 east-west
   PASS utilization            60.0% from the synthesized netlist, 62.8% placed with taps, scan and buffers
   PASS macro_pairs            3 pairs, each MX macro below an R0 macro across a channel
   PASS macro_spacing          closest macros 59.6 um apart
   PASS southwest_corner       nearest macro 200.1 um from the corner
   PASS scan_chains            8 chains of 1477 1478 1478 1477 1478 1478 1478 47 flops
   floorplan check: PASS

Trial 1: the plan as written (commit 8bc3076)
---------------------------------------------

Global route, before its repairs:

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   met1            462601        117926           25.49%             6 /  0 / 603
   met2            510889        136411           26.70%             0 /  2 / 29
   met3            508187        126133           24.82%             1 /  0 / 63
   met4            361614         54978           15.20%             0 /  0 /  0
   Total          2019516        435646           21.57%             7 /  2 / 695
   Tightest area (2056.2, 455.4) (2083.8, 483.0) um: 111% of what detailed routing can fill

The congestion map (``runs/compact_trial_congestion_1.png``, drawn by ``scripts/congestion_map.py`` from the
router's report; macros grey, over-full routing cells red) puts 560 of the 695 missing tracks in one place: the
west mouth of column C's paired channel, between guided-filter SRAMs 0 and 1 (x 2,000 to 2,400 um, y 435 to
502 um). The report names the guided filter's window and statistic nets (``right_i``, ``centre_i``, ``left_i``,
``lane_a_delay``) and their buffers there, not the SRAM pins' nets alone.

Cause: the placer filled the channel's nine rows to 60% (901 cells, 10,872 um², mostly ``a22o``, ``o22ai`` and
``a221o`` of the guided filter's read multiplexers and window) because the channel lies between the SRAMs and
strip BC. Their wires to strip BC crossed the 132 data nets at the mouth. The plan had the capture flops and
write drivers there, about 64 flops and their buffers. Setup after the global route's repairs was +0.481 ns and
hold +0.150 ns; the floorplan was sound, the channel's contents were not.

Fix: a partial blockage of 30% density over the paired channel's rows during global placement (about three times
what the capture flops and their drivers need), removed after global placement because the detailed placement's
check counts the fixed taps under it as overlaps (``flow/compact/4_place.tcl``). The first attempt kept the
blockage to detailed placement and stopped there on that check.

Trial 2: with the partial blockage (commit dc94e68)
---------------------------------------------------

.. code-block:: text

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Congestion
   met1            462382        119483           25.84%             3 /  0 / 106
   met2            510889        133575           26.15%             0 /  3 / 36
   met3            508187        124752           24.55%             1 /  0 / 37
   met4            361614         53611           14.83%             0 /  1 /  7
   Total          2019297        431592           21.37%             4 /  4 / 186
   Tightest area (1076.4, 690.0) (1104.0, 717.6) um: 105% of what detailed routing can fill

The paired channel holds 499 cells (4,975 um²) and is clear on the map (``runs/compact_trial_congestion_2.png``).
What is left is a thin vertical band over column B's gap above line buffer 4 (x about 1,670 um, where a met4
strap runs, y 1,100 to 1,400 um) and a spot at line buffer 4's west control pins (x about 1,080 um, y about
700 um). Release 1.1's global route kept an overflow of 133, which detailed routing cleared.

The placement picture (``runs/compact_trial_placement.png``, placement density after the clock tree) shows the
logic in strips AB and BC and in the two gaps above the line-buffer pairs, with the west and east strips lightly
filled.

Worst paths after the clock tree, on placement parasitics with propagated clocks (``scripts/trial_paths.tcl`` on
the ``8_cts`` database):

.. code-block:: text

   u_tentative.green_stage1[m1][m1][10]/D     +0.378   pix_clk, tentative interpolation
   u_unmix.product_stage4[0][22]/D            +0.513   matrix row product
   u_guided_filter.blue_low[20]/D             +0.520   guided filter
   u_csr.dropped_count[4]/D                   +1.635   held address to DROPPED_COUNT (path delay group)
   read half cycle, worst per SRAM            +3.800 (guided filter 3) to +4.763 (line buffer 0), estimate

After the global route and its repairs: setup +0.673 ns, hold +0.150 ns, no violation of slew, capacitance or
fanout. The clock on placement parasitics: six inverting levels (root 0.559 ns at its output, trunk repeater
0.889 ns), leaf drivers at 2.753 ns, insertion 2.312 to 2.754 ns, skew 0.442 ns (an estimate before routing;
limits 3.5 and 0.6 ns).

Judgement: the floorplan at 60% and 1.6:1 meets the trial's marks (overflow near release 1.1's, setup and hold
met, no channel congested), so the same database went on to detailed routing with ``make compact-gds``. No
other floorplan was needed: 60% was not given up.
