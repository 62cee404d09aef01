# ECO 1 on the routed database of release 1.1: the new register's cones, placed beside the logic they join,
# clocked from a leaf buffer and stitched into a scan chain
source flow/settings.tcl
proc setup_repair_by_sizing {} {
  error "no option of repair_timing that sizes cells alone: set ECO_HOOKS"
}
if {[info exists ::env(ECO_HOOKS)] && $::env(ECO_HOOKS) ne ""} {
  source $::env(ECO_HOOKS)
}

set start_db $::env(ECO_START_DB)
set start_spef $::env(ECO_START_SPEF)
set patch_file $::env(ECO_PATCH)

# Settings of the edit, by step
set eco_leaf_radius 120.0
set eco_leaf_group 4
set eco_leaf_room [dict create sky130_fd_sc_hd__clkbuf_4 8 sky130_fd_sc_hd__clkbuf_8 16 sky130_fd_sc_hd__clkbuf_16 20]
set eco_place_rounds 4
set eco_place_fanout 16
set eco_place_reach 150.0
set eco_flop_size 4
set eco_slew_margin 20
set eco_long_net 150.0
set eco_timing_margin 0.6
set eco_enable_buffer sky130_fd_sc_hd__buf_2

set_thread_count $thread_count
read_liberty $slow_lib
read_liberty $sram_lib
read_db $start_db
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_propagated_clock [all_clocks]
read_spef $start_spef

set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $patch_file

proc find_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    error "patch names net $name, which the database lacks"
  }
  return $net
}

proc connect_pin {inst pin net_name} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  $iterm connect [find_net $net_name]
}

proc clock_arrival {inst} {
  return [get_property [get_pins [$inst getName]/CLK] arrival_max_rise]
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set new_names [lmap item [concat $eco_cells_added $eco_registers_added] {lindex $item 0}]

# New nets and gates
foreach name $eco_nets_added {
  odb::dbNet_create $block $name
}
foreach cell $eco_cells_added {
  lassign $cell name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  foreach {pin net_name} $pins {
    connect_pin $inst $pin $net_name
  }
}

# New registers as scan flops; clock and scan input come later
set new_flops {}
foreach register $eco_registers_added {
  lassign $register name master pins
  if {![regexp {^(.*__)(.*)$} $master -> library cell] || [$db findMaster ${library}s$cell] eq "NULL"} {
    error "no scan twin for $name ($master)"
  }
  # The count reaches both the adder by the error flops and the read multiplexer by the read data registers
  set cell [regsub {_[0-9]+$} $cell _$eco_flop_size]
  set flop [odb::dbInst_create $block [$db findMaster ${library}s$cell] $name]
  foreach {pin net_name} $pins {
    connect_pin $flop $pin $net_name
  }
  lappend new_flops $flop
}

# Sources of the new registers: pix_clk flops behind their inputs, with their clock arrival before the edit
set source_arrivals {}
set nets [lmap flop $new_flops {[$flop findITerm D] getNet}]
set seen {}
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  if {[dict exists $seen [$net getName]]} {
    continue
  }
  dict set seen [$net getName] 1
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    continue
  }
  set inst [$driver getInst]
  if {[lsearch -exact $new_names [$inst getName]] >= 0 && [$inst findITerm CLK] eq "NULL"} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  } elseif {[$inst findITerm CLK] ne "NULL" && [lsearch -exact $new_names [$inst getName]] < 0} {
    set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
    if {[lsearch -exact [get_name $clocks] pix_clk] >= 0} {
      dict set source_arrivals [$inst getName] [clock_arrival $inst]
    }
  }
}
set arrivals [dict values $source_arrivals]
set source_arrival [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
puts [format "eco sources: %d flops (%s), arrival %.3f to %.3f ns, mean %.3f ns" [llength $arrivals] \
  [join [lsort [dict keys $source_arrivals]] {, }] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals] \
  $source_arrival]

# Changed register inputs move to the new cones; the old cones are swept from their old nets
set swept_nets {}
foreach item $eco_reconnect {
  lassign $item name pin net_name
  set iterm [[$block findInst $name] findITerm $pin]
  set old_net [$iterm getNet]
  $iterm disconnect
  $iterm connect [find_net $net_name]
  lappend swept_nets $old_net
}

