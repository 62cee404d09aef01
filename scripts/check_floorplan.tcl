# Placed design and flow settings against the floorplan and scan targets
source flow/settings.tcl
set stage 6_detail_place
if {[info exists ::env(CHECK_STAGE)]} { set stage $::env(CHECK_STAGE) }
load_stage $stage

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc check {name passed detail} {
  puts [format "%-4s %-22s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $detail]
  if {!$passed} {
    incr ::failures
  }
}

proc microns {value} {
  return [expr {$value / double($::dbu)}]
}

# Outline
set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [microns [$core dx]]
set core_height [microns [$core dy]]
set core_lx [microns [$core xMin]]
set core_ly [microns [$core yMin]]
set core_ux [microns [$core xMax]]
set core_uy [microns [$core yMax]]
set aspect [expr {$core_width / $core_height}]
check outline [expr {abs($aspect - $aspect_ratio) <= 0.02 * $aspect_ratio}] \
  [format "core %.1f x %.1f um, %.3f:1 east-west" $core_width $core_height $aspect]
set margins [list [expr {$core_lx - [microns [$die xMin]]}] [expr {$core_ly - [microns [$die yMin]]}] \
  [expr {[microns [$die xMax]] - $core_ux}] [expr {[microns [$die yMax]] - $core_uy}]]
set margin_ok 1
foreach margin $margins {
  if {abs($margin - $die_margin) > 1.0} {
    set margin_ok 0
  }
}
check die_margin $margin_ok [format "west, south, east, north %.2f %.2f %.2f %.2f um" {*}$margins]

# Utilization of synthesized cells and macros over the core
set macros {}
set macro_area 0.0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    lappend macros $inst
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {$core_width * $core_height}]
# The floorplan stage records the synthesized area in its database. A final database written from DEF has lost
# it, so a derived level's final check may pass the figure that the floorplan stage printed (CHECK_SYNTH_CELL_AREA).
set synthesized [odb::dbDoubleProperty_find $block synth_cell_area]
if {$synthesized ne "NULL"} {
  set synthesized [$synthesized getValue]
} elseif {[info exists ::env(CHECK_SYNTH_CELL_AREA)] && [string is double -strict $::env(CHECK_SYNTH_CELL_AREA)]} {
  set synthesized $::env(CHECK_SYNTH_CELL_AREA)
}
if {$synthesized eq "NULL"} {
  check utilization 0 "no synthesized cell area recorded by the floorplan"
} else {
  set start [expr {($synthesized + $macro_area) / $core_area}]
  check utilization [expr {abs($start - $utilization) <= 0.01}] \
    [format "%.1f%% from the synthesized netlist, %.1f%% placed with taps, scan and buffers" \
      [expr {100 * $start}] [expr {100 * ($cell_area + $macro_area) / $core_area}]]
}

# Macro count, orientation, place and spacing
set srams {}
foreach inst $macros {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams $inst
  }
}
check macro_count [expr {[llength $srams] == 10 && [llength $macros] == 10}] "[llength $srams] SRAMs of [llength $macros] macros"

set oriented 1
set faced 1
set gridded 1
set inside 1
set details {}
foreach inst $srams {
  set box [$inst getBBox]
  set lx [microns [$box xMin]]
  set ly [microns [$box yMin]]
  set ux [microns [$box xMax]]
  set uy [microns [$box yMax]]
  set orient [$inst getOrient]
  if {$lx < $core_lx - 0.001 || $ly < $core_ly - 0.001 || $ux > $core_ux + 0.001 || $uy > $core_uy + 0.001} {
    set inside 0
    lappend details "[$inst getName] outside the core"
  }

  # Port 0's control pins are on the west edge and its data pins on the south edge of an R0 macro
  set west [expr {$lx - $core_lx}]
  set east [expr {$core_ux - $ux}]
  set south [expr {$ly - $core_ly}]
  set north [expr {$core_uy - $uy}]
  set control [expr {$orient in {R0 MX} ? $west : $east}]
  set data [expr {$orient in {R0 MY} ? $south : $north}]
  if {$orient ni {R0 MX}} {
    set oriented 0
    lappend details "[$inst getName] $orient"
  }
  if {$control < $west_strip_width / 2 || $data < $pair_channel / 2} {
    set faced 0
    lappend details [format "%s pins %.0f um (control) and %.0f um (data) from the core edge" [$inst getName] $control $data]
  }
  set offset [expr {fmod($uy, $macro_top_grid)}]
  if {abs($offset - $macro_top_offset) > 0.3} {
    set gridded 0
    lappend details [format "%s top %.2f um, %.2f above the grid" [$inst getName] $uy $offset]
  }
}
check macro_orientation $oriented "R0 and MX only"
check macro_pin_edges $faced "control and data pins face strips and channels"
check macro_top_grid $gridded "top edges $macro_top_offset um above a multiple of $macro_top_grid um"
check macro_inside $inside "within the core"

