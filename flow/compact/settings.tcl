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
