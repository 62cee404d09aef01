# The speed grade's copy of the derivative's trial tree stage (flow/compact/7_trial_cts.tcl); its spare flops join
# leaves by flow/fast/spare_clock.tcl.
# Trial clock tree as the frozen level's stage, built over the logic's sinks alone. Taken as sinks of their own,
# the 160 spare flops gave 21 more leaves of two to four flops at the spare modules, which came out the earliest
# sinks, and moved the hubs above them. The frozen stage therefore runs in a session of its own on a copy of the
# placement whose spare flops have no clock, and each spare flop then joins the nearest leaf buffer's net, where
# the trim and the clock ECO balance it with that leaf's other registers.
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
exec grep -E {^(leaf buffers|clock tree level|clock trunk|clock nets above)} $result_dir/logs/7_trial_cts_tree.log >@ stdout

set ::env(SPARE_TREE_DIR) $tree_dir
exec [info nameofexecutable] -exit flow/fast/spare_clock.tcl > $result_dir/logs/7_spare_clock.log 2>@1
exec grep -E {^spare flops} $result_dir/logs/7_spare_clock.log >@ stdout

exec [info nameofexecutable] -exit flow/compact/gate_split.tcl > $result_dir/logs/7_gate_split.log 2>@1
exec grep -E {^gate copies split} $result_dir/logs/7_gate_split.log >@ stdout
