# ECO 2: the cone module mapped with gatesyn onto the spare kinds alone

array set option {
    out build/eco2/map
    kit build/kit
    module build/eco2/map/cone.v
    liberty build/eco2/map/weighted.lib
    top eco2_cone
    cells {}
}
array set option $argv

set out $option(out)
set kit $option(kit)
file mkdir $out

# The slow corner's cells with each spare kind's area weighted by how scarce it is in a module
read_liberty $option(liberty)
read_lef $kit/lef/sky130_fd_sc_hd__nom.tlef
read_lef $kit/lef/sky130_fd_sc_hd.lef

# Only the combinational spare kinds; the cone has no register, and a constant goes to a module's tie net
set_dont_use sky130_fd_sc_hd__*
unset_dont_use $option(cells)

read_rtl -top $option(top) $option(module)
synthesize -goal area -effort high

write_netlist -flat -noattr $out/cone_mapped.v
report_cell_usage > $out/cell_usage.rpt
