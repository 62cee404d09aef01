# Layout settings of the 100 MHz speed grade (kiowa_rgbir_fast), read after flow/settings.tcl
# (LAYOUT_LEVEL_SETTINGS). The grade starts from the compact derivative's floorplan, spares and clock tree, whose
# reasons the grade's plan (doc/fast_plan.rst) weighs at 10 ns; only what that plan changes stands below.
source flow/compact/settings.tcl

# The die may not pass the block's outline goal, the frozen level's die
set die_area_max 7323260.0
