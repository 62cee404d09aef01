ECO 1 plan: dropped-frame count
===============================

ECO 1 adds the DROPPED_COUNT register to the closed layout of release 1.1 and makes VERSION read revision 2. It is
made as a late change to a closed block: the frozen RTL, scripts and database stay as they are, and a scripted
stage edits the routed database. This page gives the change, the patch, the cone and cell count, and the plans for
placement, clock, scan and routing. The register itself is specified in the Kiowa-RGBIR interface specification,
sections Dropped frames and Requests that meet.

The change
----------

Software sees malformed input only as sticky STATUS flags. DROPPED_COUNT (0x09) counts the frames lost since reset,
saturating at 255, and any write clears it. A frame is lost on LINE_SHORT, LINE_LONG or GAP (the frame being
received), FRAME_SHORT or BLANKING (the frame before the TUSER) and CONFIG (the frame ignored at its TUSER).
FRAME_LONG loses nothing. VERSION reads 0x020A. No port, pin, clock, mode or timing budget changes.

All of it sits in the register block. The stream input already sends one-cycle error pulses to the register
block for STATUS, so the counter reads the same seven pulses and no other unit changes.

================  ==========================================================================================
Error pulses      one group (LINE_SHORT, LINE_LONG, GAP, CONFIG) loses the current frame, the other (FRAME_SHORT,
                  BLANKING) the previous one. The counter adds the OR of each group, 0, 1 or 2, so a frame whose
                  conditions overlap still counts once.
Counter           8 bits with an asynchronous reset on ``pix_rst_n``, updated every cycle: cleared first by a
                  write, then the sum of the losses, held at 255 on a carry out.
