# Every input port other than the clocks drives one buffer, which the sign-off's port check asks for. On the
# released levels the placer's rebuffering happened to put one on each, but on the grade's first netlist it left 23
# register-port inputs on their logic, and on revision 3's first layout from its RTL scan_in[1]; a buffer held from
# repair is put on each such port here, at its pin. Sourced by the detailed placement stages after repair.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  if {[$bterm getName] in {pix_clk cfg_clk}} {
    continue
  }
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] == 1} {
    set cell [get_lib_cells -quiet */[[[[lindex $loads 0] getInst] getMaster] getName]]
    if {$cell ne "" && ([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
      continue
    }
  }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set buffer [insert_buffer -buffer_cell sky130_fd_sc_hd__buf_2 -net [$net getName] \
    -location [list [expr {[$pin xCenter] / double($dbu)}] [expr {[$pin yCenter] / double($dbu)}]] \
    -buffer_name port_buffer -net_name port_net]
  set_dont_touch $buffer
  incr port_buffers
}
puts "input ports buffered at their pins: $port_buffers"
