# ECO 1 finish: the spliced layout with its fillers and supply connections, and the final database and DEF
source flow/settings.tcl
load_routed_def $result_dir/eco1_spliced.def
puts "route end: [check_antennas -report_file $result_dir/eco1_finish.antenna.rpt] antenna violations"

filler_placement $filler_cells
global_connect
check_placement -verbose
report_design_area

write_db $result_dir/eco1_finish.odb
write_def $result_dir/eco1_finish.def
