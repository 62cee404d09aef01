# Floorplan of the compact derivative: its outline, SRAM columns, pins, taps and rows. The plan is the
# compact derivative's plan (doc/compact_plan.rst), sections Outline and Regions.
source flow/settings.tcl
set_thread_count $thread_count
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lef
read_liberty $slow_lib
read_liberty $sram_lib
read_verilog $netlist
link_design $design
read_sdc $sdc_file
set_dont_use $dont_use

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# One tie cell for each load, so that port 1's ties stay beside their macro
repair_tie_fanout $tie_cell/LO
repair_tie_fanout $tie_cell/HI

# Outline from the synthesized cell and macro area
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_width [expr {sqrt($core_area * $aspect_ratio)}]
set core_height [expr {$core_width / $aspect_ratio}]
puts [format "synthesized cells %.0f um2, macros %.0f um2, core %.0f um2 at %.0f%%" \
  $cell_area $macro_area $core_area [expr {$utilization * 100}]]

# Keep the synthesized area for the floorplan check
odb::dbDoubleProperty_create $block synth_cell_area $cell_area

# SRAM top edges on the 6.9 um grid
set sram [[ord::get_db] findMaster $sram_master]
set sram_width [expr {double([$sram getWidth]) / $dbu}]
set sram_height [expr {double([$sram getHeight]) / $dbu}]

proc snap_top {top} {
  set below [expr {floor(($top - $::macro_top_offset) / $::macro_top_grid) * $::macro_top_grid + $::macro_top_offset}]
  set above [expr {$below + $::macro_top_grid}]
  return [expr {($top - $below < $above - $top) ? $below : $above}]
}

# Core origin, row count and width together. Column C decides the height: from the south SRAMs' top edge, the
# paired channel and two single channels on the 6.9 um grid, then the north SRAM, whose top edge is the grid
# point at most 0.9 um below the core's north edge (flush within the floorplan check's 1 um). The south SRAMs
# stand on the core's south edge with their top edge within 0.3 um of the grid. The width holds the starting
# utilization, and the die may not pass the outline goal (die_area_max). Of the row counts within ten of the
# 1.6:1 outline that meet all this, the nearest wins.
proc top_error {top} {
  return [expr {abs($top - [snap_top $top])}]
}
set paired_steps [expr {int(ceil(($facing_channel_min + $sram_height) / $macro_top_grid - 1e-9))}]
set single_steps [expr {int(ceil(($macro_spacing_min + $sram_height) / $macro_top_grid - 1e-9))}]
set core_lx [expr {ceil($die_margin / $site_width) * $site_width}]
set nominal_rows [expr {round($core_height / $row_height)}]
set best_score 1e9
foreach row_step {0 1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8 9 -9 10 -10} {
  for {set step -3} {$step <= 3} {incr step} {
    set y [expr {round($die_margin / $track_pitch + $step) * $track_pitch}]
    set count [expr {$nominal_rows + $row_step}]
    set height [expr {$count * $row_height}]
    set south_top [snap_top [expr {$y + $sram_height}]]
    set north_edge [expr {$y + $height}]
    set north_top [expr {floor(($north_edge + 0.3 - $macro_top_offset) / $macro_top_grid) * $macro_top_grid + $macro_top_offset}]
    set north_top [expr {min($north_top, $north_edge)}]
    set column_gap [expr {$north_top - $sram_height - ($south_top + ($paired_steps + $single_steps) * $macro_top_grid)}]
    set width [expr {round($core_area / $height / $site_width) * $site_width}]
    set die_width [expr {ceil(($core_lx + $width + $die_margin) / $site_width) * $site_width}]
    set die_height [expr {ceil(($north_edge + $die_margin) / $track_pitch) * $track_pitch}]
    set fits [expr {[top_error [expr {$y + $sram_height}]] <= 0.3 && $north_edge - $north_top <= 0.9 &&
      $column_gap >= $macro_spacing_min && $die_width * $die_height <= $die_area_max}]
    set score [expr {($fits ? 0.0 : 1000.0) + abs($row_step) + [top_error [expr {$y + $sram_height}]] / 10.0}]
    if {$score < $best_score} {
      set best_score $score
      set core_ly $y
      set best_rows $count
      set core_width $width
    }
  }
}
if {$best_score >= 1000.0} {
  error "no row count within ten of the outline fits column C on the grid inside the outline goal"
}
set rows $best_rows
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $rows * $row_height}]
set die_ux [expr {ceil(($core_ux + $die_margin) / $site_width) * $site_width}]
set die_uy [expr {ceil(($core_uy + $die_margin) / $track_pitch) * $track_pitch}]