set removed {}
set changed_nets [dict create]
while {[llength $swept_nets] > 0} {
  set net [lindex $swept_nets 0]
  set swept_nets [lrange $swept_nets 1 end]
  if {[$net isSpecial] || [$net getBTermCount] > 0} {
    continue
  }
  set loads {}
  set diodes {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      if {[[[$iterm getInst] getMaster] getName] eq $antenna_cell} {
        lappend diodes [$iterm getInst]
      } else {
        lappend loads $iterm
      }
    }
  }
  if {[llength $loads] > 0} {
    dict set changed_nets [$net getName] 1
    continue
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst findITerm CLK] ne "NULL" || [$inst findITerm GATE] ne "NULL"} {
    dict set changed_nets [$net getName] 1
    continue
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  lappend removed "[$inst getName] [$master getName]"
  foreach diode $diodes {
    lappend removed "[$diode getName] [[$diode getMaster] getName]"
    odb::dbInst_destroy $diode
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  lappend swept_nets {*}$inputs
}
puts "eco cells: [llength $eco_cells_added] gates and [llength $new_flops] flops added,\
  [llength $removed] cells removed"
foreach entry $removed {
  puts "removed $entry"
}

# Placement: each new cell starts at the mean of what it connects to, in rounds so that new cells pull on
# each other. Nets of more than eco_place_fanout pins (reset, scan enable) pull on nothing.
set new_insts [lmap name $new_names {$block findInst $name}]
proc place_by_neighbours {insts rounds {held {}}} {
  foreach inst $insts {
    if {[lsearch -exact $held $inst] < 0 && [$inst getPlacementStatus] eq "NONE"} {
      $inst setLocation 0 0
    }
  }
  for {set round 0} {$round < $rounds} {incr round} {
    set unplaced {}
    foreach inst $insts {
      if {[lsearch -exact $held $inst] >= 0} {
        continue
      }
      set x 0.0
      set y 0.0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] ne "SIGNAL"
            || [$net getITermCount] > $::eco_place_fanout} {
          continue
        }
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst || ($round == 0 && [lsearch -exact $insts $neighbour] >= 0
                                      && [lsearch -exact $held $neighbour] < 0)} {
            continue
          }
          lassign [center $neighbour] cx cy
          set x [expr {$x + $cx}]
          set y [expr {$y + $cy}]
          incr count
        }
      }
      if {$count > 0} {
        $inst setLocation [expr {round($x / $count)}] [expr {round($y / $count)}]
      } else {
        lappend unplaced $inst
      }
    }

    # Cells that reach only other new cells start at the middle of those placed
    if {$round == 0 && [llength $unplaced] > 0} {
      set placed [lmap inst $insts {expr {[lsearch -exact $unplaced $inst] < 0 ? [center $inst] : [continue]}}]
      set middle_x [expr {[tcl::mathop::+ {*}[lmap point $placed {lindex $point 0}]] / [llength $placed]}]
      set middle_y [expr {[tcl::mathop::+ {*}[lmap point $placed {lindex $point 1}]] / [llength $placed]}]
      foreach inst $unplaced {
        $inst setLocation $middle_x $middle_y
      }
    }
  }
}
place_by_neighbours $new_insts $eco_place_rounds

# Clock: the leaves near the new flops, taken in order of how near their latest sink's arrival is to the mean
# arrival at the flops that feed the counter, each up to its room and only for a group of at least
# eco_leaf_group flops, so that few leaf nets change. The room is a sink count by the leaf buffer's
# drive: at the typical corner the tree's own leaves reach 130 to 140 ps of clock-pin slew with 15 or 16 compact
# sinks on clkbuf_8 and up to 125 ps with 8 on clkbuf_4, against the limit of 150 ps, and a clkbuf_4 with 12 sinks
# in two clusters read 170 ps.
set x 0
set y 0
foreach flop $new_flops {
  lassign [center $flop] cx cy
  incr x $cx
  incr y $cy
}
set flops_x [expr {$x / [llength $new_flops]}]
set flops_y [expr {$y / [llength $new_flops]}]
puts [format "eco flops: mean position (%.1f, %.1f) um before the clock" [expr {$flops_x / double($dbu)}] \
  [expr {$flops_y / double($dbu)}]]
