# Kiowa-RGBIR functional mode, 100 MHz speed grade (kiowa_rgbir_fast)
# The grade's own files stand in this folder (the pix_clk period and the bounds of one pix_clk period);
# the rest are the released levels' files in the folder above.
set fast_dir [file dirname [info script]]
set constraints_dir [file dirname $fast_dir]

source [file join $fast_dir clocks_func.tcl]

# Functional mode holds scan shift off, so every flop captures its functional input.
set_case_analysis 0 [get_ports scan_en]
# Functional mode keeps the reset synchronizers in circuit; their bypass serves scan patterns only.
set_case_analysis 0 [get_ports test_mode]

source [file join $constraints_dir ports.tcl]
source [file join $constraints_dir limits.tcl]
source [file join $constraints_dir derate.tcl]

source /opt/signoff/sdc.tcl
source [file join $constraints_dir sensor_stream.tcl]
source [file join $constraints_dir isp_stream.tcl]
source [file join $constraints_dir register_port.tcl]
# The pix_clk chains' scan ports take the stream budgets here, since 20 ns does not fit a 10 ns period
set scan_pix_input_ns 5.6
set scan_pix_output_ns 5.0
source [file join $constraints_dir scan_ports.tcl]
source [file join $fast_dir csr_crossing.tcl]
source [file join $fast_dir resets.tcl]
