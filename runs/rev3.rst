Revision 3's frame configuration holds
======================================

The runs that gave revision 3 and the speed grade the frame configuration holds of the revision 3 plan, and laid
revision 3 out anew on the derivative's rules (level ``kiowa_rgbir_rev3``) in place of ECO 2. Timing is at
ss_100C_1v60 with OCV and the 4% late aging derate, hold at ff; figures through the SRAMs rest on their
typical-only view and are estimates.

The defect
----------

Revision 3's guided filter registered ``frame_eps`` on every clock, and the stream input loads it at the next
frame's start edge. A 32x8 frame (EPSILON 4000, the last line period 103 clocks) whose next TUSER came 238 clocks
after line 7's first pixel, on the clock after the last sample of mirrored row 9 (BLANKING), sent output row 6
whole, but its columns 16 to 31 were computed with the next frame's EPSILON (16); with the TUSER at 240, columns 20
to 31. The frames that reproduce it (``eco/9_frame_hold_cases.patch``) fail the ``malformed`` run on revision 3
without the epsilon hold, and pass without those frames:

.. code-block:: text

   ERROR 850212.5 ns, cycle 68017: frame 54 (32x8 BLANKING): row 6 column 16 TDATA 8ba43a, expected 8b843b
   852812.5 ns: frame 54 (32x8 BLANKING): 7 of 8 rows out, 16 beats differ
   873137.5 ns: frame 56 (32x8 BLANKING): 7 of 8 rows out, 12 beats differ
   summary: 52 frames checked, 327 rows, 23061 beats, 28 errors
   BENCH FAIL

The wrong samples equal the model's output at EPSILON 16. The speed grade fails the same columns at 10 ns. A
TUSER 32 to 37 clocks after a LINE_SHORT line's TLAST, also suspected, gave the next frame's epsilon only to pairs
whose pixels use a sample at or past the cut: the reader's 484 runs (W from 16 to 128) on the design without the
hold found no specified sample changed.

The reading and H1
------------------

A reader with no part in the mend worked it through (design review, section Revision 3's frame configuration
holds): the row's first column reaches the filter at E0 + 6, ``epsilon`` loads at E0 + 7, the last read of
``epsilon_36`` is at E0 + W + 16 (W + 17 on the grade), and the next load no earlier than E0 + W + 38. Sweeps of
BLANKING at every offset for W = 16, 64 and 1280 matched the model bit for bit with the hold (93 runs each; 39 fail
without it). The reader found H1: a narrow frame whose line 3 ends without TLAST, followed at once by a TUSER,
sends output row 0 whole, and the unmixing stage read the next frame's CONTROL for it. The copy of the three
fields taken with row 0's first column mends it; the narrow frames of the cases patch fail without the copy and
pass with it:

.. code-block:: text

   ERROR 883775.0 ns, cycle 70702: frame 58 (16x8 LINE_LONG): row 0 column 0 TDATA 5bf0fb, expected 5bf324
   ERROR 892375.0 ns, cycle 71390: frame 60 (16x8 LINE_LONG): row 0 column 0 TDATA 5bf373, expected 5bf324
   ERROR 900975.0 ns, cycle 72078: frame 62 (16x8 GAP): row 0 column 0 TDATA 5bf0fb, expected 5bf324

Frames 58, 60, 62 and 64 lose 4, 8, 4 and 12 beats (28 in all), in row 0's specified columns alone, at 12.5 ns on
revision 3 and at 10 ns on the grade. The bench patch also requires the row of a line cut by a line error, which it
had only checked when it came; every existing line-error frame passes the stricter rule.

Bench, mutants and the side-by-side comparison
----------------------------------------------