initialize_floorplan -die_area [list 0 0 $die_ux $die_uy] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy] -site $site
make_tracks
puts [format "die %.2f x %.2f um, core %.2f x %.2f um, %d rows" \
  $die_ux $die_uy $core_width [expr {$core_uy - $core_ly}] $rows]
if {$die_ux * $die_uy > $die_area_max} {
  error [format "die %.0f um2 passes the outline goal of %.0f um2" [expr {$die_ux * $die_uy}] $die_area_max]
}
puts [format "die area %.0f um2" [expr {$die_ux * $die_uy}]]

# SRAMs by instance name, in index order
proc find_srams {pattern count} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getName] ne $::sram_master || ![string match $pattern $name]} {
      continue
    }
    regexp {(\d+)\D*$} $name -> index
    lappend found [list $index $inst]
  }
  if {[llength $found] != $count} {
    error "SRAMs matching $pattern: [llength $found], expected $count"
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 $found] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}
set line_buffer [find_srams $line_buffer_srams 6]
set guided_filter [find_srams $guided_filter_srams 4]

# Three SRAM columns between the west strip, strips AB and BC and the east strip
set strip_width [expr {($core_width - $west_strip_width - 3 * $sram_width) / 3.0}]
set column_a [expr {$core_lx + round($west_strip_width / $site_width) * $site_width}]
set column_b [expr {$column_a + round(($sram_width + $strip_width) / $site_width) * $site_width}]
set column_c [expr {$column_b + round(($sram_width + $strip_width) / $site_width) * $site_width}]
puts [format "strips: west %.1f um, others %.1f um" $west_strip_width $strip_width]

proc place_sram {inst x y orient} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# In a pair the MX macro below, with its data pins on its top edge, faces the R0 macro above across one
# channel. Every macro keeps port 0's control pins on the west edge, facing the strip to its west.
set south_y $core_ly
set south_top [snap_top [expr {$south_y + $sram_height}]]
set north_top [expr {floor(($core_uy + 0.3 - $macro_top_offset) / $macro_top_grid) * $macro_top_grid + $macro_top_offset}]
set north_y [expr {min($north_top, $core_uy) - $sram_height}]
set pair_steps [expr {round(($sram_height + $pair_channel) / $macro_top_grid)}]
set pair_upper_y [expr {$south_top + $pair_steps * $macro_top_grid - $sram_height}]

# Columns A and B hold a pair at the south and the third SRAM alone at the north, its data edge facing the
# logic between
place_sram [lindex $line_buffer 0] $column_a $south_y MX
place_sram [lindex $line_buffer 1] $column_a $pair_upper_y R0
place_sram [lindex $line_buffer 2] $column_a $north_y R0
place_sram [lindex $line_buffer 3] $column_b $south_y MX
place_sram [lindex $line_buffer 4] $column_b $pair_upper_y R0
place_sram [lindex $line_buffer 5] $column_b $north_y R0

