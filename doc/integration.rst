Kiowa-RGBIR integration notes
=============================

Kiowa-RGBIR is delivered as a hard block for the camera processor's top level. This page lists what chip
integration receives and what it must provide. It describes revision 2 of the block (release 1.2), which ECO 1
made on the layout of release 1.1; the section Changes in revision 2 lists what differs. Release 1.3 adds the
compact derivative, revision 2 laid out again on a smaller outline; its section gives what differs for it. Release
1.7 gives revision 3 (release 1.4 made it in the derivative's metal by ECO 2) a layout of its own by the
derivative's rules, with spare cells (section Revision 3), and releases 1.5 to 1.7 the 100 MHz speed grade; their
sections give what differs. Ports, registers and the stream rules are in the Kiowa-RGBIR interface specification.
The floorplan and the clock and power plans are in the Kiowa-RGBIR specification.

Changes in revision 2
---------------------

ECO 1 adds one register and changes one constant. Pins, pin order, the outline, the abstract, the clocks, the
modes and every timing budget are those of release 1.1.

.. list-table::
   :header-rows: 1
   :widths: 26 37 37

   * - Item
     - Release 1.1 (revision 1)
     - Release 1.2 (revision 2)
   * - register 0x09
     - reads 0, ignores writes
     - DROPPED_COUNT: frames lost since reset, saturating at 255; any write clears it
   * - VERSION (0x01)
     - 0x010A
     - 0x020A
   * - scan chain 3 (``scan_in[3]`` to ``scan_out[3]``)
     - 1,477 flops
     - 1,485 flops: the eight counter flops sit between
       ``u_matrix_store.thresholds[115]`` and ``u_csr.frame_count[9]``
   * - scan flops in all
     - 10,383
     - 10,391
   * - abstract LEF
     - sha256 26815ea1...
     - equal, byte for byte (``make handoff`` compares them)

Software tells the revisions apart by VERSION ``[15:8]``. The other seven chains keep their lengths (1,476 or
1,477 on ``pix_clk``, 47 on ``cfg_clk``), so a tester's patterns need only chain 3's new order, which
``scan_chains.txt`` gives. The timing views (Liberty and SPEF) and the netlists are written again from the ECO layout.

Hand-off views
--------------

``make handoff`` gathers the hand-off set of revision 2 in ``build/handoff`` (or ``HANDOFF_DIR``), from the ECO
layout's views in ``build/eco1/views``, and compares its LEF with release 1.1's; ``make handoff-1.1`` gathers the
set of the frozen layout. Each first rebuilds the views whose sources changed. ``make signoff`` builds the layout and the views from a clean checkout. The set also holds a
manifest that gives each file's size and sha256 sum with the commit and the layout it came from. The manifest and
the scan description are committed with the run records, and nothing else of the set is.

.. list-table::
   :header-rows: 1
   :widths: 32 38 30

   * - View
     - File in the hand-off set
     - Made by
   * - GDS, with the kit's cells and SRAMs merged
     - ``kiowa_rgbir.gds``
     - ``make layout-gds``, then ``make views``
   * - abstract LEF
     - ``kiowa_rgbir.lef``
     - ``make views``
   * - scan-inserted netlist
     - ``kiowa_rgbir.v``
     - ``make views``
   * - the same netlist with the supply pins of every cell
     - ``kiowa_rgbir_pg.v``
     - ``make views``
   * - SDC of each mode
     - ``kiowa_rgbir_func.sdc``, ``kiowa_rgbir_shift.sdc``
     - ``make views``
   * - Liberty at ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95
     - ``kiowa_rgbir_slow.lib``, ``kiowa_rgbir_typical.lib``, ``kiowa_rgbir_fast.lib``
     - ``make views``, one session for each corner
   * - SPEF at the same corners
     - ``kiowa_rgbir_slow.spef``, ``kiowa_rgbir_typical.spef``, ``kiowa_rgbir_fast.spef``
     - ``make views``
   * - grade set-up of the kit views, with the command that runs it
     - ``grade/``, ``grade/README.txt``
     - ``make handoff``; ``make kit`` runs the same scripts into ``build/kit``
   * - scan description and the flop order of every chain
     - ``scan_description.rst``, ``scan_chains.txt``
     - ``make handoff``, from the netlist and the shift constraints
   * - manifest
     - ``manifest.txt``
     - ``make handoff``

The netlists leave out fillers and taps, which have no devices. The SDC files are the constraints of each mode as
the routed block reads them, with the clocks propagated. The Liberty views are written from constraints without
the driving cells of the ports, since a timing model would count the driver into every arc. The SRAMs have only a
typical timing view, so every arc through them is an estimate at the slow and fast corners.

``make reports`` writes the two reports of the final layout for the run records. One gives the slack with and
without the 4% aging derate, setup at the slow corner and hold at the slow and fast corners in both modes, on the
parasitics of the sign-off run in ``CHECK_SPEF_DIR``. The other lists every clock net above the leaf buffers with
its rule and its length on each layer.

Pins
----

Signal pins are on met2 (north and south edges) and met3 (west and east edges). The positions below are pin
centres on the current layout, in um from the die's lower left corner, and the LEF gives the exact shapes.

.. list-table::
   :header-rows: 1
   :widths: 12 40 12 36

   * - Edge
     - Pins
     - Layer
     - Position
   * - west
     - ``s_axis_tdata[11:0]``, ``s_axis_tvalid``, ``s_axis_tuser``, ``s_axis_tlast``
     - met3
     - y = 1,081 to 1,219
   * - west
     - ``pix_rst_n``
     - met3
     - y = 518.5
   * - east
     - ``m_axis_tdata[23:0]``, ``m_axis_tvalid``, ``m_axis_tuser``, ``m_axis_tlast``
     - met3
     - y = 1,121 to 1,170
   * - north
     - ``csr_req``, ``csr_write``, ``csr_addr[7:0]``, ``csr_wdata[15:0]``, ``csr_rdata[15:0]``, ``csr_ack``
     - met2
     - x = 3,065 to 3,103
   * - north
     - ``cfg_clk``, ``cfg_rst_n``
     - met2
     - x = 3,062.9 and 3,063.8
   * - south
     - ``pix_clk``, at the southwest corner
     - met2
     - x = 30.1
   * - south
     - ``test_mode``, ``scan_en``
     - met2
     - x = 248.6 and 249.6
   * - south
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - met2
     - x = 978 to 2,334
   * - west and east
     - ``VDD``, ``VSS``, the ends of the met5 straps
     - met5
     - 35 straps of each net, 3.2 um wide at a 60 um pitch, ``VDD`` from y = 34.04 and ``VSS`` from y = 64.04

The die is 3,423.78 x 2,138.94 um.

Clocks
------

``pix_clk`` enters at the southwest corner and ``cfg_clk`` on the north edge beside the register port. The
specification limits the insertion delay to 3.5 ns, to match the CSI-2 receiver, and the skew to 0.6 ns. The
figures below come from the final layout. The range and skew at the slow corner are from the clock report on the
sign-off run's extracted parasitics (``make checks-clock``), and every mean arrival is the sign-off's.

.. list-table::
   :header-rows: 1
   :widths: 14 18 28 20 20

   * - Clock
     - Corner
     - Insertion delay (ns)
     - Skew (ns)
     - Run
   * - ``pix_clk``
     - ss_100C_1v60
     - 2.713 to 3.306, mean 2.887
     - 0.593
     - sign-off of 94a6e94
   * - ``pix_clk``
     - tt_025C_1v80
     - mean 1.639
     -
     - sign-off of 94a6e94
   * - ``pix_clk``
     - ff_n40C_1v95
     - mean 1.132
     -
     - sign-off of 94a6e94
   * - ``cfg_clk``
     - ss_100C_1v60
     - 1.209 to 1.218, mean 1.140
     - 0.010
     - sign-off of 94a6e94
   * - ``cfg_clk``
     - tt_025C_1v80
     - mean 0.659
     -
     - sign-off of 94a6e94
   * - ``cfg_clk``
     - ff_n40C_1v95
     - mean 0.461
     -
     - sign-off of 94a6e94

The port budgets count from the mean arrival of the clock at the block's registers. The receiver's launching
clock should therefore be balanced against the mean ``pix_clk`` insertion delay at each corner, and the sensor
stream then has 5.6 ns after that edge.

Resets
------

Both resets are active low, asserted asynchronously and released through a two-flop synchronizer of their own
clock. Each must stay low for at least 200 ns, alone or with the other, which is 16 ``pix_clk`` and 5
``cfg_clk`` cycles. The stream input takes beats from the third rising edge of ``pix_clk`` after ``pix_rst_n``
rises, and the register port takes requests from the third rising edge of ``cfg_clk`` after ``cfg_rst_n`` rises.
The Kiowa-RGBIR interface specification, section Resets, gives what each reset clears and how a reset meets a
register transfer.

Registers
---------

The register map is in the Kiowa-RGBIR interface specification, section Registers, and the request/acknowledge
handshake in its section Register port. Addresses are 8 bits and data 16 bits. A read of address 0x00 returns the
block identifier 0x4B52, which serves as a first check of the connection.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Addresses
     - Contents
   * - 0x00 to 0x09
     - identifier, version, frame size, control, regularization, commit, status, frame count and (revision 2)
       the dropped-frame count
   * - 0x10 to 0x18
     - the nine thresholds between the ten matrices
   * - 0x20 to 0xBB
     - the ten 4x3 matrices, sixteen addresses each, of which twelve hold coefficients

Scan
----

Every flop is a scan flop, in eight chains between ``scan_in[7:0]`` and ``scan_out[7:0]``. Chains 0 to 6 hold
the ``pix_clk`` flops and chain 7 the ``cfg_clk`` flops, so no chain crosses a clock domain. The scan
description of the hand-off set (Kiowa-RGBIR scan chains) gives the length, the first and last flop of each
chain and the settings of each mode, and ``scan_chains.txt`` gives the full order.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Signal
     - Shift
     - Functional use
   * - ``test_mode``
     - 1, for the whole test
     - 0
   * - ``scan_en``
     - 1
     - 0
   * - ``pix_clk``, ``cfg_clk``
     - 20 MHz (50 ns), both pulsing together
     - 80 MHz and 25 MHz
   * - ``pix_rst_n``, ``cfg_rst_n``
     - 1
     - as in Resets

``test_mode`` passes both reset pins straight to the flops, around the synchronizers, so the patterns control
every reset. ``scan_en`` selects the scan input of every flop and holds every clock gate open through its test
enable. A bit shifted in appears on ``scan_out`` after as many shift clocks as its chain has flops. The
constraints give a functional and a shift mode only, so a capture cycle at ``scan_en`` 0 and ``test_mode`` 1 is not
timed as a mode of its own.

Power
-----

The block has one supply, ``VDD`` (1.8 V nominal) with ``VSS``, fed at both ends of every met5 strap. Signal
routing of the block stops at met4, while met5 carries the block's supply straps and its clock trunk, so the top
must route over the block only on layers above met5 or around it.

.. list-table::
   :header-rows: 1
   :widths: 46 27 27

   * - Figure
     - Value
     - Run
   * - power on the workload, tt_025C_1v80
     - 158.1 mW
     - sign-off of 94a6e94
   * - of it the ten SRAMs (estimate)
     - 102.4 mW
     - sign-off of 94a6e94
   * - static IR drop, worst rail, counting 8 mW per SRAM (estimate)
     - 0.61% (10.9 mV)
     - sign-off of 94a6e94

The SRAM macros have no characterized power, so every figure that includes them is an estimate. The 2% IR-drop
budget of the specification is shared between the block and the top level, since their drops add, and the top's
grid has what the block leaves.

Compact derivative
------------------

The compact derivative (release 1.3, level ``kiowa_rgbir_compact``) is revision 2 on its own smaller outline:
the same RTL, ports, registers, clocks, modes, timing budgets and scan modes, synthesized afresh and laid out
again (the compact derivative plan). ``make compact-handoff`` gathers its hand-off set in
``build/handoff_compact`` with the same views as above and its own manifest (``make handoff`` builds it too);
its LEF describes the new outline. The figures below come from its final layout (commit 16bb731) and that
layout's whole sign-off and own checks (``runs/compact.rst``); pin positions are from its DEF
(``scripts/pin_positions.py``).

.. list-table:: What differs from revision 2 on the release 1.1 outline
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Revision 2 (release 1.2)
     - Compact derivative
   * - die
     - 3,423.78 x 2,138.94 um (7.323 mm²)
     - 2,997.82 x 1,891.42 um (5.670 mm²)
   * - core; starting utilization
     - 3,383.3 x 2,099.8 um; 46.3%
     - 2,957.34 x 1,852.32 um; 60.0%
   * - netlist
     - the release 1.1 netlist with ECO 1's cells (37,916 cells in the layout)
     - a fresh synthesis of revision 2 (37,077 cells), placed with scan; not the same instance names
   * - scan chains (pix_clk chains 0 to 6, cfg_clk chain 7)
     - 1,476, 1,477, 1,476, 1,485, 1,476, 1,477, 1,477, 47
     - 1,477, 1,478, 1,478, 1,477, 1,478, 1,478, 1,478, 47; another flop order (``scan_chains.txt``)
   * - supply pins
     - 35 met5 straps of each net at each side
     - 31 met5 straps of each net at each side (62 pins per net), ``VDD`` from y = 34.04 and ``VSS`` from
       y = 64.04 um, 60 um pitch
   * - ``pix_clk`` insertion at ss (own report); skew
     - 2.713 to 3.306 ns; 0.593 ns
     - 2.594 to 3.159 ns; 0.566 ns
   * - mean ``pix_clk`` arrival at the registers, ss / tt / ff (sign-off)
     - 2.887 / 1.639 / 1.132 ns
     - 2.715 / 1.547 / 1.071 ns
   * - mean ``cfg_clk`` arrival, ss / tt / ff (sign-off)
     - 1.140 / 0.659 / 0.461 ns
     - 1.131 / 0.657 / 0.463 ns
   * - setup at ss, aged; hold at ff
     - +0.074 ns; +0.097 ns
     - +0.699 ns; +0.088 ns
   * - power on the workload, tt (estimate); static IR drop (estimate)
     - 158.2 mW; 0.61%
     - 158.8 mW; 0.60% (10.9 mV)

Pins of the compact derivative, centres in um from the die's lower left corner; the sides and layers are those of
revision 2.

.. list-table::
   :header-rows: 1
   :widths: 12 40 12 36

   * - Edge
     - Pins
     - Layer
     - Position
   * - west
     - ``s_axis_tdata[11:0]``, ``s_axis_tvalid``, ``s_axis_tuser``, ``s_axis_tlast``
     - met3
     - y = 840.8 to 1,095.1
   * - west
     - ``pix_rst_n``
     - met3
     - y = 417.9
   * - east
     - ``m_axis_tdata[23:0]``, ``m_axis_tvalid``, ``m_axis_tuser``, ``m_axis_tlast``
     - met3
     - y = 945.5 to 1,118.3
   * - north
     - ``cfg_clk``, ``cfg_rst_n``, ``csr_*``
     - met2
     - x = 2,762.1 to 2,802.6
   * - south
     - ``pix_clk``, at the southwest corner
     - met2
     - x = 30.1
   * - south
     - ``test_mode``, ``scan_en``
     - met2
     - x = 198.9 and 199.9
   * - south
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - met2
     - x = 928.5 to 2,772.7

The top level's duties are those below, at the derivative's pin positions. The port budgets count from the mean
clock arrival at the registers, which is earlier on the derivative, so the CSI-2 receiver's launching clock is
balanced against the derivative's own mean ``pix_clk`` arrival.

Revision 3
----------

Release 1.7 lays revision 3 out anew by the compact derivative's rules, with its spare cells, as level
``kiowa_rgbir_rev3`` (the revision 3 plan). It replaces ECO 2 of release 1.4, which made revision 3 in the
derivative's metal, and it adds the frame configuration holds, which change no register and no cycle count at the
ports. Ports, clocks, modes, timing budgets and pin sides and layers are the derivative's; the netlist, the
outline and the pin positions are its own. ``make rev3-handoff`` gathers its hand-off set in
``build/handoff_rev3`` with the same views as above and its own manifest (``runs/rev3_handoff_manifest.txt``).
The figures below come from its final layout and that layout's whole sign-off and own checks (run record
Revision 3's frame configuration holds).

.. list-table:: Registers that differ between the revisions (interface specification, section Registers)
   :header-rows: 1
   :widths: 22 26 26 26

   * - Register
     - Revision 1
     - Revision 2
     - Revision 3
   * - VERSION (0x01)
     - 0x010A
     - 0x020A
     - 0x030A
   * - CONTROL (0x04) bit 2
     - reads 0
     - reads 0
     - MATRIX_FORCE, reset 0
   * - CONTROL (0x04) bits 7:4
     - read 0
     - read 0
     - MATRIX_INDEX, reset 0
   * - DROPPED_COUNT (0x09)
     - reads 0
     - frames lost since reset
     - as revision 2

MATRIX_FORCE and MATRIX_INDEX are frame configuration like BAYER_PHASE: a write takes effect at the next frame
start. Software tells the revisions apart by VERSION ``[15:8]``, and software written for revision 2 that writes
0 to CONTROL's upper bits sees revision 2's behaviour.

.. list-table:: Revision 3 against the derivative with spares (release 1.4)
   :header-rows: 1
   :widths: 30 35 35

   * - Item
     - Derivative with spares
     - Revision 3
   * - die
     - 2,997.82 x 1,891.42 um (5.670 mm²)
     - 2,998.74 x 1,891.42 um (5.672 mm²)
   * - netlist
     - revision 2 (37,077 cells and 1,040 spare cells in the layout)
     - a fresh synthesis of revision 3 (37,034 cells) with the same spare modules; not the same instance names
   * - scan chains (pix_clk chains 0 to 6, cfg_clk chain 7)
     - 4 x 1,501, 3 x 1,500, 47
     - 3 x 1,505, 4 x 1,504, 47; another flop order (``scan_chains.txt``)
   * - supply pins
     - 31 met5 straps of each net at each side (62 pins per net)
     - the same, the east ends 0.92 um further east
   * - ``pix_clk`` insertion at ss (own report); skew
     - 2.63 to 3.17 ns; 0.535 ns
     - 2.615 to 3.100 ns; 0.485 ns
   * - mean ``pix_clk`` arrival at the registers, ss / tt / ff (sign-off)
     - 2.715 / 1.547 / 1.071 ns
     - 2.657 / 1.519 / 1.053 ns
   * - mean ``cfg_clk`` arrival, ss / tt / ff (sign-off)
     - 1.131 / 0.657 / 0.463 ns
     - 1.189 / 0.690 / 0.489 ns
   * - setup at ss, aged; hold at ff
     - +0.675 ns; +0.089 ns
     - +0.614 ns; +0.106 ns
   * - power on the workload, tt (estimate); static IR drop (estimate)
     - 160.8 mW; 0.61%
     - 164.4 mW; 0.61% (11.0 mV)

Pins of revision 3, centres in um from the die's lower left corner (``scripts/pin_positions.py``):

.. list-table::
   :header-rows: 1
   :widths: 12 40 12 36

   * - Edge
     - Pins
     - Layer
     - Position
   * - west
     - ``s_axis_tdata[11:0]``, ``s_axis_tvalid``, ``s_axis_tuser``, ``s_axis_tlast``
     - met3
     - y = 887.1 to 1,095.1
   * - west
     - ``pix_rst_n``
     - met3
     - y = 417.9
   * - east
     - ``m_axis_tdata[23:0]``, ``m_axis_tvalid``, ``m_axis_tuser``, ``m_axis_tlast``
     - met3
     - y = 941.5 to 1,144.1
   * - north
     - ``cfg_clk``, ``cfg_rst_n``, ``csr_*``
     - met2
     - x = 2,763.0 to 2,803.5
   * - south
     - ``pix_clk``, at the southwest corner
     - met2
     - x = 30.1
   * - south
     - ``test_mode``, ``scan_en``
     - met2
     - x = 198.9 and 199.9
   * - south
     - ``scan_in[7:0]``, ``scan_out[7:0]``
     - met2
     - x = 928.5 to 2,767.6

The spares: 40 modules of 26 cells (1,040 in all, 160 of them scan flops on ``pix_clk``, each cluster of a
module's flops on a leaf buffer of its own) stand in the core for a later metal-only change, as on the derivative
(spare cell plan). None is used.

The 100 MHz speed grade (releases 1.5 to 1.7)
---------------------------------------------

Release 1.5 adds the speed grade, level ``kiowa_rgbir_fast``: revision 3 with pipeline changes, laid out on its
own outline at a ``pix_clk`` of 10 ns for a 75 frames/s driver-monitoring mode (1280x960 on the same 1,376-clock
line, 969 lines a frame). The speed grade plan gives the design, and the design review rows F1 to F24 its review.
Release 1.6 rebuilds the grade's clock tree (the plan's section Clock tree) on the same netlist, outline and pins.
Release 1.7 lays the grade out again with revision 3's frame configuration holds (revision 3 plan), which change
its netlist and widen its die by 0.46 um. The figures below come from release 1.7's layout and its whole sign-off
(run record Revision 3's frame configuration holds).

What an integrator changes from the 80 MHz block:

- ``pix_clk`` at 10 ns (100 MHz); ``cfg_clk`` stays at 40 ns (25 MHz) and scan shift at 50 ns (20 MHz).
- The outline and every pin position: the grade's die is 3,148.70 x 1,981.18 um (6.238 mm²), with the pins on
  the same sides and layers as before; its LEF gives the shapes. Pin centres, in um from the die's lower left
  corner: ``s_axis_*`` on the west edge at y = 931.9 to 1,140.0, ``pix_rst_n`` on the west edge at y = 417.9,
  ``m_axis_*`` on the east edge at y = 970.0 to 1,189.0, the register port with ``cfg_clk`` and ``cfg_rst_n`` on
  the north edge at x = 2,862.3 to 2,902.8, ``pix_clk`` on the south edge at x = 30.1, ``scan_en`` and
  ``test_mode`` at x = 199.9 and 198.9, ``scan_in*`` at x = 928.5 to 2,876.6 and ``scan_out*`` at x = 930.4 to
  2,885.8 on the south edge, and 66 VDD and 64 VSS met5 strap ends on the west and east edges. Against release
  1.6 the die is 0.46 um wider and the stream and scan pins stand elsewhere along their edges.
- The latency grows by one clock, to 4,169 ``pix_clk`` cycles from the first input pixel to the first output
  pixel (bench figure); every output beat leaves one clock later than revision 3's, and the register port, the
  registers, VERSION (0x030A) and every other behaviour at the ports are revision 3's, cycle for cycle. Software
  cannot tell the grade from revision 3 by VERSION; the grade is a layout of revision 3's function.
- The port budgets stay in ns: 5.6 ns of input delay on the sensor stream (4.4 ns left in the block at 10 ns),
  5.0 ns of output delay on the ISP stream, 20 ns each way on the register port, all against the mean
  ``pix_clk`` (or ``cfg_clk``) arrival at the block's registers. The mean ``pix_clk`` arrival is 2.752 ns at ss,
  1.572 ns at tt and 1.093 ns at ff (``cfg_clk``: 0.887, 0.514 and 0.358 ns); the receiver's launching clock is
  balanced against these. Release 1.6's were 2.770, 1.586 and 1.102 ns (``cfg_clk`` 1.050, 0.607 and 0.423 ns): a
  top balanced to release 1.6 moves its launching clock by -18, -14 and -9 ps (``cfg_clk`` by -163, -93 and -65
  ps). The ``pix_clk`` insertion is 2.605 to 3.120 ns at ss with aging (limit 3.5 ns; 2.665 to 3.102 ns in release
  1.6) and the skew 0.515 ns (limit 0.6 ns), by the project's clock report on the sign-off's parasitics.
- Timing views: the grade's own Liberty and SPEF of each corner, netlists and SDC by mode (``make fast-handoff``,
  ``build/handoff_fast``, manifest ``runs/fast_handoff_manifest.txt``). The grade's SDC files stand in
  ``constraints/fast``: the pix_clk period and the two bounds of one pix_clk period (register port crossing,
  reset release) at 10 ns.
- Power and supply: 209.3 mW on the bench's workload (127.9 mW of it in the SRAMs at 10 mW each, 26.9 mW in the
  clock tree; estimates, the SRAMs having no characterized power), against 160.8 mW for the 80 MHz derivative, so
  the top's grid carries about 30% more current at this block. The block's own static drop is 0.78% (14.1 mV) per
  rail, leaving the top the rest of the 2% budget.
