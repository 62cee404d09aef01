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

# Clock nets routed again below met4 with diodes by their gate pins (flow/11_clock_layers.tcl): the frozen form
# stops when a pin that already has a diode breaks the ratio again. On the grade's layouts one diode_2 by a clock
# gate copy's CLK was not always enough (three pins on one layout), so a pin that breaks the ratio again takes one
# more diode, within the same number of tries.
proc route_with_pin_diodes {stage} {
  set options [list -output_drc $::result_dir/$stage.drc.rpt \
    -bottom_routing_layer $::route_bottom_layer -top_routing_layer $::route_top_layer -verbose 1 \
    {*}[route_first [concat {*}[dict values [trunk_nets]]]] {*}[antenna_cure_off]]
  set pins {}
  for {set try 1} {$try <= $::route_diode_tries} {incr try} {
    trial_begin
    detailed_route {*}$options
    set violations [check_antennas -report_file $::result_dir/$stage.antenna.rpt]
    puts "route try $try: $violations antenna violations with [llength $pins] pin diodes"
    if {$violations == 0} {
      trial_end 1
      return
    }
    set found [antenna_violations $::result_dir/$stage.antenna.rpt]
    if {[llength $found] == 0} {
      error "$stage: $violations antenna violations counted, but no pin in the report"
    }
    trial_end 0
    set again [lmap entry $found {expr {[lsearch -exact $pins $entry] >= 0 ? $entry : [continue]}}]
    if {[llength $again] > 0} {
      puts "pins that break the ratio again, with one more diode: [join [lmap entry $again {join [lrange $entry 1 2] /}] {, }]"
    }
    place_pin_diodes $found
    lappend pins {*}$found
  }
  error "$stage: antenna violations left after $::route_diode_tries tries"
}
