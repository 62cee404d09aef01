# Detailed route as the frozen level's stage, then a clock ECO on the routed wires. The trim on the global routes
# (stage 9_global_route) weakens drivers of early branches; on the derivative's first routed layout some of those
# branches came out the latest, and one weakened tap net passed the clock slew limit. Here, on parasitics extracted
# from the routed wires, every weakened driver on the way to a sink later than the earliest sink plus the skew
# target gets its cell back, and so does a weakened driver above the leaves whose output slew passes the limit;
# then drivers of clearly early branches take a weaker cell, with the trim's own guards.
# Only those cells move in legalization, their nets are routed again, and the widening passes that follow draw the
# clock nets above the leaves at the rule's width as for every other such net.
source flow/settings.tcl
load_corners 9_global_route $repair_corners
set_placement_padding -masters $npc_padded_cells -left 1 -right 1

# The sign-off checks antennas with the open tool, which reads some nets over the rule that the router's own check
# passes: the kit's cell views give the diode a gate area as well as its diffusion, and the own check counts that
# into the gate area of every net that holds a diode, while the sign-off's views give the diffusion alone. On the
# first layout with split gate copies, net10775 reached a met4 side-area ratio of 3,126 against 3,092 at
# u_matrix_store._2051_/B, where the own check read 703. Each gate pin that the open tool names gets a diode in the
# next row, and its net is routed again.
proc mend_antennas {stage} {
  set report $::result_dir/$stage.antenna_open.rpt
  for {set try 1} {$try <= $::route_diode_tries} {incr try} {
    write_def $::result_dir/$stage.antenna.def
    set ::env(ANTENNA_DEF) $::result_dir/$stage.antenna.def
    set ::env(ANTENNA_REPORT) $report
    exec openroad -threads 4 -no_init -exit flow/compact/antenna_check.tcl > $::result_dir/logs/${stage}_antenna_$try.log 2>@1
    set found [antenna_violations $report]
    puts "antenna check of the open tool after $stage, try $try: [llength $found] gate pins over the rule"
    if {[llength $found] == 0} {
      return
    }
    if {$try == $::route_diode_tries} {
      error "antenna violations left for the open tool's check: [join [lmap entry $found {join [lrange $entry 1 2] /}] {, }]"
    }
    global_route -start_incremental
    place_pin_diodes $found
    foreach entry $found {
      set net [[ord::get_db_block] findNet [lindex $entry 0]]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    route_and_mend ${stage}_antenna
    check_placement -verbose
  }
}

# The antenna diodes go in before the clock ECO, whose extraction then sees the signal routes as they stay: a route
# again after the ECO moved the clock nets' neighbours, and the skew on the sign-off's parasitics went from 0.591 to
# 0.636 ns
route_and_mend 10_detail_route
check_placement -verbose
mend_antennas 10_detail_route

set block [ord::get_db_block]
set db [ord::get_db]

# Parasitics of the routed wires at the slow corner, with the sign-off's extraction rules
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [dict get $corner_rc_rules slow]
write_spef $result_dir/10_detail_route.slow.spef

# The same with the clock nets above the leaves as the widening passes will draw them, for the slew of their
# drivers. Extracted as routed, the stretches that the router narrowed read at the default width, and release
# 1.3's final layout came out 34 ps over this stage's slew estimate at a hub (clock_level3_11) that feeds 862 um of
# such wire. The drawn copy is extracted in a session of its own, since it only serves that estimate.
write_def $result_dir/10_detail_route.routed.def
set trunk_list [open $result_dir/10_detail_route.trunk_nets w]
foreach net [concat {*}[dict values [trunk_nets]]] {
  puts $trunk_list [$net getName]
}
close $trunk_list
exec python3 flow/widen_trunk.py $result_dir/10_detail_route.routed.def $result_dir/10_detail_route.drawn.def \
  $result_dir/10_detail_route.trunk_nets $result_dir/10_detail_route.drawn_long.nets $clock_stub_limit >@ stdout
set ::env(EXTRACT_DEF) $result_dir/10_detail_route.drawn.def
set ::env(EXTRACT_SPEF) $result_dir/10_detail_route.drawn.slow.spef
exec [info nameofexecutable] -exit flow/compact/extract_drawn.tcl > $result_dir/logs/10_extract_drawn.log 2>@1
read_spef -corner slow $result_dir/10_detail_route.drawn.slow.spef
set_propagated_clock [all_clocks]

# The stronger cell that each weakened cell came from, by undoing the trim's steps
set stronger [dict create]
dict for {strong weak} $clock_weaker_cells {
  dict set stronger $weak $strong
}
proc strongest {master} {
  while {[dict exists $::stronger $master]} {
    set master [dict get $::stronger $master]
  }
  return $master
}

# Drivers on the way from the clock pin to a sink, nearest the sink first
proc sink_drivers {pin} {
  set drivers {}
  set net [[[ord::get_db_block] findITerm [get_full_name $pin]] getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    lappend drivers $inst
    set input [$inst findITerm [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "A"}]]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  return $drivers
}

proc arrivals {} {
  set found {}
  foreach pin [all_registers -clock_pins -clock [get_clocks pix_clk]] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && $arrival > -1e6} {
      lappend found [list $pin $arrival]
    }
  }
  return $found
}

