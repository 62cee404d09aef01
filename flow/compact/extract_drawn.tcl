# Slow-corner parasitics of a drawn copy of the routed layout, for the clock ECO's estimates
source flow/settings.tcl
load_routed_def $::env(EXTRACT_DEF)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file [dict get $corner_rc_rules slow]
write_spef $::env(EXTRACT_SPEF)
