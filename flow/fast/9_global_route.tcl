# Global route on met1 to met4 for signals and met4 to met5 for the trunk, repair on its wires, antennas
# The speed grade's copy of the global-route stage (flow/9_global_route.tcl), with a second spare-buffer pass
# after the repair
source flow/settings.tcl
load_corners 8_cts $repair_corners

foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_placement_padding -masters $npc_padded_cells -left 1 -right 1

# Clock nets above the leaves on met4 and met5
route_layers [concat {*}[dict values [trunk_nets]]] $trunk_layers

# Nets into the SRAMs stay below met4. The macro pins have little gate area, and a long met4 wire
# breaks their side-area ratio even with a diode.
route_layers [sram_input_nets] $below_trunk_layers

# Stops here with the congestion report if overflow remains
global_route -congestion_report_file $result_dir/9_global_route.congestion.rpt -verbose

estimate_parasitics -global_routing
report_corners $repair_corners

# Early branches of pix_clk held back on the global routes, ahead of the repairs. From the hubs down to the
# leaf drivers, a driver whose sinks all arrive more than a margin before the latest sink takes the next
# weaker cell of its kind, unless its output slew then passes the level's limit or one of its sinks comes
# within a guard of the latest, since the global routes foretell the routed arrivals to about 0.1 ns.
proc late_below_drivers {} {
  set late [dict create]
  set overall 0.0
  foreach pin [all_registers -clock_pins -clock [get_clocks pix_clk]] {
    set arrival [get_property $pin arrival_max_rise]
    set overall [expr {max($overall, $arrival)}]
    set net [[[ord::get_db_block] findITerm [get_full_name $pin]] getNet]
    while {[set driver [$net getFirstOutput]] ne "NULL"} {
      set inst [$driver getInst]
      if {![dict exists $late $inst] || [dict get $late $inst] < $arrival} {
        dict set late $inst $arrival
      }
      set input [$inst findITerm [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "A"}]]
      if {$input eq "NULL"} {
        break
      }
      set net [$input getNet]
    }
  }
  return [list $overall $late]
}

proc output_slew {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] slew_max]
    }
  }
}

proc trim_level {insts slew_limit} {
  set db [ord::get_db]
  lassign [late_below_drivers] overall late
  set swapped {}
  foreach inst $insts {
    set master [[$inst getMaster] getName]
    if {[dict exists $late $inst] && $overall - [dict get $late $inst] > $::clock_trim_margin
        && [dict exists $::clock_weaker_cells $master]} {
      $inst swapMaster [$db findMaster [dict get $::clock_weaker_cells $master]]
      lappend swapped [list $inst $master]
    }
  }
  lassign [late_below_drivers] after late
  set kept 0
  foreach item $swapped {
    lassign $item inst master
    if {[output_slew $inst] > $slew_limit || [dict get $late $inst] > $overall - $::clock_trim_guard} {
      $inst swapMaster [$db findMaster $master]
    } else {
      incr kept
    }
  }
  return $kept
}

set block [ord::get_db_block]
# Leaf drivers of SRAM clock pins keep their cell, since a weaker one breaks the pins' slew at the typical
# corner long before the slow corner's limit
set leaf_drivers {}
foreach inst [$block getInsts] {
  set gated [$inst findITerm GCLK]
  set leaf [expr {[string match clock_leaf_* [$inst getName]] || ($gated ne "NULL" && [$gated getNet] ne "NULL")}]
  if {$leaf} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach load [[$iterm getNet] getITerms] {
          if {[[[$load getInst] getMaster] isBlock]} {
            set leaf 0
          }
        }
      }
    }
  }
  if {$leaf} {
    lappend leaf_drivers $inst
  }
}
set levels {}
for {set level [expr {[llength $clock_tree_levels] / 2 - 1}]} {$level >= 1} {incr level -1} {
  lappend levels [lmap inst [$block getInsts] {expr {[string match clock_level${level}_* [$inst getName]] ? $inst : [continue]}}]
}

set kept {}
foreach insts $levels {
  for {set step 0} {$step < $clock_trim_steps} {incr step} {
    lappend kept [trim_level $insts $clock_trim_slew]
  }
}
for {set step 0} {$step < $clock_trim_steps} {incr step} {
  lappend kept [trim_level $leaf_drivers $clock_leaf_slew]
}
lassign [late_below_drivers] overall late
puts "clock trim: latest [format %.3f $overall] ns, weaker cells kept by level and step: $kept"

# Repair on the global routes, rerouting only the nets that it touched
global_route -start_incremental
repair_design -case_ports
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
# The speed grade: spare buffers again for the cells that the tree and the repairs added, which the detailed
# placement's pass could not see, routed with the repair's nets
set spare_buffer_pass global_route
source flow/fast/spare_buffers.tcl
global_route -end_incremental -congestion_report_file $result_dir/9_global_route.incremental.rpt

# Diodes where the long nets break the antenna ratio, with a margin for what detailed routing adds
repair_antennas $antenna_cell -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
check_placement -verbose
check_antennas -report_file $result_dir/9_global_route.antenna.rpt
global_connect

estimate_parasitics -global_routing
report_design_area
report_corners $repair_corners
report_check_types -max_slew -max_capacitance -max_fanout -violators > $result_dir/9_global_route.limits.rpt

write_db $result_dir/9_global_route.odb
