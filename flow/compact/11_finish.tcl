# Fillers, supply connections and the final database and DEF of the derivative. The clock-layer stage routes
# again, from new global routes, the clock nets that the widening passes left below met4, and keeps those new
# wires as the router drew them: on route 21 one of them, clock_level4_0_out, kept 3.0 um of met4 at the default
# width, against the clock nets' double-width rule. One more pass like the widening passes draws such stretches
# at the rule's width and lets the router mend what that breaks, with the clock nets routed first.
source flow/settings.tcl
exec python3 flow/widen_trunk.py $result_dir/11_widened.def $result_dir/11_widen_last_drawn.def \
  $result_dir/10_detail_route.trunk_nets $result_dir/11_widen_last_long.nets $clock_stub_limit >@ stdout
set long_nets [string trim [read [set list [open $result_dir/11_widen_last_long.nets]]]]
close $list
if {$long_nets ne ""} {
  puts "clock nets below met4 beyond pin access after the clock-layer stage: $long_nets"
}
load_routed_def $result_dir/11_widen_last_drawn.def
route_layers [concat {*}[dict values [trunk_nets]]] $trunk_layers
route_layers [sram_input_nets] $below_trunk_layers
set_placement_padding -masters $npc_padded_cells -left 1 -right 1
route_and_mend 11_widen_last

filler_placement $filler_cells
global_connect
check_placement -verbose
report_design_area

# Sign-off and the GDS merge read the DEF, written before any extraction
write_db $result_dir/11_finish.odb
write_def $result_dir/11_finish.def
