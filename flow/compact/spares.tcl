# Spare cells for metal-only changes, added once the logic is legalized. The modules stand where the placed logic is
# densest and in every bin of the core that holds logic (flow/spare_sites.py), and take free sites there while every
# logic cell stays where it is. Inputs are tied and outputs left open. The flops take pix_clk and the scan enable
# tree's nearest net like every other flop, and each joins a scan chain between the two neighbouring flops nearest to it, with the seven pix_clk
# chains kept within one flop of each other. They stay free, since the tree builder stops on a flop that it may
# not touch. Every other spare cell and the tie nets are held from repair.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Logic cells and their places
set cell_list [open $result_dir/spares.logic w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [$master getName] eq $tie_cell} {
    continue
  }
  set box [$inst getBBox]
  puts $cell_list [format "%s %.3f %.3f %.4f" [$inst getName] [expr {[$box xCenter] / double($dbu)}] \
    [expr {[$box yCenter] / double($dbu)}] [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]]
}
close $cell_list

exec python3 flow/spare_sites.py $result_dir/spares.logic $spare_modules $result_dir/spares.sites \
  --core {*}[lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {$value / double($dbu)}}] \
  --bin $spare_bin {*}[expr {[info exists spare_bin_min_cells] ? [list --min-cells $spare_bin_min_cells] : {}}] \
  >@ stdout

set clock_net [[$block findBTerm $spare_clock] getNet]

# Scan enable nets of the placed flops, which repair has buffered into a tree by now; a module's flops join the
# nearest one, since the port's own net feeds only the tree
set enable_taps {}
foreach inst [$block getInsts] {
  set enable [$inst findITerm SCE]
  if {$enable ne "NULL" && [$enable getNet] ne "NULL"} {
    set box [$inst getBBox]
    lappend enable_taps [list [$box xCenter] [$box yCenter] [$enable getNet]]
  }
}
set row_step [expr {round($row_height * $dbu)}]
set site_step [expr {round($site_width * $dbu)}]
set listing [open $result_dir/spares.txt w]
set added 0

set sites [open $result_dir/spares.sites]
while {[gets $sites line] >= 0} {
  lassign $line module x y
  set prefix [format "spare_%02d" $module]
  set enable_net {}
  set nearest 0
  foreach tap $enable_taps {
    lassign $tap tap_x tap_y net
    set distance [expr {abs($tap_x - $x * $dbu) + abs($tap_y - $y * $dbu)}]
    if {$enable_net eq {} || $distance < $nearest} {
      set enable_net $net
      set nearest $distance
    }
  }

  # Tie cell and its nets
  set tie [odb::dbInst_create $block [$db findMaster $tie_cell] ${prefix}_tie]
  set low [odb::dbNet_create $block ${prefix}_lo]
  set high [odb::dbNet_create $block ${prefix}_hi]
  [$tie findITerm LO] connect $low
  [$tie findITerm HI] connect $high
  set cells [list $tie]

  dict for {kind master_name} $spare_kinds {
    for {set index 0} {$index < [dict get $spare_counts $kind]} {incr index} {
      set inst [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_${kind}_$index]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        switch [[$iterm getMTerm] getName] {
          CLK {$iterm connect $clock_net}
          SCE {$iterm connect $enable_net}
          RESET_B - SET_B {$iterm connect $high}
          SCD {}
          default {$iterm connect $low}
        }
      }
      lappend cells $inst
    }
  }

  # Three rows from the site, west to east, for the legalizer to settle in the free sites nearby
  set x_start [expr {round($x * $dbu / $site_step) * $site_step}]
  set y_row [expr {round(($y * $dbu - [$core yMin]) / $row_step) * $row_step + [$core yMin]}]
  set x_next $x_start
  set row 0
  foreach inst $cells {
    $inst setLocation $x_next [expr {$y_row + $row * $row_step}]
    $inst setPlacementStatus PLACED
    set x_next [expr {$x_next + [[$inst getMaster] getWidth]}]
    if {$x_next - $x_start > $spare_row_width * $dbu} {
      set x_next $x_start
      set row [expr {($row + 1) % 3}]
    }
    if {![string match *_ff_* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
    puts $listing "[$inst getName] [[$inst getMaster] getName] $module"
    incr added
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
}
close $sites
close $listing
puts "spare cells: $added in [expr {$added / (1 + [tcl::mathop::+ {*}[dict values $spare_counts]])}] modules"

# Only the spares move in legalization
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match spare_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
set_placement_padding -masters $npc_padded_cells -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
set farthest 0.0
set listing [open $result_dir/spares.sites]
set site_places [dict create]
while {[gets $listing line] >= 0} {
  dict set site_places [lindex $line 0] [lrange $line 1 2]
}
close $listing
foreach inst [$block getInsts] {
  if {[regexp {^spare_(\d+)_} [$inst getName] -> module]} {
    lassign [dict get $site_places [scan $module %d]] x y
    set box [$inst getBBox]
    set farthest [expr {max($farthest, abs([$box xCenter] / double($dbu) - $x) + abs([$box yCenter] / double($dbu) - $y))}]
  }
}
puts [format "spare cells placed in free sites, the farthest %.1f um from its module's site" $farthest]

# The pix_clk chains as stitched: each flop with the net on its scan input, which the previous flop's output
# drives directly where the link has no buffer
proc scan_chain {index} {
  set block [ord::get_db_block]
  set net [[$block findBTerm scan_in\[$index\]] getNet]
  set chain {}
  while {$net ne "NULL"} {
    # the next scan input on this net or behind repair buffers on it
    set frontier [list $net]
    set next {}
    while {[llength $frontier] > 0 && $next eq {}} {
      set current [lindex $frontier 0]
      set frontier [lrange $frontier 1 end]
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "SCD"} {
          set next [list $inst $current]
          break
        }
        # non-inverting buffers only: bufinv is an inverter, with output Y
        if {[regexp {__(buf|bufbuf|clkbuf|dlygate[0-9a-z]*|clkdlybuf[0-9a-z]*)_[0-9]+$} [[$inst getMaster] getName]]} {
          lappend frontier [[$inst findITerm X] getNet]
        }
      }
    }
    if {$next eq {}} {
      break
    }
    lappend chain $next
    set net [[[lindex $next 0] findITerm Q] getNet]
  }
  return $chain
}

