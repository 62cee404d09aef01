# Global placement, timing-driven, as the frozen level's stage. Column C's paired channel keeps its partial
# blockage only through global placement: the detailed placement's check counts the fixed taps under it as
# overlaps, so it is removed once the cells have their places.
source flow/settings.tcl
load_stage 3_scan_swap

set_routing_layers -signal $signal_layers -clock $trunk_layers
global_placement -timing_driven -density $place_density

set block [ord::get_db_block]
set removed 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
    incr removed
  }
}
puts "partial blockages removed after global placement: $removed"

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
write_db $result_dir/4_place.odb
