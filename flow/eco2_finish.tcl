# ECO 2 finish: the spliced layout with its supply connections, and the final database and DEF. No cell changed,
# so the fillers stand as they were.
source flow/settings.tcl
load_routed_def $result_dir/eco2_spliced.def
puts "route end: [check_antennas -report_file $result_dir/eco2_finish.antenna.rpt] antenna violations"

global_connect
check_placement -verbose
report_design_area

write_db $result_dir/eco2_finish.odb
write_def $result_dir/eco2_finish.def
