# Parasitics and timing model of one corner, in a session of its own so that no other corner's
# delays reach the model
source flow/settings.tcl
set corner $::env(VIEW_CORNER)
set_thread_count $thread_count
read_liberty [dict get $corner_libs $corner]
read_liberty $sram_lib
read_db $result_dir/$final_stage.odb

# Constraints without the driving cells, which the model would count into every arc: the copy of the level's
# functional constraints (sdc_file) under the views folder
set ::clock_tree_built 1
read_sdc $views_dir/$sdc_file

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [dict get $corner_rc_rules $corner]
write_spef $views_dir/${design}_$corner.spef
read_spef $views_dir/${design}_$corner.spef

report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
write_timing_model -library_name ${design}_$corner $views_dir/${design}_$corner.lib
