# Worst setup paths, the read half cycle of each SRAM, the held address to DROPPED_COUNT and hold, on a stage's
# database (STAGE) with propagated clocks, on placement parasitics or on a SPEF of the slow corner (PATHS_SPEF)
source flow/settings.tcl
load_stage $::env(STAGE)
set_propagated_clock [all_clocks]
if {[info exists ::env(PATHS_SPEF)] && $::env(PATHS_SPEF) ne ""} {
  read_spef $::env(PATHS_SPEF)
  puts "parasitics: $::env(PATHS_SPEF)"
} else {
  estimate_parasitics -placement
  puts "parasitics: placement estimate"
}
puts "== worst setup paths"
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -format end -digits 3
puts "== read half cycle: SRAM read data to capture flops (worst per macro)"
foreach macro [get_cells -hier *u_macro] {
  set p [find_timing_paths -from [get_pins [get_full_name $macro]/dout0*] -path_delay max -group_path_count 1]
  foreach path $p { puts [format "%-50s %s slack %.3f" [get_full_name $macro] [get_full_name [get_property $path endpoint]] [get_property $path slack]] }
}
puts "== held address to DROPPED_COUNT"
report_checks -from [get_cells u_csr.held_addr*] -to [get_cells u_csr.dropped_count*] -path_delay max -format end -group_path_count 3 -digits 3
puts "== hold"
report_checks -path_delay min -group_path_count 3 -format end -digits 3