- Scan: eight chains as before, the seven ``pix_clk`` chains of 1,613 or 1,614 flops (11,133 scan flops and the 160
  spare flops) and the ``cfg_clk`` chain of 47; the grade's scan description gives the order.

The grade's spares: the 40 modules of the spare cell plan, with a leaf buffer of their own for each cluster of a
module's flops (42 leaf buffers), and further spare ``buf_4`` cells so that every logic driver has a spare buffer
within 138 um (125.0 um on the final layout).

What the top level must provide
-------------------------------

- ``pix_clk`` at the southwest corner, balanced against the CSI-2 receiver's clock as in Clocks.
- ``cfg_clk`` and both resets at their pins, each reset low for at least 200 ns.
- Supplies at the met5 strap ends on the west and east edges, with the top's IR drop kept within the part of the
  2% budget that the block leaves.
- ``scan_en`` and ``test_mode`` at 0 in functional use.
- No routing over the block below met5.

Open items
----------

Two of the five levels are signed off: revision 3 and the speed grade, each with SIGNOFF PASS from its whole
sign-off in release 1.7 and every own check passing (run record Revision 3's frame configuration holds). In
release 1.4's release run (``--release``, ``runs/release_1_4.rst``) every check of the frozen level, ECO 1 and
the derivative passed but the following, which stand as they were:

- mutants, at those three levels: the sign-off's proof that one survivor of the guided filter changes no output
  decides it only in some runs. With it the draw counts 26 of 30 caught and the check passes (whole sign-off of
  94a6e94); without it, 25 of 30 against 26. One more survivor is caught by the bench in a four-state simulator and
  survives only because the sign-off's bench simulator folds an out-of-range write; the other three change no
  port in any cycle.
- ECO 1's goal on rerouted nets: 406 against its plan's 400. This is a figure of the ECO, with no effect at the
  block's boundary.

Revisions 1 and 2 (the frozen level, ECO 1 and the derivative) do not hold the frame configuration for a frame's
own rows: when the next frame starts on the clock after the last sample of a mirrored row, the last pairs of that
row take the next frame's EPSILON, and a narrow frame (W of 32 or less) whose line 3 ends in a line error with the
next TUSER at once takes the next frame's CONTROL in output row 0. Legal input never reaches either case.

Margins of the signed-off levels (release 1.7, sign-off parasitics): revision 3's skew leaves 0.115 ns, its
register clock-pin slew at tt 17.7 ps (132.26 ps) and setup +0.614 ns; the grade's skew leaves 0.085 ns, its
register clock-pin slew at tt 13.8 ps (136.18 ps), its tree-pin slew at ss 35 ps (0.365 ns) and setup +0.982 ns.

The clock skew of 0.593 ns and the register clock-pin slew of 149.3 ps at the typical corner leave 7 ps and
0.7 ps to their limits on release 1.1's outline, at both of its levels. In revision 2 on that outline the path
from the register port's held address to the dropped-frame counter leaves 74 ps of setup at the slow corner. On
the compact derivative with spares (route 23) the skew leaves 65 ps, the register clock-pin slew at tt 14.8 ps
(135.24 ps) and the clock slew at ss 24 ps (0.376 ns).
