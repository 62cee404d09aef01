# Repair and detailed placement as the frozen level's stage, then the spare cells in the free sites that the
# legalized logic leaves, so that no logic cell moves for them, and slow-corner timing of the placed design
source flow/settings.tcl
load_stage 5_scan_stitch

set_routing_layers -signal $signal_layers -clock $trunk_layers
estimate_parasitics -placement

# scan_en is held by case analysis in the functional mode, so its tree needs -case_ports
repair_design -case_ports

set_placement_padding -masters $npc_padded_cells -left 1 -right 1
detailed_placement
check_placement -verbose
global_connect

source flow/compact/spares.tcl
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
