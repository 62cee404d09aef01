# Delay matching of early level-1 branches, sourced by the clock ECO after detailed routing
# (flow/compact/10_detail_route.tcl, through clock_pad_hook) on its slow-corner parasitics of the wires as they will
# be drawn. On the grade's layouts with level loads made even, most of the arrivals' spread came from the levels
# above level 1 (bank, hubs and level 2), whose long wires on met4 and met5 the estimates before detailed routing
# foretold poorly. Each level-1 driver whose branch starts more than clock_pad_goal before the latest sink gets a
# clock buffer in front of its input, beside it, of the cell in clock_pad_cells that brings the branch's earliest
# sink nearest that goal while its latest stays clock_pad_guard clear of the latest sink; a branch that no cell
# serves keeps no buffer. Reads and extends the ECO's block, db, restored and its procs arrivals and sink_drivers.

# The ECO's drawn-wire extraction again, for the wires as routed now
proc pad_extract {tag} {
  write_def $::result_dir/$tag.routed.def
  exec python3 flow/widen_trunk.py $::result_dir/$tag.routed.def $::result_dir/$tag.drawn.def \
    $::result_dir/10_detail_route.trunk_nets $::result_dir/$tag.drawn_long.nets $::clock_stub_limit >@ stdout
  set ::env(EXTRACT_DEF) $::result_dir/$tag.drawn.def
  set ::env(EXTRACT_SPEF) $::result_dir/$tag.drawn.slow.spef
  exec [info nameofexecutable] -exit flow/compact/extract_drawn.tcl > $::result_dir/logs/${tag}_extract.log 2>@1
  read_spef -corner slow $::result_dir/$tag.drawn.slow.spef
}

