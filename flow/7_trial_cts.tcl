# Trial clock tree: the root at the southwest pin, a trunk repeater, a fixed number of inverter levels
# over the leaf drivers, and the clock gates and leaf buffers as leaves
source flow/settings.tcl
load_stage 6_detail_place

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set_routing_layers -signal $signal_layers -clock $trunk_layers

# Clock gates drive their registers as leaves, so a gate gets a copy for each group of nearby
# registers, halved across the longer side until it is small and close enough
proc split_group {entries limit span} {
  set xs [lmap entry $entries {lindex $entry 1}]
  set ys [lmap entry $entries {lindex $entry 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $entries] == 1 || ([llength $entries] <= $limit && $width + $height <= $span)} {
    return [list $entries]
  }
  set sorted [lsort -real -index [expr {$width > $height ? 1 : 2}] $entries]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_group [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [split_group [lrange $sorted $half end] $limit $span]]
}

# Load of a group driven from its middle: input pins, a via stack at each, and the rectilinear
# spanning tree of the pins and the driver, which the routed trunk follows closely
proc pin_load {iterm} {
  set pin [lindex [get_lib_pins */[[[$iterm getInst] getMaster] getName]/[[$iterm getMTerm] getName]] 0]
  return [get_property $pin capacitance]
}

proc spanning_length {points} {
  set count [llength $points]
  set done [lrepeat $count 0]
  set distance [lrepeat $count 1e18]
  lset distance 0 0.0
  set total 0.0
  for {set step 0} {$step < $count} {incr step} {
    set best -1
    for {set index 0} {$index < $count} {incr index} {
      if {![lindex $done $index] && ($best < 0 || [lindex $distance $index] < [lindex $distance $best])} {
        set best $index
      }
    }
    lset done $best 1
    set total [expr {$total + [lindex $distance $best]}]
    lassign [lindex $points $best] best_x best_y
    for {set index 0} {$index < $count} {incr index} {
      if {![lindex $done $index]} {
        lassign [lindex $points $index] x y
        set length [expr {abs($x - $best_x) + abs($y - $best_y)}]
        if {$length < [lindex $distance $index]} {
          lset distance $index $length
        }
      }
    }
  }
  return $total
}

proc group_load {entries {point {}}} {
  set x 0.0
  set y 0.0
  set pins 0.0
  set points {}
  foreach entry $entries {
    set x [expr {$x + [lindex $entry 1] / [llength $entries]}]
    set y [expr {$y + [lindex $entry 2] / [llength $entries]}]
    set pins [expr {$pins + [lindex $entry 3] + $::clock_via_cap}]
    lappend points [lrange $entry 1 2]
  }
  lappend points [expr {$point eq {} ? [list $x $y] : $point}]
  return [expr {$pins + $::clock_wire_cap * [spanning_length $points]}]
}

# Groups halved across their longer side until each one's load is within the limit
proc split_load {entries limit} {
  if {[llength $entries] == 1 || [group_load $entries] <= $limit} {
    return [list $entries]
  }
  set xs [lmap entry $entries {lindex $entry 1}]
  set ys [lmap entry $entries {lindex $entry 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width > $height ? 1 : 2}] $entries]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_load [lrange $sorted 0 [expr {$half - 1}]] $limit] \
    [split_load [lrange $sorted $half end] $limit]]
}

# Exactly this many groups around a point, each a run of entries by angle, with their loads from that
# point as even as the runs allow: the far groups get fewer entries than the near ones
proc split_sectors {entries count point} {
  lassign $point center_x center_y
  set angled {}
  foreach entry $entries {
    lappend angled [list [expr {atan2([lindex $entry 2] - $center_y, [lindex $entry 1] - $center_x)}] $entry]
  }
  set angled [lsort -real -index 0 $angled]

  # Start the runs after the widest gap between neighbours
  set widest -1.0
  set start 0
  set size [llength $angled]
  for {set index 0} {$index < $size} {incr index} {
    set next [expr {($index + 1) % $size}]
    set gap [expr {[lindex $angled $next 0] - [lindex $angled $index 0]}]
    if {$gap <= 0} {
      set gap [expr {$gap + 2 * acos(-1)}]
    }
    if {$gap > $widest} {
      set widest $gap
      set start $next
    }
  }
  set ordered [lmap item [concat [lrange $angled $start end] [lrange $angled 0 [expr {$start - 1}]]] {lindex $item 1}]

  # The smallest load limit that cuts the runs into at most this many groups
  set low 0.0
  set high [group_load $ordered $point]
  for {set step 0} {$step < 30} {incr step} {
    set limit [expr {($low + $high) / 2}]
    set groups [cut_runs $ordered $limit $point]
    if {[llength $groups] <= $count} {
      set high $limit
    } else {
      set low $limit
    }
  }
  return [cut_runs $ordered $high $point]
}

