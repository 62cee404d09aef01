# ECO 2 routing, in a session of its own as in ECO 1 (flow/eco1_route.tcl): every net that keeps its wires is held
# as fixed shapes and the router routes only the nets that the rewire stage changed. No antenna diode can be
# added, so a violation that the router's cure leaves stops the stage. The routed nets are then spliced into the
# rewire stage's DEF (eco_splice.py).
source flow/settings.tcl
proc antenna_cure_by_metal {} {
  error "no option of detailed_route that cures antennas with metal alone: set ECO_HOOKS"
}
if {[info exists ::env(ECO_HOOKS)] && $::env(ECO_HOOKS) ne ""} {
  source $::env(ECO_HOOKS)
}

# Signal layers of the new wires. via3 and met4 are frozen with via4 and met5 (clock branches, long signal
# wires, supply straps and the trunk), so the new wires keep to met1 to met3 and an antenna is cured by a change
# of layer among them.
set eco2_top_layer met3

# Routing levels (li1 and met1) on which a held wire can shut a spare's pin in
set eco2_pin_levels 2

load_routed_def $result_dir/eco2_rewire.def
set block [ord::get_db_block]
set cells_before [llength [$block getInsts]]

set changed {}
set list [open $result_dir/eco2_rewire.nets]
foreach line [split [string trim [read $list]] "\n"] {
  dict set changed [lindex $line 0] 1
}
close $list

# Clock nets are held whole. Unlike ECO 1, the trunk's shapes are held at their own size: no new wire reaches
# met4 or met5, where the trunk keeps its double spacing, and grown shapes that meet each other kept the router
# from closing and from curing antennas.
set clock_nets {}
foreach port {pix_clk cfg_clk} {
  foreach level [clock_levels $port] {
    foreach entry $level {
      dict set clock_nets [[lindex $entry 0] getName] 1
    }
  }
}

# Output pins of the used spares, which no wire has reached before
set spare_outputs {}
set dbu [$block getDbUnitsPerMicron]
set list [open $result_dir/eco2_rewire.spares]
foreach line [split [string trim [read $list]] "\n"] {
  foreach iterm [[$block findInst [lindex $line 0]] getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
      set box [$iterm getBBox]
      if {[$iterm isOutputSignal]} {
        lappend spare_outputs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
}
close $list

proc overlaps {a b} {
  return [expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2]
                && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}]
}

# Held nets. A net with wire above eco2_top_layer (via3 and met4 are frozen) is never released.
set top_level [[[ord::get_db_tech] findLayer $eco2_top_layer] getRoutingLevel]
proc held_on_frozen_layers {net} {
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      set layer [expr {[$sbox isVia] ? [[$sbox getTechVia] getTopLayer] : [$sbox getTechLayer]}]
      if {[$layer getRoutingLevel] > $::top_level} {
        return 1
      }
    }
  }
  return 0
}
set held_nets {}
set held_box {}
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]] || [$net getWire] eq "NULL"} {
    continue
  }
  set box [[$net getWire] getBBox]
  dict set held_box [$net getName] [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  set swire [odb::dbSWire_create $net ROUTED]
  $shapes begin [$net getWire]
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      lassign [$shape getViaXY] x y
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      odb::dbSBox_create $swire $via $x $y NONE
      continue
    }
    set box [$shape getBox]
    odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
  }
  odb::dbWire_destroy [$net getWire]
  $net setSpecial
  lappend held_nets $net
}
set routed [lsort [dict keys $changed]]
puts "eco2 route: [llength $held_nets] nets held, [dict size $changed] to route, signal layers met1 to $eco2_top_layer"

# The global router keeps the design's layers, since some SRAM pins lie on met4 alone; the routed nets and the
# detailed router keep to the ECO's
set_routing_layers -signal $signal_layers -clock $trunk_layers
route_layers [lmap name $routed {$block findNet $name}] met1-$eco2_top_layer
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route

# Violations on the routed nets, and antenna violations, which only a reroute can mend here. Violations among
# held shapes alone are counted apart.
set is_routed {}
foreach name $routed {
  dict set is_routed $name 1
}
proc routed_violations {report} {
  set violations {}
  set among_held 0
  if {[file exists $report]} {
    set file [open $report]
    set ours 0
    foreach line [split [read $file] "\n"] {
      if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
        set ours 0
        foreach {-> name} [regexp -all -inline {net:(\S+)} $sources] {
          if {[dict exists $::is_routed $name]} {
            set ours 1
          }
        }
        if {!$ours} {
          incr among_held
        }
      } elseif {$ours && [regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
        lappend violations [list $x0 $y0 $x1 $y1]
      }
    }
    close $file
  }
  return [list $violations $among_held]
}

