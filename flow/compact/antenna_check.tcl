# The open tool's antenna check on a routed DEF, on the views that the sign-off reads: the platform's technology and
# cell LEF, whose diode has no gate area as it has in the kit's copy, and the SRAM's copy with gate areas
source flow/settings.tcl
read_lef $platform_dir/lef/sky130_fd_sc_hd.tlef
read_lef $platform_dir/lef/sky130_fd_sc_hd_merged.lef
read_lef $sram_lef
read_def $::env(ANTENNA_DEF)
check_antennas -report_file $::env(ANTENNA_REPORT)
