# Fillers, supply connections and the final database and DEF, from the last pass over the clock nets
source flow/settings.tcl
load_routed_def $result_dir/11_widened.def

filler_placement $filler_cells
global_connect
check_placement -verbose
report_design_area

# Sign-off and the GDS merge read the DEF, written before any extraction
write_db $result_dir/11_finish.odb
write_def $result_dir/11_finish.def
