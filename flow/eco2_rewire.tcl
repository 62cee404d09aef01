# ECO 2 on the routed database of the compact derivative: spare cells wired in by metal alone. Assigned spares
# leave their tie nets for the cone's nets, changed register inputs move to the new drivers, and logic that the
# change leaves dead is tied off. No cell is created, deleted, moved or resized.
source flow/settings.tcl

set start_db $::env(ECO2_START_DB)
set assignment $::env(ECO2_ASSIGN)

read_db $start_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Every cell as it stands, to compare after the edit
proc cell_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $state
}
set before [cell_state]
source $assignment

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "the assignment names cell $name, which the database lacks"
  }
  return $inst
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Spares and tie nets are held from repair; the hold is lifted for the edit and put back after it
set held_insts {}
set held_nets {}
foreach entry $eco2_spares {
  set inst [find_inst [lindex $entry 0]]
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held_insts $inst
  }
}
foreach net [$block getNets] {
  if {[string match spare_*_lo [$net getName]] || [string match spare_*_hi [$net getName]]} {
    if {[$net isDoNotTouch]} {
      $net setDoNotTouch 0
      lappend held_nets $net
    }
  }
}

# Changed nets by kind: new, tie (a spare module's tie net), dead (at logic left dead) and pins (any other net
# that gains or loses a pin); a net takes the first kind that fits in that order. Nets that lose a pin are noted.
set changed_nets [dict create]
set kind_order {new tie dead pins}
set lost_pins [dict create]
proc mark {net kind {lost 0}} {
  if {$net eq "NULL" || [$net isSpecial]} {
    return
  }
  if {[string match spare_*_lo [$net getName]] || [string match spare_*_hi [$net getName]]} {
    set kind tie
  }
  set name [$net getName]
  if {$kind ne "new" && $lost} {
    dict set ::lost_pins $name 1
  }
  if {![dict exists $::changed_nets $name]
      || [lsearch $::kind_order $kind] < [lsearch $::kind_order [dict get $::changed_nets $name]]} {
    dict set ::changed_nets $name $kind
  }
}

# Outputs of the spare flops: a flop that a scan chain already passes through keeps its output net, which the
# cone's loads join
set alias [dict create]
foreach entry $eco2_connect {
  lassign $entry inst_name pin net_name
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm ne "NULL" && [$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
    dict set alias $net_name [[$iterm getNet] getName]
  }
}
set created 0
foreach name $eco2_new_nets {
  if {![dict exists $alias $name]} {
    if {[$block findNet $name] ne "NULL"} {
      error "new net $name is already in the database"
    }
    mark [odb::dbNet_create $block $name] new
    incr created
  }
}
proc target_net {name} {
  if {[dict exists $::alias $name]} {
    set name [dict get $::alias $name]
  }
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "the assignment names net $name, which the database lacks"
  }
  return $net
}

# Spare pins onto the cone's nets
set moved 0
foreach entry $eco2_connect {
  lassign $entry inst_name pin net_name
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$inst_name has no pin $pin"
  }
  set net [target_net $net_name]
  set old [$iterm getNet]
  if {$old eq $net} {
    continue
  }
  mark $old pins 1
  mark $net pins
  if {$old ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
  incr moved
}

# Changed register inputs onto the new drivers
set swept {}
foreach entry $eco2_reconnect {
  lassign $entry inst_name pin net_name
  set iterm [[find_inst $inst_name] findITerm $pin]
  set old [$iterm getNet]
  set net [target_net $net_name]
  mark $old pins 1
  mark $net pins
  $iterm disconnect
  $iterm connect $net
  lappend swept $old
}
puts "eco2 rewire: [llength $eco2_spares] spares, $created nets created, [dict size $alias] flop outputs kept,\
  $moved spare pins and [llength $eco2_reconnect] register inputs moved"

