Compact derivative plan
=======================

The compact derivative, level ``kiowa_rgbir_compact``, is revision 2 of Kiowa-RGBIR (the frozen RTL with ECO 1's
RTL change, as described in the ECO 1 plan, section The change) laid out again on a smaller outline: 60% starting
utilization at 1.6:1, against release 1.1's 46%. The function, ports, clocks, modes, corners, derates,
uncertainty, transition limits, port budgets, clock limits, routing layers, pin sides, IR budget, scan chains,
throughput and latency are the specification's, unchanged. What changes is the outline, the place of the macros,
the length of the clock trunk and the number of supply straps. This page was written before the first layout of the
derivative and corrected after its review (design review, section Compact derivative) and its trial at global
route; the figures marked *planned* are computed from the synthesized netlist and the macro view, and the
layout's own figures are in the run records.

The flow is the frozen level's: the same stage scripts and settings, with the derivative's own settings file read
after them, and its own floorplan stage. Nothing of the frozen level's output changes.

Outline
-------

Utilization counts the standard cells of the synthesized netlist plus the macros over the core, as in the
specification (section Floorplan). The netlist is revision 2 synthesized afresh from its RTL with the frozen
level's synthesis settings.

.. list-table:: Outline from 60% utilization (planned)
   :header-rows: 1
   :widths: 45 55

   * - Item
     - Value
   * - standard-cell area, synthesized (37,077 cells, revision 2)
     - 440,668 um², and about 604 um² of port-1 tie cells added at the floorplan (one per load): 0.441 mm²
   * - macro area
     - 10 x 683.1 x 416.54 um = 2.845 mm²
   * - core area at 60%
     - (cells + macros) / 0.60 = 5.478 mm²
   * - core, 1.6:1 exactly
     - 2,960.5 x 1,850.3 um
   * - core as planned
     - 2,957.34 x 1,852.32 um (681 rows), 1.597:1, 60.0%
   * - die
     - 2,997.82 x 1,891.42 um = 5.670 mm², the core plus about 20 um on every side; 22.6% less than release 1.1's
       7.323 mm², and under the outline goal of 5.70 mm²

The height is not free. Column C must hold four SRAMs and three channels (below), the top edges of all SRAMs must
lie 0.8 um above a multiple of 6.9 um, as in the specification (section Floorplan), the south SRAMs stand on the
core's south edge with their top edge within 0.3 um of that grid, and the north SRAMs' top edge is the grid point at
most 0.9 um below the core's north edge. The floorplan stage searches the core origin (in steps of a track, within
1 um of the 20 um margin) and the row count (within ten rows of the 1.6:1 outline) for the nearest count that meets
all of this with a die within the goal, and sets the width from the area at 60%. At 680 rows, the 1.6:1 outline,
no origin puts both the south and north top edges on the grid; 681 rows does, with an origin of 19.04 um.

Taller outlines were weighed and not taken. Channels of 66.46 um everywhere in column C need 686 rows, a core of
2,935.7 x 1,865.9 um (1.573:1, 1.7% from 1.6:1); a wider outline at 1.6:1 with that height would pass the die goal
(5.76 mm²). The single channels below carry one data edge each, for which 59.56 um is enough (section Channels),
so the plan keeps 1.6:1.

Regions from west to east
-------------------------

The pipeline runs west to east as on release 1.1; only the widths change. The three strips east of the west strip
share what the columns leave.

.. list-table:: Regions from west to east (planned)
   :header-rows: 1
   :widths: 20 15 15 50

   * - Region
     - Width (um)
     - Release 1.1 (um)
     - Contents
   * - west strip
     - 200.1
     - about 250
     - input registers, stream control, line-buffer write packing, the ``pix_clk`` root at the southwest corner
   * - column A
     - 683.1
     - 683.1
     - line-buffer SRAMs 0 and 1 as a pair, SRAM 2 alone at the north edge
   * - strip AB
     - 236.0
     - about 350
     - read-data unpacking, the 7x7 window, tentative interpolation
   * - column B
     - 683.1
     - 683.1
     - line-buffer SRAMs 3 and 4 as a pair, SRAM 5 alone at the north edge
   * - strip BC
     - 236.0
     - about 350
     - guided-filter statistics, column-sum control, coefficients, residuals
   * - column C
     - 683.1
     - 683.1
     - guided-filter SRAMs 0 and 1 as a pair, SRAMs 2 and 3 each above a single channel
   * - east strip
     - 236.0
     - about 350
     - unmixing, matrix store, register port, resampling, output registers

