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
