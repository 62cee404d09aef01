# Spare flops onto pix_clk, once the tree is built over the logic's sinks: the speed grade's form of the derivative's
# flow/compact/spare_clock.tcl. The derivative joins each spare flop to the nearest leaf buffer. Most registers sit
# behind clock-gate copies, so leaf buffers are sparse: on the grade's first routed layout the nearest ones stood up
# to 626 um from the spare modules, twelve spare flops of three modules shared the leaf of two line-buffer SRAMs,
# and 22 register clock pins on that leaf net reached 210.74 ps of slew at the typical corner (limit 150 ps). Here
# each spare module gets a leaf buffer of its own, fed from the nearest net that feeds leaf drivers (the clock input
# of a gate copy or of a leaf buffer that drives no macro) and standing beside that driver, so that the spare flops
# hang at the same depth as the registers around them, with a leaf net of four flops. A first form that put the
# buffer beside the flops lengthened those feeding nets by up to 438 um, and three gate copies' clock pins on them
# then broke the antenna ratio in every try of the clock-layer stage.
source flow/settings.tcl
set final_dir $result_dir
set result_dir $::env(SPARE_TREE_DIR)
load_stage 7_trial_cts 0
set result_dir $final_dir
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Taps: the nets that feed leaf drivers, at the drivers' places
set taps {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  if {[string match clock_leaf_* [$inst getName]]} {
    set macro 0
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm isInputSignal] && [[[$iterm getInst] getMaster] isBlock]} {
        set macro 1
      }
    }
    if {!$macro} {
      lappend taps [list [$box xCenter] [$box yCenter] [[$inst findITerm A] getNet]]
    }
  } elseif {[string match sky130_fd_sc_hd__sdlclkp_* [$master getName]]} {
    set net [[$inst findITerm CLK] getNet]
    if {$net ne "NULL"} {
      lappend taps [list [$box xCenter] [$box yCenter] $net]
    }
  }
}
if {[llength $taps] == 0} {
  error "spare flops: no net that feeds leaf drivers"
}

# Spare flops by module
set modules {}
foreach inst [$block getInsts] {
  if {[regexp {^(spare_[0-9]+)_ff_[0-9]+$} [$inst getName] -> module]} {
    dict lappend modules $module $inst
  }
}

set leaf_master [$db findMaster $clock_leaf_cell]
set joined 0
set farthest 0
dict for {module flops} $modules {
  set x 0.0
  set y 0.0
  foreach flop $flops {
    set box [$flop getBBox]
    set x [expr {$x + [$box xCenter] / double([llength $flops])}]
    set y [expr {$y + [$box yCenter] / double([llength $flops])}]
  }
  set best {}
  foreach tap $taps {
    lassign $tap tap_x tap_y net
    set distance [expr {abs($tap_x - $x) + abs($tap_y - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $net $tap_x $tap_y]
    }
  }
  set leaf [odb::dbInst_create $block $leaf_master clock_leaf_${module}]
  $leaf setLocation [expr {round([lindex $best 2])}] [expr {round([lindex $best 3])}]
  $leaf setPlacementStatus PLACED
  set leaf_net [odb::dbNet_create $block clock_leaf_${module}_out]
  [$leaf findITerm A] connect [lindex $best 1]
  [$leaf findITerm X] connect $leaf_net
  foreach flop $flops {
    [$flop findITerm CLK] connect $leaf_net
    incr joined
  }
  set farthest [expr {max($farthest, [lindex $best 0] / double($dbu))}]
}
set_placement_padding -masters $npc_padded_cells -left 1 -right 1
detailed_placement
check_placement -verbose
global_connect
puts [format "spare flops on leaf buffers of their own: %d flops, %d leaf buffers, the farthest module %.1f um from its buffer" $joined [dict size $modules] $farthest]

write_db $result_dir/7_trial_cts.odb
write_def $result_dir/7_trial_cts.def