The logic needs about 0.44 mm² and the strips, channels and the gaps above the line-buffer pairs offer about 2.4 mm²
of rows, so the standard-cell density stays near 20% outside the halos; the strips are narrower, but the design
work stays in wire length around the macros and in clock reach.

Macros
------

Coordinates are of each macro's lower-left corner in the core's frame as placed (die coordinates), with its top
edge. The macro columns start at x = 220.34 um (A), 1,139.42 um (B) and 2,058.50 um (C).

.. list-table:: SRAM positions and orientations (planned)
   :header-rows: 1
   :widths: 30 10 20 20 20

   * - SRAM
     - Orient.
     - x (um)
     - y (um)
     - top (um)
   * - line buffer 0
     - MX
     - 220.34
     - 19.04
     - 435.58
   * - line buffer 1
     - R0
     - 220.34
     - 584.76
     - 1,001.30
   * - line buffer 2
     - R0
     - 220.34
     - 1,454.16
     - 1,870.70
   * - line buffer 3
     - MX
     - 1,139.42
     - 19.04
     - 435.58
   * - line buffer 4
     - R0
     - 1,139.42
     - 584.76
     - 1,001.30
   * - line buffer 5
     - R0
     - 1,139.42
     - 1,454.16
     - 1,870.70
   * - guided filter 0
     - MX
     - 2,058.50
     - 19.04
     - 435.58
   * - guided filter 1
     - R0
     - 2,058.50
     - 501.96
     - 918.50
   * - guided filter 2
     - R0
     - 2,058.50
     - 978.06
     - 1,394.60
   * - guided filter 3
     - R0
     - 2,058.50
     - 1,454.16
     - 1,870.70

Only the R0 and MX orientations are used, so every macro keeps port 0's control pins (``addr0`` bits 2 to 8,
``csb0``, ``web0`` and ``clk0``, within 40 to 184 um of the macro's port-0 edge) on its west edge, facing the strip
to its west. The south macros stand on the core's south edge; the north macros' top edge is 0.66 um below the
core's north edge.

Channels
--------

A macro's port-0 data edge holds 72 met4 pins: ``din0`` (32), ``dout0`` (32), ``wmask0`` (4) and two bits each of
``addr0`` and ``addr1``. The port-1 edge holds ``dout1`` (32, unused), two ``addr1`` bits and ``clk1``, all tied or
open. The signal nets that leave a data edge and run along its channel to the strips are:

- a line-buffer pair: ``din0`` (32) and ``addr0`` (2) shared by both macros, and ``dout0`` of each (64), about 98
  nets, with ``wmask0`` tied;
- a guided-filter macro: its own ``din0`` (32), ``dout0`` (32) and ``addr0`` (2), 66 nets, with ``wmask0`` tied.

Inside a channel the pins come down on met4 and the nets run east or west on met3 (pitch 0.68 um, 1.47 tracks per
micron) and, over the halos where no rows stand, on met1 (pitch 0.34 um, no rails there). A channel of width *w*
with two 20 um halos offers about 1.47 *w* met3 tracks and 117 met1 tracks along its length. The read-data capture
flops stand in the rows between the halos, under their pins (the read has half a cycle; specification, section
Floorplan).

.. list-table:: Channels (planned)
   :header-rows: 1
   :widths: 30 14 14 14 28

   * - Channel
     - Width (um)
     - Nets along it
     - Tracks (met3 + met1)
     - Rows between the halos
   * - line-buffer pairs (columns A, B)
     - 149.18
     - about 98
     - 219 + 117
     - 39 rows
   * - above line buffers 1 and 4 (gap to the north macro)
     - 452.86
     - port 1 of one macro, data of the north macro
     - wide
     - open rows, logic of the strips
   * - guided filters 0 and 1 (paired)
     - 66.38
     - 132
     - 97 + 117
     - 9 rows
   * - guided filters 1 and 2 (single)
     - 59.56
     - 66
     - 87 + 117
     - 6 rows
   * - guided filters 2 and 3 (single)
     - 59.56
     - 66
     - 87 + 117
     - 6 rows