# Exactly this many groups driven from one point, the entries dealt out from the farthest to the nearest, each to
# the group with the least load so far among those with room, so that every group's star of wires from the point
# is about as long as the others'
proc split_paired {entries count point} {
  lassign $point center_x center_y
  set far [lsort -real -decreasing -index 0 [lmap entry $entries {
    list [expr {abs([lindex $entry 1] - $center_x) + abs([lindex $entry 2] - $center_y)}] $entry}]]
  set room [expr {int(ceil(double([llength $entries]) / $count))}]
  set groups [lrepeat $count {}]
  set loads [lrepeat $count 0.0]
  foreach item $far {
    lassign $item distance entry
    set best -1
    for {set index 0} {$index < $count} {incr index} {
      if {[llength [lindex $groups $index]] < $room && ($best < 0 || [lindex $loads $index] < [lindex $loads $best])} {
        set best $index
      }
    }
    lset groups $best [concat [lindex $groups $best] [list $entry]]
    lset loads $best [expr {[lindex $loads $best] + [lindex $entry 3] + $::clock_via_cap
      + $::clock_wire_cap * $distance}]
  }
  return [lmap group $groups {expr {[llength $group] > 0 ? $group : [continue]}}]
}

# Exactly this many runs by angle around a point, each of as many entries as the others (one more for the first
# few where they do not divide), for entries of about equal load
proc split_sectors_even {entries count point} {
  set runs [split_sectors $entries 1 $point]
  set ordered [lindex $runs 0]
  set size [llength $ordered]
  set groups {}
  set start 0
  for {set index 0} {$index < $count} {incr index} {
    set length [expr {$size / $count + ($index < $size % $count ? 1 : 0)}]
    lappend groups [lrange $ordered $start [expr {$start + $length - 1}]]
    incr start $length
  }
  return [lmap group $groups {expr {[llength $group] > 0 ? $group : [continue]}}]
}

# A run whose hub cannot bring its load within the hub limit anywhere on the way to the run's middle is cut in two
# runs of its own, each with its hub (a level's settings ask for it with clock_hub_split)
proc split_heavy_sectors {groups point} {
  set result {}
  foreach group $groups {
    if {[llength $group] > 1 && [group_load $group [hub_place $group $point]] > $::clock_hub_load} {
      set half [expr {[llength $group] / 2}]
      lappend result [lrange $group 0 [expr {$half - 1}]] [lrange $group $half end]
      puts "clock tree: a run of [llength $group] over the hub limit cut in two"
    } else {
      lappend result $group
    }
  }
  return $result
}

proc cut_runs {ordered limit point} {
  set groups {}
  set current {}
  foreach entry $ordered {
    if {[llength $current] > 0 && [group_load [concat $current [list $entry]] $point] > $limit} {
      lappend groups $current
      set current {}
    }
    lappend current $entry
  }
  lappend groups $current
  return $groups
}

# A hub stands at the given point unless its load there passes the limit. It then moves toward the
# middle of its group, which lengthens the bank's wire to it, until the load is within the limit.
proc hub_place {group point} {
  lassign $point x y
  set middle_x 0.0
  set middle_y 0.0
  foreach entry $group {
    set middle_x [expr {$middle_x + [lindex $entry 1] / [llength $group]}]
    set middle_y [expr {$middle_y + [lindex $entry 2] / [llength $group]}]
  }
  for {set share 0.0} {$share < 1.0} {set share [expr {$share + 0.05}]} {
    set place [list [expr {$x + $share * ($middle_x - $x)}] [expr {$y + $share * ($middle_y - $y)}]]
    if {[group_load $group $place] <= $::clock_hub_load} {
      break
    }
  }
  return $place
}

