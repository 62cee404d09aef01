# Spare buffers for every logic driver within spare_buffer_reach, on free sites so that no placed cell moves
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set reach [expr {round($spare_buffer_reach * $dbu)}]
set pitch [expr {round($spare_buffer_pitch * $dbu)}]
set buffer_master [$db findMaster $spare_buffer_cell]
set tie_master [$db findMaster $tie_cell]

# Logic drivers and spare buffers, by cell centre
set drivers {}
set buffers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [$master getName] eq $tie_cell} {
    continue
  }
  set box [$inst getBBox]
  if {[string match spare_* [$inst getName]]} {
    if {[$master getName] eq $spare_buffer_cell} {
      lappend buffers [list [$box xCenter] [$box yCenter] [$inst getName]]
    }
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend drivers [list [$box xCenter] [$box yCenter] [$inst getName]]
      break
    }
  }
}

# Buffers binned one reach square to a bin. A ring search stops once the best distance found is within the rings
# searched, since every bin farther out is at least that far away.
set bins [dict create]
proc bin_buffer {x y name} {
  global bins reach
  dict lappend bins "[expr {$x / $reach}],[expr {$y / $reach}]" [list $x $y $name]
}
foreach buffer $buffers {
  bin_buffer {*}$buffer
}

proc nearest_buffer {x y} {
  global bins reach core
  set column [expr {$x / $reach}]
  set row [expr {$y / $reach}]
  set rings [expr {([$core dx] + [$core dy]) / $reach + 2}]
  set best {}
  for {set ring 0} {$ring <= $rings} {incr ring} {
    for {set i [expr {$column - $ring}]} {$i <= $column + $ring} {incr i} {
      for {set j [expr {$row - $ring}]} {$j <= $row + $ring} {incr j} {
        if {max(abs($i - $column), abs($j - $row)) != $ring || ![dict exists $bins $i,$j]} {
          continue
        }
        foreach buffer [dict get $bins $i,$j] {
          lassign $buffer buffer_x buffer_y
          set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
          if {$best eq {} || $distance < [lindex $best 0]} {
            set best [list $distance {*}$buffer]
          }
        }
      }
    }
    if {$best ne {} && [lindex $best 0] <= $ring * $reach} {
      break
    }
  }
  return $best
}

proc uncovered {drivers} {
  global reach
  lmap driver $drivers {
    lassign $driver x y
    expr {[lindex [nearest_buffer $x $y] 0] > $reach ? $driver : [continue]}
  }
}

# Free sites of every row, as runs of site indices. A cell that legalization pads keeps its free site on either
# side.
set padded [dict create]
foreach name $npc_padded_cells {
  dict set padded $name 1
}
set site_step [expr {round($site_width * $dbu)}]
set row_step [expr {round($row_height * $dbu)}]
set rows {}
set rows_at [dict create]
foreach row [$block getRows] {
  lassign [$row getOrigin] origin_x origin_y
  dict lappend rows_at $origin_y [llength $rows]
  lappend rows [list $origin_x $origin_y [$row getSiteCount] [$row getOrient]]
}
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "NONE" || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set pad [expr {[dict exists $padded [[$inst getMaster] getName]] ? $site_step : 0}]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_step} {
    if {![dict exists $rows_at $y]} {
      continue
    }
    foreach index [dict get $rows_at $y] {
      lassign [lindex $rows $index] origin_x origin_y sites
      set first [expr {max(0, ([$box xMin] - $pad - $origin_x) / $site_step)}]
      set last [expr {min($sites, ([$box xMax] + $pad - $origin_x + $site_step - 1) / $site_step)}]
      if {$first < $last} {
        dict lappend taken $index [list $first $last]
      }
    }
  }
}
set free {}
for {set index 0} {$index < [llength $rows]} {incr index} {
  set runs {}
  set start 0
  if {[dict exists $taken $index]} {
    foreach span [lsort -integer -index 0 [dict get $taken $index]] {
      lassign $span first last
      if {$first > $start} {
        lappend runs [list $start $first]
      }
      set start [expr {max($start, $last)}]
    }
  }
  if {$start < [lindex $rows $index 2]} {
    lappend runs [list $start [lindex $rows $index 2]]
  }
  lappend free $runs
}
unset taken

