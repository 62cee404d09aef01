# Spare flops onto the nearest leaf buffer of pix_clk, once the tree is built over the logic's sinks
source flow/settings.tcl
set final_dir $result_dir
set result_dir $::env(SPARE_TREE_DIR)
load_stage 7_trial_cts 0
set result_dir $final_dir
set block [ord::get_db_block]

set leaves {}
foreach inst [$block getInsts] {
  if {[string match clock_leaf_* [$inst getName]]} {
    set box [$inst getBBox]
    lappend leaves [list [[$inst findITerm X] getNet] [$box xCenter] [$box yCenter] [$inst getName]]
  }
}

set joined 0
set farthest 0
foreach inst [$block getInsts] {
  if {![string match spare_*_ff_* [$inst getName]]} {
    continue
  }
  set box [$inst getBBox]
  set best {}
  foreach leaf $leaves {
    lassign $leaf net x y name
    set distance [expr {abs($x - [$box xCenter]) + abs($y - [$box yCenter])}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $net $name]
    }
  }
  [$inst findITerm CLK] connect [lindex $best 1]
  set farthest [expr {max($farthest, [lindex $best 0] / double([$block getDbUnitsPerMicron]))}]
  incr joined
}
puts [format "spare flops on the nearest leaf buffer: %d, the farthest %.1f um from it" $joined $farthest]

write_db $result_dir/7_trial_cts.odb
write_def $result_dir/7_trial_cts.def
