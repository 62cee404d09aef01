# Spare flops of the speed grade as leaves of the tree, sourced by the tree stage (flow/7_trial_cts.tcl, through
# clock_leaf_hook) once the gate copies and leaf buffers stand and before the levels above them are grouped. Each
# cluster of a spare module's flops gets a leaf buffer of its own beside the nearest leaf driver (a gate copy, or a
# leaf buffer that drives no macro), and that buffer's input joins the leaf drivers, so that the level above counts
# its load when it groups them. Reads and extends the tree stage's block, dbu and leaf_buffers; the spare flops
# come without a clock.
set spare_taps {}
foreach entry $leaf_buffers {
  set inst [[lindex $entry 0] getInst]
  set macro 0
  foreach iterm [[[$inst findITerm X] getNet] getITerms] {
    if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
      set macro 1
    }
  }
  if {!$macro} {
    lappend spare_taps [lrange $entry 1 2]
  }
}
foreach name $gates {
  set box [[$block findInst $name] getBBox]
  lappend spare_taps [list [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
}
if {[llength $spare_taps] == 0} {
  error "spare leaves: no leaf driver"
}

set spare_modules {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_[0-9]+)_ff_[0-9]+$} [$inst getName] -> module]} {
    dict lappend spare_modules $module $inst
  }
}

# Each module's flops in clusters within spare_leaf_span of a cluster's first flop, one leaf buffer a cluster
set spare_master [[ord::get_db] findMaster $clock_leaf_cell]
set spare_farthest 0.0
set spare_leaf_count 0
dict for {module flops} $spare_modules {
  set clusters {}
  foreach flop $flops {
    set box [$flop getBBox]
    set flop_x [expr {[$box xCenter] / double($dbu)}]
    set flop_y [expr {[$box yCenter] / double($dbu)}]
    set joined 0
    for {set index 0} {$index < [llength $clusters]} {incr index} {
      lassign [lindex $clusters $index] first_x first_y members
      if {abs($flop_x - $first_x) + abs($flop_y - $first_y) <= $spare_leaf_span} {
        lset clusters $index [list $first_x $first_y [concat $members [list $flop]]]
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend clusters [list $flop_x $flop_y [list $flop]]
    }
  }

  set cluster_index 0
  foreach cluster $clusters {
    set members [lindex $cluster 2]
    set x 0.0
    set y 0.0
    foreach flop $members {
      set box [$flop getBBox]
      set x [expr {$x + [$box xCenter] / double($dbu) / [llength $members]}]
      set y [expr {$y + [$box yCenter] / double($dbu) / [llength $members]}]
    }
    set best {}
    foreach tap $spare_taps {
      lassign $tap tap_x tap_y
      set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
      if {$best eq {} || $distance < [lindex $best 0]} {
        set best [list $distance $tap_x $tap_y]
      }
    }
    lassign $best distance tap_x tap_y
    set name [expr {$cluster_index == 0 ? "clock_leaf_${module}" : "clock_leaf_${module}_$cluster_index"}]
    set leaf [odb::dbInst_create $block $spare_master $name]
    $leaf setLocation [expr {round($tap_x * $dbu)}] [expr {round($tap_y * $dbu)}]
    $leaf setPlacementStatus PLACED
    set net [odb::dbNet_create $block ${name}_out]
    $net setSigType CLOCK
    [$leaf findITerm X] connect $net
    foreach flop $members {
      [$flop findITerm CLK] connect $net
    }
    set input [$leaf findITerm A]
    lappend leaf_buffers [list $input $tap_x $tap_y [pin_load $input]]
    set spare_farthest [expr {max($spare_farthest, $distance)}]
    incr cluster_index
    incr spare_leaf_count
  }
}
puts [format "spare flops on leaf buffers of their own: %d modules on %d leaf buffers, the farthest %.1f um from its buffer" \
  [dict size $spare_modules] $spare_leaf_count $spare_farthest]