# Pairs of an MX macro below an R0 macro across one channel. A derived level may set its own count and channel
# bounds; the frozen level's are four pairs across 100 to 200 um.
if {![info exists floorplan_pairs]} { set floorplan_pairs 4 }
if {![info exists pair_channel_range]} { set pair_channel_range {100 200} }
lassign $pair_channel_range channel_low channel_high
set paired 1
set pairs 0
foreach lower $srams {
  if {[$lower getOrient] ne "MX"} {
    continue
  }
  set box [$lower getBBox]
  set partner 0
  foreach upper $srams {
    set above [$upper getBBox]
    set channel [microns [expr {[$above yMin] - [$box yMax]}]]
    if {[$upper getOrient] eq "R0" && [$above xMin] == [$box xMin] && $channel >= $channel_low && $channel <= $channel_high} {
      set partner 1
    }
  }
  if {$partner} {
    incr pairs
  } else {
    set paired 0
    lappend details "[$lower getName] has no R0 partner above"
  }
}
check macro_pairs [expr {$paired && $pairs == $floorplan_pairs}] "$pairs pairs, each MX macro below an R0 macro across a channel"

# Columns flush with the core's south and north edges
set flush 1
foreach column [lsort -unique [lmap inst $srams {microns [[$inst getBBox] xMin]}]] {
  set low 1e9
  set high -1e9
  foreach inst $srams {
    set box [$inst getBBox]
    if {abs([microns [$box xMin]] - $column) < 0.001} {
      set low [expr {min($low, [microns [$box yMin]])}]
      set high [expr {max($high, [microns [$box yMax]])}]
    }
  }
  if {$low - $core_ly > 1.0 || $core_uy - $high > 1.0} {
    set flush 0
    lappend details [format "column at %.1f um: %.2f um from the south, %.2f um from the north" \
      $column [expr {$low - $core_ly}] [expr {$core_uy - $high}]]
  }
}
check macro_columns $flush "columns flush with the core's south and north edges"

# Keep-outs around the macros and in the southwest corner
set spacing 1e9
foreach first $srams {
  foreach second $srams {
    if {$first eq $second} {
      continue
    }
    set a [$first getBBox]
    set b [$second getBBox]
    set gap_x [expr {max([$b xMin] - [$a xMax], [$a xMin] - [$b xMax])}]
    set gap_y [expr {max([$b yMin] - [$a yMax], [$a yMin] - [$b yMax])}]
    set spacing [expr {min($spacing, [microns [expr {max($gap_x, $gap_y)}]])}]
  }
}
check macro_spacing [expr {$spacing >= $macro_spacing_min}] [format "closest macros %.1f um apart" $spacing]

set corner 1e9
foreach inst $macros {
  set box [$inst getBBox]
  set corner [expr {min($corner, max([microns [$box xMin]] - $core_lx, [microns [$box yMin]] - $core_ly))}]
}
check southwest_corner [expr {$corner >= $west_strip_width - 1.0}] [format "nearest macro %.1f um from the corner" $corner]

