# The configuration clock's root inverter beside its pin, once the tree stands (flow/fast/7_trial_cts.tcl runs this
# in a session of its own on the tree's database). The tree builder put it at the middle of its sinks, 207 um from
# the north-edge pin on the grade's layouts, and that wire gave its input 0.396 ns of slew at ss, the worst clock
# pin of the layout against the grade's 0.38 ns target. Standing within cfg_root_reach of the pin, the root sees the
# port's drive through a short wire, and its own output net, on the clock nets' rule, takes the rest of the way.
source flow/settings.tcl
load_stage 7_trial_cts 0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set port_net [[$block findBTerm cfg_clk] getNet]
set roots [lmap iterm [$port_net getITerms] {expr {[$iterm isInputSignal] ? [$iterm getInst] : [continue]}}]
if {[llength $roots] != 1} {
  error "cfg_clk pin net: [llength $roots] loads, one root inverter expected"
}
set root [lindex $roots 0]
set pin_box [[lindex [[$block findBTerm cfg_clk] getBPins] 0] getBBox]
set x [expr {min(max([$pin_box xCenter], [$core xMin]), [$core xMax] - [[$root getMaster] getWidth])}]
set y [expr {min(max([$pin_box yCenter], [$core yMin]), [$core yMax] - [[$root getMaster] getHeight])}]
proc pin_distance {root box dbu} {
  lassign [$root getLocation] x y
  return [expr {(abs([$box xCenter] - $x) + abs([$box yCenter] - $y)) / double($dbu)}]
}
set before [pin_distance $root $pin_box $dbu]
$root setLocation $x $y
set held {}
foreach inst [$block getInsts] {
  if {$inst ne $root && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
set_placement_padding -masters $npc_padded_cells -left 1 -right 1
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set after [pin_distance $root $pin_box $dbu]
if {$after > $cfg_root_reach} {
  error [format "cfg_clk root %s legalized %.1f um from its pin, beyond %.1f um" [$root getName] $after $cfg_root_reach]
}
puts [format "cfg_clk root %s: %.1f um from its pin, %.1f um before" [$root getName] $after $before]
write_db $::env(CFG_ROOT_OUT)/7_trial_cts.odb
write_def $::env(CFG_ROOT_OUT)/7_trial_cts.def