proc weakened {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[strongest $master] ne $master}]
}

# Leaf drivers of SRAM clock pins keep their cell, as in the trim
set sram_leaves {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      foreach load [[$iterm getNet] getITerms] {
        if {[[[$load getInst] getMaster] isBlock] && [[$load getMTerm] getName] eq "clk0"} {
          lappend sram_leaves [$inst getName]
        }
      }
    }
  }
}
set sram_leaves [lsort -unique $sram_leaves]

# Leaf drivers that the lone-pin step below may slow: those of SRAM clock pins, and where a level's settings set
# clock_lone_registers, leaf buffers of a single register too
set lone_leaves $sram_leaves
if {[info exists clock_lone_registers] && $clock_lone_registers} {
  foreach inst [$block getInsts] {
    if {[string match clock_leaf_* [$inst getName]] && [set output [$inst findITerm X]] ne "NULL"
        && [$output getNet] ne "NULL"
        && [llength [lmap iterm [[$output getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]] == 1} {
      lappend lone_leaves [$inst getName]
    }
  }
  set lone_leaves [lsort -unique $lone_leaves]
}

# Weakened drivers above the leaves whose slew on the drawn wires passes the limit get their cells back first;
# the arrivals that the rounds below balance are then read on the wires as routed, on which the skew goals were set
set restored {}
for {set round 1} {$round <= $clock_eco_rounds} {incr round} {
  set chosen {}
  foreach inst [$block getInsts] {
    if {[string match clock_level* [$inst getName]] && [weakened $inst]
        && [get_property [get_pins [$inst getName]/Y] slew_max] > $clock_eco_slew} {
      lappend chosen $inst
    }
  }
  foreach inst $chosen {
    set master [[$inst getMaster] getName]
    $inst swapMaster [$db findMaster [strongest $master]]
    lappend restored [list [$inst getName] $master [strongest $master]]
  }
  puts "clock eco on drawn wires, round $round: [llength $chosen] drivers above the leaves given their cells back"
  if {[llength $chosen] == 0} {
    break
  }
}
read_spef -corner slow $result_dir/10_detail_route.slow.spef

for {set round 1} {$round <= $clock_eco_rounds} {incr round} {
  set found [arrivals]
  set earliest [tcl::mathfunc::min {*}[lmap entry $found {lindex $entry 1}]]
  set latest [tcl::mathfunc::max {*}[lmap entry $found {lindex $entry 1}]]
  puts [format "clock eco round %d: sinks %.3f to %.3f ns, skew %.3f ns" $round $earliest $latest [expr {$latest - $earliest}]]
  set chosen [dict create]
  foreach entry $found {
    lassign $entry pin arrival
    if {$arrival > $earliest + $clock_eco_skew} {
      foreach inst [sink_drivers $pin] {
        if {[weakened $inst]} {
          dict set chosen $inst 1
        }
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[string match clock_level* [$inst getName]] && [weakened $inst]} {
      set output [get_pins [$inst getName]/Y]
      if {[get_property $output slew_max] > $clock_eco_slew} {
        dict set chosen $inst 1
      }
    }
    # The trim judged leaf slew on global routes; a weakened leaf driver that the routed wires put over its limit
    # (the typical corner's 150 ps at the register pins follows from it) gets its cell back too
    if {([string match clock_leaf_* [$inst getName]] || [$inst findITerm GCLK] ne "NULL") && [weakened $inst]} {
      set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getMTerm] : [continue]}}] 0]
      if {[get_property [get_pins [$inst getName]/[$output getName]] slew_max] > $clock_leaf_slew} {
        dict set chosen $inst 1
      }
    }
  }
  foreach inst [dict keys $chosen] {
    set master [[$inst getMaster] getName]
    $inst swapMaster [$db findMaster [strongest $master]]
    lappend restored [list [$inst getName] $master [strongest $master]]
  }
  puts "clock eco round $round: [dict size $chosen] drivers given their cells back"

  # Early side: a leaf driver of registers only (the nets above the leaves are drawn at double width after this
  # stage, which this extraction does not see, so their slew is left to the trim), whose every sink arrives more than
  # clock_eco_early before the latest and one of them before the latest less the skew goal, takes the next weaker
  # cell; it keeps it only while its output slew stays within the trim's limit and its sinks stay clock_eco_guard
  # clear of the latest.
  set found [arrivals]
  set latest [tcl::mathfunc::max {*}[lmap entry $found {lindex $entry 1}]]
  set span [dict create]
  foreach entry $found {
    lassign $entry pin arrival
    foreach inst [sink_drivers $pin] {
      if {[dict exists $span $inst]} {
        lassign [dict get $span $inst] low high
        dict set span $inst [list [expr {min($low, $arrival)}] [expr {max($high, $arrival)}]]
      } else {
        dict set span $inst [list $arrival $arrival]
      }
    }
  }
  set tried {}
  dict for {inst range} $span {
    lassign $range low high
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set upper 0
    set leaf [expr {[string match clock_leaf_* $name] || [$inst findITerm GCLK] ne "NULL"}]
    if {!$leaf || ![dict exists $clock_weaker_cells $master] || [lsearch -exact $sram_leaves $name] >= 0} {
      continue
    }
    if {$latest - $high > $clock_eco_early && $low < $latest - $clock_eco_skew_goal} {
      $inst swapMaster [$db findMaster [dict get $clock_weaker_cells $master]]
      lappend tried [list $inst $master $upper]
    }
  }
  set kept 0
  if {[llength $tried] > 0} {
    set found [arrivals]
    set late [dict create]
    foreach entry $found {
      lassign $entry pin arrival
      foreach inst [sink_drivers $pin] {
        if {![dict exists $late $inst] || [dict get $late $inst] < $arrival} {
          dict set late $inst $arrival
        }
      }
    }
    foreach item $tried {
      lassign $item inst master upper
      set limit [expr {$upper ? $clock_eco_slew : $clock_leaf_slew}]
      set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? [$iterm getMTerm] : [continue]}}] 0]
      set slew [get_property [get_pins [$inst getName]/[$output getName]] slew_max]
      if {$slew > $limit || [dict get $late $inst] > $latest - $clock_eco_guard} {
        $inst swapMaster [$db findMaster $master]
      } else {
        incr kept
        lappend restored [list [$inst getName] $master [[$inst getMaster] getName]]
      }
    }
  }
  puts "clock eco round $round: [llength $tried] early drivers tried, $kept weakened"
  if {[dict size $chosen] == 0 && $kept == 0} {
    break
  }
}
# An SRAM clock pin alone on its leaf driver that still arrives more than the skew goal before the latest sink takes
# the first cell of clock_sram_delay_cells that brings it to the goal with its slew within the leaf limit
set found [arrivals]
set latest [tcl::mathfunc::max {*}[lmap entry $found {lindex $entry 1}]]
foreach name $lone_leaves {
  set inst [$block findInst $name]
  set output [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set loads [lmap iterm [[$output getNet] getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1} {
    continue
  }
  set pin [get_pins [[[lindex $loads 0] getInst] getName]/[[[lindex $loads 0] getMTerm] getName]]
  if {[get_property $pin arrival_max_rise] >= $latest - $clock_eco_skew_goal} {
    continue
  }
  set master [[$inst getMaster] getName]
  set chosen ""
  foreach cell $clock_sram_delay_cells {
    $inst swapMaster [$db findMaster $cell]
    if {[get_property $pin slew_max] > $clock_leaf_slew} {
      continue
    }
    set chosen $cell
    if {[get_property $pin arrival_max_rise] >= $latest - $clock_eco_skew_goal} {
      break
    }
  }
  if {$chosen eq ""} {
    $inst swapMaster [$db findMaster $master]
  } else {
    $inst swapMaster [$db findMaster $chosen]
    lappend restored [list $name $master $chosen]
    puts [format "clock eco: %s on %s arrives at %.3f ns with %s" [get_full_name $pin] $name \
      [get_property $pin arrival_max_rise] $chosen]
  }
}

set found [arrivals]
set earliest [tcl::mathfunc::min {*}[lmap entry $found {lindex $entry 1}]]
set latest [tcl::mathfunc::max {*}[lmap entry $found {lindex $entry 1}]]
puts [format "clock eco: %d drivers changed; sinks %.3f to %.3f ns, skew %.3f ns on the routed wires" \
  [llength $restored] $earliest $latest [expr {$latest - $earliest}]]
foreach item $restored {
  puts "clock eco: [lindex $item 0] [lindex $item 1] -> [lindex $item 2]"
}

if {[llength $restored] > 0} {
  # Only the restored cells move in legalization
  set names [lmap item $restored {lindex $item 0}]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $names [$inst getName]] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  global_route -start_incremental
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # The nets on the restored cells' pins are routed again
  set rerouted 0
  foreach name $names {
    foreach iterm [[$block findInst $name] getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr rerouted
      }
    }
  }
  puts "clock eco: $rerouted nets routed again"
  global_route -end_incremental -congestion_report_file $result_dir/10_clock_eco.congestion.rpt
  route_and_mend 10_clock_eco
  check_placement -verbose
  mend_antennas 10_clock_eco
}

# A level's settings may add a delay-matching step on the routed tree here (clock_pad_hook)
if {[info exists clock_pad_hook] && $clock_pad_hook ne ""} {
  source $clock_pad_hook
}

global_connect

write_db $result_dir/10_detail_route.odb

# The routed DEF and the clock nets above the leaves, for their widening in the last stage
write_def $result_dir/10_detail_route.def
set trunk_list [open $result_dir/10_detail_route.trunk_nets w]
foreach net [concat {*}[dict values [trunk_nets]]] {
  puts $trunk_list [$net getName]
}
close $trunk_list