# Exactly this many groups of about equal size, cut across the longer side
proc split_count {entries count} {
  if {$count <= 1 || [llength $entries] <= 1} {
    return [list $entries]
  }
  set xs [lmap entry $entries {lindex $entry 1}]
  set ys [lmap entry $entries {lindex $entry 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width > $height ? 1 : 2}] $entries]
  set first [expr {$count / 2}]
  set cut [expr {round([llength $sorted] * double($first) / $count)}]
  return [concat [split_count [lrange $sorted 0 [expr {$cut - 1}]] $first] \
    [split_count [lrange $sorted $cut end] [expr {$count - $first}]]]
}

# Exactly this many groups of about equal load, halved across the longer side with the cut where both sides carry
# the same load for each of their groups (the load of a side counts its spanning tree from its middle, or from a
# given point where the drivers stand together)
proc split_even {entries count {point {}}} {
  if {$count <= 1 || [llength $entries] <= $count} {
    return [expr {$count <= 1 ? [list $entries] : [lmap entry $entries {list $entry}]}]
  }
  set xs [lmap entry $entries {lindex $entry 1}]
  set ys [lmap entry $entries {lindex $entry 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$width > $height ? 1 : 2}] $entries]
  set first [expr {$count / 2}]
  set second [expr {$count - $first}]
  set low $first
  set high [expr {[llength $sorted] - $second}]
  while {$low < $high} {
    set cut [expr {($low + $high) / 2}]
    set left [expr {[group_load [lrange $sorted 0 [expr {$cut - 1}]] $point] / $first}]
    set right [expr {[group_load [lrange $sorted $cut end] $point] / $second}]
    if {$left < $right} {
      set low [expr {$cut + 1}]
    } else {
      set high $cut
    }
  }
  # The cut just below may balance better
  set best $low
  set best_gap 1e18
  foreach cut [list [expr {$low - 1}] $low] {
    if {$cut < $first || $cut > [llength $sorted] - $second} {
      continue
    }
    set gap [expr {abs([group_load [lrange $sorted 0 [expr {$cut - 1}]] $point] / $first
      - [group_load [lrange $sorted $cut end] $point] / $second)}]
    if {$gap < $best_gap} {
      set best $cut
      set best_gap $gap
    }
  }
  return [concat [split_even [lrange $sorted 0 [expr {$best - 1}]] $first $point] \
    [split_even [lrange $sorted $best end] $second $point]]
}

# The fewest groups of about equal load, a multiple of a given number, whose loads are all within the limit
proc split_even_limit {entries limit {multiple 1}} {
  set count [expr {max(1, int(ceil([group_load $entries] / $limit)))}]
  set count [expr {$multiple * int(ceil(double($count) / $multiple))}]
  while {1} {
    set groups [split_even $entries $count]
    set worst [tcl::mathfunc::max {*}[lmap group $groups {group_load $group}]]
    if {$worst <= $limit || $count + $multiple > [llength $entries]} {
      return $groups
    }
    incr count $multiple
  }
}

# One driver for each group of entries {input_pin x y load}, at the group's middle, at a given point or at
# one point for each group; returns the drivers' inputs as entries of the level above
proc drive_groups {groups cell prefix {point {}}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $cell]
  foreach mterm [$master getMTerms] {
    set pins([$mterm getIoType]) [$mterm getName]
  }
  set drivers {}
  set index 0
  foreach members $groups {
    if {[llength $point] == [llength $groups] && [llength [lindex $point 0]] == 2} {
      lassign [lindex $point $index] x y
    } elseif {$point ne {}} {
      lassign $point x y
    } else {
      set x 0.0
      set y 0.0
      foreach member $members {
        set x [expr {$x + [lindex $member 1] / [llength $members]}]
        set y [expr {$y + [lindex $member 2] / [llength $members]}]
      }
    }
    set inst [odb::dbInst_create $block $master ${prefix}_$index]
    $inst setLocation [expr {round($x * $dbu - [$master getWidth] / 2)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${prefix}_${index}_out]
    $net setSigType CLOCK
    [$inst findITerm $pins(OUTPUT)] connect $net
    foreach member $members {
      [lindex $member 0] disconnect
      [lindex $member 0] connect $net
    }
    set input [$inst findITerm $pins(INPUT)]
    lappend drivers [list $input $x $y [pin_load $input]]
    incr index
  }
  return $drivers
}