set links {}
set lengths {}
for {set index 0} {$index < $scan_chains_pix} {incr index} {
  set chain [scan_chain $index]
  lappend lengths [llength $chain]
  for {set position 1} {$position < [llength $chain]} {incr position} {
    lassign [lindex $chain [expr {$position - 1}]] previous
    lassign [lindex $chain $position] next net
    if {[[$previous findITerm Q] getNet] eq $net} {
      lappend links [list $index $previous $next]
    }
  }
}
set spare_flops [lmap inst [$block getInsts] {expr {[string match spare_*_ff_* [$inst getName]] ? $inst : [continue]}}]
set total [expr {[tcl::mathop::+ {*}$lengths] + [llength $spare_flops]}]
set quota {}
for {set index 0} {$index < $scan_chains_pix} {incr index} {
  set target [expr {$total / $scan_chains_pix + ($index < $total % $scan_chains_pix ? 1 : 0)}]
  lappend quota [expr {$target - [lindex $lengths $index]}]
}
if {[tcl::mathfunc::min {*}$quota] < 0} {
  error "spare flops: chains of $lengths cannot be balanced to $total flops"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [$box xCenter] [$box yCenter]]
}
set spliced 0
foreach flop $spare_flops {
  lassign [centre $flop] x y
  set best {}
  foreach link $links {
    lassign $link index previous next
    if {[lindex $quota $index] <= 0} {
      continue
    }
    lassign [centre $previous] x1 y1
    lassign [centre $next] x2 y2
    set cost [expr {abs($x - $x1) + abs($y - $y1) + abs($x - $x2) + abs($y - $y2) - abs($x1 - $x2) - abs($y1 - $y2)}]
    if {$best eq {} || $cost < [lindex $best 0]} {
      set best [list $cost $link]
    }
  }
  lassign [lindex $best 1] index previous next
  set net [[$previous findITerm Q] getNet]
  set output [odb::dbNet_create $block [$flop getName]_Q]
  [$flop findITerm SCD] connect $net
  [$flop findITerm Q] connect $output
  [$next findITerm SCD] disconnect
  [$next findITerm SCD] connect $output
  set position [lsearch -exact $links [lindex $best 1]]
  set links [lreplace $links $position $position [list $index $previous $flop] [list $index $flop $next]]
  lset quota $index [expr {[lindex $quota $index] - 1}]
  incr spliced
}
set lengths {}
for {set index 0} {$index < $scan_chains_pix} {incr index} {
  lappend lengths [llength [scan_chain $index]]
}
puts "spare flops spliced into the pix_clk chains: $spliced; chain lengths [join $lengths {, }]"
