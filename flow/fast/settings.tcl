# Layout settings of the 100 MHz speed grade (kiowa_rgbir_fast), read after flow/settings.tcl
# (LAYOUT_LEVEL_SETTINGS). The grade starts from the compact derivative's floorplan, spares and clock tree, whose
# reasons the grade's plan (doc/fast_plan.rst) weighs at 10 ns; only what that plan changes stands below.
source flow/compact/settings.tcl

# The die may not pass the block's outline goal, the frozen level's die
set die_area_max 7323260.0

# Floorplan. Revision 3 synthesized at 10 ns is 451,163 um2 of cells (441,272 at 12.5 ns), and its faster paths
# take more repair buffers. On the derivative's floorplan at 60% the trial's global route missed 3,510 tracks, all
# horizontal in column C's single channel (59.56 um): the east strip's logic and the guided filter's reach across
# the SRAM column only through column C's channels, and the guided filter's own logic filled them. Capping the single
# channels at 30% moved the miss into the paired channel (2,426 to 3,432 tracks with it at 66 to 87 um). At 55%
# the core is tall enough for column C's channels at 80 and 73 um with the paired and single channels capped at
# 20%: the trial's netlist then missed 64 tracks, and kept 0.489 ns of setup slack after global route.
set utilization 0.55
set facing_channel_min 80.0
set macro_spacing_min 73.0
set paired_channel_density 20
set single_channel_density 20

# Clock tree (the grade's plan, section Clock tree). On release 1.5's layout, with the sign-off's slow-corner
# parasitics, level 2 and level 1 carried 40% and 36% of the sinks' arrival variance: their drivers, grouped by
# halving until a group's load fell within the limit, carried 0.103 to 0.323 pF and 0.110 to 0.295 pF, and their
# stages took 0.265 to 0.502 ns and 0.224 to 0.483 ns; 102 gate copies split after the tree and 40 spare leaf
# buffers added load that no level had counted. Both levels now cut their inputs into the fewest groups of equal
# load within the limit, level 2 into a multiple of the twelve sectors; gate copies take at most 7 registers within
# 70 um as they are made (the derivative's split, done before the levels are grouped), and spare modules' leaf
# buffers join the leaf drivers ahead of the grouping. A hub moves out toward its group until it carries at most
# 0.25 pF by the estimates, which read the routed tree nets' wire with a relative error of 16%, so that a hub's real
# load stays under the 0.33 pF at which a clkinv_16 reaches the 0.4 ns limit (a hub with one far level-2 driver
# reached 0.405 ns at 0.30 pF), and a run whose hub meets that limit nowhere is cut in two (one run of three
# level-2 drivers gave 0.391 ns at 0.31 pF); the hubs that this moves out lengthen the bank's nets, which four
# inverters of equal load share (six put 0.372 pF on the trunk repeater). Weakened drivers above the leaves keep 0.30 ns of slew on the
# global routes and 0.32 ns on the routed wires, for the 0.38 ns target.
set clock_gate_fanout 7
set clock_gate_span 70.0
set clock_tree_levels {even 0.30 even {0.30 12} sectors 12 balanced 4}
set clock_hub_load 0.25
set clock_hub_split 1
set clock_leaf_hook flow/fast/spare_leaves.tcl
# The legalizer can put a spare module's flops far apart where the free sites near its place run out (two flops of
# one module 744 um from the other two), and a leaf net across them reached 155 ps of slew at tt. Flops of a
# module within this span of a cluster's first flop share a leaf buffer, and every other cluster gets its own.
set spare_leaf_span 100.0
set clock_trim_slew 0.30
set clock_eco_slew 0.32

# Delay matching after detailed routing (flow/fast/clock_pad.tcl): a clock buffer in front of an early level-1
# driver brings its branch's earliest sink toward clock_pad_goal before the latest on the clock ECO's extraction
# (which read 0.010 to 0.092 ns of skew above the sign-off's on three layouts), keeping the branch's latest sink
# clock_pad_guard clear of the latest, the level-1 input's slew within clock_pad_slew at the slow corner, and the
# branch's endpoints clock_pad_hold clear of a hold miss at the fast corner, since no hold repair follows. Its
# smallest step is about 0.35 ns, it chooses on estimates of the wires that its buffers cut, and on one candidate
# its routed result was 0.11 ns wider than before it; with the hub limit and the cut runs no branch needs it (on
# the candidate with the step on it placed no buffer), so it is off (clock_pad_hook empty) and kept for the record.
set clock_pad_hook ""
set clock_pad_goal 0.45
set clock_pad_guard 0.05
set clock_pad_slew 0.30
set clock_pad_hold 0.08
set clock_pad_cells {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_2 sky130_fd_sc_hd__clkbuf_1
  sky130_fd_sc_hd__clkdlybuf4s15_1 sky130_fd_sc_hd__clkdlybuf4s18_1 sky130_fd_sc_hd__clkdlybuf4s25_1
  sky130_fd_sc_hd__clkdlybuf4s50_1}

# A register alone on a leaf buffer takes the derivative's delay cells for a lone SRAM clock pin, to the ECO's skew
# goal: on the grade's route with even level loads and delay-matching buffers, the earliest sink was such a
# register, u_guided_filter.column_last on a clkbuf_4, 0.04 ns ahead of the next sink on the sign-off's parasitics.
set clock_lone_registers 1

# The configuration clock's root inverter stands within this distance of its pin (flow/fast/cfg_root.tcl); the
# core's top row lies 22.5 um below the north-edge pins, and on one layout the nearest free sites were 52.7 um away
set cfg_root_reach 60.0

# Spare buffers within a weak driver's slew reach (flow/fast/spare_buffers.tcl). At the slow corner, with 0.22 ns
# on its inputs, an or4_1 reaches the 0.75 ns transition limit at 0.052 pF and an and2_1 at 0.048 pF. Less about
# 0.010 pF of its own loads and 0.002 pF of the buffer's input, at 0.2 fF a micron of routed wire and a detour of
# 1.3, that is 154 and 138 um of Manhattan distance (the first-pixel strobe of ECO 2 reached 0.960 ns with the
# nearest free buffer 171 um away). The weaker and2_1 sets the reach, less 10 um for the clock tree's legalization,
# which moved spare buffers by up to 9.6 um on the trial netlist: every logic driver gets a spare buffer within
# 125 um at detailed placement. A driver in a grid square is at most one pitch from the square's middle, and 110 um
# leaves 15 um for the buffer to find free sites. A buffer takes a spare tie cell's low output within 40 um, or a
# tie cell of its own.
set spare_buffer_reach 125.0
set spare_buffer_cell sky130_fd_sc_hd__buf_4
set spare_buffer_pitch 110.0
set spare_tie_reach 40.0

# Spare modules go to bins of at least 50 logic cells. On the grade's first layouts three modules stood in bins that
# held only two to five input-port buffers at the south edge, 500 to 800 um from any register's clock; the spare
# buffers cover such places.
set spare_bin_min_cells 50

# Clock nets routed again below met4 with diodes by their gate pins, where a pin that breaks the ratio again takes
# one more diode and its cell one trim step back (flow/clock_layer_diodes.tcl)
source flow/clock_layer_diodes.tcl
