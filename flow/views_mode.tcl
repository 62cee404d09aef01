# Constraints of one mode as the routed block reads them, with the clocks propagated
source flow/settings.tcl
set mode $::env(VIEW_MODE)
set_thread_count $thread_count
read_liberty $slow_lib
read_liberty $sram_lib
read_db $result_dir/$final_stage.odb

set ::clock_tree_built 1
# the mode's file beside the level's functional constraints (sdc_file)
read_sdc [file join [file dirname $sdc_file] $mode.sdc]
write_sdc $views_dir/${design}_$mode.sdc
