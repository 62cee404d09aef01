ECO 2: revision 3 in the metal of the derivative with spares
=============================================================

ECO 2 (level ``kiowa_rgbir_eco2``) makes revision 3 on the routed database of the compact derivative with spares
(commit 5bbf58a's layout), as the ECO 2 plan sets out. The stages run by ``make eco2-layout`` with four threads
pinned to CPUs 8 to 11. Figures through the SRAMs rest on their typical-only view and are estimates.

Stages (commit c2ec9e9)
-----------------------

.. code-block:: text

   eco cones: 10 register pins changed, 15 registers added, 35 gates added, 50 nets added
   eco2 module: 35 gate outputs, 38 inputs (1 more read as complements), 25 outputs
   eco2 assign: 15 flops, 45 gates and 13 buffers on spares of 8 modules, 0 inverters taken from the layout
   kinds: and2_1 10, buf_4 13, inv_2 2, mux2_1 18, nand2_1 3, nor2_1 3, or2_1 9, sdfrtp_1 15
   distance: mean 113.5 um, largest 320.9 um (Manhattan, from the cell's place to its spare)
   new nets: 73, 12458 um of half-perimeter
   long, no free buffer near the driver: 7 nets of 305 to 480 um
   needed of the spares within 300 um of the cone's middle (1410, 1291): and2_1 10 of 8 (SHORT),
     buf_4 13 of 10 (SHORT), mux2_1 18 of 19, or2_1 9 of 8 (SHORT), sdfrtp_1 15 of 16
   eco2 rewire: 73 spares, 58 nets created, 15 flop outputs kept, 207 spare pins and 10 register inputs moved
   eco2 dead logic: 0 cells, 0 inputs tied
   eco2 route: 52949 nets held, 119 to route, signal layers met1 to met3
   eco2 route result: 0 routing violations, 0 antenna violations

The first splice left three new buffered nets without wires (``u_stream_in.frame_matrix[0]_buffered`` and two of
``frame_matrix_held``), which the views' extraction reported as open: the list of routed nets named them with
plain brackets and the DEF with escaped ones. The splice now matches both spellings and stops on a listed net that
it cannot find (c2ec9e9; seen to stop on a list with an unknown net).

Against the start DEF (``flow/eco2_count.py``):

.. code-block:: text

   nets_rerouted: 125
     new: 58
     pins changed: 61
     moved by the router: 6
   cells changed: 0, special nets unchanged, pins unchanged

The sign-off's ``frozen`` and ``goals`` checks on this layout:

.. code-block:: text

   PASS  frozen       9 of 9 items passed   (base_layers, pins, pin_order, outline, clock_tree, via3, met4, via4, met5)
   goals cells_added 0, cells_removed 0, cells_moved 0, cells_resized 0 (at most 0), nets_rerouted 125 (at most 150)

The per-layer comparison of the two GDS files (``scripts/gds_layers.py``) finds every base layer equal and
changes only on ``mcon``, ``met1``, ``via``, ``met2``, ``via2`` and ``met3``. The router writes its contacts as
cells: 2,101 such instances are new, and the ``li1`` enclosures of the 253 new ``li1``-to-``met1`` contacts lie
inside the cells' own ``li1``, so the ``li1`` mask is unchanged. The comparison failed, as it must, on a copy of
the GDS with one poly rectangle added.

Timing and slew of the new logic
--------------------------------

The plan expected the new paths to close easily but for the force multiplexer. On the first layout's extracted
parasitics at ss with the aged derates (a timing session on the sign-off's SPEF, before the whole sign-off):

.. code-block:: text

   new flops                15 endpoints: setup +0.858 ns, hold +0.306 ns
   held_rdata read-back      6 endpoints: setup -0.083 ns (held_rdata[2], the held-address max delay)
   matrix_stage2 (force)     4 endpoints: setup -1.692 ns (matrix_stage2[2])
   max slew: 3.13 ns at u_csr._04164_/Y, the CONTROL read decode, which now reaches six spares

Causes, from the paths:

- The force path took an AND ahead of the multiplexer: synthesis mapped the rectification multiplexer again with
  the clamp, so the count passed ``spare_26_and2_0`` and ``spare_27_mux2_3`` (0.84 and 1.10 ns), and the old
  ``a21oi_1`` at the end of the count drove the wire to them.
- Old drivers sized for a few local loads now reach spares 150 to 500 um away: the read decode (3.13 ns of slew),
  an ``o21ai_0`` in the read multiplexer that drives ``spare_31_and2_1`` (1.90 ns), and the strobes of the 15 load
  multiplexers, spread over five modules (1.8 ns).
- The cone took 73 spares of eight modules. Each module has two ``buf_4``, and the ten within 300 um of the cone
  were used up after 13 buffers, leaving seven new nets and every widened old net without one.

Attempt 2 kept the rectification multiplexers as multiplexers, widened the buffer rule (150 um, a buffer up to
200 um from its driver) and gave each old net that reaches more than two spares, or a spare beyond 150 um, a buffer
at the spares' middle. It used 17 buffers and left 31 nets without one; on its own extraction the force path came
to -1.187 ns, the read-back to -1.894 ns (an old net of the read multiplexer now ran through a buffer 175 um away),
and 138 pins were over the slew limit. Not kept; the stages stay as in attempt 1.

Whole sign-off of attempt 1
---------------------------

``make eco2-signoff`` on attempt 1 (the derivative's layout of 5bbf58a, stages of c2ec9e9):

.. code-block:: text

   PASS  equiv        6 of 6 items passed     (the used spares paired with revision 3's registers by function)
   PASS  frozen       9 of 9 items passed
   FAIL  electrical   9 of 19 items passed
         slew/func/ss_100C_1v60 95 pins over; worst spare_29_nand2_0/B 3.133 ns (at most 0.75)
         capacitance/func/ss_100C_1v60 7 pins over; worst u_csr._04164_/Y 110.2 fF (at most 50.36)
   FAIL  slack        43 of 45 items passed
         setup/func/ss_100C_1v60 -1.6907 ns, u_unmix.ir_tentative_stage1[3]$_DFF_P_/Q to u_unmix.matrix_stage2[2]$_DFF_P_/D
         setup/shift/ss_100C_1v60 -0.081314 ns, u_csr.held_addr[3]$_DFFE_PP_/Q to u_csr.held_rdata[2]$_DFFE_PP_/D
   OPEN  mutants      1 of 2 items passed     (the tool row)
   PASS  goals        8 of 8 items passed     (cells 0, 0, 0, 0; nets_rerouted 125 of at most 150)
   FAIL  record       17 of 19 items passed   (figures estimated from the derivative; now recorded)
   SIGNOFF FAIL kiowa_rgbir_eco2 (not signed off): 27 passed; failed: slack, electrical, record; open: mutants

DRC, LVS, antennas, routing, the bench on the netlist, the netlist against revision 3's RTL, crossings, power
(161.1 mW) and IR drop passed. Own checks:

.. code-block:: text

   CHECK reset_x PASS unknown=0 samples=536
   CHECK reset_x_netlist PASS unknown=0 samples=536
   CHECK scan_shift PASS lengths=1501,1501,1501,1501,1500,1500,1500,47
   CHECK chains PASS lengths=1501,1501,1501,1501,1500,1500,1500,47 used flops 15 (chains 2, 3 and 4)
   CHECK clock_slew FAIL worst=0.415ns at ss_100C_1v60/func:clock_level2_17/A   (the derivative's hub net)
   CHECK clock_nets PASS nets=118 off_rule=0
   CHECK aging_slack FAIL wns=-1.691 tns=-2.504 unaged_wns=-1.130 unaged_tns=-1.260 hold=0.086
   CHECK signal_layers PASS nets_on_met5=0 met5_um=0.0
   pix_clk: 10514 sinks, insertion 2.652 to 3.262 ns, skew 0.610 ns (limits 3.50 and 0.60)   FAIL
   floorplan check: PASS

The skew failure is new at this level: the latest sink is the derivative's (``u_csr.g_bank[5]``, a register bank
of the register port), 39 ps later than on the derivative. The clock nets are unchanged, so the new wires of the
read-back, routed on met1 to met3 through the register block, add capacitance beside that bank's gated leaf nets.
The ECO's route holds the clock nets' shapes but keeps no extra spacing from the leaf nets.

The ``slack`` and ``electrical`` checks fail on the paths and pins above and stand in ``signoff/pending`` with
the two attempts. A third attempt needs an assignment that keeps
each register group (the register block's five fields with their load multiplexers, the stream input's five, the
unmixing stage's five) within one or two modules beside its enable's driver, and a buffer for each widened old net
beside that net's driver; the modules near the register block hold too few buffers for that, so the derivative's
base layers would need more buffers per module first.

Attempt 3: the force registered beside the index
------------------------------------------------

Revision 3's RTL now registers the force and the clamped index beside the matrix index (``force_stage2`` and
``forced_stage2`` in the unmixing stage, with reset) and selects at stage 3, in front of the row read in
``u_matrix_store``, instead of a multiplexer ahead of ``matrix_stage2``. On the derivative's routed layout the
ratio count into ``matrix_stage2`` has +0.745 ns unaged at ss, which no multiplexer 100 um or more away can fit
in, while the row read behind ``matrix_stage2`` has +2.03 ns. Behaviour is the same cycle for cycle. These
attempts ran on a copy of the derivative's route 10 (40 modules of two ``buf_4``); the stages as attempt 3h left them are those of commit 41f7830, apart from the rule of attempt 3j.

The cut now finds 54 changed register inputs: the six read-back bits as before and the 48 bits of ``row_coef``
behind the row read, with ``matrix_stage2``'s own inputs unchanged; 20 registers are new (the five fields in each
of the register block, the stream input and the unmixing stage, then ``force_stage2`` and four bits of
``forced_stage2``). A plain cut of the 48 inputs copies the whole row read, 1,017 gates. ``flow/eco_cones.py``
therefore gains a substitution (``--substitute``): where the new netlist has a gate between an old register's
output and new registers that gives the old output while one new register reads 0, and that gate in place of the
old output mends every remaining input at once, the gate goes onto the output and its functional loads move to
it. Scan inputs stay on the register's own output, so the chains are unchanged. For revision 3 that is one
multiplexer on each ``matrix_stage2`` output, whose only functional load is a repair inverter
(``rebuffer1356`` to ``rebuffer1362``), and the row read keeps its own buffering. The cone is 37 gates.

.. code-block:: text

   eco cones: 48 inputs left to substitution, 4 register outputs found, mended
   eco cones: 54 register pins changed, 20 registers added, 37 gates added, 57 nets added
   kinds: and2_1 9, inv_2 1, mux2_1 19, nand2_1 2, or2_1 9, sdfrtp_1 20 (and buf_4 by assignment)

ECO 1's patch is unchanged by this: ``flow/eco_cones.py`` without the ECO 2 options writes the same
``patch.json``, ``patch.tcl`` and log for ECO 1 byte for byte, so its splice is unchanged.

The other changes, each judged on the extracted layout:

- **Read-back points.** Of the points in the read multiplexer where the new term can go, the cut now takes the
  one with the strongest driver, counted per load, instead of the one nearest the register. Bit 6 moved from
  an ``o21ai_0`` on the held-address path (1.50 ns of its own there, 1.73 ns of slew) to ``u_csr._00605_``
  (``nor2_4``), and bit 6's path from the held address went from -0.119 ns (3a) to +0.88 ns (3e).
- **Tie nets.** A module whose tie net has wire on via3 or above is left alone, since a used spare's inputs
  leave that net and it is routed again on met1 to met3 (on route 10: ``spare_11``, ``spare_19``,
  ``spare_27`` and ``spare_33``). ``spare_27_lo`` keeps its via3 and met4 jumper, and ``frozen`` passes.
- **Register groups.** Each group of flops whose load multiplexers share an enable, with its multiplexers, takes
  the spares nearest its middle.
- **Exchanges.** A cell then moves to a free spare of its kind, or trades places with a cell of its kind, where
  that shortens the wire over what its driver reaches. The reach is about 180 um for a ``_1`` cell with an
  output stage, 150 um for a NAND, NOR or the spare flop and 100 um for an AOI, OAI or a stack of three or
  four, times the size, with 10 um for each load pin past the first. These figures come from the slew of the
  extracted attempts (``and2_1`` at 212 um gave 0.83 ns, ``o21ai_0`` at 152 um gave 1.77 ns, ``sdfrtp_1`` at
  195 um gave 0.78 ns). Nets that reach a gate in front of a changed input count three times.
- **Buffers.** A net over its driver's reach takes the nearest free ``buf_4`` beside its driver, the worst
  first. A layout net moves only its new spare pins to the buffer, so its old loads keep their timing. A buffer
  farther than 100 um still serves where the driver's share of the wire drops below 1.5 of its reach, which
  gave the CONTROL read decode ``u_csr._00703_`` (``nor2_1``) the buffer of ``spare_28``, 141 um away.
- **Estimate.** ``flow/eco2_estimate.tcl`` runs after the rewiring, on wires estimated from placement at ss with
  the aged derates. It is optimistic against the sign-off. On attempt 3f it gave +0.976 ns and 6 nets over 0.75
  ns of slew, where the sign-off found +0.001 ns and 15 nets, and on 3h +1.106 ns and 3 nets against +0.315 ns
  and 8. It serves to compare assignments before the route, and the assignment does not read it yet.
- **Nets with upper wire.** A layout net that gains pins is routed again on met1 to met3, so it would lose any
  via3 or met4 that it has. The cut therefore never reads such a net and takes an equal net without that wire,
  its complement or a copy of its gates. With ``--rare 8`` it may also take a net that shows one value in as few
  as 8 of the 65,536 patterns, such as the CONTROL write strobe. On route 10 that strobe (``u_csr._03351_``)
  has a via3 and met4 jumper. Attempt 3d joined it and lost the jumper (the count stopped it), so the strobe is
  made on a spare again. Attempt 3j adds the same rule for every net, after a trial on the derivative's next
  route joined ``u_csr._00034_``, the other input of the CONTROL write strobe, and lost its jumper.

Against the start DEF (``flow/eco2_count.py``) on attempt 3h:

.. code-block:: text

   nets_rerouted: 123
     new: 53
     pins changed: 67          (53 nets of logic, 14 tie nets of nine modules)
     moved by the router: 3
   cells changed: 0, special nets unchanged, pins unchanged
   layers changed: mcon, met1, via, met2, via2, met3

The plan's goal is 150: the new nets (53) take the place of its 40 gate outputs and 15 flop outputs, its 12 tie
nets came to 14, its 30 existing nets and 3 reset nets to 53 with no dead logic (5 planned), and the router
moved 3 neighbours where the plan allowed 45.

The working sign-off ran ``--only slack,electrical,frozen,goals,equiv`` against route 10's DEF (``goals`` also
reports the bench figures, which that run does not measure). The skew is the own clock report on the sign-off's
parasitics. Route 10 has 0.679 ns of skew on its own.

.. list-table:: Attempt 3 on route 10 (ss, aged; build/signoff/wk_eco2_NAME)
   :header-rows: 1
   :widths: 8 44 12 22 14

   * - Name
     - Change
     - Setup
     - Slew over 0.75 ns at ss (worst)
     - Skew
   * - 3a
     - substitution, assignment of attempt 1
     - -0.119
     - 109 pins (3.786 ns), 5 over capacitance
     - 0.681
   * - 3b
     - tie-net modules left alone, groups, buffers beside drivers
     - -0.193
     - 107 (4.150), 4 over capacitance
     - 0.680
   * - 3c
     - exchanges
     - -1.016
     - 65 (5.501), 3 over capacitance
     - 0.682
   * - 3d
     - write strobe from the layout
     - not run
     - the count failed on its met4
     -
   * - 3e
     - strongest read-back point
     - +0.150
     - 62 (5.172), 1 over capacitance
     - 0.683
   * - 3f
     - buffer for the read decode
     - +0.001
     - 52 (1.371)
     - 0.683
   * - 3g
     - timed nets weighed three times
     - +0.229
     - 66 (1.351)
     - 0.680
   * - 3h
     - reach of the spare flop 150 um, 10 um a load pin
     - +0.315
     - 25 (1.409)
     - 0.681
   * - 3i
     - two inverters where no buffer is in reach
     - +0.315
     - 28 (1.416), 152 nets rerouted
     - not run

Every attempt from 3b on passes ``frozen`` (9 of 9 items, via3 and met4 unchanged) and ``equiv`` (6 of 6),
and has no cell added, removed, moved or resized. Attempts 3b to 3h reroute 123 to 128 nets. Hold stays at
+0.089 ns, the derivative's own worst. Attempt 3a's ``frozen`` and ``goals`` were compared with another database
and are not counted. The -1.016 ns of 3c is the CONTROL write into a new flop behind the read decode at 5.5 ns
of slew. Attempt 3i gained nothing and went over the goal, since its route released 13 held nets around two
violations and the inverter pairs added nets, so it was not kept.

Attempt 3h is the best. Its ``slack`` passes (+0.315 ns at ss with aging, hold +0.089 ns), and the skew is
0.681 ns against the derivative's own 0.679 ns, so the new wires no longer slow the register bank's leaf nets as
in attempt 1. Its ``electrical`` still fails at ss on 25 pins of 8 nets:

.. code-block:: text

   u_csr._00703_                1.409 ns   CONTROL read decode (nor2_1) to its buffer 141 um away, 5 pins
   eco2_n44                     1.113 ns   and2_1 to its buffer, 224 um
   eco2_w001                    1.070 ns   or2_1, 322 um, no buffer in reach
   spare_29_ff_2_Q              1.067 ns   a new flop's output with its scan wire, 244 um
   spare_28_ff_1_Q              1.028 ns   a new flop's output, 305 um
   u_unmix._02432_              0.873 ns   or4_1 of the first-pixel strobe, 163 um
   eco2_n4                      0.842 ns   or2_1 to its buffer, 246 um
   eco2_n6                      0.766 ns   and2_1, 211 um

At tt only the read decode's five pins are over (0.794 ns), and at ff none. Every one is a wire to or from a spare
100 to 300 um away with no free buffer nearer. Route 10's modules hold two ``buf_4`` each, the assignment places
17 of them, and ``spare_27``, the one module beside the register block's decode, is left alone for its tie net's
jumper. The next database is the derivative with four ``buf_4`` to a module.


Attempt 4: the derivative with four buffers a module (routes 21 and 23)
-----------------------------------------------------------------------

The same stages (commit fdec526 and later) on the derivative's route 21, then on route 23, its release layout
(``runs/compact_spares.rst``). Sign-off ``--only slack,electrical,frozen,goals,equiv,antenna,clocks`` with four
jobs; the own checks on its parasitics.

On route 21 (``build/signoff/wk_eco2_r21``) the cone took 92 spares of 11 modules with 31 buffers:

.. code-block:: text

   nets_rerouted: 153 (new 72, pins changed 72, moved by the router 9), at most 150: FAIL
   PASS frozen, equiv, antenna, clocks;  setup_slack_ns=0.56949 hold_slack_ns=0.089015
   slew/func/ss_100C_1v60: 21 pins over; worst spare_27_and2_0/A 1.015 ns (u_csr.held_write over 1,255 um)
   CHECK scan_shift FAIL lengths=1501,1501,1501,-,1500,1500,1500,47
   chain 3 broken after u_unmix.matrix_stage2[1]$_DFF_P_: it reaches no scan input or scan_out

The scan flush found chain 3 broken. On the derivative, ``matrix_stage2[1]`` feeds the next flop's scan input
(``u_csr.frame_count[11]``) through the two repair inverters that also feed the row read, and the substitution had
moved the first of them onto the new multiplexer, so in shift mode the chain took the forced index whenever the
shifted ``force_stage2`` was 1. Moving the scan input back onto the register's output would have taken a pin off
``net1358``, which has wire on met4, and the count stopped that variant on via3 and met4. The cut now gives the
multiplexer of such an output a scan term: it passes the old output while the scan enable is high
(``flow/eco_cones.py``, commit 5183902), and the nets behind keep their pins. ECO 1's patch is unchanged, byte for
byte. Attempt 3h on route 10 did not meet this case, since there the scan input sat on the register's own output.

On route 23 (``build/signoff/wk_eco2_r23``), with the scan term:

.. code-block:: text

   eco2 assign: 20 flops, 41 gates and 28 buffers on spares of 10 modules, 0 inverters taken from the layout
   nets_rerouted: 150 (new 69, pins changed 72 of which 15 tie nets, moved by the router 9), at most 150
   PASS frozen (via3, met4, via4, met5 unchanged), equiv, antenna, clocks
   setup_slack_ns=0.3867 hold_slack_ns=0.089044
   slew/func/ss_100C_1v60: 7 pins over; worst spare_15_or2_1/A 0.960 ns (at most 0.75)

The seven pins are on three nets: the unmixing stage's first-pixel strobe ``u_unmix._02432_`` (``or4_1``), which now
also reaches ``spare_15_or2_1`` 171 um away with no free buffer in reach (0.960 ns at its old load and at the
spare), and two read-back terms, ``spare_30_and2_0`` and ``spare_29_and2_1``, each driving the way to its buffer
(0.817 and 0.791 ns). Capacitance passes. The whole sign-off and own checks of this layout are in the release
record.
