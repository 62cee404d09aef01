# Layout settings of revision 3 (kiowa_rgbir_rev3), read after flow/settings.tcl (LAYOUT_LEVEL_SETTINGS): the
# compact derivative's, with two forms of the speed grade's (revision 3 plan, section The layout).
source flow/compact/settings.tcl

# Spare flops on leaf buffers of their own, one for each cluster of a module's flops, counted when the levels
# above the leaves are grouped (flow/rev3/7_trial_cts.tcl). On the derivative's form, where each spare flop joins
# the nearest leaf buffer's net, the legalizer had put spare flops into column C's single channel up to 878 um from
# the nearest leaf buffer, and 30 register clock pins reached 205.8 ps of slew at tt.
set clock_leaf_hook flow/fast/spare_leaves.tcl
set spare_leaf_span 100.0

# The clock-layer route in which a pin that breaks the antenna ratio again after its diode takes one more diode and
# its cell one trim step back. The derivative's form stopped at clock_leaf_300/A, three via4 cuts at 6.01 against
# a ratio of 6.00, which no diode lowers.
source flow/clock_layer_diodes.tcl
