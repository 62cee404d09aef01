Spare cell plan
===============

The compact derivative is the layout that goes to base masks, so any later change to it must be made in the
metal layers alone. We place spare cells in its base layers for that. A spare has no function in the netlist:
its inputs are tied and its outputs drive nothing, and it only waits for a metal-only change to wire it in. This
page sets the kinds, the count, the places and the connections of the spares. It is derived from the derivative's
layout of release 1.3 alone, as it would be before any change is known, and is not placed for any particular
change.

Kinds
-----

Spares come in modules, each a fixed set of cells with its own tie cell. The set is what a small control change
needs: registers with an enable and an asynchronous reset, their load multiplexers, the decoding and merging
gates of a register read, and a buffer for a long new net.

.. list-table:: One spare module
   :header-rows: 1
   :widths: 22 38 10 30

   * - Kind
     - Cell
     - Count
     - Typical use
   * - flip-flop
     - ``sky130_fd_sc_hd__sdfrtp_1``
     - 4
     - register or frame-configuration bit
   * - 2:1 multiplexer
     - ``sky130_fd_sc_hd__mux2_1``
     - 4
     - load enable of each flop, a select
   * - NAND, NOR
     - ``nand2_1``, ``nor2_1``
     - 2 each
     - decoding
   * - AND, OR
     - ``and2_1``, ``or2_1``
     - 2 each
     - read multiplexer terms
   * - inverter
     - ``inv_2``
     - 2
     - polarity
   * - AOI, OAI
     - ``a21oi_1``, ``o21ai_1``
     - 1 each
     - and-or terms in one stage
   * - XOR
     - ``xor2_1``
     - 1
     - compare, parity
   * - buffer
     - ``buf_4``
     - 4
     - long new net, an old net widened to far spares, slew
   * - tie
     - ``conb_1``
     - 1
     - the module's constant 0 and 1

The flop is the cell that the register block and the frame-configuration registers already use (BAYER_PHASE is
``sdfrtp_1`` in release 1.3 at all three of its stages). A flop without reset is made from it by leaving
``RESET_B`` tied high. The four multiplexers match the four flops, since a register bit with a load enable needs
one of each.

A module held two buffers in the first layouts with spares. The first metal-only change on them used up the ten
buffers within 300 um of its logic after 13 nets and left other long new nets, and old nets whose weak drivers
now reached spares 150 to 500 um away, without one (ECO 2 run record). Any change that wires spares in widens the
nets that feed them, whatever the change is, so a module now holds four: one for each of its flops' data paths.

Count
-----

Release 1.3's final layout holds 48,373 standard cells apart from taps, fill and diodes. We take 40 modules of
25 cells and a tie cell, 1,040 cells in all: 2.1% of that count, with 160 flops. The cells take 10,811 um², 1.8% of
the layout's 597,317 um² of standard cells (with two buffers a module: 960 cells, 10,210 um²). The core is still
sized from the synthesized netlist at 60%, so the outline and the die stay as they are, and the spares bring the
placed standard cells and macros to about 61% of the core.

Places
------

``flow/spare_sites.py`` derives the places from the derivative's legalized placement, the stage at which the
spares are added. It cuts the core into bins of about 400 um (7 by 5), gives every bin that holds logic one module,
and gives the remaining modules to the bins in proportion to their logic area. A bin with several modules is cut
into strips of equal logic area along its longer side. Each module stands on the logic cell nearest to the area
centroid of its share, so that no module lands on an SRAM or in a channel.

.. list-table:: Spare places (flow/spare_sites.py)
   :header-rows: 1
   :widths: 52 24 24

   * - Figure
     - Planned, on release 1.3's global placement
     - Derivative with spares, on its legalized placement
   * - logic cells counted (tie cells left out)
     - 45,597
     - 46,306
   * - bins with a module
     - 30 of 35
     - 28 of 35
   * - largest distance from a logic cell to the nearest module
     - 462 um (Manhattan), a buffer at the east edge
     - 460 um (route 23), a repair buffer at the south edge (``load_slew11131``), since input-port buffers now
       stand beside their pins; 441 um before that move (route 5)
   * - 95% of logic cells within
     - 207 um
     - 203 um (route 23; 202 um on route 5)
   * - mean distance
     - 115 um
     - 112 um

The spares are added once the logic is legalized, and only they move in their own legalization. A logic cell
therefore keeps exactly the place it has without spares, and the clock tree, which is built from those places, is
built as in release 1.3. The cells of a module go down in three rows from its site and settle in the free sites
nearby. In the two densest bins of the guided filter a few cells find room only farther away: on route 5, 29 of the
960 spare cells lay more than 50 um from their module's site and 7 more than 100 um, the farthest 654 um (module
19); with four buffers a module (route 23, 1,040 cells) the farthest is again 654 um.

Connections
-----------

Every spare input is tied by its module's ``conb_1``: data and select inputs to 0, ``RESET_B`` to 1. Outputs are
left open. The tie nets and every spare except the flops are held from repair, so that no buffer is added to them
and no spare is removed or resized. The limits set no fanout bar, and ``conb_1`` may drive 1.79 pF at the slow
corner, so one tie cell serves the module's 48 tied pins.

The flops are different. Their scan enable is on ``scan_en``, and each joins a ``pix_clk`` chain between the two
neighbouring flops that it lengthens the chain's wire least, with the seven chains kept within one flop of each
other. A flop that a change takes into use is then already clocked and scanned, and the change only moves its
``D`` (and ``RESET_B``) pin from the tie net to the logic. The flops are not held from repair, so that the clock
tree's repairs can reach their clock pins.

Their clock pins are on the ``pix_clk`` tree, as sinks of its leaves. Taken into the tree build as sinks of their
own, the 160 spare flops of a first layout formed 21 more leaf buffers of two to four flops each at the spare
modules, which came out as the earliest sinks (2.751 ns against 2.80 ns for the logic), and the changed grouping
moved the hubs above them, so that one hub net ran 1,624 um with 0.497 ns of slew at the slow corner. The tree is
therefore built over the logic's sinks alone, and each spare flop then joins the net of the leaf buffer nearest to
it. Most join a leaf within 75 um; the modules in bins whose registers are all behind clock gates reach 150 to 560
um to the nearest free leaf. The trim and the clock ECO then balance each spare flop with the other registers of
its leaf, and the clock report and the sign-off's ``clocks`` check count it like every other sink.

Every spare flop is clocked by ``pix_clk``. The ``cfg_clk`` domain holds only the register port's 47 crossing
flops, which a control change does not add to, and a ``cfg_clk`` spare would need its own leaf of that tree.

The chains count a spare flop like any other, so the seven ``pix_clk`` chains take 10,504 flops, four of 1,501 and
three of 1,500 (1,477 or 1,478 in release 1.3), and the ``cfg_clk`` chain keeps its 47. A change that uses spare
flops leaves every chain's length as it is.

In equivalence and netlist checks an unused spare gate is a cell with no path to any output or register. An unused
spare flop reads constant 0, and its output drives only the next flop's scan input, which functional mode does
not select, so no output or register of the RTL depends on it. Both equivalence checks pair registers by function,
so a spare flop that a change uses is matched to its register of the new RTL although it keeps its own name.

Masks
-----

The spares are drawn in the base layers (wells, diffusion, implants, poly, contacts and ``li1``) like every other
cell. A change that wires them in changes the contacts from ``li1`` to ``met1`` (``mcon``) and the metal and via
layers that its new wires use. The ECO 2 plan gives those layers for its change.
