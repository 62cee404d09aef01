# One pass over the clock nets above the leaves at full width. The router narrows short stretches of
# them to the default width where the doubled spacing does not fit (TAPER in the DEF). A pass draws those
# stretches at the rule's width and lets the router mend what that breaks, with these nets routed first.
# Each pass leaves fewer of them, and the make include runs three.
source flow/settings.tcl
set pass $::env(WIDEN_PASS)
exec python3 flow/widen_trunk.py $result_dir/11_widen_[expr {$pass - 1}].def $result_dir/11_widen_${pass}_drawn.def \
  $result_dir/10_detail_route.trunk_nets $result_dir/11_widen_${pass}_long.nets $clock_stub_limit >@ stdout
load_routed_def $result_dir/11_widen_${pass}_drawn.def
route_layers [concat {*}[dict values [trunk_nets]]] $trunk_layers
route_layers [sram_input_nets] $below_trunk_layers

# A clock net that the router led along met3 or below further than pin access needs is routed again from
# new global routes
set long_nets [split [string trim [read [set list [open $result_dir/11_widen_${pass}_long.nets]]]]]
close $list
if {[llength $long_nets] > 0} {
  foreach {layer adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layer $adjustment
  }
  global_route
  foreach name $long_nets {
    odb::dbWire_destroy [[[ord::get_db_block] findNet $name] getWire]
  }
  puts "routed again from new global routes: [join $long_nets {, }]"
}
set_placement_padding -masters $npc_padded_cells -left 1 -right 1
route_and_mend 11_widen_$pass
write_def $result_dir/11_widen_$pass.def