set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    set halo [expr {round(($macro_halo - 0.5) * $dbu)}]
    if {[$box xMax] > [$keep xMin] - $halo && [$box xMin] < [$keep xMax] + $halo &&
        [$box yMax] > [$keep yMin] - $halo && [$box yMin] < [$keep yMax] + $halo} {
      incr intruders
      if {$intruders <= 3} {
        lappend details "[$inst getName] within the halo of [$macro getName]"
      }
    }
  }
}
check macro_halos [expr {$intruders == 0}] "$intruders cells within $macro_halo um of a macro"

# Pins by side
proc side {bterm} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set die [[ord::get_db_block] getDieArea]
  if {[$box xMin] == [$die xMin]} {
    return west
  }
  if {[$box xMax] == [$die xMax]} {
    return east
  }
  if {[$box yMin] == [$die yMin]} {
    return south
  }
  if {[$box yMax] == [$die yMax]} {
    return north
  }
  return inside
}
set misplaced {}
set unplaced 0
set east_strip [lindex [free_spans] end]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$bterm getBPins]] == 0} {
    incr unplaced
    lappend misplaced "$name unplaced"
    continue
  }
  set where [side $bterm]
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [microns [$box xCenter]]
  set y [microns [$box yCenter]]
  set wanted ""
  set wanted "north south east west"
  set near 1
  if {[string match s_axis_* $name]} {
    set wanted west
    set near [expr {abs($y - ($core_ly + $core_uy) / 2) <= $core_height / 6}]
  } elseif {[string match m_axis_* $name]} {
    set wanted east
  } elseif {[string match csr_* $name]} {
    set wanted north
    set near [expr {$x >= [lindex $east_strip 0] - 1 && $x <= [lindex $east_strip 1] + 1}]
  } elseif {[string match scan_* $name] || $name eq "test_mode"} {
    set wanted south
  } elseif {$name eq "pix_clk"} {
    set wanted "south west"
    set near [expr {$x <= $west_strip_width && $y <= $west_strip_width}]
  }
  if {$where ni $wanted || !$near} {
    lappend misplaced "$name on the $where edge at ([format %.1f $x], [format %.1f $y])"
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > 4} {
        lappend misplaced "$name on [[$box getTechLayer] getName]"
      }
    }
  }
}
check pin_sides [expr {[llength $misplaced] == 0}] "[llength $misplaced] pins off their side, layer or place"
lappend details {*}[lrange $misplaced 0 4]

set supply_ok 1
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  if {$bterm eq "NULL" || [llength [$bterm getBPins]] == 0} {
    set supply_ok 0
    lappend details "$net_name has no supply pins"
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ne "met5" || [side $bterm] ni {west east}} {
        set supply_ok 0
      }
    }
  }
}
check supply_pins $supply_ok "VDD and VSS pins on met5 at the west and east edges"

# Scan chains, traced from each scan_in port through SCD and Q, across buffers, inverters and any multiplexer whose
# select the scan enable holds, in shift mode, on the input that the chain comes in at (a metal-only change may
# route a chain through one)
proc shift_values {net value values} {
  if {[dict exists $values [$net getName]]} {
    return $values
  }
  dict set values [$net getName] $value
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
    if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
      set output [[$inst getFirstOutput] getNet]
      if {$output ne "NULL"} {
        set values [shift_values $output [expr {[get_property $cell is_inverter] ? 1 - $value : $value}] $values]
      }
    }
  }
  return $values
}
set shift_nets [shift_values [[$block findBTerm $scan_enable] getNet] 1 [dict create]]
proc scan_enabled_input {inst pin} {
  if {![string match *__mux2* [[$inst getMaster] getName]] || $pin ni {A0 A1}} {
    return 0
  }
  set select [$inst findITerm S]
  if {$select eq "NULL" || [$select getNet] eq "NULL" || ![dict exists $::shift_nets [[$select getNet] getName]]} {
    return 0
  }
  return [expr {[dict get $::shift_nets [[$select getNet] getName]] == ($pin eq "A1")}]
}
proc next_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend loads [list flop $inst]
    } elseif {($cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter]))
              || [scan_enabled_input $inst [[$iterm getMTerm] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend loads {*}[next_loads [$output getNet]]
        }
      }
    }
  }
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      lappend loads [list port [$bterm getName]]
    }
  }
  return $loads
}

