Revision 3 plan: frame configuration held to the frame's own rows
==================================================================

Revision 3 of Kiowa-RGBIR is CONTROL's forced matrix selection (ECO 2 plan, section The change) with two stages
that hold the frame configuration for the frame's own rows: the guided filter holds epsilon for each row, and
the unmixing stage receives BAYER_PHASE, MATRIX_FORCE and MATRIX_INDEX through a copy taken with output row 0.
Revision 3 is laid out from its RTL by the compact derivative's rules, with its spare cells, as the level
``kiowa_rgbir_rev3`` under ECO 2's locked limits (the derivative's). It replaces ECO 2, which made revision 3
without these two holds in the metal of the derivative's layout and is no longer built: its make includes and
stage scripts run at commit 412abd2. The speed grade takes the same two holds.

Ports, registers, VERSION (0x030A), the stream rules, throughput, the latency of 4,168 clocks (4,169 on the speed
grade) and every cycle count of the interface specification are unchanged.

Frame configuration in the pipeline
-----------------------------------

The stream input loads the frame registers (``frame_width``, ``frame_height``, ``frame_phase``, ``frame_force``,
``frame_matrix``, ``frame_eps``) at the frame start edge, the edge after the one that takes the TUSER. A stage
that reads them while it still works on the previous frame's pixels would give those pixels the next frame's
values, and the next frame can start as soon as the input rules allow: on the clock after the last sample of a
mirrored row (BLANKING), or on the clock after a line that ends without TLAST. The interface specification
(section Frame configuration and commit) keeps each frame's configuration to its last output pixel.

.. list-table:: Readers of the frame registers
   :header-rows: 1
   :widths: 22 48 30

   * - Register
     - Reader and when it reads
     - Hold
   * - ``frame_width``, ``frame_height``
     - the stream input's row end and line checks, and the line buffer's row kind, on each beat as the row is
       generated, which is before the next frame start edge; the guided filter and the tentative stage have them
       as unused ports
     - none needed
   * - ``frame_eps``
     - the guided filter's variance and denominator, at cycle 9 of every pair's slot (10 on the speed grade),
       up to W + 16 clocks after the edge that takes the row's first pixel (W + 17 on the grade)
     - ``epsilon``, loaded with the row's first column at the filter's input
   * - ``frame_phase``, ``frame_force``, ``frame_matrix``
     - the unmixing stage, which holds them from the frame's first pixel on and reads them directly for that
       pixel, 33 clocks after the first pixel of input row 3 (34 on the grade)
     - ``unmix_phase``, ``unmix_force``, ``unmix_matrix`` in the top level, loaded with output row 0's first
       column at the filter's input
   * - matrices and thresholds
     - the unmixing stage's row read, from the active set that the copy edge loads 130 clocks after the frame
       start edge
     - the copy edge (interface specification, section Frame configuration and commit)

Both new holds load at the same point. A row's first column reaches the guided filter's input six clocks after
the edge that takes the row's first input pixel (E0), or after the stream input starts a mirrored row, and the
registers load at edge E0 + 7. A TUSER at edge Et changes the frame registers at Et + 1, and a row whose output is
specified has E0 at or before Et - W, since a TUSER less than W clocks after a line's first pixel ends that line's
row. With W at least 16, every specified row has taken its values by Et - 9.

The held values last long enough:

.. list-table:: Margins of the epsilon hold (edges after E0)
   :header-rows: 1
   :widths: 50 25 25

   * - Event
     - Revision 3
     - Speed grade
   * - ``epsilon`` loads
     - E0 + 7
     - E0 + 7
   * - last read of ``epsilon_36``, in the virtual slot after the last pair
     - E0 + W + 16
     - E0 + W + 17
   * - earliest next load, with the next row's first pixel 32 clocks after the TLAST beat
     - E0 + W + 38
     - E0 + W + 38
   * - edges to spare
     - 22
     - 21

A new frame's first column beats come with its input row 3, at least 3 (W + 32) clocks after its TUSER, so a
frame's row 0 keeps the unmixing copy until the unmixing stage has taken it into its own held copy at E0 + 33
(E0 + 34 on the grade). ``epsilon`` has no reset. No slot runs before the first row has loaded it, and it feeds
only the denominator's data registers.

