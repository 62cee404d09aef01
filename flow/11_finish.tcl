# Clock nets above the leaves at full width, fillers, supply connections and the final database and DEF
source flow/settings.tcl

# The router narrows short stretches of the clock nets above the leaves to the default width where
# the doubled spacing does not fit (TAPER in the DEF). Those stretches are drawn at the rule's width
# here, from the routed DEF, and the router then mends what that breaks, with these nets routed first.
exec python3 flow/widen_trunk.py $result_dir/10_detail_route.def $result_dir/11_widened.def \
  $result_dir/10_detail_route.trunk_nets >@ stdout
set_thread_count $thread_count
define_corners {*}$repair_corners
foreach corner $repair_corners {
  read_liberty -corner $corner [dict get $corner_libs $corner]
  read_liberty -corner $corner $sram_lib
}
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $result_dir/11_widened.def
set ::clock_tree_built 1
read_sdc $sdc_file
source $platform_dir/setRC.tcl
set_dont_use $dont_use
set_propagated_clock [all_clocks]

# Supplies, as at the floorplan, for the fillers below
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}

route_layers [concat {*}[dict values [trunk_nets]]] $trunk_layers
route_layers [sram_input_nets] $below_trunk_layers
set_placement_padding -masters $npc_padded_cells -left 1 -right 1
route_and_mend 11_finish

filler_placement $filler_cells
global_connect
check_placement -verbose
report_design_area

# Sign-off and the GDS merge read the DEF, written before any extraction
write_db $result_dir/11_finish.odb
write_def $result_dir/11_finish.def
