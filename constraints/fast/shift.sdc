# Kiowa-RGBIR scan shift mode, 100 MHz speed grade (kiowa_rgbir_fast)
# The grade's own files stand in this folder (the pix_clk period and the bounds of one pix_clk period);
# the rest are the released levels' files in the folder above.
set fast_dir [file dirname [info script]]
set constraints_dir [file dirname $fast_dir]

source [file join $constraints_dir clocks_shift.tcl]

# Shift mode holds every scan flop on its scan input and opens the clock gates through their test enable.
set_case_analysis 1 [get_ports scan_en]
# Shift mode passes both reset pins straight to the flops, around the synchronizers.
set_case_analysis 1 [get_ports test_mode]

source [file join $constraints_dir ports.tcl]
source [file join $constraints_dir limits.tcl]
source [file join $constraints_dir derate.tcl]

source /opt/signoff/sdc.tcl
source [file join $constraints_dir sensor_stream.tcl]
source [file join $constraints_dir isp_stream.tcl]
source [file join $constraints_dir register_port.tcl]
set scan_pix_input_ns 20.0
set scan_pix_output_ns 20.0
source [file join $constraints_dir scan_ports.tcl]
source [file join $fast_dir csr_crossing.tcl]
source [file join $fast_dir resets.tcl]
