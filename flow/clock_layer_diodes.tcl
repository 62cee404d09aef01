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
