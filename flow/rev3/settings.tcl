# Layout settings of revision 3 (kiowa_rgbir_rev3), read after flow/settings.tcl (LAYOUT_LEVEL_SETTINGS): the
# compact derivative's, with the speed grade's clock tree, spare leaves and clock-layer route (revision 3 plan,
# section The layout).
source flow/compact/settings.tcl

# Clock tree as on the speed grade (the grade's plan, section Clock tree): gate copies of at most 7 registers
# within 70 um as the tree stage makes them, levels 1 and 2 cut into groups of equal load, hubs within 0.25 pF and
# a bank of four inverters. With the derivative's tree, whose levels group their drivers by halving, revision 3's
# layout had 0.675 ns of skew on the sign-off's parasitics, level 2 taking 0.327 to 0.493 ns and level 1 0.271 to
# 0.441 ns between the earliest and the latest sink, as on the grade's release 1.5 layout.
set clock_gate_fanout 7
set clock_gate_span 70.0
set clock_tree_levels {even 0.30 even {0.30 12} sectors 12 balanced 4}
set clock_hub_load 0.25
set clock_hub_split 1
set clock_trim_slew 0.30
set clock_eco_slew 0.32
set clock_lone_registers 1

# Spare flops on leaf buffers of their own, one for each cluster of a module's flops, counted when the levels
# above the leaves are grouped (flow/rev3/7_trial_cts.tcl). On the derivative's form, where each spare flop joins
# the nearest leaf buffer's net, the legalizer had put spare flops into column C's single channel up to 878 um from
# the nearest leaf buffer, and 30 register clock pins reached 205.8 ps of slew at tt.
# The leaf hook also counts the way around the SRAMs in the levels' wire estimate (flow/rev3/macro_detour.tcl).
set clock_leaf_hook flow/rev3/leaf_hook.tcl
set spare_leaf_span 100.0

# The clock-layer route in which a pin that breaks the antenna ratio again after its diode takes one more diode and
# its cell one trim step back. The derivative's form stopped at clock_leaf_300/A, three via4 cuts at 6.01 against
# a ratio of 6.00, which no diode lowers.
source flow/clock_layer_diodes.tcl
