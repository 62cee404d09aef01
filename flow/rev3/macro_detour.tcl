# Wire estimate of the tree levels with the way around the SRAMs, sourced through the leaf hook once the tree
# stage's procedures stand and before the levels above the leaves are grouped. Clock wires cross a macro only on
# met5, so a vertical run between two drivers must pass beside every macro that spans it. On revision 3's layout
# with the grade's tree, level-2 driver clock_level2_1 grouped two level-1 drivers at y = 560 um with one at
# y = 1,066 um across line-buffer SRAM 1; the router took the net 300 um east around the macro and the stage came
# to 0.588 ns against 0.30 to 0.42 ns for the other level-2 stages. At level 2 the distance between two points adds
# twice the way from their x span to the nearest x at which a vertical run between them meets no macro. Level-1
# groups are local. Counted at the hubs and the bank as well, the way moved the hubs out and unbalanced the bank:
# their stages spread by 0.240 and 0.170 ns, against 0.133 and 0.071 ns without it, and the skew grew to 0.798 ns.
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
  }
}
puts "tree wire estimate: the way around [llength $macro_boxes] macros counted"

proc macro_detour {x1 y1 x2 y2} {
  set low_y [expr {min($y1, $y2)}]
  set high_y [expr {max($y1, $y2)}]
  set blocked {}
  foreach box $::macro_boxes {
    lassign $box bx0 by0 bx1 by1
    if {$by0 < $high_y && $by1 > $low_y} {
      lappend blocked [list $bx0 $bx1]
    }
  }
  if {[llength $blocked] == 0} {
    return 0.0
  }
  set low_x [expr {min($x1, $x2)}]
  set high_x [expr {max($x1, $x2)}]

  # Merged blocked spans of x; the points' x span is clear somewhere unless one merged span covers it
  set merged {}
  foreach span [lsort -real -index 0 $blocked] {
    lassign $span start end
    if {[llength $merged] > 0 && $start <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $end)}]
    } else {
      lappend merged [list $start $end]
    }
  }
  foreach span $merged {
    lassign $span start end
    if {$start <= $low_x && $end >= $high_x} {
      return [expr {2.0 * min($low_x - $start, $end - $high_x)}]
    }
  }
  return 0.0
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
        if {[info exists ::depth] && $::depth == 2} {
          set length [expr {$length + [macro_detour $x $y $best_x $best_y]}]
        }
        if {$length < [lindex $distance $index]} {
          lset distance $index $length
        }
      }
    }
  }
  return $total
}