.. list-table:: Changes to revision 3's RTL (``eco/9_frame_hold_rtl.patch``)
   :header-rows: 1
   :widths: 22 78

   * - Unit
     - Change
   * - guided filter
     - ``epsilon`` loads ``frame_eps`` on ``col_valid & col_first`` instead of on every clock; ``epsilon_36``
       still follows it one clock later
   * - top level
     - ``unmix_phase``, ``unmix_force`` and ``unmix_matrix`` (seven registers with the pix reset) load the frame
       registers on ``col_valid & col_first`` with ``col_y`` at 0, and feed the unmixing stage's frame ports
   * - speed grade
     - the same two holds; the grade's guided filter has no third epsilon register, since the held value needs
       no stage to match the grade's added clock

The patches
-----------

``make rev3-sources`` copies the frozen sources to ``build/rev3/src`` and applies ECO 1's three patches, the three
of the forced matrix selection, and then:

* ``9_frame_hold_rtl.patch``: the two holds above.
* ``9_frame_hold_cases.patch``: frames appended to the ``malformed`` case, each followed by a frame that takes
  another configuration: BLANKING TUSERs on the clock after the last sample of a mirrored row and two clocks later,
  with EPSILON changed between the frames, and a narrow frame whose line 3 ends without TLAST and is followed at
  once by a TUSER, with CONTROL changed between the frames. The bench checks the specified samples of the last
  whole row against the model of the frame's own configuration.
* ``9_frame_hold_bench.patch``: the bench reads its cases from ``build/rev3/src``.

The speed grade's patches follow them (``make fast-sources``).

The layout
----------

The level runs the derivative's stages and settings (compact derivative plan, spare cell plan) on revision 3's
netlist, with a placement stage, a tree stage and a settings file of its own (``flow/rev3``) that take four of the
speed grade's forms:

* the clock tree of the grade's plan (section Clock tree): gate copies of at most 7 registers within 70 um as the
  tree stage makes them, levels 1 and 2 cut into groups of equal load, hubs within 0.25 pF and a bank of four
  inverters. The derivative's tree, which groups by halving, gave revision 3 0.675 ns of skew. Level 2's wire
  estimate also counts the way around the SRAMs: clock wires cross a macro only on met5, so a vertical run that
  every macro of its span blocks adds twice the way to the nearest clear x (``flow/rev3/macro_detour.tcl``).
  Without it one level-2 group straddled line-buffer SRAM 1 and its stage took 0.588 ns; counted at the hubs and
  the bank as well, it unbalanced them;
* spare flops on leaf buffers of their own, one for each cluster of a module's flops within 100 um, counted when the
  levels above are grouped. On the derivative's form each spare flop joins the nearest leaf net, and where the
  legalizer had spread spare flops far from any leaf, 30 clock pins passed 150 ps of slew at tt;
* the clock-layer route in which a pin that breaks the antenna ratio again after its diode takes one more diode
  and its cell one trim step back, since a diode does not lower a via4 ratio;
* a buffer at its pin on every input port (``flow/port_buffers.tcl``), which the sign-off's port check asks for.

The outline follows from the synthesized area at 60%: 2,998.74 x 1,891.42 um (5.672 mm², 681 rows), 0.92 um wider
than the derivative's. The supply feed points of the sign-off configuration come from this level's power-grid
stage (``scripts/power_sources.py``).

A layout from the RTL, not a third metal change, makes revision 3 for two reasons. ECO 2's plan counted 150
rerouted nets and its layout used them all, so the holds (16 multiplexers on the epsilon registers, seven spare
flops with their multiplexers, their enable and their wires) would need a plan of their own on top of a layout
that already misses the slew limit at seven pins. The derivative's stages, which closed the derivative, make a
layout with every check of the sign-off in reach. The base layers change with it, the spares included, which
the spare cell plan places again by its own rules.

Verification
------------

* The bench (12 runs, among them ``malformed`` with the frames above), mutants and coverage on revision 3
  (``make rev3-bench``), and the speed grade's bench at 10 ns (``make fast-bench``). The new frames fail on
  revision 3 without the holds (run record Revision 3's frame configuration holds).
* Equivalence of the synthesized and the placed netlist with revision 3's RTL, the early sign-off on the placed
  design, the whole sign-off of the routed layout and the project's own checks (``make rev3-signoff``).
* Revision 3 and the speed grade side by side (``make fast-compare``), both with the holds.