Read              a new case of the read multiplexer, ``{8'd0, count}`` at 0x09.
VERSION           the constant 0x010A becomes 0x020A, so bits 8 and 9 of the read data change.
================  ==========================================================================================

The patch
---------

The frozen sources are never edited. ``make eco-sources`` copies the RTL, the testbench, the model and the case
generator to ``build/eco1/src`` and applies the patches in ``eco/`` in name order:

* ``1_dropped_count_rtl.patch``: the register block (about 30 lines).
* ``2_dropped_count_cases.patch``: the case generator's register model, so that scripted reads expect revision 2.
* ``3_dropped_count_bench.patch``: the testbench, which checks the new register in its existing runs.

The cases are then generated again from the patched generator, and the ECO's design description
(``eco/kiowa_rgbir_eco1.json``) names the patched copies.

Cone and cell count
-------------------

The patched RTL is synthesized with the frozen synthesis script. Its netlist is not a small edit of the frozen
one, because synthesis trades slack for area over the whole design and a change in one unit moves cells
everywhere (37,077 cells against 37,873). Only the registers whose inputs changed are taken from it, and they are
found by function, not by name.

``flow/eco_cones.py`` gives every net of both netlists a signature, its value under 65,536 random assignments of
the registers, ports and macro outputs (scan held off), and compares each register input of the new netlist with
the same register's input in the routed database. The inputs that differ are exactly those that the RTL change
explains, and each new register's fan-in is new:

=======================================  ============================================
Register inputs                          Cause
=======================================  ============================================
``held_rdata[7:0]``, D                   read of DROPPED_COUNT at 0x09
``held_rdata[9:8]``, D                   VERSION 0x010A becomes 0x020A
``dropped_count[7:0]``                   new register
=======================================  ============================================

For each changed input the script walks back through the new netlist's gates and stops at every net whose
signature a net of the database already has, or has inverted (an inverter is then added). Nets that take a value
in fewer than 64 of the patterns are never matched, since two rare signatures can meet by chance. Scan enable and
``test_mode`` are random like every other input, so that a net behind the test-mode reset bypass is never taken
for the synchronizer output in front of it. The seed is fixed, and two runs give the same patch. Every gate
behind a matched net is reused, so only the top of the read multiplexer and the counter are new. The proof of
the final netlist against the new synthesis (the sign-off's ``equiv``) shows that every cut was right.

Dead gates are swept from the old inputs of the changed pins: a cell goes when nothing reads its outputs any more.

==================================  ==========  =====================================================
Cells                               Planned     Reason
==================================  ==========  =====================================================
gates added                         101         read multiplexer tops and counter, 8 of them inverters
flops added                         8           ``dropped_count[7:0]``, as scan flops
buffers added                       up to 31    slew of the long new nets, the new flops' scan enable
cells removed                       87          old multiplexer tops and their repair buffers
cells moved                         0           every unchanged cell is fixed
==================================  ==========  =====================================================

The sign-off configuration of the ECO holds these as goals with room for repair buffers and diodes: at most 140
cells added, at most 110 removed, none moved, and at most 400 nets routed again (about 110 new nets, the 90 or so
nets that gain or lose a pin, the scan and clock nets of the new flops and the neighbours that the router moves).

Placement
---------

The error flops of the stream input lie at about (1,780, 1,310) um, STATUS and FRAME_COUNT at (1,815, 1,360), and
the read data registers at (2,100, 1,840). Each new cell starts at the mean position of the cells that it
connects to, found in a few rounds so that new cells pull on each other; nets of more than 16 pins (reset, scan
enable) pull on nothing. The new flops are then moved beside the sinks of the clock leaf that they join, and the
other new cells follow them in a second set of rounds. Legalization puts the new cells into free sites with every
unchanged cell fixed, so none moves, and with placement blockages over the clock nets' met1 and met2 wires within
150 um of the new cells, since those wires are held in routing and would shut in a pin below them. Blocking the
sites under every signal wire's met1 as well pushed new cells 100 to 300 um from their places, so signal wires are
handled in routing instead. Fill cells are taken out before and put back
after, by the same rule, so only the gaps that new cells use change. ``runs/eco1_region.png`` shows the
region.

Clock
-----

The new flops are ungated ``pix_clk`` flops, like STATUS. They hang on an existing leaf buffer, chosen by
measured arrival at the slow corner on the extracted parasitics of release 1.1 (the hand-off SPEF, which reads
about 0.2 ns later than the sign-off's extraction throughout):

* candidates are the ``pix_clk`` leaf nets with a clock buffer as driver within 120 um of the new flops' mean
  position;
* a leaf has room by its buffer's drive: at most 8 sinks on clkbuf_4, 16 on clkbuf_8 and 20 on clkbuf_16. The
  tree's own leaves reach 130 to 140 ps of clock-pin slew at the typical corner with 15 or 16 compact sinks on
  clkbuf_8 and up to 125 ps with 8 on clkbuf_4, against the limit of 150 ps, and the new flops add a second
  cluster to each leaf they join;
* the leaves are taken in order of how near their latest sink's arrival is to the mean arrival at the flops that
  feed the counter (the error flops), so that the counter's paths from those flops keep the skew that they would
  have between neighbours, each up to its room and only for a group of at least four new flops.

In the ECO layout ``clock_leaf_213_out`` and ``clock_leaf_217_out`` (clkbuf_4, 4 sinks each) take four flops
each.

The leaves near the counter, as measured on release 1.1 (slow corner, extracted, arrival of the latest sink):

=====================  ==========  =====  ==================  ===============================
Leaf net               Driver      Sinks  Latest arrival, ns  Sinks it clocks
=====================  ==========  =====  ==================  ===============================
``clock_leaf_198_out``  clkbuf_8   15     3.155               error flops, STATUS
``clock_leaf_185_out``  clkbuf_8   16     3.162               error flops
``clock_leaf_210_out``  clkbuf_8   15     3.169               STATUS, FRAME_COUNT
``clock_leaf_212_out``  clkbuf_4   8      3.167               FRAME_COUNT, STATUS
``clock_leaf_213_out``  clkbuf_4   4      3.115               FRAME_COUNT
``clock_leaf_214_out``  clkbuf_4   2      3.096               register block
``clock_leaf_215_out``  clkbuf_4   1      2.980               register block
=====================  ==========  =====  ==================  ===============================

Today the skew leaves 7 ps to its limit of 0.6 ns (2.713 to 3.306 ns), and the latest sinks are register-port
clock-gate copies. The leaves near the counter arrive at 2.98 to 3.17 ns, so eight more sinks on one of them
stay under the latest arrival and neither the insertion nor the skew grows. The stage prints the candidate table
and the choice. On the extracted ECO layout, insertion must stay at most 3.5 ns and skew at most 0.6 ns
(``make checks-clock``, which also gives the stage table from the clock pin to a new flop).

Scan
----

The new flops are scan flops (``sdfrtp``). Their scan enable comes through a buffer of their own from the net of
the chain flop that they join, since that net has no slew to spare for eight more pins. They go into the
``pix_clk`` chain of the nearest ``pix_clk`` chain flop that is not a synchronizer: the link into that flop is cut,
and the new flops are put in it in order of a nearest-neighbour walk. That chain grows by eight, and every
chain stays in one clock domain. The scan description is written again from the ECO netlist, and the scan flush
runs through all eight chains.

Routing
-------

Only nets whose pins changed lose their wires: the new nets, the nets that gain or lose a pin, and the nets of
the removed cells. In a session of its own, every other net is held as fixed shapes, and the trunk's met4 and met5
shapes are held one spacing wider so that new wires keep its double spacing. Signal nets with li1 or met1 wire over a new cell's pin
are left free to move aside (159 nets, of which the router moved 61), and no clock net but the leaves that take
the new flops. The router then makes new global routes and routes the free nets on met1 to met4, with the frozen flow's
antenna handling (diodes by the pins that a first route leaves over the ratio). Their wires are spliced into the
edit stage's DEF, fill goes back in, and the result is the ECO layout. The clock nets above the leaves and met5
therefore come out unchanged: the ECO's ``[frozen]`` table holds met5 and the clock tree, and ``clock_nets`` runs
on the ECO layout. The first runs, with every wire free, had the router move a trunk net and put signal vias onto
met5.

Timing
------

No repair touches an unchanged cell or net. The new paths are error flops to the counter (one adder of 8 bits),
the counter to the read data registers (about 700 um and a multiplexer), and the held address to the clear. The
last one is the longest: the register port's address decode takes half the period before the clear enters the
counter's adder, against the bound of 12.5 ns from the holding registers. On placement estimates, with every cell
and net of release 1.1 held, new gates whose outputs span more than 150 um take their strongest size, setup is
mended by sizing the new gates to a margin of 0.6 ns (wires after routing took about 0.5 ns more than the
estimate), and the slew and load still over their limits with a margin of 20% get buffers. Hold is judged by the
sign-off at every corner and mode; a link that misses would get a delay cell.

Checks and records
------------------

``make ci`` runs the ECO's lock, design, bench, mutants and coverage and its early check on the ECO's synthesized
netlist. ``make signoff`` builds the frozen level and then the ECO and runs the whole sign-off and the own checks
of each. ``make handoff`` gives the hand-off set of revision 2 and compares its LEF with release 1.1's. The run
table lists each ECO run that decided something, and the integration and release notes give what changed for
chip integration.

Hazards
-------

The design review of this plan lists each hazard with its covering test or run, in the design review table
(rows E1 onward).