Four SRAMs in column C give four data edges and three channels, so one channel must take two data edges: the MX
macro at the south edge faces the R0 macro above it. The other two R0 macros each face the port-1 edge of the macro
below. On the 6.9 um top-edge grid a channel between stacked macros is 59.56, 66.46 or 73.36 um (less 0.08 um
above a south macro, whose top edge stands 0.08 um above the grid). The paired channel needs 132 tracks along
it, which 66.38 um gives at about 62% of the met3 and met1 tracks; a single channel needs 66, which 59.56 um gives
at about 32%. The single channels are therefore 59.56 um, 0.44 um under the specification's 60 um spacing
(section Floorplan). On release 1.1 that 60 um was the gap between column C's two pairs, whose facing edges hold
only port 1's ties, not a need of data pins; the derivative's spacing floor is 59.5 um, and its floorplan check
holds it. The line-buffer pairs keep
release 1.1's channel of about 150 um, with 39 rows for the pack registers and capture flops of two macros.

Halos are 20 um around every macro, as on release 1.1, with the rows cut around them. The southwest corner stays
free of macros for 200 um each way (the west strip), which holds the clock root at the pin; release 1.1 kept about
250 um. Channels that fill with unrelated logic get blockages. The trial at global route found column C's paired
channel filled to 60% with the guided filter's logic, whose wires met the 132 data nets at the channel's west
mouth, so its rows take a partial blockage of 30% density through global placement (run records, compact
derivative trial).

The single channels' 59.56 um is under the 60 um spacing of release 1.1's floorplan. An outline of 686 rows would
keep 66.46 um in every channel of column C at the same die, but at 1.573:1, 1.7% from the outline's 1.6:1, for
room that the single channels do not need; the plan keeps 1.597:1 and its own floor of 59.5 um.

Pins
----

The pin rules are the specification's (section Floorplan), placed on the new outline:

- ``s_axis_*`` on the west edge within 300 um about mid-height (about 795 to 1,095 um);
- ``m_axis_*`` on the east edge within 400 um about mid-height (about 745 to 1,145 um);
- ``csr_*``, ``cfg_clk`` and ``cfg_rst_n`` on the north edge above the east strip (about 2,762 to 2,958 um);
- ``pix_rst_n`` on the west edge 200 to 400 um above the core's south edge;
- ``pix_clk`` on the south edge 30 um from the southwest corner, on met2;
- ``scan_en`` and ``test_mode`` on the south edge in the west strip, and ``scan_in*`` and ``scan_out*`` on the
  south edge below the strips, placed by the scan stitching at each chain's ends;
- signal pins on met2 (north and south) and met3 (west and east); VDD and VSS on met5 at the west and east edges.

The east strip is 236 um wide, so the register port's 45 pins (with ``cfg_clk`` and ``cfg_rst_n``; 21 um of edge at the
met2 pitch of 0.46 um) fit
above it as they did on release 1.1.

Power grid
----------

The grid is release 1.1's: met1 rails, met4 straps of 1.6 um every 100 um, met5 straps of 3.2 um every 60 um, the
SRAM rings reached from met5, and supply pins at both ends of every met5 strap on the west and east edges. Both
pitches are kept; the change is in the sources and the length.

- Straps: 1,852 um of core height at 60 um give 31 met5 straps per net (release 1.1: 35), so 62 supply pins per
  net (124 in all) as sign-off feed points, each 10 um long.
