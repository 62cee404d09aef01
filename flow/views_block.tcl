# Abstract and netlist of the final layout
source flow/settings.tcl
set_thread_count $thread_count
read_liberty $slow_lib
read_liberty $sram_lib
read_db $result_dir/$final_stage.odb

write_abstract_lef -bloat_occupied_layers $views_dir/$design.lef

# The scan-inserted netlist, without fillers and taps
write_verilog -remove_cells [concat $filler_cells $tap_cell] $views_dir/$design.v

# The same netlist with every cell's supply pins, for power-aware simulation and LVS at the top level
write_verilog -include_pwr_gnd -remove_cells [concat $filler_cells $tap_cell] $views_dir/${design}_pg.v
