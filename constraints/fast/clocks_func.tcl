# Functional clocks of the 100 MHz speed grade (kiowa_rgbir_fast). The released levels keep
# constraints/clocks_func.tcl at 12.5 ns, byte for byte; this file differs from it in the pix_clk period alone.
create_clock -name pix_clk -period 10.0 [get_ports pix_clk]

# cfg_clk is asynchronous to pix_clk. No clock group is set: the register port crossing is bounded in
# csr_crossing.tcl, and any other path between the two clocks is timed as synchronous, so it shows as a failure.
create_clock -name cfg_clk -period 40.0 [get_ports cfg_clk]

set_clock_uncertainty -setup 0.375 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# propagated once the tree is built
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
