# Final clock tree from the trial tree, with setup and hold repair at both corners
source flow/settings.tcl
load_corners 7_trial_cts $repair_corners

set block [ord::get_db_block]

# The trunk rule for every clock net above the leaves, those of repairs too
set rule [$block findNonDefaultRule clock_trunk]
if {$rule eq "NULL"} {
  error "no clock_trunk rule in the trial tree"
}
proc apply_trunk_rule {} {
  set count 0
  dict for {port nets} [trunk_nets] {
    foreach net $nets {
      $net setNonDefaultRule $::rule
      incr count
    }
  }
  puts "clock nets above the leaves: $count on the trunk rule"
}
apply_trunk_rule

# Leaf drivers at full strength, resized in place and legalized below
proc size_leaf_drivers {} {
  set db [ord::get_db]
  set count 0
  foreach port {pix_clk cfg_clk} {
    foreach level [clock_levels $port] {
      foreach entry $level {
        if {![lindex $entry 1]} {
          continue
        }
        set driver [[lindex $entry 0] getFirstOutput]
        if {$driver eq "NULL"} {
          continue
        }
        set inst [$driver getInst]
        foreach {pattern strongest} $::leaf_driver_sizes {
          set master [[$inst getMaster] getName]
          if {[string match $pattern $master] && $master ne $strongest} {
            $inst swapMaster [$db findMaster $strongest]
            incr count
          }
        }
      }
    }
  }
  puts "leaf drivers resized: $count"
}
size_leaf_drivers

# Limits, then setup and hold, with the trunk priced on its own layers
estimate_parasitics -placement
repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
apply_trunk_rule
size_leaf_drivers

set_placement_padding -masters $npc_padded_cells -left 1 -right 1
detailed_placement
check_placement -verbose
global_connect

# Both corners behind the repaired tree
estimate_parasitics -placement
report_design_area
report_corners $repair_corners
report_clock_skew -digits 3
report_check_types -max_slew -max_capacitance -max_fanout -violators > $result_dir/8_cts.limits.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end -digits 3 \
  > $result_dir/8_cts.timing.rpt
report_checks -path_delay min -group_path_count 20 -sort_by_slack -format end -digits 3 \
  >> $result_dir/8_cts.timing.rpt

write_db $result_dir/8_cts.odb
write_def $result_dir/8_cts.def
