# Reset pins, speed grade: released within one 10 ns pix_clk period. The released levels keep
# constraints/resets.tcl at 12.5 ns, byte for byte; this copy differs in the bound alone.
# Both resets are asserted asynchronously and released through kr_reset_sync (in test_mode straight to every
# flop), so they have no input delay. Their release only has to reach the flops' clear pins within one pix_clk
# period.
set_max_delay 10.0 -ignore_clock_latency -from $reset_inputs
# A hold check means nothing for a pin that no clock times.
set_false_path -hold -from $reset_inputs