set candidates {}
puts [format "%-24s %-12s %6s %6s %8s %9s" "leaf net" driver sinks room latest distance]
foreach net [$block getNets] {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![dict exists $eco_leaf_room [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set sinks {}
  set latest 0.0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] findITerm Q] ne "NULL"} {
      lappend sinks [$iterm getInst]
      set latest [expr {max($latest, [clock_arrival [$iterm getInst]])}]
    }
  }
  if {[llength $sinks] == 0} {
    continue
  }
  lassign [center [$driver getInst]] dx dy
  set distance [expr {hypot($dx - $flops_x, $dy - $flops_y) / $dbu}]
  if {$distance > $eco_leaf_radius} {
    continue
  }
  set clocks [get_property [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]] clocks]
  if {[lsearch -exact [get_name $clocks] pix_clk] < 0} {
    continue
  }
  set room [expr {[dict get $eco_leaf_room [[[$driver getInst] getMaster] getName]] - [llength $sinks]}]
  puts [format "%-24s %-12s %6d %6d %8.3f %9.1f" [$net getName] [regsub {.*__} [[[$driver getInst] getMaster] getName] {}] \
    [llength $sinks] [expr {max($room, 0)}] $latest $distance]
  if {$room > 0} {
    lappend candidates [list $net [expr {abs($latest - $source_arrival)}] $latest $room $sinks]
  }
}
set leaves {}
set leaf_nets {}
set waiting $new_flops
foreach candidate [lsort -real -index 1 $candidates] {
  if {[llength $waiting] == 0} {
    break
  }
  lassign $candidate leaf_net offset latest room sinks
  if {$room < min($eco_leaf_group, [llength $waiting])} {
    continue
  }
  set taken [lrange $waiting 0 [expr {min($room, [llength $waiting]) - 1}]]
  set waiting [lrange $waiting [llength $taken] end]
  foreach flop $taken {
    [$flop findITerm CLK] connect $leaf_net
  }
  dict set changed_nets [$leaf_net getName] 1
  dict set leaf_nets [$leaf_net getName] 1
  lappend leaves [list $leaf_net $sinks $taken]
  puts [format "eco clock: leaf %s takes %d flops, latest sink %.3f ns against the sources' %.3f ns" \
    [$leaf_net getName] [llength $taken] $latest $source_arrival]
}
if {[llength $waiting] > 0} {
  error "no room on the pix_clk leaves within $eco_leaf_radius um for [llength $waiting] of the new flops"
}

# Each new flop sits beside the sinks of its leaf, so that the leaf's net stays short; the other new cells
# follow them
foreach leaf $leaves {
  lassign $leaf leaf_net sinks taken
  set x 0
  set y 0
  foreach sink $sinks {
    lassign [center $sink] cx cy
    incr x $cx
    incr y $cy
  }
  foreach flop $taken {
    $flop setLocation [expr {$x / [llength $sinks]}] [expr {$y / [llength $sinks]}]
  }
}
place_by_neighbours $new_insts $eco_place_rounds $new_flops

# A new gate whose output spans more than eco_long_net um takes the strongest size of its function, so that
# its net needs no buffer
proc net_span {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [center [$iterm getInst]] x y
    lappend xs $x
    lappend ys $y
  }
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys]
                 - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
}
set upsized 0
foreach inst $new_insts {
  if {[lsearch -exact $new_flops $inst] >= 0} {
    continue
  }
  set output [lsearch -inline -all -not [lmap iterm [$inst getITerms] {expr {[$iterm isOutputSignal] ? $iterm : ""}}] {}]
  if {[llength $output] != 1 || [net_span [[lindex $output 0] getNet]] <= $eco_long_net} {
    continue
  }
  regexp {^(.*)_[0-9]+$} [[$inst getMaster] getName] -> function
  foreach size {4 2} {
    set master [$db findMaster ${function}_$size]
    if {$master ne "NULL" && [lsearch -exact $dont_use $master] < 0} {
      $inst swapMaster $master
      incr upsized
      break
    }
  }
}
puts "eco sizes: $upsized gates with long outputs upsized"