set gates {}
set copies 0
foreach inst [$block getInsts] {
  set gated [$inst findITerm GCLK]
  if {$gated eq "NULL" || [$gated getNet] eq "NULL"} {
    continue
  }
  lappend gates [$inst getName]
  set loads {}
  foreach iterm [[$gated getNet] getITerms] {
    if {$iterm ne $gated} {
      set box [[$iterm getInst] getBBox]
      lappend loads [list $iterm [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
    }
  }
  set groups [split_group $loads $clock_gate_fanout $clock_gate_span]
  for {set group 0} {$group < [llength $groups]} {incr group} {
    set members [lindex $groups $group]
    set x 0.0
    set y 0.0
    foreach member $members {
      set x [expr {$x + [lindex $member 1] / [llength $members]}]
      set y [expr {$y + [lindex $member 2] / [llength $members]}]
    }

    # The gate itself moves to its first group
    if {$group == 0} {
      $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      continue
    }
    set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_copy$group]
    $copy setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $copy setPlacementStatus PLACED
    foreach pin {CLK GATE SCE} {
      [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block [$inst getName]_copy${group}_gclk]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    foreach member $members {
      [lindex $member 0] disconnect
      [lindex $member 0] connect $net
    }
    lappend gates [$copy getName]
    incr copies
  }
}
puts "clock gates: [llength $gates], $copies of them copies"
global_connect
set_placement_padding -masters $npc_padded_cells -left 1 -right 1
detailed_placement

# Leaf buffers for the registers and SRAMs that no clock gate drives, grouped like the gate copies
set clock_net [[$block findBTerm pix_clk] getNet]
set free_sinks {}
foreach iterm [$clock_net getITerms] {
  if {[$iterm isInputSignal] && [[$iterm getInst] findITerm GCLK] eq "NULL"} {
    set box [$iterm getBBox]
    lappend free_sinks [list $iterm [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}] \
      [pin_load $iterm]]
  }
}
set leaf_buffers [drive_groups [split_group $free_sinks $clock_leaf_fanout $clock_leaf_span] $clock_leaf_cell clock_leaf]
puts "leaf buffers: [llength $leaf_buffers] for [llength $free_sinks] sinks"

# A level's settings may add leaf drivers here, before the levels above the leaves are grouped
if {[info exists clock_leaf_hook] && $clock_leaf_hook ne ""} {
  source $clock_leaf_hook
}

# Every leaf driver of pix_clk, gate or buffer
set leaf_drivers $leaf_buffers
foreach name $gates {
  set inst [$block findInst $name]
  if {[[$inst findITerm CLK] getNet] ne $clock_net} {
    continue
  }
  set box [$inst getBBox]
  lappend leaf_drivers [list [$inst findITerm CLK] [expr {[$box xCenter] / double($dbu)}] \
    [expr {[$box yCenter] / double($dbu)}] [pin_load [$inst findITerm CLK]]]
}

# Inverter levels over the leaf drivers, each driver at the middle of its group. The lower levels group
# by load. The hubs stand together near the middle of the leaf drivers, each driving a run of the level
# below by angle, and a bank of inverters beside them drives the hubs.
lassign [clock_hub_point $leaf_drivers] hub_x hub_y
set entries $leaf_drivers
set depth 0
foreach {kind value} $clock_tree_levels {
  incr depth
  switch $kind {
    load {
      set groups [split_load $entries $value]
      set point {}
    }
    even {
      set groups [split_even_limit $entries {*}$value]
      set point {}
    }
    sectors {
      set groups [split_sectors $entries $value [list $hub_x $hub_y]]
      if {[info exists clock_hub_split] && $clock_hub_split} {
        set groups [split_heavy_sectors $groups [list $hub_x $hub_y]]
      }
      set point [lmap group $groups {hub_place $group [list $hub_x $hub_y]}]
    }
    bank {
      set groups [split_count $entries $value]
      set point [list $hub_x $hub_y]
    }
    sectors_even {
      set groups [split_sectors_even $entries $value [list $hub_x $hub_y]]
      set point [lmap group $groups {hub_place $group [list $hub_x $hub_y]}]
    }
    paired {
      set groups [split_paired $entries $value [list $hub_x $hub_y]]
      set point [list $hub_x $hub_y]
    }
    balanced {
      set groups [split_even $entries $value [list $hub_x $hub_y]]
      set point [list $hub_x $hub_y]
    }
  }
  set entries [drive_groups $groups $clock_tree_inverter clock_level$depth $point]
  set loads [lmap group $groups entry $entries {group_load $group [lrange $entry 1 2]}]
  puts [format "clock tree level %d from the leaves: %d drivers, estimated load %.3f to %.3f pF" $depth \
    [llength $entries] [tcl::mathfunc::min {*}$loads] [tcl::mathfunc::max {*}$loads]]
}
if {$depth % 2} {
  error "clock tree: $depth inverter levels below the trunk repeater and the root turn the clock over"
}

# The trunk repeater on the way from the pin to the bank, where it and the root see the least worst load
set pin_box [[lindex [[$block findBTerm pix_clk] getBPins] 0] getBBox]
set pin_x [expr {[$pin_box xCenter] / double($dbu)}]
set pin_y [expr {[$core yMin] / double($dbu) + $row_height}]
set length [expr {abs($hub_x - $pin_x) + abs($hub_y - $pin_y)}]
set best {}
for {set share 0.30} {$share <= 0.98} {set share [expr {$share + 0.02}]} {
  set point [list [expr {$pin_x + $share * ($hub_x - $pin_x)}] [expr {$pin_y + $share * ($hub_y - $pin_y)}]]
  set trunk_load [group_load $entries $point]
  set root_load [expr {$clock_wire_cap * $share * $length + [pin_load [lindex $entries 0 0]]}]
  if {$best eq {} || max($trunk_load, $root_load) < [lindex $best 0]} {
    set best [list [expr {max($trunk_load, $root_load)}] $point $root_load $trunk_load]
  }
}
lassign $best worst trunk_point root_load trunk_load
set trunk [drive_groups [list $entries] $clock_tree_inverter clock_trunk $trunk_point]
set root [drive_groups [list $trunk] $clock_tree_inverter clock_root [list $pin_x $pin_y]]
[lindex $root 0 0] connect $clock_net
puts [format "clock trunk: root %.3f pF, repeater at (%.1f, %.1f) %.3f pF" $root_load {*}$trunk_point $trunk_load]

global_connect
set_placement_padding -masters $npc_padded_cells -left 1 -right 1
detailed_placement

# The configuration clock's few registers get their tree from the tree builder
set_cts_config -leaf_gates $gates
clock_tree_synthesis -clk_nets [list [[[$block findBTerm cfg_clk] getNet] getName]] \
  -buf_list $clock_tree_cells -apply_ndr none -max_slew $clock_slew_aim \
  -sink_clustering_size $clock_leaf_fanout -sink_buffer_max_cap_derate $clock_sink_cap_derate
set_propagated_clock [all_clocks]

# Port budgets follow the tree
set ::clock_tree_built 1
read_sdc $sdc_file

# Gate copies share their enables, and scan_en reaches them too
estimate_parasitics -placement
repair_design -case_ports

# Every clock net above the leaves on met4 and met5 at double width and spacing
create_ndr -name clock_trunk -width *2 -spacing *2
set trunk_nets 0
foreach port {pix_clk cfg_clk} {
  foreach level [clock_levels $port] {
    foreach entry $level {
      if {![lindex $entry 1]} {
        assign_ndr -ndr clock_trunk -net [[lindex $entry 0] getName]
        incr trunk_nets
      }
    }
  }
}
puts "clock nets above the leaves: $trunk_nets"

detailed_placement
check_placement -verbose
global_connect

# Slow-corner timing behind the trial tree
estimate_parasitics -placement
report_clock_skew -digits 3
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_check_types -max_slew -max_capacitance -violators > $result_dir/7_trial_cts.limits.rpt

write_db $result_dir/7_trial_cts.odb
write_def $result_dir/7_trial_cts.def