# Dead logic: a cell whose outputs reach no live pin. Antenna diodes are no loads. Registers, clock gates and
# macros are never taken as dead.
proc live_loads {net dead} {
  set count [$net getBTermCount]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] getName] ne $::antenna_cell
        && ![dict exists $dead [[$iterm getInst] getName]]} {
      incr count
    }
  }
  return $count
}
set dead [dict create]
while {[llength $swept] > 0} {
  set net [lindex $swept 0]
  set swept [lrange $swept 1 end]
  if {[$net isSpecial] || [live_loads $net $dead] > 0} {
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {[dict exists $dead [$inst getName]] || [[$inst getMaster] isBlock] || [$inst findITerm CLK] ne "NULL"
      || [$inst findITerm GATE] ne "NULL"} {
    continue
  }
  set outputs_dead 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [live_loads [$iterm getNet] $dead] > 0} {
      set outputs_dead 0
    }
  }
  if {!$outputs_dead} {
    continue
  }
  dict set dead [$inst getName] $inst
  if {[dict exists $changed_nets [$net getName]]} {
    mark $net dead
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend swept [$iterm getNet]
    }
  }
}

# Inputs of dead cells on nets that stay live go to the low tie net of the nearest spare module, so that the dead
# logic holds still and loads nothing. Nets inside the dead logic keep their wires.
set ties {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tie_cell && [string match spare_*_tie [$inst getName]]} {
    lappend ties $inst
  }
}
set tied 0
set dead_list {}
foreach name [lsort [dict keys $dead]] {
  set inst [dict get $dead $name]
  lassign [center $inst] x y
  set nearest ""
  foreach tie $ties {
    lassign [center $tie] tx ty
    set distance [expr {abs($tx - $x) + abs($ty - $y)}]
    if {$nearest eq "" || $distance < [lindex $nearest 1]} {
      set nearest [list $tie $distance]
    }
  }
  set low [[[lindex $nearest 0] findITerm LO] getNet]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL" || [$net isSpecial]} {
      continue
    }
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [dict exists $dead [[$driver getInst] getName]]} {
      continue
    }
    mark $net dead 1
    mark $low tie
    $iterm disconnect
    $iterm connect $low
    lappend pins [[$iterm getMTerm] getName]
    incr tied
  }
  lappend dead_list [format "%s %s %s %.1f %s" $name [[$inst getMaster] getName] [$low getName] \
    [expr {[lindex $nearest 1] / double($dbu)}] [join $pins ,]]
}
puts "eco2 dead logic: [dict size $dead] cells, $tied inputs tied"
foreach line $dead_list {
  puts "dead $line"
}

foreach inst $held_insts {
  $inst setDoNotTouch 1
}
foreach net $held_nets {
  $net setDoNotTouch 1
}

# Not a cell may differ from the start database
set after [cell_state]
if {[dict size $after] != [dict size $before]} {
  error "the edit changed the cell count from [dict size $before] to [dict size $after]"
}
dict for {name state} $before {
  if {![dict exists $after $name] || [dict get $after $name] ne $state} {
    error "the edit changed cell $name"
  }
}

# Changed nets that lost a pin lose their wires, which reach that pin, and the route stage routes them again.
# A net that only gains pins keeps its wires, and the router adds the way to the new ones.
set unrouted 0
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {[dict exists $lost_pins $name] && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
puts "eco2 nets: [dict size $changed_nets] changed, $unrouted of them lose their wires"

set list [open $result_dir/eco2_rewire.nets w]
foreach name [lsort [dict keys $changed_nets]] {
  puts $list "$name [dict get $changed_nets $name]"
}
close $list
set counts {}
foreach kind $kind_order {
  dict set counts $kind 0
}
dict for {name kind} $changed_nets {
  dict incr counts $kind
}
puts "eco2 nets by kind: $counts"
set list [open $result_dir/eco2_rewire.spares w]
foreach entry $eco2_spares {
  puts $list [join $entry " "]
}
close $list
set list [open $result_dir/eco2_rewire.dead w]
puts $list [join $dead_list "\n"]
close $list

write_db $result_dir/eco2_rewire.odb
write_def $result_dir/eco2_rewire.def