# Legalization into free sites, with every other cell locked
proc legalize {insts} {
  remove_fillers

  # Sites under the clock nets' met1 and met2 within reach of the new cells take no new cell: the route stage
  # holds those wires, and a pin under them could not be reached. The signal nets' wires are held too, but
  # blocking their sites as well pushed new cells 100 to 300 um from their places.
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set margin [expr {round(0.5 * $dbu)}]
  set reach [expr {round($::eco_place_reach * $dbu)}]
  set points [lmap inst $insts {center $inst}]
  set region [list [expr {[tcl::mathfunc::min {*}[lmap point $points {lindex $point 0}]] - $reach}] \
    [expr {[tcl::mathfunc::min {*}[lmap point $points {lindex $point 1}]] - $reach}] \
    [expr {[tcl::mathfunc::max {*}[lmap point $points {lindex $point 0}]] + $reach}] \
    [expr {[tcl::mathfunc::max {*}[lmap point $points {lindex $point 1}]] + $reach}]]
  set clock_nets {}
  foreach port {pix_clk cfg_clk} {
    foreach level [clock_levels $port] {
      foreach entry $level {
        dict set clock_nets [[lindex $entry 0] getName] 1
      }
    }
  }
  set blockages {}
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    if {![dict exists $clock_nets [$net getName]]} {
      continue
    }
    set layers {met1 met2}
    set grow $margin
    set box [$wire getBBox]
    if {[$box xMax] < [lindex $region 0] || [$box xMin] > [lindex $region 2]
        || [$box yMax] < [lindex $region 1] || [$box yMin] > [lindex $region 3]} {
      continue
    }
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ni $layers} {
        continue
      }
      set box [$shape getBox]
      lappend blockages [odb::dbBlockage_create $block [expr {[$box xMin] - $grow}] \
        [expr {[$box yMin] - $grow}] [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]]
    }
  }

  # Unchanged cells are fixed, and only new cells get the padding of their masters, since the legalizer moved
  # a locked neighbour by a site to pad it
  set locked {}
  set padded {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[lsearch -exact $insts $inst] >= 0} {
      $inst setPlacementStatus PLACED
      if {[[$inst getMaster] getName] in $::npc_padded_cells} {
        lappend padded [$inst getName]
      }
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend locked $inst
    }
  }
  if {[llength $padded] > 0} {
    set_placement_padding -instances [get_cells $padded] -left 1 -right 1
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach blockage $blockages {
    odb::dbBlockage_destroy $blockage
  }
  check_placement -verbose
}
legalize $new_insts

# Mean position of the new flops as placed
set x 0
set y 0
foreach flop $new_flops {
  lassign [center $flop] cx cy
  incr x $cx
  incr y $cy
}
set flops_x [expr {$x / [llength $new_flops]}]
set flops_y [expr {$y / [llength $new_flops]}]

# Scan: the new flops go ahead of the nearest pix_clk chain flop, in a nearest-neighbour walk from the flop
# that feeds it
set target ""
foreach inst [$block getInsts] {
  set scan_in [$inst findITerm SCD]
  if {$scan_in eq "NULL" || [lsearch -exact $new_flops $inst] >= 0 || [$scan_in getNet] eq "NULL"
      || [string match *sync* [$inst getName]]} {
    continue
  }
  set clocks [get_property [get_pins [$inst getName]/CLK] clocks]
  if {[lsearch -exact [get_name $clocks] pix_clk] < 0} {
    continue
  }
  lassign [center $inst] cx cy
  set distance [expr {hypot($cx - $flops_x, $cy - $flops_y)}]
  if {$target eq "" || $distance < [lindex $target 1]} {
    set target [list $inst $distance]
  }
}
set chain_flop [lindex $target 0]
set chain_net [[$chain_flop findITerm SCD] getNet]
set enable_net [[$chain_flop findITerm SCE] getNet]
set feeder [[$chain_net getFirstOutput] getInst]
set order {}
set remaining $new_flops
lassign [center $feeder] px py
while {[llength $remaining] > 0} {
  set next ""
  foreach flop $remaining {
    lassign [center $flop] cx cy
    set distance [expr {hypot($cx - $px, $cy - $py)}]
    if {$next eq "" || $distance < [lindex $next 1]} {
      set next [list $flop $distance]
    }
  }
  set flop [lindex $next 0]
  lappend order $flop
  set remaining [lsearch -all -inline -not -exact $remaining $flop]
  lassign [center $flop] px py
}
# The new flops take their scan enable through a buffer of their own, since the chain flop's enable net has
# no slew to spare for eight more pins
set enable_buffer [odb::dbInst_create $block [$db findMaster $eco_enable_buffer] eco1_scan_enable_buffer]
set new_enable [odb::dbNet_create $block eco1_scan_enable]
[$enable_buffer findITerm A] connect $enable_net
[$enable_buffer findITerm X] connect $new_enable
$enable_buffer setLocation $flops_x $flops_y
lappend new_insts $enable_buffer
lappend new_names eco1_scan_enable_buffer
legalize $new_insts
set previous $chain_net
foreach flop $order {
  [$flop findITerm SCD] connect $previous
  [$flop findITerm SCE] connect $new_enable
  set previous [[$flop findITerm Q] getNet]
  dict set changed_nets [$previous getName] 1
}
[$chain_flop findITerm SCD] disconnect
[$chain_flop findITerm SCD] connect $previous
dict set changed_nets [$chain_net getName] 1
dict set changed_nets [$enable_net getName] 1
puts "eco scan: [join [lmap flop $order {$flop getName}] { -> }] -> [$chain_flop getName], after [$feeder getName]"

