# Wide gate copies split in two once the tree is built. A copy of more than clock_gate_split_fanout registers spread
# over more than clock_gate_split_span (half-perimeter) gets a second copy for the half of its registers across its
# longer side, on the same clock and enable nets. The tree above stays as built, since each split adds only one
# clock pin to its level-1 net.
source flow/settings.tcl
load_stage 7_trial_cts 0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre_of {entries} {
  set x 0.0
  set y 0.0
  foreach entry $entries {
    set x [expr {$x + [lindex $entry 1] / [llength $entries]}]
    set y [expr {$y + [lindex $entry 2] / [llength $entries]}]
  }
  return [list $x $y]
}

set split {}
foreach inst [$block getInsts] {
  set gated [$inst findITerm GCLK]
  if {$gated eq "NULL" || [$gated getNet] eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [[$gated getNet] getITerms] {
    if {$iterm ne $gated} {
      set box [[$iterm getInst] getBBox]
      lappend loads [list $iterm [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
    }
  }
  if {[llength $loads] <= $clock_gate_split_fanout} {
    continue
  }
  set xs [lmap entry $loads {lindex $entry 1}]
  set ys [lmap entry $loads {lindex $entry 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= $clock_gate_split_span} {
    continue
  }
  set sorted [lsort -real -index [expr {$width > $height ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  set first [lrange $sorted 0 [expr {$half - 1}]]
  set second [lrange $sorted $half end]

  set copy [odb::dbInst_create $block [$inst getMaster] [$inst getName]_split]
  foreach pin {CLK GATE SCE} {
    [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
  }
  set net [odb::dbNet_create $block [$inst getName]_split_gclk]
  $net setSigType CLOCK
  [$copy findITerm GCLK] connect $net
  foreach entry $second {
    [lindex $entry 0] disconnect
    [lindex $entry 0] connect $net
  }
  lassign [centre_of $first] x y
  $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  lassign [centre_of $second] x y
  $copy setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
  $copy setPlacementStatus PLACED
  lappend split $inst $copy
}
puts [format "gate copies split in two: %d" [expr {[llength $split] / 2}]]

# Only the split gates move in legalization
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $split $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_connect
set_placement_padding -masters $npc_padded_cells -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

write_db $result_dir/7_trial_cts.odb
write_def $result_dir/7_trial_cts.def
