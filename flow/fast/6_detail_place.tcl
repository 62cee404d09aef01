# Repair and detailed placement as the frozen level's stage, then the spare cells in the free sites that the
# legalized logic leaves, so that no logic cell moves for them, and slow-corner timing of the placed design. The
# speed grade's copy adds spare buffers after the modules, so that every logic driver has one within reach.
source flow/settings.tcl
load_stage 5_scan_stitch

set_routing_layers -signal $signal_layers -clock $trunk_layers
estimate_parasitics -placement

# scan_en is held by case analysis in the functional mode, so its tree needs -case_ports
repair_design -case_ports

source flow/port_buffers.tcl

# Input port buffers beside their pins. Repair puts a port's buffer by its loads, and the port net then runs the
# whole way on met4 into one small gate: on the release build scan_in[4] and scan_in[7] reached a met4 side-area
# ratio of 5,536 and 5,611 at their buffers, where a diode_2 lifts the limit only from 400 to 2,774. Beside the pin
# the buffer drives the long wire instead.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL"} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1} {
    continue
  }
  set inst [[lindex $loads 0] getInst]
  set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
  if {$cell eq "" || ![get_property $cell is_buffer]} {
    continue
  }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set box [$inst getBBox]
  if {abs([$pin xCenter] - [$box xCenter]) + abs([$pin yCenter] - [$box yCenter]) <= $port_buffer_reach * $dbu} {
    continue
  }
  set x [expr {min(max([$pin xCenter], [$core xMin]), [$core xMax] - [$box getDX])}]
  set y [expr {min(max([$pin yCenter], [$core yMin]), [$core yMax] - [$box getDY])}]
  $inst setLocation $x $y
  incr moved
}
puts "input port buffers moved beside their pins: $moved"

set_placement_padding -masters $npc_padded_cells -left 1 -right 1
detailed_placement
check_placement -verbose
global_connect

source flow/compact/spares.tcl
source flow/fast/spare_buffers.tcl
check_placement -verbose
global_connect

# The spare flops join the scan chains between two placed flops, and a link can then run hundreds of microns from
# a weak flop (on the grade's netlist 1.8 ns over the period into u_unmix.matrix_stage2 through a 0.4 pF scan
# link): buffer those links here, as the tree stage's repair would, so that the placed slack is the logic's
estimate_parasitics -placement
repair_design -case_ports
set_placement_padding -masters $npc_padded_cells -left 1 -right 1
detailed_placement
check_placement -verbose
global_connect

# Slow-corner timing with ideal clocks
estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -min -digits 3
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end -digits 3 \
  > $result_dir/6_detail_place.setup.rpt
report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 >> $result_dir/6_detail_place.setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $result_dir/6_detail_place.limits.rpt

write_db $result_dir/6_detail_place.odb
write_def $result_dir/6_detail_place.def
write_verilog $result_dir/6_detail_place.v
