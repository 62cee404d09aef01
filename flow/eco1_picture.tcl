# Picture of the ECO 1 region: the placed cells of the final DEF without wires, with the cells that the ECO added
# highlighted
source flow/settings.tcl
set def $::env(ECO_PICTURE_DEF)
set cells_file $::env(ECO_PICTURE_CELLS)
set picture $::env(ECO_PICTURE)
set margin 40.0

read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_def $def

# Region: the new cells' bounding box with a margin
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set names [split [string trim [read [set list [open $cells_file]]]] "\n"]
close $list
set boxes [lmap name $names {[$block findInst $name] getBBox}]
set x0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box xMin}]] / double($dbu) - $margin}]
set y0 [expr {[tcl::mathfunc::min {*}[lmap box $boxes {$box yMin}]] / double($dbu) - $margin}]
set x1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box xMax}]] / double($dbu) + $margin}]
set y1 [expr {[tcl::mathfunc::max {*}[lmap box $boxes {$box yMax}]] / double($dbu) + $margin}]
puts [format "region %.1f %.1f %.1f %.1f um, %d new cells" $x0 $y0 $x1 $y1 [llength $names]]

gui::show {
  gui::set_display_controls "Nets/*" visible false
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Instances/Pins" visible false
  foreach name $names {
    select -type Inst -name $name -highlight 0
  }
  save_image -area [list $x0 $y0 $x1 $y1] -width 900 $picture
} false