# Slew and load of the nets that the edit made or changed, on placement estimates, with every other net and
# every cell of the release held: only new cells are sized and only new buffers come in. The slow corner sets
# the limits (0.75 ns on data nets).
foreach cell $new_insts {
  foreach iterm [$cell getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      dict set changed_nets [[$iterm getNet] getName] 1
    }
  }
}
# Sizing makes room for a larger cell by shifting its neighbours, so the held cells are also fixed in place
set held_insts {}
set fixed_insts {}
foreach inst [$block getInsts] {
  if {[lsearch -exact $new_insts $inst] < 0} {
    $inst setDoNotTouch 1
    lappend held_insts $inst
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus FIRM
      lappend fixed_insts $inst
    }
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![$net isSpecial] && (![dict exists $changed_nets [$net getName]] || [dict exists $leaf_nets [$net getName]])} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}
estimate_parasitics -placement
report_checks -path_delay max -through [get_pins -of_objects [get_cells [lmap inst $new_flops {$inst getName}]] -filter "direction == input"] \
  -format full_clock_expanded -fields {slew cap fanout} -digits 3
# The counter's clear comes from the register port's address decode, which already takes half the period,
# through the adder of the new netlist: setup is mended first by sizing the new gates, and the slew and load
# that are still over their limits then by buffers
repair_timing -setup -setup_margin $eco_timing_margin {*}[setup_repair_by_sizing]
repair_design -slew_margin $eco_slew_margin -cap_margin $eco_slew_margin
report_checks -path_delay max -group_path_count 3 -endpoint_path_count 1 -digits 3 -format end
foreach inst $held_insts {
  $inst setDoNotTouch 0
}
foreach inst $fixed_insts {
  $inst setPlacementStatus PLACED
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
set repair_insts {}
foreach inst [$block getInsts] {
  if {![dict exists $before [$inst getName]]} {
    lappend repair_insts $inst
    lappend new_names [$inst getName]
  }
}
puts "eco repair: [llength $repair_insts] buffers added"
if {[llength $repair_insts] > 0} {
  legalize [concat $new_insts $repair_insts]
  set new_insts [concat $new_insts $repair_insts]
}

# Nets whose pins changed lose their wires; the route stage routes them again
foreach cell $new_insts {
  foreach iterm [$cell getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      dict set changed_nets [[$iterm getNet] getName] 1
    }
  }
}
set unrouted 0
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unrouted
  }
}
puts "eco nets: [dict size $changed_nets] changed, $unrouted of them lose their wires"
set list [open $result_dir/eco1_edit.nets w]
puts $list [join [lsort [dict keys $changed_nets]] "\n"]
close $list
set list [open $result_dir/eco1_edit.cells w]
puts $list [join [lsort $new_names] "\n"]
close $list

global_connect
write_db $result_dir/eco1_edit.odb
write_def $result_dir/eco1_edit.def
