ECO 1: the dropped-frame count on the release 1.1 layout
=========================================================

Each run below edited the routed database of release 1.1 (``build/layout/11_finish.odb``, which ``make`` rebuilds
unchanged from the frozen sources) with the ECO stages of its day, and was judged by ``signoff run
signoff/kiowa_rgbir_eco1.toml --only ...`` with the checks named. The patch itself did not change between runs:
the new synthesis has 37,077 cells, and the cone script finds the same ten changed register inputs (``held_rdata``
bits 0 to 9) and eight new registers, 101 gates to add (8 of them inverters) and 87 cells to sweep, in every run,
with the same output from two runs (the seed is fixed).

The layout tool's own netlist update
------------------------------------

Before the cone script was written, the layout tool's own command that makes a routed design take on a new netlist
was tried on the release 1.1 database with the new synthesis. It changed 6,104 of 25,044 register, macro and port
inputs, took every scan flop back to its plain twin and dropped the 921 clock-gate copies, since the new netlist
has neither scan nor copies, and removed the wires of 20,187 nets. A functional ECO on a scan-inserted, routed
block cannot take that, so the edit is made by ``flow/eco_cones.py`` and the edit stage (the tool's messages are
kept with the tools).

First route, every wire free
----------------------------

The edit stage placed the new cells, clocked them from the leaf nearest in arrival and destroyed the wires of the
236 nets whose pins changed; the route stage then routed from new global routes with the frozen flow's settings.
``equiv`` passed (88 s): every cut of the cone was right.

.. code-block:: text

   fail layer/met5: 4 changes: _1169_ (M4M5_PR new at 1880.94 1467.1), _1187_ (M4M5_PR new at 1880.94 1456.9),
        clock_level1_55_out (M4M5_PR new at 2329.9 793.9), u_matrix_store.g_matrix[1].bank[124] (M4M5_PR new ...)
   fail nets_rerouted: 424 (at most 400)

The router put signal vias onto met5, moved a trunk net 600 um away from the edit (an antenna diode's
legalization had disturbed it) and moved the level-1 trunk net over the edit region. The leaf chosen was a
clock-gate copy's gated branch, which the leaf rule then excluded (leaves are clock buffers' nets). Fix: the route
stage holds every net that keeps its wires as fixed shapes, the trunk wider by one spacing, and routes only the
changed nets on met1 to met4 in a session of its own; ``flow/eco_splice.py`` puts their wires into the edit DEF.

Held nets and pin access
------------------------

With every other wire held, the router found no access point for 67 pins of new cells: held met1 and met2 wires
ran over them. Fix, in two steps: signal nets with a lower-layer wire at a new pin were left free to move aside
(276 nets), and later, to bring the rerouted nets back under the plan's 400, the edit stage put placement blockages
over the held wires' li1 and met1 (met1 and met2 for clock nets) within 150 um of the new cells, so no new pin
lands under a held wire and no net has to be freed.

First timing of the routed ECO
------------------------------

``--only parasitics,slack,electrical,clocks`` on the first held-net layout:

.. code-block:: text

   fail ss_100C_1v60: 20 of 52047 loaded nets have no or partial parasitics: _2214_, clock_leaf_212_out, eco1_n100 ...
   fail slew/func/ss_100C_1v60: 77 pins over; worst eco1_g56/A1 3.777 ns (at most 0.75)
   fail setup/func/ss_100C_1v60: -2.9356 ns, u_csr.held_addr[3]$_DFFE_PP_/Q to u_csr.held_rdata[1]$_DFFE_PP_/D
   fail slew/func/tt_025C_1v80: 186.84 ps (at most 150), u_csr.frame_count[14]$_DFFE_PP0P_/CLK; 16 of 10391 pins over

Causes and fixes:

* The new flops were created with plain brackets in their names, where the database escapes them, so the
  extraction could not pair their pins. The patch now writes names as the database keeps them.
* The new gates were all of size 1 on nets up to 700 um long. New gates with long outputs now take their strongest
  size, and slew, load and setup are repaired on the changed nets alone with every cell and net of release 1.1
  held (``repair_design`` and sizing-only setup repair).
* The leaf (clkbuf_4, 8 sinks) took all eight flops, in a second cluster 100 um from its own. The leaf rule now
  counts room by drive and the new flops are placed beside the leaf's sinks; design review E3.

Setup of the counter's clear, and the scan enable
-------------------------------------------------

.. code-block:: text

   fail setup/func/ss_100C_1v60: -0.3414 ns, u_csr.held_addr[6]$_DFFE_PP_/Q to u_csr.dropped_count[4]$_DFF_PP0_/D
   fail slew/func/ss_100C_1v60: 17 pins over; worst u_csr.dropped_count[5]$_DFF_PP0_/SCE 0.7685 ns (at most 0.75)

The clear is decoded from the held address through the register port's decode (6.35 ns at ss) and then passes
the whole adder of the new netlist, 12 gates; routed wires added about 1 ns to the placement estimate. The setup
repair now aims at 0.6 ns, by sizing only, which gives +0.80 ns on the estimate. The chain flop's scan-enable net
had no slew to spare for eight more pins: the new flops take their enable through a buffer of their own.

Cells moved by sizing
---------------------

.. code-block:: text

   fail placement: 2 changes: u_csr._06862_ (was 1843.22 1384.48 R0, is 1842.76 1384.48 R0),
        u_csr.g_bank[1].g_coef[5].value[11]$_DFF_PP0_ (was 1849.66 1392.64 MX, is 1850.12 1392.64 MX)
   fail ss_100C_1v60: 2 of 52068 loaded nets have no or partial parasitics: u_csr._00011_, u_matrix_store...

