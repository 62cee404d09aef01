# Revision 3's trial tree stage, as the speed grade's. The frozen stage (flow/7_trial_cts.tcl) builds the tree in a
# session of its own on a copy of the placement whose spare flops have no clock; its leaf hook
# (flow/fast/spare_leaves.tcl) gives each cluster of a spare module's flops a leaf buffer beside the nearest leaf
# driver before the levels above the leaves are grouped, and the gate copies take at most clock_gate_fanout
# registers within clock_gate_span as they are made, so no split follows.
source flow/settings.tcl
set tree_dir $result_dir/tree
file mkdir $tree_dir

load_stage 6_detail_place 0
set block [ord::get_db_block]
set spare_flops {}
foreach inst [$block getInsts] {
  if {[string match spare_*_ff_* [$inst getName]]} {
    [$inst findITerm CLK] disconnect
    lappend spare_flops [$inst getName]
  }
}
write_db $tree_dir/6_detail_place.odb
puts "spare flops taken off the clock for the tree build: [llength $spare_flops]"

set ::env(LAYOUT_DIR) $tree_dir
exec [info nameofexecutable] -exit flow/7_trial_cts.tcl > $result_dir/logs/7_trial_cts_tree.log 2>@1
set ::env(LAYOUT_DIR) $result_dir
exec grep -E {^(leaf buffers|clock gates|spare flops|clock tree level|clock trunk|clock nets above)} \
  $result_dir/logs/7_trial_cts_tree.log >@ stdout
file copy -force $tree_dir/7_trial_cts.odb $result_dir/7_trial_cts.odb
file copy -force $tree_dir/7_trial_cts.def $result_dir/7_trial_cts.def
