# ECO 1 routing, in a session of its own: every net that keeps its wires is held as fixed shapes, so that the
# router routes only the nets that the edit stage left without wires and moves nothing else. The trunk's
# met4 and met5 shapes are held wider by one spacing, so that new wires keep the trunk's double spacing. The
# wires of the routed nets are then spliced into the edit stage's DEF (eco_splice.py).
source flow/settings.tcl
load_routed_def $result_dir/eco1_edit.def
set block [ord::get_db_block]

set changed {}
set list [open $result_dir/eco1_edit.nets]
foreach name [split [string trim [read $list]] "\n"] {
  dict set changed $name 1
}
close $list

# Clock nets are held whole, but for leaf buffers' nets that run over a new cell's pin; the trunk above the
# leaves also keeps its spacing
set trunk {}
foreach net [concat {*}[dict values [trunk_nets]]] {
  dict set trunk [$net getName] 1
}
set clock_nets {}
foreach port {pix_clk cfg_clk} {
  foreach level [clock_levels $port] {
    foreach entry $level {
      dict set clock_nets [[lindex $entry 0] getName] 1
    }
  }
}

# Nets with wire on the lower layers near a pin of a new cell keep their wires but are not held, so that the
# router can move them aside for the way into that pin
set pin_margin 0
set new_cells {}
set list [open $result_dir/eco1_edit.cells]
foreach name [split [string trim [read $list]] "\n"] {
  foreach iterm [[$block findInst $name] getITerms] {
    if {[$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] in {POWER GROUND}} {
      continue
    }
    set box [$iterm getBBox]
    lappend new_cells [list [expr {[$box xMin] - $pin_margin}] [expr {[$box yMin] - $pin_margin}] \
      [expr {[$box xMax] + $pin_margin}] [expr {[$box yMax] + $pin_margin}]]
  }
}
close $list
set region [list [tcl::mathfunc::min {*}[lmap box $new_cells {lindex $box 0}]] \
  [tcl::mathfunc::min {*}[lmap box $new_cells {lindex $box 1}]] \
  [tcl::mathfunc::max {*}[lmap box $new_cells {lindex $box 2}]] \
  [tcl::mathfunc::max {*}[lmap box $new_cells {lindex $box 3}]]]

proc overlaps {a b} {
  return [expr {[lindex $a 0] < [lindex $b 2] && [lindex $b 0] < [lindex $a 2]
                && [lindex $a 1] < [lindex $b 3] && [lindex $b 1] < [lindex $a 3]}]
}

proc over_new_cell {wire} {
  set box [$wire getBBox]
  if {![overlaps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $::region]} {
    return 0
  }
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL" || [[$via getBottomLayer] getRoutingLevel] > $::eco_pin_levels} {
        continue
      }
    } elseif {[[$shape getTechLayer] getRoutingLevel] > $::eco_pin_levels} {
      continue
    }
    set box [$shape getBox]
    set rect [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    foreach cell $::new_cells {
      if {[overlaps $rect $cell]} {
        return 1
      }
    }
  }
  return 0
}

# Held nets
set eco_pin_levels 2
set eco_free_near_pins 1
set released {}
set held_nets {}
set held 0
set shapes [odb::dbWireShapeItr]
set shape [odb::dbShape]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]] || [$net getWire] eq "NULL"} {
    continue
  }
  set is_trunk [dict exists $trunk [$net getName]]
  set free_clock [expr {![dict exists $trunk [$net getName]] && [string match clock_leaf_* [$net getName]]}]
  if {$eco_free_near_pins && (![dict exists $clock_nets [$net getName]] || $free_clock)
      && [over_new_cell [$net getWire]]} {
    lappend released [$net getName]
    continue
  }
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
    set layer [$shape getTechLayer]
    set box [$shape getBox]
    set grow 0
    if {$is_trunk && [lsearch -exact {met4 met5} [$layer getName]] >= 0} {
      set grow [$layer getSpacing]
    }
    odb::dbSBox_create $swire $layer [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
      [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}] NONE
  }
  odb::dbWire_destroy [$net getWire]
  $net setSpecial
  lappend held_nets $net
  incr held
}
puts "eco route: $held nets held, [dict size $changed] to route, [llength $released] more free to move"
set list [open $result_dir/eco1_route.nets w]
puts $list [join [lsort [concat [dict keys $changed] $released]] "\n"]
close $list

# The trunk nets are fixed shapes here, so none is routed first
proc route_first {nets} {
  return {}
}

set_routing_layers -signal $signal_layers -clock $trunk_layers
route_layers [lmap name [concat [dict keys $changed] $released] {$block findNet $name}] $signal_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route
route_with_pin_diodes eco1_route

# Only the routed nets are written; the held shapes stay behind, and some of their patches have no DEF form
foreach net $held_nets {
  $net destroySWires
}
write_def $result_dir/eco1_route.def
