# Layout settings of the compact derivative, read after flow/settings.tcl (LAYOUT_LEVEL_SETTINGS). Only the
# values that the derivative's plan changes stand here; the rest are the frozen level's. The reasons are in the
# compact derivative's plan (doc/compact_plan.rst).

# Floorplan: 60% starting utilization of the revision 2 netlist and the ten SRAMs, 1.6:1
set utilization 0.60

# Columns from west to east: the west strip, column A (line-buffer SRAMs 0 to 2), strip AB, column B (3 to 5),
# strip BC, column C (guided-filter SRAMs 0 to 3) and the east strip. The three strips east of the west strip
# share what the columns leave.
set west_strip_width 200.0

# Columns A and B: an MX macro below an R0 macro across a pair channel of about 150 um, with both port-0 data
# edges in it, and the third SRAM alone at the north edge, its data edge facing the logic between
set pair_channel 150.0

# Column C holds four SRAMs: the MX macro at the south edge faces the R0 macro above it across the one channel
# that takes two data edges (132 signal nets), and two more R0 macros stand above, each across a channel that
# takes one data edge (66 nets). On the 6.9 um top-edge grid a single channel is 59.56 um and the paired one
# 66.46 um; the core's height follows from the column.
set macro_spacing_min 59.5
set facing_channel_min 66.0

# The first trial filled column C's paired channel to 60% with the guided filter's logic, whose wires met the
# data nets at the channel's west mouth (560 of 695 overflow on the global route). Its rows take at most this
# density, about three times what the 64 capture flops and their drivers need.
set paired_channel_density 30

# Floorplan check: three pairs (columns A, B and C), each MX macro below its R0 partner across a channel
# between these bounds
set floorplan_pairs 3
set pair_channel_range {59.5 200.0}

# The die may not pass the derivative's outline goal
set die_area_max 5700000.0

# Clock ECO after detailed routing (flow/compact/10_detail_route.tcl). On the first routed layout the trim on the
# global routes had weakened drivers whose branches came out the latest once routed (a clkinv_8 tap on the way to
# the latest sink, 3.123 ns against the earliest 2.506 ns, skew 0.617 ns), and one weakened tap net reached
# 0.436 ns of slew at the slow corner. With those parasitics, giving the 41 weakened drivers above the leaves their
# clkinv_16 back brought the latest sink to 3.084 ns and the worst tap slew to 0.335 ns. Taking the trim off above
# the leaves instead (a full route) left 0.673 ns of skew, since the trim holds the early branches back. The ECO
# keeps the trim and gives the cell back to every weakened driver on the way to a sink later than the earliest
# plus clock_eco_skew, and to a weakened driver above the leaves whose slew passes clock_eco_slew, on parasitics
# extracted before the widening passes, which the sign-off's extraction has put 0.03 ns wider in skew.
set clock_eco_skew 0.50
set clock_eco_slew 0.36
set clock_eco_rounds 4
# With the late side restored, the sign-off's parasitics still gave 0.614 ns of skew: the earliest sinks were
# SRAM clock pins (2.546 ns) on branches that the trim had not held back. The ECO's early side weakens a leaf
# driver whose every sink is more than clock_eco_early ahead of the latest and one of them ahead of the latest by
# more than clock_eco_skew_goal, keeping the trim's leaf slew limit and a guard of clock_eco_guard to the latest.
# Drivers above the leaves are left out: one that it weakened (clock_level1_51) reached 0.421 ns of slew once its
# net was drawn at double width, against 0.36 ns or less on this stage's extraction.
set clock_eco_early 0.25
set clock_eco_skew_goal 0.52
set clock_eco_guard 0.12
# The third route left 0.619 ns, set by one pin: line buffer 2's SRAM clock, alone on a clkbuf_16 leaf driver,
# 0.14 ns ahead of the next sink. With the same parasitics a clkbuf_4 there gave 0.589 ns and a clock delay
# buffer 0.583 ns, the SRAM's capture flops then being the earliest. Such a lone SRAM clock pin takes the first of
# these cells that brings it to the skew goal within the leaf slew limit.
set clock_sram_delay_cells {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkdlybuf4s15_2 sky130_fd_sc_hd__clkdlybuf4s18_2
  sky130_fd_sc_hd__clkdlybuf4s25_2}

# Spare cells for metal-only changes (doc/spare_plan.rst): 40 modules of 25 cells and a tie cell, one in every
# 400 um bin of the core that holds logic and the rest by logic area. Each module holds four buffers, since the
# metal-only change of ECO 2 ran out of buffers first, for its long new nets and the old nets that it widened.
set spare_modules 40
set spare_bin 400.0
set spare_row_width 40.0
set spare_clock pix_clk
set spare_kinds {
  ff sky130_fd_sc_hd__sdfrtp_1
  mux2 sky130_fd_sc_hd__mux2_1
  nand2 sky130_fd_sc_hd__nand2_1
  nor2 sky130_fd_sc_hd__nor2_1
  and2 sky130_fd_sc_hd__and2_1
  or2 sky130_fd_sc_hd__or2_1
  inv sky130_fd_sc_hd__inv_2
  aoi21 sky130_fd_sc_hd__a21oi_1
  oai21 sky130_fd_sc_hd__o21ai_1
  xor2 sky130_fd_sc_hd__xor2_1
  buf sky130_fd_sc_hd__buf_4
}
set spare_counts {ff 4 mux2 4 nand2 2 nor2 2 and2 2 or2 2 inv 2 aoi21 1 oai21 1 xor2 1 buf 4}

# An input port buffer farther than this from its pin moves beside it (flow/compact/6_detail_place.tcl)
set port_buffer_reach 50.0

# Gate copies of the register banks. The frozen stage groups up to 11 registers within 100 um for a gate copy, and
# on the derivative the register port's coefficient banks and the matrix store came out as groups of nine spread over
# 84 to 99 um, whose sdlclkp_4 copies gave the worst register clock-pin slew at the typical corner (151.5 ps, 9 pins
# over 150 ps) and the latest sinks (0.59 ns through the gate at the slow corner). A copy of more registers than this
# spread wider than this is split in two once the tree is built (flow/compact/gate_split.tcl): 144 copies, and the
# worst pin at the typical corner came to 135 ps.
set clock_gate_split_fanout 7
set clock_gate_split_span 70.0

# Leaf slew limit of the trim at the slow corner. Release 1.3's 0.23 ns came out at 149.0 ps at the typical corner's
# register clock pins, 1 ps under the 150 ps limit; 0.22 ns aims at about 143 ps.
set clock_leaf_slew 0.22

