# Spare cells for metal-only changes, added after global placement. The modules stand where the placed logic is
# densest and in every bin of the core that holds logic (flow/spare_sites.py). Inputs are tied, outputs left open,
# and the scan inputs wait for the chain stitch.
# The flops take pix_clk and scan_en like every other flop, so the tree builder clocks them as balanced sinks and
# the chain stitch puts them on the pix_clk chains; they stay free, since the tree builder stops on a flop it may
# not touch. Every other spare cell and the tie nets are held from repair.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Logic cells and their places
set cell_list [open $result_dir/spares.logic w]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [$master getName] eq $tie_cell} {
    continue
  }
  set box [$inst getBBox]
  puts $cell_list [format "%s %.3f %.3f %.4f" [$inst getName] [expr {[$box xCenter] / double($dbu)}] \
    [expr {[$box yCenter] / double($dbu)}] [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]]
}
close $cell_list

exec python3 flow/spare_sites.py $result_dir/spares.logic $spare_modules $result_dir/spares.sites \
  --core {*}[lmap value [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]] {expr {$value / double($dbu)}}] \
  --bin $spare_bin >@ stdout

set clock_net [[$block findBTerm $spare_clock] getNet]
set enable_net [[$block findBTerm $scan_enable] getNet]
set row_step [expr {round($row_height * $dbu)}]
set site_step [expr {round($site_width * $dbu)}]
set listing [open $result_dir/spares.txt w]
set added 0

set sites [open $result_dir/spares.sites]
while {[gets $sites line] >= 0} {
  lassign $line module x y
  set prefix [format "spare_%02d" $module]

  # Tie cell and its nets
  set tie [odb::dbInst_create $block [$db findMaster $tie_cell] ${prefix}_tie]
  set low [odb::dbNet_create $block ${prefix}_lo]
  set high [odb::dbNet_create $block ${prefix}_hi]
  [$tie findITerm LO] connect $low
  [$tie findITerm HI] connect $high
  set cells [list $tie]

  dict for {kind master_name} $spare_kinds {
    for {set index 0} {$index < [dict get $spare_counts $kind]} {incr index} {
      set inst [odb::dbInst_create $block [$db findMaster $master_name] ${prefix}_${kind}_$index]
      foreach iterm [$inst getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        switch [[$iterm getMTerm] getName] {
          CLK {$iterm connect $clock_net}
          SCE {$iterm connect $enable_net}
          RESET_B - SET_B {$iterm connect $high}
          SCD {}
          default {$iterm connect $low}
        }
      }
      lappend cells $inst
    }
  }

  # Three rows from the site, west to east, for the legalizer to settle among the logic
  set x_start [expr {round($x * $dbu / $site_step) * $site_step}]
  set y_row [expr {round(($y * $dbu - [$core yMin]) / $row_step) * $row_step + [$core yMin]}]
  set x_next $x_start
  set row 0
  foreach inst $cells {
    $inst setLocation $x_next [expr {$y_row + $row * $row_step}]
    $inst setPlacementStatus PLACED
    set x_next [expr {$x_next + [[$inst getMaster] getWidth]}]
    if {$x_next - $x_start > $spare_row_width * $dbu} {
      set x_next $x_start
      set row [expr {($row + 1) % 3}]
    }
    if {![string match *_ff_* [$inst getName]]} {
      $inst setDoNotTouch 1
    }
    puts $listing "[$inst getName] [[$inst getMaster] getName] $module"
    incr added
  }
  $low setDoNotTouch 1
  $high setDoNotTouch 1
}
close $sites
close $listing
puts "spare cells: $added in [expr {$added / (1 + [tcl::mathop::+ {*}[dict values $spare_counts]])}] modules"