- Current: about 158 mW at the typical corner (the ECO 1 layout's estimate, of it 102.4 mW for the SRAMs: the 8 mW
  each that the requirements count, and their share of the estimate's switching), about 88 mA, the same as on
  release 1.1, since the function is the same.
- Drop: along a met5 strap fed from both ends the mid-die drop scales as I L / N. L falls from 3.42 to 3.00 mm and
  N from 35 to 31, so the met5 share changes by (3.00 / 3.42) x (35 / 31) = 0.99. Release 1.1's drop was 0.61%
  (estimate, from the SRAMs' typical-only model), so the derivative's should be about 0.6% against 2%. Power per
  unit area rises by about 30%, which the met4 straps and rails see as about 30% more current per strap over a column of the
  same height, still well inside the budget. The supply pins per net fall from 70 to 62; each carries about 1.4 mA.

Clock plan
----------

The clock enters at the southwest corner, as on release 1.1. The tree above the leaves is built by the same script
from the placed leaf drivers, with the same six inverting levels of clkinv_16 from the pin to every leaf driver and
the same grouping rules (specification, section Clock plan). What the smaller outline changes is the trunk: the
hubs stand a tenth of the way from the middle of the leaf drivers toward the pin. On release 1.1 that point was
about 1,540 um east and 960 um north of the pin, a trunk of about 2,475 um; on the derivative it is about
1,330 um east and 840 um north, about 2,160 um.

A clkinv_16 keeps its output within the clock slew limit at the slow corner up to about 1,500 um of routed clock
wire, so the root at the pin and the trunk repeater along the trunk still share it (about 1,080 um each, against
1,240 um on release 1.1); one level cannot drive it. Six levels remain, which keeps the polarity: dropping a level
would need two. The hub point is the tree script's target and may fall on a macro, as it did on release 1.1; the
cells are legalized to the nearest free rows.

The delays below are extracted at ss, 1.60 V, 100 C with the aged late derate, as the clock report computes them
from the sign-off's parasitics.

.. list-table:: pix_clk tree top levels (planned, extracted delays scaled from release 1.1)
   :header-rows: 1
   :widths: 22 12 22 22 22

   * - Level
     - Count
     - Release 1.1 delay (ns)
     - Planned delay (ns)
     - Cause of the change
   * - root (port drive included)
     - 1
     - 0.55
     - about 0.50
     - 13% shorter trunk segment
   * - trunk repeater
     - 1
     - 0.42
     - about 0.38
     - 13% shorter trunk segment
   * - bank
     - 2
     - 0.48 to 0.49
     - 0.45 to 0.49
     - hubs closer together
   * - hubs
     - 12
     - 0.36 to 0.42
     - 0.33 to 0.42
     - regions nearer the bank
   * - regions
     - about 23
     - 0.31 to 0.49
     - 0.31 to 0.49
     - same grouping by load
   * - taps
     - about 78
     - 0.29 to 0.39
     - 0.29 to 0.39
     - same grouping by load
   * - leaf drivers
     - about 1,270
     - 0.31 to 0.56
     - 0.31 to 0.56
     - same rules

The sum of the latest delays is about 3.23 ns (release 1.1's extracted insertion reached 3.31 ns), under 3.5 ns
with about 0.27 ns of margin. The sum of the earliest is about 2.57 ns, so the unbalanced spread would be
0.66 ns; the trim of early branches on the global routes (specification, section Clock plan) brings it under
0.6 ns, as on release 1.1 (0.593 ns). The smaller outline shortens the routes within regions and taps, which is
where release 1.1's spread arose, so the skew should fall; the margins are reported against release 1.1's 7 ps of
skew, 0.7 ps of register clock-pin slew at tt and +0.097 ns of hold at ff in the run records.

The configuration clock keeps its 47-register tree from the tree builder.

Added after the first routes (run records, compact derivative routing): the trim on the global routes foretold
the branches that cross column C badly enough that weakened drivers came out the latest and one tap net passed
the clock slew limit (skew 0.617 ns). The derivative's detailed-route stage therefore ends with a clock ECO on
parasitics extracted from the routed wires, ahead of the widening passes: weakened drivers on the way to late
sinks get their cells back, clearly early leaf drivers take a weaker cell under the trim's guards, and an SRAM
clock pin alone on its leaf that still arrives far ahead of the rest takes a clock delay buffer. The final layout
has 2.594 to 3.159 ns of insertion and 0.566 ns of skew.

Scan
----

Eight chains, as in the specification: seven on ``pix_clk`` and one on ``cfg_clk``. The stitching splits the
``pix_clk`` scan flops into seven slices from west to east, equal within one flop, and runs each slice up and down
bands of 100 um, an even number, so each chain starts and ends on the south edge. The ``cfg_clk`` chain holds the
47 configuration registers. Revision 2 has 10,344 ``pix_clk`` scan flops in the ECO 1 layout; the fresh synthesis
gives the count the layout will chain, about 1,478 per chain. No chain ends on a synchronizer's flop.

How it is judged
----------------

The floorplan is judged at global placement and at global route before any detailed routing: the floorplan check
(60%, 1.6:1 within 2%, pin sides, keep-outs, macro orientation, pairs, chains, routing layers), the global route's
overflow and the congestion map of column C's channels, the layout picture, and the worst setup paths with the
read-data half cycle at each SRAM's capture flops. The trial and each later decisive run have records in the run
records. If the 60% outline cannot be closed, three different floorplans are each judged at global route and
recorded before the utilization is lowered.