set domains {}
set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL"} {
    continue
  }
  incr scan_flops
  set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
  dict lappend domains [expr {[llength $clocks] == 1 ? [get_name $clocks] : "none"}] [list [$inst getName]]
}
set synchronizers [synchronizer_flops $domains]

set chain_failures {}
set lengths {}
set chained 0
set chain_count [expr {$scan_chains_pix + $scan_chains_cfg}]
for {set index 0} {$index < $chain_count} {incr index} {
  set port [$block findBTerm scan_in\[$index\]]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    lappend chain_failures "scan_in\[$index\] missing or unconnected"
    continue
  }
  set net [$port getNet]
  set length 0
  set clocks {}
  set last ""
  set end ""
  while {1} {
    set loads [lsearch -all -inline -index 0 [next_loads $net] flop]
    set outputs [lsearch -all -inline -index 0 [next_loads $net] port]
    if {[llength $outputs] > 0} {
      set end [lindex $outputs 0 1]
    }
    if {[llength $loads] != 1 || $end ne ""} {
      break
    }
    set flop [lindex $loads 0 1]
    incr length
    set last [$flop getName]
    lappend clocks [get_name [get_property [get_pins $last/CLK] clocks]]
    set net [[$flop findITerm Q] getNet]
    if {$net eq "NULL" || $length > $scan_flops} {
      break
    }
  }
  incr chained $length
  set domain [lsort -unique $clocks]
  lappend lengths [list $index $length $domain]
  if {$end ne "scan_out\[$index\]"} {
    lappend chain_failures "chain $index ends at '$end' after $length flops"
  }
  if {[llength $domain] != 1} {
    lappend chain_failures "chain $index crosses clocks: $domain"
  }
  if {[lsearch -exact $synchronizers $last] >= 0} {
    lappend chain_failures "chain $index ends on synchronizer flop $last"
  }
}
set pix_lengths {}
set cfg_chains 0
foreach entry $lengths {
  if {[lindex $entry 2] eq "pix_clk"} {
    lappend pix_lengths [lindex $entry 1]
  } elseif {[lindex $entry 2] eq "cfg_clk"} {
    incr cfg_chains
  }
}
if {[llength $pix_lengths] != $scan_chains_pix || $cfg_chains != $scan_chains_cfg} {
  lappend chain_failures "[llength $pix_lengths] pix_clk and $cfg_chains cfg_clk chains"
} elseif {[tcl::mathfunc::max {*}$pix_lengths] - [tcl::mathfunc::min {*}$pix_lengths] > 1} {
  lappend chain_failures "pix_clk chains of $pix_lengths flops"
}
if {$chained != $scan_flops} {
  lappend chain_failures "$chained of $scan_flops scan flops on chains"
}
check scan_chains [expr {[llength $chain_failures] == 0}] \
  "[llength $lengths] chains of [lmap entry $lengths {lindex $entry 1}] flops"
lappend details {*}$chain_failures

# scan_en reaches every scan enable through a tree of buffers and inverters, not straight from the port
proc enable_pins {net} {
  set reached 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
    if {[[$iterm getMTerm] getName] eq "SCE"} {
      incr reached
    } elseif {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
      incr reached [enable_pins [[$inst getFirstOutput] getNet]]
    }
  }
  return $reached
}
set enable_net [[$block findBTerm $scan_enable] getNet]
set enables 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCE] ne "NULL"} {
    incr enables
  }
}
set reached [enable_pins $enable_net]
set direct [expr {[$enable_net getITermCount]}]
check scan_enable_tree [expr {$reached == $enables && $direct <= 64}] \
  "$reached of $enables scan enables reached, $direct pins on the port's own net"

# Routing layers of the flow
check routing_layers [expr {$signal_layers eq "met1-met4" && $trunk_layers eq "met4-met5"}] \
  "signals $signal_layers, clock trunk $trunk_layers"

foreach detail $details {
  puts "     $detail"
}
if {$failures > 0} {
  puts "floorplan check: FAIL ($failures)"
  exit 1
}
puts "floorplan check: PASS"
