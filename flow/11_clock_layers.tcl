# The clock nets above the leaves that the widening passes left with wire below met4 beyond pin access are
# routed again from new global routes, with the router's antenna cure left out: in each pass that cure
# led such a net back onto met3. Antenna violations are mended by diodes by the gate pins,
# placed ahead of a second route (route_with_pin_diodes). The last pass's wires are taken as they are.
source flow/settings.tcl
set source $result_dir/11_widen_$::env(WIDEN_LAST_PASS).def
exec python3 flow/widen_trunk.py $source - $result_dir/10_detail_route.trunk_nets \
  $result_dir/11_clock_layers.nets $clock_stub_limit >@ stdout
set long_nets [split [string trim [read [set list [open $result_dir/11_clock_layers.nets]]]]]
close $list
load_routed_def $source
route_layers [concat {*}[dict values [trunk_nets]]] $trunk_layers
route_layers [sram_input_nets] $below_trunk_layers
if {[llength $long_nets] > 0} {
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route
  foreach name $long_nets {
    odb::dbWire_destroy [[[ord::get_db_block] findNet $name] getWire]
  }
  puts "routed again from new global routes: [join $long_nets {, }]"
  set_placement_padding -masters $npc_padded_cells -left 1 -right 1
  route_with_pin_diodes 11_clock_layers
}
puts "route end: [check_antennas -report_file $result_dir/11_clock_layers.antenna.rpt] antenna violations"
write_def $result_dir/11_clock_layers.def
