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

# Clock nets routed again below met4 with diodes by their gate pins (flow/11_clock_layers.tcl): the frozen form
# stops when a pin that already has a diode breaks the ratio again. On the grade's layouts one diode_2 by a clock
# gate copy's CLK was not always enough (three pins on one layout), so a pin that breaks the ratio again takes one
# more diode, within the same number of tries. A diode does not help on a via layer, whose rule the check reads
# without the diffusion: with even level loads, a gate copy that the trim had weakened to sdlclkp_2 (CLK gate area
# 0.318 um2) took three via4 cuts of a double-width landing (6.04 against 6.00) in try after try. A pin that breaks
# the ratio again therefore also gets back the next stronger cell of the trim's steps, whose larger gate (0.4065 um2
# for sdlclkp_4 against 0.318, twice as much for each clkbuf step) lowers every ratio of the pin; the cell moves
# in legalization alone, its nets are routed again, and the finishing stage's route checks met5 and antennas
# again (route_and_mend).
proc route_with_pin_diodes {stage} {
  set options [list -output_drc $::result_dir/$stage.drc.rpt \
    -bottom_routing_layer $::route_bottom_layer -top_routing_layer $::route_top_layer -verbose 1 \
    {*}[route_first [concat {*}[dict values [trunk_nets]]]] {*}[antenna_cure_off]]
  set stronger [dict create]
  dict for {strong weak} $::clock_weaker_cells {
    dict set stronger $weak $strong
  }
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
    set swapped {}
    foreach entry $again {
      set inst [[ord::get_db_block] findInst [lindex $entry 1]]
      set master [[$inst getMaster] getName]
      set strong [expr {[dict exists $stronger $master] ? [dict get $stronger $master] : $master}]
      if {$strong ne $master && [lsearch -exact $swapped $inst] < 0} {
        $inst swapMaster [[ord::get_db] findMaster $strong]
        lappend swapped $inst
        puts "cell given back for its gate area: [lindex $entry 1] $master -> $strong"
      }
    }
    if {[llength $swapped] > 0} {
      # Only the wider cells move in legalization, and their nets are routed again
      set held {}
      foreach inst [[ord::get_db_block] getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $swapped $inst] < 0} {
          $inst setPlacementStatus LOCKED
          lappend held $inst
        }
      }
      detailed_placement
      foreach inst $held {
        $inst setPlacementStatus PLACED
      }
      foreach inst $swapped {
        foreach iterm [$inst getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
          }
        }
      }
    }
    place_pin_diodes $found
    lappend pins {*}$found
  }
  error "$stage: antenna violations left after $::route_diode_tries tries"
}