# Column C from the south edge up: the MX macro, the R0 macro across the paired channel (the least gap on the
# grid of at least facing_channel_min), the next R0 macro across a single channel (at least
# macro_spacing_min), and the last R0 macro at the north edge, across what is left
set c1_y [expr {$south_top + $paired_steps * $macro_top_grid - $sram_height}]
set c2_y [expr {$c1_y + $single_steps * $macro_top_grid}]
set facing_channel [expr {$c1_y - $south_top}]
set top_channel [expr {$north_y - $c2_y - $sram_height}]
if {$top_channel < $macro_spacing_min} {
  error [format "column C: the north channel is %.2f um, below %.1f um" $top_channel $macro_spacing_min]
}
place_sram [lindex $guided_filter 0] $column_c $south_y MX
place_sram [lindex $guided_filter 1] $column_c $c1_y R0
place_sram [lindex $guided_filter 2] $column_c $c2_y R0
place_sram [lindex $guided_filter 3] $column_c $north_y R0
puts [format "channels: columns A and B paired %.2f um, column C paired %.2f um, single %.2f and %.2f um" \
  [expr {$pair_upper_y - $south_top}] $facing_channel [expr {$c2_y - $c1_y - $sram_height}] $top_channel]

# Column C's paired channel holds the capture flops and write drivers of two macros, and its west mouth carries
# their 132 data nets into strip BC. A partial blockage keeps the guided filter's other logic in the strip.
create_blockage -region [list $column_c [expr {$south_top + $macro_halo}] [expr {$column_c + $sram_width}] \
  [expr {$c1_y - $macro_halo}]] -max_density $paired_channel_density

# A level that sets single_channel_density caps column C's two single channels the same way (the derivative
# leaves them open)
if {[info exists single_channel_density]} {
  foreach {low high} [list [expr {$c1_y + $sram_height}] $c2_y [expr {$c2_y + $sram_height}] $north_y] {
    create_blockage -region [list $column_c [expr {$low + $macro_halo}] [expr {$column_c + $sram_width}] \
      [expr {$high - $macro_halo}]] -max_density $single_channel_density
  }
  puts "column C single channels: partial blockages at $single_channel_density%"
}

foreach inst [concat $line_buffer $guided_filter] {
  set box [$inst getBBox]
  puts [format "%-45s %-4s %8.2f %8.2f top %8.2f" [$inst getName] [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# Pins by side
proc port_names {pattern} {
  set names {}
  foreach port [get_ports $pattern] {
    lappend names [get_full_name $port]
  }
  return $names
}
set middle [expr {($core_ly + $core_uy) / 2.0}]
set east_strip_low [expr {$column_c + $sram_width + $macro_halo}]
set east_strip_high [expr {$core_ux - $macro_halo}]
set west_strip_high [expr {$column_a - $macro_halo}]
set strip_ab_low [expr {$column_a + $sram_width + $macro_halo}]
set strip_ab_high [expr {$column_b - $macro_halo}]
set_io_pin_constraint -pin_names [port_names s_axis_*] \
  -region left:[expr {$middle - $sensor_pin_span / 2}]-[expr {$middle + $sensor_pin_span / 2}]
set_io_pin_constraint -pin_names [port_names m_axis_*] \
  -region right:[expr {$middle - $isp_pin_span / 2}]-[expr {$middle + $isp_pin_span / 2}]
set_io_pin_constraint -pin_names [concat [port_names csr_*] cfg_clk cfg_rst_n] \
  -region top:$east_strip_low-$east_strip_high
set_io_pin_constraint -pin_names pix_rst_n \
  -region left:[expr {$core_ly + $west_strip_width}]-[expr {$core_ly + 2 * $west_strip_width}]
set_io_pin_constraint -pin_names {scan_en test_mode} \
  -region bottom:[expr {$core_lx + 2 * $clock_pin_offset}]-$west_strip_high
set_io_pin_constraint -pin_names [concat [port_names scan_in*] [port_names scan_out*]] \
  -region bottom:$strip_ab_low-$strip_ab_high

# The clock enters at the southwest corner, beside the PLL
place_pin -pin_name pix_clk -layer $pin_layer_vertical -location [list $clock_pin_offset 0] -force_to_die_boundary
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical

# Taps, with rows cut around the SRAM halos
tapcell -distance $tap_distance -tapcell_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Supply connections
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect

report_design_area
write_db $result_dir/1_floorplan.odb
