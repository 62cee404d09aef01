# Revision 3's leaf hook of the tree stage (clock_leaf_hook): the grade's spare leaves, then the tree levels' wire
# estimate with the way around the SRAMs
source flow/fast/spare_leaves.tcl
source flow/rev3/macro_detour.tcl