# Held nets with shapes up to a routing level near the given boxes (dbu). Clock nets and nets with wire on the
# frozen layers are left out unless all are asked for, since they are never released.
proc nets_near {boxes margin {levels 99} {all 0}} {
  set grown [lmap box $boxes {lmap value $box sign {-1 -1 1 1} {expr {$value + $sign * $margin}}}]
  set found {}
  foreach net $::held_nets {
    if {!$all && [dict exists $::clock_nets [$net getName]]} {
      continue
    }
    set near {}
    foreach box $grown {
      if {[overlaps [dict get $::held_box [$net getName]] $box]} {
        lappend near $box
      }
    }
    if {[llength $near] == 0} {
      continue
    }
    set hit 0
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        set layer [expr {[$sbox isVia] ? [[$sbox getTechVia] getBottomLayer] : [$sbox getTechLayer]}]
        if {[$layer getRoutingLevel] > $levels} {
          continue
        }
        foreach box $near {
          if {[overlaps [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] $box]} {
            set hit 1
          }
        }
      }
    }
    if {$hit && ($all || ![held_on_frozen_layers $net])} {
      lappend found $net
    }
  }
  return $found
}

# Held nets whose met1 wires leave no free track across a pin (dbu), so that the router finds no way in
proc shutting_in {box} {
  set pitch [[[ord::get_db_tech] findLayer met1] getPitch]
  set spans {}
  set nets {}
  foreach net [nets_near [list $box] 0 $::eco2_pin_levels 1] {
    foreach swire [$net getSWires] {
      foreach sbox [$swire getWires] {
        if {![$sbox isVia] && [[$sbox getTechLayer] getRoutingLevel] <= $::eco2_pin_levels
            && [overlaps [list [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]] $box]} {
          lappend spans [list [expr {[$sbox yMin] - $pitch / 2}] [expr {[$sbox yMax] + $pitch / 2}]]
          lappend nets $net
        }
      }
    }
  }
  set reach [lindex $box 1]
  foreach span [lsort -integer -index 0 $spans] {
    if {[lindex $span 0] > $reach + $pitch} {
      return {}
    }
    set reach [expr {max($reach, [lindex $span 1])}]
  }
  if {$reach + $pitch < [lindex $box 3]} {
    return {}
  }
  return [lmap net [lsort -unique $nets] {expr {[dict exists $::clock_nets [$net getName]]
    || [held_on_frozen_layers $net] ? [continue] : $net}}]
}

# Held nets that lose their hold and their wires, and are routed again
proc release {nets} {
  if {[llength $nets] == 0} {
    return {}
  }
  global_route -start_incremental
  foreach net $nets {
    $net destroySWires
    $net clearSpecial
    dict set ::is_routed [$net getName] 1
  }
  route_layers $nets met1-$::eco2_top_layer
  global_route -end_incremental
  set ::held_nets [lmap net $::held_nets {expr {[lsearch -exact $nets $net] < 0 ? $net : [continue]}}]
  return [lmap net $nets {$net getName}]
}

# The outputs of the used spares had no wire, and held met1 wires may cover every track across one
set shut {}
foreach box $spare_outputs {
  lappend shut {*}[shutting_in $box]
}
set released [release [lsort -unique $shut]]
puts "eco2 route: [llength $released] held nets that shut a used spare's output in released"

# Antennas are cured by metal bridges alone, since the router's other cure adds repeaters. A route that leaves
# violations on the routed nets lets the held nets within eco2_release_margin of them be routed again, and is
# taken up again from its wires; the router's antenna cure runs only on a route that closes.
set eco2_route_rounds 4
set eco2_release_margin 3.0
for {set round 1} {$round <= $eco2_route_rounds} {incr round} {
  detailed_route -output_drc $result_dir/eco2_route.drc.rpt -bottom_routing_layer met1 \
    -top_routing_layer $eco2_top_layer {*}[antenna_cure_by_metal] -verbose 1
  lassign [routed_violations $result_dir/eco2_route.drc.rpt] boxes among_held
  set violations [llength $boxes]
  set antennas [check_antennas -report_file $result_dir/eco2_route.antenna.rpt]
  puts "eco2 route round $round: $violations routing violations on the routed nets ($among_held among held\
    shapes), $antennas antenna violations"
  if {$violations == 0} {
    break
  }
  set dbu_boxes [lmap box $boxes {lmap value $box {expr {round($value * $dbu)}}}]
  set more [release [nets_near $dbu_boxes [expr {round($round * $eco2_release_margin * $dbu)}]]]
  lappend released {*}$more
  puts "eco2 route round $round: [llength $more] held nets near the violations released"
}
set routed [lsort -unique [concat [dict keys $changed] $released]]
set list [open $result_dir/eco2_route.nets w]
puts $list [join $routed "\n"]
close $list
puts "eco2 route result: $violations routing violations, $antennas antenna violations"
if {[llength [$block getInsts]] != $cells_before} {
  error "the routing session changed the cell count"
}
if {$violations > 0 || $antennas > 0} {
  error "the route on met1 to $eco2_top_layer is not clean"
}

# Only the routed nets are written; the held shapes stay behind
foreach net $held_nets {
  $net destroySWires
}
write_def $result_dir/eco2_route.def
