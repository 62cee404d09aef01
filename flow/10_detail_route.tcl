# Detailed route on the global routes, with the signal layers and the antenna rule mended in rounds
source flow/settings.tcl
load_corners 9_global_route $repair_corners
set_placement_padding -masters $npc_padded_cells -left 1 -right 1

route_and_mend 10_detail_route
check_placement -verbose
global_connect

write_db $result_dir/10_detail_route.odb

# The routed DEF and the clock nets above the leaves, for their widening in the last stage
write_def $result_dir/10_detail_route.def
set trunk_list [open $result_dir/10_detail_route.trunk_nets w]
foreach net [concat {*}[dict values [trunk_nets]]] {
  puts $trunk_list [$net getName]
}
close $trunk_list