On the final patches (commit 4430f4b's, with the later regenerated grade patches, which change no content):

.. code-block:: text

   kiowa_rgbir_rev3: PASS lock, design, bench 16 of 16, coverage, mutants 2 of 2 (survivors 8, 11, 12, 31 of 30;
                     control survivor 92), bench_latency_clocks=4168
   kiowa_rgbir_fast: PASS lock, design, bench 16 of 16, coverage, mutants 2 of 2, bench_latency_clocks=4169
   fast-compare:     COMPARE PASS seeds 1 to 6, D=1, sweep=85/85, mismatches=0

Revision 3's mutant check decided its shared survivor in time in both runs, so the tool row that ECO 2 carried is
not needed here.

Layouts
-------

Before the change, the speed grade of release 1.6 was rebuilt on this machine from the committed sources: netlist
md5 6c903937 and DEF md5 bc23dccf, byte for byte release 1.6's.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Run
     - Netlist and change
     - Result
   * - rev3 r1
     - epsilon hold only; the derivative's stages and settings
     - stopped in the clock-layer stage: clock_leaf_300/A broke the antenna ratio again after its diode (via4 6.01
       against 6.00), which the derivative's form of the stage does not cure
   * - rev3 r2
     - the same, with the grade's clock-layer form (``flow/clock_layer_diodes.tcl``)
     - routed (clock_leaf_300 given back clkbuf_8, try 3); setup +0.589 ns, hold +0.076 ns, electrical passes;
       ``clocks`` fails: 205.81 ps at tt on spare_33_ff_2/CLK, 30 pins over 150 ps. Spare flops had joined the
       nearest leaf net up to 878 um away (module 33 in column C's single channel, on a leaf 463 um off)
   * - rev3 r3
     - both holds; spare flops on leaf buffers of their own by cluster (the grade's leaf hook)
     - 45 spare leaves for 40 modules, the farthest 734.5 um from its cluster; ``clocks`` passes, setup
       +0.614 ns, hold +0.035 ns; ``electrical`` fails: scan_in[1] reaches logic with no buffer (port check)
   * - rev3 r4
     - input port buffers at their pins as on the grade (``flow/port_buffers.tcl``, 19 ports)
     - whole sign-off: SIGNOFF PASS (29 checks), setup +0.491 ns, hold +0.052 ns; the own checks pass but the
       clock report: skew 0.675 ns (2.660 to 3.334 ns) over 10,541 sinks, the derivative's tree with level 2 at
       0.327 to 0.493 ns and level 1 at 0.271 to 0.441 ns between the earliest and the latest sink
   * - rev3 r5
     - the grade's clock tree (gate copies of 7 within 70 um, levels of equal load, hub limit, bank of four)
     - clocks, electrical and slack pass (setup +0.639 ns, hold +0.107 ns); clock report: skew 0.750 ns, 1% to
       99% 0.584 ns, standard deviation 102 ps (139 ps on r4). The latest sinks sit under clock_level2_1 (stage
       0.588 ns): it grouped two level-1 drivers at y = 560 um with one at y = 1,066 um across line-buffer SRAM 1,
       and the router took its net about 300 um east around the macro; the earliest are spare module 15's flops
       under a hub that the trim had weakened to clkinv_4
   * - rev3 r6
     - r5 with the way around the SRAMs counted in the wire estimate of levels 2 to 4
       (``flow/rev3/macro_detour.tcl``)
     - setup +0.592 ns, hold +0.069 ns; clock report: skew 0.798 ns. Level 2 now spans 0.244 to 0.433 ns, but the
       bank's estimated loads rose from 0.20 to 0.22 pF to 0.36 to 0.44 pF and the hubs moved out: bank and hub
       stages spread by 0.170 and 0.240 ns (0.071 and 0.133 ns on r5), the sector of hub clock_level3_9 (0.186 ns)
       the earliest
   * - rev3 r7
     - the way around the SRAMs counted at level 2 alone
     - clocks, electrical and slack pass: setup +0.614 ns, hold +0.106 ns; clock report: skew 0.485 ns (2.615 to
       3.100 ns), 1% to 99% 0.405 ns, standard deviation 97 ps; stages spread by 0.066 (bank), 0.136 (hub), 0.113
       (level 2) and 0.099 ns (level 1); taken
   * - grade g1
     - epsilon hold only
     - setup +0.899 ns, hold +0.111 ns, electrical passes; ``clocks`` fails: 154.96 ps at tt on spare_33_ff_0/CLK
       (4 pins), two flops of module 33 744 um from the other two on one leaf between them
   * - grade g2
     - both holds; spare leaves by cluster within 100 um (42 leaves, the farthest 225.4 um)
     - clocks, electrical and slack pass: setup +0.982 ns, hold +0.090 ns; the project's clock report on those
       parasitics: skew 0.515 ns, insertion 2.605 to 3.120 ns; taken. The port buffers moved to a shared file
       afterwards rebuilt it byte for byte (DEF md5 672572a8)

Each run above was judged with ``signoff run ... --only clocks,electrical,slack`` in a folder of its own, and from
r4 on with the project's clock report and the stage decomposition (``scripts/clock_stages.tcl`` and ``.py``) on
those parasitics.

Final layouts
-------------

Both taken layouts passed their whole sign-off, run with ``--record`` (release record Release 1.7):

.. code-block:: text

   SIGNOFF PASS kiowa_rgbir_rev3: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... power_mw=164.41 period_ns=12.5 setup_slack_ns=0.61391 hold_slack_ns=0.1057
   SIGNOFF PASS kiowa_rgbir_fast: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   figures: ... power_mw=209.29 period_ns=10 setup_slack_ns=0.98167 hold_slack_ns=0.090034

.. list-table:: Before and after
   :header-rows: 1
   :widths: 34 17 17 16 16

   * - Figure
     - ECO 2 (1.4)
     - Revision 3 r7
     - Grade (1.6)
     - Grade g2
   * - setup at ss, aged; hold at ff
     - +0.387; +0.089 ns
     - +0.614; +0.106 ns
     - +0.643; +0.105 ns
     - +0.982; +0.090 ns
   * - skew (clock report); tree-pin slew at ss
     - 0.540; 0.377 ns
     - 0.485; 0.364 ns
     - 0.437; 0.373 ns
     - 0.515; 0.365 ns
   * - register clock-pin slew at tt
     - 135.2 ps
     - 132.26 ps
     - 135.1 ps
     - 136.18 ps

Not run: the holds on a clean clone with ``--release``, and a four-state simulation of the epsilon register's
start (the reset check runs four-state on the whole design and passes, which covers the control outputs).