# The free run nearest to a point that takes a cell of this many sites with this many clear sites either side;
# the run is split and the cell's lower left corner and orientation returned
proc take_sites {x y width pad} {
  global rows rows_at free site_step
  set need [expr {$width + 2 * $pad}]
  set best {}
  foreach entry [lsort -integer -index 0 [lmap row_y [dict keys $rows_at] {list [expr {abs($row_y - $y)}] $row_y}]] {
    lassign $entry offset row_y
    if {$best ne {} && $offset >= [lindex $best 0]} {
      break
    }
    foreach index [dict get $rows_at $row_y] {
      lassign [lindex $rows $index] origin_x
      set position 0
      foreach run [lindex $free $index] {
        lassign $run first last
        if {$last - $first >= $need} {
          set site [expr {($x - $origin_x) / $site_step - $width / 2}]
          set site [expr {min(max($site, $first + $pad), $last - $pad - $width)}]
          set cell_x [expr {$origin_x + $site * $site_step}]
          set distance [expr {abs($cell_x + $width * $site_step / 2 - $x) + abs($row_y - $y)}]
          if {$best eq {} || $distance < [lindex $best 0]} {
            set best [list $distance $index $position $site]
          }
        }
        incr position
      }
    }
  }
  if {$best eq {}} {
    error "spare buffers: no free sites left for a cell of $width sites"
  }
  lassign $best distance index position site
  lassign [lindex $free $index $position] first last
  set runs [lreplace [lindex $free $index] $position $position]
  if {$site + $width < $last} {
    set runs [linsert $runs $position [list [expr {$site + $width}] $last]]
  }
  if {$site > $first} {
    set runs [linsert $runs $position [list $first $site]]
  }
  lset free $index $runs
  lassign [lindex $rows $index] origin_x origin_y sites orient
  return [list [expr {$origin_x + $site * $site_step}] $origin_y $orient]
}

# Tie cells of the spares, by the place of their low output
set ties {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [[$inst getMaster] getName] eq $tie_cell} {
    set box [$inst getBBox]
    lappend ties [list [$box xCenter] [$box yCenter] [[$inst findITerm LO] getNet]]
  }
}

set buffer_sites [expr {[$buffer_master getWidth] / $site_step}]
set tie_sites [expr {[$tie_master getWidth] / $site_step}]
set tie_reach [expr {$spare_tie_reach * $dbu}]
set added 0
# A later pass (after the global route's repair) numbers on from the buffers already there, and lists its own
set serial 0
foreach inst [$block getInsts] {
  if {[regexp {^spare_buf_([0-9]+)$} [$inst getName] -> number]} {
    set serial [expr {max($serial, [scan $number %d])}]
  }
}
set listing_name spare_buffers
if {[info exists spare_buffer_pass]} {
  set listing_name spare_buffers_$spare_buffer_pass
}
set listing [open $result_dir/$listing_name.txt w]

