ECO 2 plan: forced matrix selection
===================================

ECO 2 makes revision 3 of Kiowa-RGBIR in the metal layers of the compact derivative. The derivative's base layers
hold spare cells (spare cell plan), and the change wires some of them in. No cell is added, removed, moved or
resized, so the base masks of the derivative serve revision 3 unchanged. The register change itself is specified
in the Kiowa-RGBIR interface specification, sections Registers and Forced matrix selection.

The change
----------

Calibrating the crosstalk matrices on a test chart needs one stored matrix applied to a whole frame, which the
IR/G ratio selection cannot guarantee. CONTROL (0x04) gains MATRIX_FORCE (bit 2) and MATRIX_INDEX (bits 7:4),
which reset to 0 and read back as written. Like BAYER_PHASE they are frame configuration: the stream input samples
them at the frame start, and the unmixing stage holds them from the frame's first pixel on. With MATRIX_FORCE at
1 the unmixing stage applies active matrix MATRIX_INDEX to every pixel of the frame, and an index of
NUM_MATRICES or more selects matrix NUM_MATRICES - 1 (the design is built with 10 stored matrices, so 10 to 15
select matrix 9). VERSION reads 0x030A. Ports, other registers, stream timing, throughput and latency do not
change.

================  ==========================================================================================
Unit              Change
================  ==========================================================================================
register block    ``matrix_force`` and ``forced_matrix[3:0]``, loaded by the CONTROL write beside ``phase``;
                  read back in bits 2 and 7:4; VERSION bit 8 set
stream input      ``frame_force`` and ``frame_matrix[3:0]``, loaded at the frame start beside ``frame_phase``
unmixing          ``frame_force_held`` and ``frame_matrix_held[3:0]``, loaded at the frame's first pixel beside
                  ``frame_phase_held``; ``force_stage2`` and ``forced_stage2[3:0]`` (the clamped index), loaded
                  beside ``matrix_stage2`` with every pixel; the row read's matrix select takes
                  ``forced_stage2`` in place of ``matrix_stage2`` while ``force_stage2`` is set
================  ==========================================================================================

The held copy needs no bypass, unlike the phase. The phase is used at stage 0 in the cycle of the frame's first
pixel, before its held copy loads. The force is read at stage 1, one cycle later, when the held copy already has
the new frame's value, and the previous frame's last pixel passed stage 1 in the cycle before. It is loaded into
stage 2 beside the pixel's matrix index and selects the matrix at the row read (stage 3).

The first form of revision 3 put the selection in front of ``matrix_stage2``, on the ratio count's path, and
ECO 2's first layout missed setup there by 1.69 ns (ECO 2 run record). On the derivative's layout with spares
(route 10, the sign-off's slow-corner parasitics, a timing session without the aging derate) the count reaches
``matrix_stage2`` with +0.745 ns to spare, while ``matrix_stage2``'s outputs reach the row read's coefficient
registers with +2.03 ns, so the selection now sits behind ``matrix_stage2``. The two forms give the same output
cycle for cycle; the revision 3 bench passes on the second (``make eco2-bench``).

The patches
-----------

The frozen RTL and ECO 1's patches stay as they are. ``make eco2-sources`` copies the sources to
``build/eco2/src``, applies ECO 1's three patches and then revision 3's:

* ``4_matrix_force_rtl.patch``: the register block, the stream input, the unmixing stage and the top's wiring.
* ``5_matrix_force_cases.patch``: the reference model gains the force and the clamp, the case generator's
  register model reads revision 3, and new cases drive the force.
* ``6_matrix_force_bench.patch``: the testbench checks the force from the interface specification.

The cone
--------

Revision 3 is synthesized with the frozen synthesis script, and ``flow/eco_cones.py`` compares its register
inputs with those of the derivative's final netlist by function, as for ECO 1 (ECO 1 plan, section Cone and cell
count), with the spares left out. The registers whose next state changes are the 20 new flops (the 15 field
and frame copies, ``force_stage2`` and ``forced_stage2[3:0]``), ``held_rdata`` bits 2, 4 to 7 and 8 (the read-back
and VERSION), and the 44 coefficient registers of the row read (``u_matrix_store.row_coef``), which the matrix
select now reaches through the force. The enables of the new flops already exist in the layout as the CONTROL
write decode, the stream input's frame-start load and the unmixing stage's first-pixel strobe, so the cone reuses
them.

A plain cut of the changed inputs takes their whole new cones, 1,017 gates, since the row read's 44 inputs all
depend on the select. The cut therefore keeps the old logic where it still serves and adds the change beside it.
The row read keeps its logic: each ``matrix_stage2`` output takes a multiplexer between the old output and
``forced_stage2``, with ``force_stage2`` on the select, and the output's functional loads (the repair inverters
in front of the row read) move to it, while its scan output stays on the register (``--substitute``: the gate is
found among the new netlist's gates between an old register's output and new registers, and kept only if it
mends every remaining input at once). On the derivative, ``matrix_stage2[1]`` feeds the next flop's scan input
through the same two repair inverters as its functional loads, so its multiplexer also passes the old output while
the scan enable is high, and the chain shifts through it unchanged. Each changed read-back bit takes the old bit's net ORed with the new field
ANDed with the CONTROL read decode, a net that the layout already has, taken at its strongest driver. VERSION bit
8 takes one gate term. Each new flop's reset pin joins the reset net that synthesis gives its register, found by
function like every other cut net. No new logic reads a net with wire on ``via3`` or above, since that net would
be routed again. The cone is then 39 gates, and no logic of the layout is left dead. (The first form of revision
3, with the selection in front of ``matrix_stage2``, gave 35 gates and 15 flops.)

