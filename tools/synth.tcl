# Synthesis of kiowa_rgbir at the slow corner

array set option {
    out build/synth
    kit build/kit
    matrices 8
    threads 8
    top kiowa_rgbir
    rtl {}
    sdc constraints/func.sdc
    sdc_dirs {}
    aim {}
}
array set option $argv

set out $option(out)
set kit $option(kit)
set rtl_files $option(rtl)
if {$rtl_files eq ""} {
    set rtl_files [lsort [glob rtl/*.sv]]
}
file mkdir $out

set_thread_count $option(threads)

# Libraries: the tightened slow corner first, since it sets the units, and the SRAM last
read_liberty $kit/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_liberty $kit/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib

# Wires from the technology, not from the library's wire load model
read_lef $kit/lef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/lef/sky130_fd_sc_hd.lef
read_lef $kit/lef/sky130_sram_2kbyte_1rw1r_32x512_8.lef

# Cells the flow must not use. Scan flops come in after the floorplan, so none is chosen here, and enable
# flops would become sedfxtp there, which is slower than an sdfxtp with a mux in front of it. Clock gates
# without a test enable, probe cells and the low-power cells of other supplies have no place in this block.
set_dont_use {
    sky130_fd_sc_hd__sdf*
    sky130_fd_sc_hd__sedf*
    sky130_fd_sc_hd__edf*
    sky130_fd_sc_hd__dlclkp_*
    sky130_fd_sc_hd__probe_p_*
    sky130_fd_sc_hd__probec_p_*
    sky130_fd_sc_hd__lpflow_*
}

# Registers keep their RTL names and polarity, and equal or constant ones stay, so the sign-off's
# register-by-register checks and the crossing constraints find them.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Every module is kept for its cell count, with logic still optimised across the borders.
set_keep_hierarchy -all -across

read_rtl -top $option(top) -parameter NUM_MATRICES=$option(matrices) $rtl_files
# A level whose constraints stand in a folder of their own names the folder of the shared ones as well
set sdc_folders {}
foreach folder $option(sdc_dirs) {
    lappend sdc_folders -read_dir $folder
}
read_sdc -read_dir /opt/signoff {*}$sdc_folders $option(sdc)

# A level may aim synthesis at a share of its period, leaving the rest for layout; without one the share is 1
if {$option(aim) ne ""} {
    set_layout_estimate -figures [list aim $option(aim)]
}

# Instantiated clock gates stay, also one whose enable turns out constant.
set clock_gates [get_cells -hierarchical -filter "ref_name =~ sky130_fd_sc_hd__sdlclkp*"]
if {[llength $clock_gates] > 0} {
    set_dont_touch $clock_gates
}

synthesize -stages $out/stages

write_netlist -flat -paths $out/kiowa_rgbir.v
write_register_record -flat $out/registers.tsv
report_results > $out/results.rpt
report_cell_usage > $out/cell_usage.rpt
report_estimate -path_count 4 > $out/estimate.rpt
report_checks -path_count 20 -format end > $out/endpoints.rpt
report_checks -path_count 5 > $out/paths.rpt
report_self_check > $out/self_check.rpt

# Cells by unit, from each instance's path; macros apart
set standard_cells {}
set macros {}
foreach cell [get_cells *] {
    set unit top
    regexp {^([^./]+)[./]} [get_full_name $cell] -> unit
    if {[get_property $cell is_macro]} {
        dict incr macros $unit
    } else {
        dict incr standard_cells $unit
    }
}
set report [open $out/cells_by_unit.rpt w]
puts $report [format "%-20s %8s %7s" unit cells macros]
set total 0
set total_macros 0
foreach unit [lsort [dict keys [dict merge $standard_cells $macros]]] {
    set count [expr {[dict exists $standard_cells $unit] ? [dict get $standard_cells $unit] : 0}]
    set macro_count [expr {[dict exists $macros $unit] ? [dict get $macros $unit] : 0}]
    puts $report [format "%-20s %8d %7d" $unit $count $macro_count]
    incr total $count
    incr total_macros $macro_count
}
puts $report [format "%-20s %8d %7d" total $total $total_macros]
close $report