proc add_buffer {x y} {
  global block added serial buffer_master tie_master buffer_sites tie_sites ties tie_reach listing dbu
  incr added
  set name [format "spare_buf_%03d" [incr serial]]
  set buffer [odb::dbInst_create $block $buffer_master $name]
  lassign [take_sites $x $y $buffer_sites 0] cell_x cell_y orient
  $buffer setOrient $orient
  $buffer setLocation $cell_x $cell_y
  $buffer setPlacementStatus PLACED
  set box [$buffer getBBox]
  set centre_x [$box xCenter]
  set centre_y [$box yCenter]

  # The nearest spare tie within reach, or a tie cell of its own beside it
  set low {}
  set nearest $tie_reach
  foreach tie $ties {
    lassign $tie tie_x tie_y net
    set distance [expr {abs($tie_x - $centre_x) + abs($tie_y - $centre_y)}]
    if {$distance <= $nearest} {
      set low $net
      set nearest $distance
    }
  }
  if {$low eq {}} {
    set tie [odb::dbInst_create $block $tie_master ${name}_tie]
    lassign [take_sites $centre_x $centre_y $tie_sites 1] tie_x tie_y orient
    $tie setOrient $orient
    $tie setLocation $tie_x $tie_y
    $tie setPlacementStatus PLACED
    set low [odb::dbNet_create $block ${name}_lo]
    [$tie findITerm LO] connect $low
    $tie setDoNotTouch 1
    set box [$tie getBBox]
    lappend ties [list [$box xCenter] [$box yCenter] $low]
  }
  $low setDoNotTouch 0
  [$buffer findITerm A] connect $low
  $low setDoNotTouch 1
  $buffer setDoNotTouch 1
  bin_buffer $centre_x $centre_y $name
  puts $listing [format "%s %.2f %.2f %.2f %s" $name [expr {$centre_x / double($dbu)}] [expr {$centre_y / double($dbu)}] \
    [expr {(abs($centre_x - $x) + abs($centre_y - $y)) / double($dbu)}] [$low getName]]
}

# A grid of points one pitch apart. A driver beyond reach belongs to the point whose square holds it, and the
# point gets a buffer at the nearest free sites, unless a buffer added for another point has reached all of its
# drivers by then. Where SRAMs cover part of the square, the buffer goes to the place nearest the point within
# the box of those drivers. The points with the most drivers go first.
proc add_grid {drivers offset} {
  global core pitch
  set points [dict create]
  foreach driver [uncovered $drivers] {
    lassign $driver x y
    set column [expr {($x - [$core xMin] - $offset) / $pitch}]
    set row [expr {($y - [$core yMin] - $offset) / $pitch}]
    dict lappend points $column,$row $driver
  }
  set order [lsort -integer -decreasing -index 1 [lmap {key members} $points {list $key [llength $members]}]]
  foreach entry $order {
    set members [uncovered [dict get $points [lindex $entry 0]]]
    if {[llength $members] == 0} {
      continue
    }
    lassign [split [lindex $entry 0] ,] column row
    set point_x [expr {[$core xMin] + $offset + $column * $pitch + $pitch / 2}]
    set point_y [expr {[$core yMin] + $offset + $row * $pitch + $pitch / 2}]
    set xs [lsort -integer [lmap member $members {lindex $member 0}]]
    set ys [lsort -integer [lmap member $members {lindex $member 1}]]
    add_buffer [expr {min(max($point_x, [lindex $xs 0]), [lindex $xs end])}] \
      [expr {min(max($point_y, [lindex $ys 0]), [lindex $ys end])}]
  }
}

# The grid, then the grid shifted by half a pitch for any driver that the first pass left beyond reach where a
# buffer landed away from its point
add_grid $drivers 0
add_grid $drivers [expr {$pitch / 2}]
close $listing

# Distance of every logic driver to its nearest spare buffer
set distances {}
set worst {}
foreach driver $drivers {
  lassign $driver x y name
  set distance [lindex [nearest_buffer $x $y] 0]
  lappend distances $distance
  if {$worst eq {} || $distance > [lindex $worst 0]} {
    set worst [list $distance $x $y $name]
  }
}
set distances [lsort -integer $distances]
set within [lindex $distances [expr {int(ceil(0.95 * [llength $distances])) - 1}]]
lassign $worst largest worst_x worst_y worst_name
puts [format "spare buffer reach: %d added, largest distance from a logic driver to the nearest spare buffer %.1f um\
  (%s at %.1f %.1f), 95%% within %.1f um, reach %.1f um" $added [expr {$largest / double($dbu)}] $worst_name \
  [expr {$worst_x / double($dbu)}] [expr {$worst_y / double($dbu)}] [expr {$within / double($dbu)}] $spare_buffer_reach]
if {$largest / double($dbu) > $spare_buffer_reach} {
  error [format "spare buffers: %s is %.1f um from the nearest spare buffer, beyond the reach of %.1f um" \
    $worst_name [expr {$largest / double($dbu)}] $spare_buffer_reach]
}