# Each level-1 driver's sinks, and the earliest and latest of them
proc level1_members {} {
  set members [dict create]
  foreach pin [all_registers -clock_pins -clock [get_clocks pix_clk]] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival < -1e6} {
      continue
    }
    foreach inst [sink_drivers $pin] {
      if {[string match clock_level1_* [$inst getName]]} {
        dict lappend members $inst $pin
        break
      }
    }
  }
  return $members
}
proc branch_span {pins} {
  set arrivals [lmap pin $pins {get_property $pin arrival_max_rise}]
  return [list [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
proc latest_sink {} {
  return [tcl::mathfunc::max {*}[lmap entry [arrivals] {lindex $entry 1}]]
}

set trunk_list [open $result_dir/10_detail_route.trunk_nets w]
foreach net [concat {*}[dict values [trunk_nets]]] {
  puts $trunk_list [$net getName]
}
close $trunk_list
pad_extract 10_clock_pad_before
set members [level1_members]
set found [arrivals]
set latest [tcl::mathfunc::max {*}[lmap entry $found {lindex $entry 1}]]
set earliest [tcl::mathfunc::min {*}[lmap entry $found {lindex $entry 1}]]
puts [format "clock pad: sinks %.3f to %.3f ns, skew %.3f ns before" $earliest $latest [expr {$latest - $earliest}]]

# A buffer in front of every early level-1 driver whose latest sink leaves room, inside one incremental route
global_route -start_incremental
set pad_rule [$block findNonDefaultRule clock_trunk]
set pad_first [$db findMaster [lindex $clock_pad_cells 0]]
set pads [dict create]
set unpadded [dict create]
set index 0
dict for {inst pins} $members {
  lassign [branch_span $pins] low high
  if {$low >= $latest - $clock_pad_goal || $high >= $latest - $clock_pad_guard} {
    continue
  }
  dict set unpadded $inst [list $low $high]
  set input [$inst findITerm A]
  set net [$input getNet]
  set pad [odb::dbInst_create $block $pad_first clock_pad_$index]
  set location [$inst getLocation]
  $pad setLocation [expr {[lindex $location 0] - [$pad_first getWidth]}] [lindex $location 1]
  $pad setOrient [$inst getOrient]
  $pad setPlacementStatus PLACED
  set pad_net [odb::dbNet_create $block clock_pad_${index}_out]
  $pad_net setSigType CLOCK
  $pad_net setNonDefaultRule $pad_rule
  $input disconnect
  $input connect $pad_net
  [$pad findITerm A] connect $net
  [$pad findITerm X] connect $pad_net
  dict set pads $inst $pad
  incr index
}

# A driver whose buffer goes takes its net back
proc pad_remove {inst pad} {
  set input [$inst findITerm A]
  set net [[$pad findITerm A] getNet]
  set pad_net [$input getNet]
  $input disconnect
  [$pad findITerm A] disconnect
  [$pad findITerm X] disconnect
  $input connect $net
  odb::dbInst_destroy $pad
  odb::dbNet_destroy $pad_net
}

# Each buffer takes the cell that brings its branch's earliest sink nearest the goal, with its latest clear of the
# latest sink by the guard and the level-1 input's slew within the limit, or none where the branch's earliest sink
# was nearer the goal without one. The wires cannot be extracted again before the buffers are routed (a level-2
# net's wire still ends on the pin that the buffer took over, which the extraction refuses as a short), so each
# round reads the extraction from before the buffers again, and the timer prices the wire that each connection
# change cut by its estimates; the routed result is extracted and reported below. Two rounds, since a buffer's
# input load moves its neighbours on the level-2 net.
for {set round 1} {$round <= 2} {incr round} {
  read_spef -corner slow $result_dir/10_clock_pad_before.drawn.slow.spef
  set latest [latest_sink]
  set target [expr {$latest - $clock_pad_goal}]
  set dropped {}
  dict for {inst pad} $pads {
    set pins [dict get $members $inst]
    lassign [dict get $unpadded $inst] low high
    set best [list [expr {abs($low - $target)}] none $low $high]
    foreach cell $clock_pad_cells {
      $pad swapMaster [$db findMaster $cell]
      lassign [branch_span $pins] low high
      if {$high > $latest - $clock_pad_guard
          || [get_property [get_pins [$inst getName]/A] slew_max] > $clock_pad_slew} {
        continue
      }
      set miss [expr {abs($low - $target)}]
      if {$miss < [lindex $best 0]} {
        set best [list $miss $cell $low $high]
      }
    }
    if {[lindex $best 1] eq "none"} {
      lappend dropped $inst
      puts [format "clock pad round %d: %s keeps no buffer, its sinks %.3f to %.3f ns" $round [$inst getName] \
        [lindex $best 2] [lindex $best 3]]
    } else {
      $pad swapMaster [$db findMaster [lindex $best 1]]
      puts [format "clock pad round %d: %s before %s, its sinks %.3f to %.3f ns" $round [lindex $best 1] \
        [$inst getName] [lindex $best 2] [lindex $best 3]]
    }
  }
  foreach inst $dropped {
    pad_remove $inst [dict get $pads $inst]
    dict unset pads $inst
  }
}

# Hold at the fast corner behind the buffers (the session's fast corner has no wire parasitics, so the figure is
# an estimate): a branch with an endpoint within clock_pad_hold of a hold miss gives its buffer up, since no hold
# repair follows this stage
set padded_cells [dict create]
dict for {inst pad} $pads {
  foreach pin [dict get $members $inst] {
    dict set padded_cells [get_full_name [get_cells -of_objects $pin]] $inst
  }
}
set given_up {}
foreach path [find_timing_paths -path_delay min -group_path_count 1000 -sort_by_slack -corner fast \
    -slack_max $clock_pad_hold] {
  set cell [get_full_name [get_cells -of_objects [get_property $path endpoint]]]
  if {[dict exists $padded_cells $cell]} {
    set inst [dict get $padded_cells $cell]
    if {[dict exists $pads $inst] && [lsearch -exact $given_up $inst] < 0} {
      lappend given_up $inst
      puts [format "clock pad: %s gives its buffer up, hold %.3f ns at the fast corner into %s" [$inst getName] \
        [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
  }
}
foreach inst $given_up {
  pad_remove $inst [dict get $pads $inst]
  dict unset pads $inst
}

# Only the buffers move in legalization; the level-2 nets that feed them are routed again
set pad_insts [dict values $pads]
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $pad_insts $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set pad_nets {}
foreach pad $pad_insts {
  foreach pin {A X} {
    set net [[$pad findITerm $pin] getNet]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend pad_nets $net
  }
}
route_layers $pad_nets $trunk_layers
global_route -end_incremental -congestion_report_file $result_dir/10_clock_pad.congestion.rpt
route_and_mend 10_clock_pad
check_placement -verbose
mend_antennas 10_clock_pad

pad_extract 10_clock_pad_after
set found [arrivals]
set earliest [tcl::mathfunc::min {*}[lmap entry $found {lindex $entry 1}]]
set latest [tcl::mathfunc::max {*}[lmap entry $found {lindex $entry 1}]]
puts [format "clock pad: %d buffers; sinks %.3f to %.3f ns, skew %.3f ns on the routed wires" [llength $pad_insts] \
  $earliest $latest [expr {$latest - $earliest}]]
