# The speed grade's trial tree stage. The frozen stage (flow/7_trial_cts.tcl) builds the tree in a session of its
# own on a copy of the placement whose spare flops have no clock; its leaf hook (flow/fast/spare_leaves.tcl) gives
# each spare module a leaf buffer beside the nearest leaf driver before the levels above the leaves are grouped, and
# the grade's gate copies take at most 7 registers within 70 um from the start, so that every leaf driver stands
# when the levels are grouped by load (the grade's plan, section Clock tree); the configuration clock's root
# inverter then moves beside its pin.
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

# The configuration clock's root inverter beside its pin (flow/fast/cfg_root.tcl), in a session of its own on the
# tree's database, written to this stage's folder
set ::env(LAYOUT_DIR) $tree_dir
set ::env(CFG_ROOT_OUT) $result_dir
exec [info nameofexecutable] -exit flow/fast/cfg_root.tcl > $result_dir/logs/7_cfg_root.log 2>@1
set ::env(LAYOUT_DIR) $result_dir
exec grep -E {^cfg_clk root} $result_dir/logs/7_cfg_root.log >@ stdout