Mapping onto spare kinds
------------------------

The cone's gates are written as a small module whose inputs are the cut nets and the new flops' outputs, and
synthesis maps it again with only the spare kinds allowed (the spare cell plan, section Kinds). Each kind's area
is weighted by how few of it a module holds, so the mapping prefers the plentiful kinds. The 20 new registers go
one to one onto spare flops.

.. list-table:: The cone mapped onto spare kinds (``make eco2-map``, ``make eco2-assign``)
   :header-rows: 1
   :widths: 40 20 40

   * - Kind
     - Cells
     - Use
   * - ``mux2_1``
     - 20
     - load enables of the field and frame copies and the selections at the ``matrix_stage2`` outputs
   * - ``and2_1``, ``or2_1``
     - 9, 8
     - read-back terms, clamp
   * - ``nand2_1``, ``o21ai_1``, ``inv_2``
     - 2, 1, 1
     - clamp, decode and the scan term of one selection
   * - ``buf_4``
     - 28
     - nets longer than their driver's reach (assignment)
   * - ``sdfrtp_1``
     - 20
     - the new registers

Figures of the second form of revision 3 on the derivative's route 23 (``build/eco2/map/assign.rpt``).

Assignment
----------

Spare modules whose tie nets have wire on ``via3`` or above are left alone, since a tie net that loses a pin is
routed again on ``met1`` to ``met3``. Each register group (the register block's new fields with their load
multiplexers, the stream input's frame copies, the unmixing stage's held copies and its stage-2 copies) is placed
together near its enable's driver and its loads, and an exchange pass then shortens the wires that weak drivers
must carry. Each driver kind has a reach, the wire at which a size-1 output comes to the 0.75 ns slew limit at ss
(about 180 um with an output stage, 150 um for a NAND, NOR or the spare flop, 100 um for an AOI, OAI or a
three-input stack, longer in proportion to size). A new net, or an old net that gains spare pins, beyond its
driver's reach takes the nearest free ``buf_4`` beside its driver, the nets most over their reach first. On route
23 the cone takes 89 spares of 10 modules, each at a mean of 143 um and at most 351 um from its wanted place; five
nets of 154 to 198 um found no free buffer near their drivers and are driven directly, and an estimate on
placement wires after the rewire (``flow/eco2_estimate.tcl``) gives one net over the slew limit.

New paths
---------

The new paths are short register-to-register paths in ``pix_clk``: the CONTROL write into the new flops, the
frame-start and first-pixel loads, the stage-2 copies, the read-back into ``held_rdata``, and the selection at
``matrix_stage2``'s outputs into the row read. The last is the only one on an existing path of note: it adds a
multiplexer and its wires ahead of the row read, which has +2.03 ns without the aging derate on the derivative
(about 1.4 ns with it), so a multiplexer 100 to 300 um away fits. The rewire stage's estimate (slow corner, aging
derate, placement wires) gives each new path's slack, and the run record gives the sign-off's.

No cell can be added, so a slew, setup or hold miss can be mended only with a spare buffer on the net or with
another assignment. A hold miss on a new flop, whose data comes from a nearby register, would take a spare buffer
in the path.

Masks
-----

The change wires spare cells through contacts and metal. It holds everything else:

==================================  ===================================================================
Masks                               ECO 2
==================================  ===================================================================
wells, diffusion, implants, poly,   unchanged (the [frozen] table's base_layers), spares included
contacts, ``li1``
``mcon``, ``met1``, ``via``,        change: the new wires and the access to the spares' pins
``met2``, ``via2``, ``met3``
``via3``, ``met4``                  unchanged: clock branches and the long signal wires
``via4``, ``met5``                  unchanged: supply straps and the clock trunk
==================================  ===================================================================

The ECO routes on ``met1`` to ``met3`` with every clock net held, so ``via3`` and ``met4`` stay with ``via4`` and
``met5`` in the [frozen] table. An antenna violation on a new net is cured by a change of layer within those three
layers, since no diode can be added. The clock tree, the pins, their order and the outline are kept as well.

Goals
-----

The goals stand in the ECO's own configuration. No cell is added, removed, moved or resized. The routed nets
count every net whose wiring changes:

================================================  =========  ==========================================
Nets                                              Planned    Counted from
================================================  =========  ==========================================
outputs of mapped gates and buffers               40         the cone's gates (about 34) and buffers
outputs of the new flops                          15         one net each
spare tie nets whose pins change                  12         six modules, low and high
existing nets that gain or lose a pin             30         cut nets, register inputs, enables
reset nets that gain the new flops                3          one for each sibling
nets of logic that the change leaves dead         5          the old drivers of changed inputs
neighbours that the router moves aside            45         ECO 1's share (61 for 130 new nets)
total                                             150
================================================  =========  ==========================================

The goal is 150 routed nets. It was counted for revision 3's first form (15 flops, 35 gates) and two buffers a
module, before the first layout with spares, and is kept for the second form.

Dead logic
----------

Logic whose output nothing reads after the change stays in place. Its inputs are tied to the nearest spare
module's tie net, and the rewiring stage lists it.