Sizing a new gate shifted a held neighbour by one site, although the neighbour was marked do-not-touch, and the
held wires of the moved cells' nets then missed their pins. Held cells are now fixed in place during the repair
as well as during legalization, and only new cells get the legalizer's padding.

Clock slew of the leaves
------------------------

The first whole sign-off (``signoff run ... -j 8 --record``) was stopped while DRC ran, once the cause below was
clear. Of the checks that had ended, all passed but clocks, and mutants ended OPEN under the tool row:

.. code-block:: text

   fail slew/func/tt_025C_1v80: 169.63 ps (at most 150), u_csr.dropped_count[5]$_DFF_PP0_/CLK; 12 of 10391 pins over
   OPEN mutants 1 of 2 items passed (25 of 30, the tool row)

The leaf (clkbuf_4) had 4 sinks and took 8 more, but the legalizer had to put the new flops up to 87 um from its
cluster. The new flops are now shared over leaves with room, at most 8 sinks on a clkbuf_4, each taking a group
of at least four: ``clock_leaf_213_out`` and ``clock_leaf_217_out`` take four each.

Whole sign-off of the ECO layout
--------------------------------

Layout of commit a56e5ce (``make eco-views``), then ``signoff run signoff/kiowa_rgbir_eco1.toml -j 8 --record``
(37 minutes, beside other work), ``make eco-checks eco-checks-clock`` on the run's extracted parasitics and the
ECO's reports (``runs/eco1_aging_slack.txt``, ``runs/eco1_clock_nets.txt``). ``runs/signoff.csv`` holds its
record under ``kiowa_rgbir_eco1``.

.. code-block:: text

   PASS  lock, design, size, structure, equiv (6 of 6), bench (16 of 16), crossings, coverage, gatesim (24 of 24), rtl
   PASS  frozen (7 of 7), placement, macros, grid, routing (0 violations), antenna, lvs (10 of 10), drc (3 of 3)
   PASS  parasitics, corners, slack (45 of 45), clocks (16 of 16), electrical (19 of 19), sdc, constrained,
         exceptions, power, ir
   OPEN  mutants      1 of 2 items passed  (25 of 30, the tool row; 19 of 20 on the control draw)
   OPEN  goals        6 of 7 items passed  (nets_rerouted 406, at most 400)
   SIGNOFF OPEN kiowa_rgbir_eco1 (not signed off): 28 passed; open: mutants, goals; not applicable: rebuilt, levels, faults, record

The project's own checks on the ECO layout all pass:

.. code-block:: text

   CHECK reset_x PASS unknown=0 samples=536                       (patched RTL)
   CHECK reset_x_netlist PASS unknown=0 samples=536
   CHECK scan_shift PASS lengths=1476,1477,1476,1485,1476,1477,1477,47
   CHECK clock_slew PASS worst=0.365ns at ss_100C_1v60/func:clock_level1_74/A
   CHECK clock_nets PASS nets=122 off_rule=0
   CHECK aging_slack PASS wns=0.074 tns=0.000 unaged_wns=0.520 unaged_tns=0.000 hold=0.097
   CHECK signal_layers PASS nets_on_met5=0 met5_um=0.0
   pix_clk: 10354 sinks, insertion 2.713 to 3.306 ns, skew 0.593 ns (limits 3.50 and 0.60)
   clock report: PASS

The counter's flops take their clock through ``clock_leaf_213`` and ``clock_leaf_217`` (clkbuf_4, now 8 sinks
each) and arrive at 3.22 ns, inside the tree's spread:

.. code-block:: text

   stages to u_csr.dropped_count[0]$_DFF_PP0_/CLK:
     clock_root_0       clkinv_16   0.548  0.548
     clock_trunk_0      clkinv_16   0.963  0.415
     clock_level4_0     clkinv_16   1.450  0.487
     clock_level3_4     clkinv_16   1.863  0.413
     clock_level2_19    clkinv_16   2.328  0.465
     clock_level1_39    clkinv_16   2.729  0.402
     clock_leaf_213     clkbuf_4    3.220  0.491
     sink                           3.224  0.003

.. list-table:: Release 1.1 against the ECO layout
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.1 (94a6e94)
     - ECO 1 (a56e5ce)
   * - cells added, removed, moved (plan: 140, 110, 0)
     -
     - 130, 87, 0
   * - nets routed again (plan: 400)
     -
     - 406
   * - setup at ss_100C_1v60, aged (ns)
     - +0.610 func, +1.545 shift
     - +0.074 func and shift (held address to ``dropped_count[4]``)
   * - setup without aging (ns)
     - +1.060
     - +0.520
   * - hold at ff_n40C_1v95 / ss_100C_1v60 (ns)
     - +0.097 / +0.506
     - +0.097 / +0.506
   * - pix_clk insertion, skew, own report (ns)
     - 2.713 to 3.306, 0.593
     - 2.713 to 3.306, 0.593
   * - register clock-pin slew at tt (ps)
     - 149.3
     - 149.3
   * - power, of it SRAM (estimate)
     - 158.1 mW, 102.4 mW
     - 158.2 mW, 102.4 mW
   * - IR drop (estimate)
     - 0.61%
     - 0.61%
   * - cell area, utilization
     - 599,314 um², 49.4%
     - 600,238 um², 49.4%
   * - scan flops, chain 3
     - 10,383, 1,477
     - 10,391, 1,485

The worst setup path is the counter's clear: the held address through the register port's decode and the new
adder, bounded at 12.5 ns from the holding registers. Open: the mutant tool row as at release 1.1, and the goal on
rerouted nets (406 against the plan's 400), whose cause is given in ``signoff/pending``.
