# Layout settings of kiowa_rgbir, by stage

# Design and inputs
set design kiowa_rgbir
set netlist build/synth/kiowa_rgbir.v
set sdc_file constraints/func.sdc
set kit_dir build/kit
set result_dir build/layout
if {[info exists ::env(LAYOUT_NETLIST)]} { set netlist $::env(LAYOUT_NETLIST) }
if {[info exists ::env(LAYOUT_SDC)]} { set sdc_file $::env(LAYOUT_SDC) }
if {[info exists ::env(LAYOUT_KIT)]} { set kit_dir $::env(LAYOUT_KIT) }
if {[info exists ::env(LAYOUT_DIR)]} { set result_dir $::env(LAYOUT_DIR) }
set platform_dir $::env(FLOW_HOME)/platforms/sky130hd
set thread_count 4

# Kit views, run-time copies made by the grade set-up
proc kit_file {name} {
  set found [glob -nocomplain -directory $::kit_dir $name */$name */*/$name]
  if {[llength $found] != 1} {
    error "kit view $name: [llength $found] matches under $::kit_dir"
  }
  return [lindex $found 0]
}
set tech_lef [kit_file sky130_fd_sc_hd__nom.tlef]
set cell_lef [kit_file sky130_fd_sc_hd.lef]
set sram_lef [kit_file sky130_sram_2kbyte_1rw1r_32x512_8.lef]
set slow_lib [kit_file sky130_fd_sc_hd__ss_100C_1v60.lib]
set sram_lib [kit_file sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib]
set dont_use {sky130_fd_sc_hd__probe_p_* sky130_fd_sc_hd__probec_p_* sky130_fd_sc_hd__lpflow_*}

# Floorplan
set utilization 0.46
set aspect_ratio 1.6
set die_margin 20.0

# Rows and die edges on the site and met1 track grids
set site unithd
set row_height 2.72
set site_width 0.46
set track_pitch 0.34

# SRAM columns, found by instance name
set sram_master sky130_sram_2kbyte_1rw1r_32x512_8
set line_buffer_srams *line_buffer*
set guided_filter_srams *guided_filter*
set west_strip_width 250.0
set pair_channel 150.0
set macro_halo 20.0
set macro_spacing_min 60.0

# Macro top edges 0.8 um above a multiple of 6.9 um route without overflow at the macro edge
set macro_top_grid 6.9
set macro_top_offset 0.8

# Taps, ties and layers
set tap_cell sky130_fd_sc_hd__tapvpwrvgnd_1
set tap_distance 14
set tie_cell sky130_fd_sc_hd__conb_1

# conb_1 and the _0 cells break npc.2 beside some neighbours (and2_0 against o21ai_0 at sign-off), so each
# legalisation keeps a site free on either side of them
set npc_padded_cells [list $tie_cell sky130_fd_sc_hd__a21boi_0 sky130_fd_sc_hd__a2111oi_0 sky130_fd_sc_hd__and2_0 \
  sky130_fd_sc_hd__einvn_0 sky130_fd_sc_hd__o21ai_0 sky130_fd_sc_hd__o311ai_0 sky130_fd_sc_hd__or2_0]
set signal_layers met1-met4
set trunk_layers met4-met5

# Pins
set pin_layer_horizontal met3
set pin_layer_vertical met2
set sensor_pin_span 300.0
set isp_pin_span 400.0
set clock_pin_offset 30.0

# Power grid
# At an assumed 150 mW (80 mW of SRAM), each rail carries 83 mA in from both side edges. Along
# 3.43 mm of met5 (0.0285 ohm/sq) the mid-die drop is I * Rs * L / (8 * N * w), so 35 straps of
# 3.2 um per net drop about 9 mV of the 36 mV budget, which leaves room for met4, rails and vias.
set rail_width 0.48
set met4_strap_width 1.6
set met4_strap_pitch 100.0
set met4_strap_offset 50.0
set met5_strap_width 3.2
set met5_strap_pitch 60.0
set met5_strap_offset 15.0
set supply_pin_length 10.0

# Scan
set scan_enable scan_en
set scan_chains_pix 7
set scan_chains_cfg 1
set scan_band_width 100.0

# Placement
set place_density 0.60

# Trial clock tree
# Sign-off holds register clock pins to 150 ps at the typical corner, which one sdlclkp_4 keeps for about
# 12 registers within 100 um (half-perimeter) and one clkbuf_16 for about 28. With a little margin, each
# clock gate is copied for every group of 11 registers, and a leaf buffer takes at most 26 within 250 um.
set clock_gate_fanout 11
set clock_gate_span 100.0
set clock_leaf_fanout 26
set clock_leaf_span 250.0
set clock_leaf_cell sky130_fd_sc_hd__clkbuf_16
set clock_max_insertion 3.5
set clock_max_skew 0.6

# Above the leaves every driver is a clkinv_16, the fastest clock cell at the slow corner. It keeps its
# edge within the 0.4 ns clock slew limit up to about 0.33 pF, so that is the most any level may carry.
# The two lower levels group their inputs by load. The hubs stand together near the middle of the leaf
# drivers, moved a tenth of the way toward the pin, and each drives a run of the level below by angle; a
# bank of two inverters beside them drives the hubs, and a trunk repeater and the root at the pin share
# the way from the pin. That is six inverters from the pin to a leaf driver.
set clock_tree_inverter sky130_fd_sc_hd__clkinv_16
set clock_tree_levels {load 0.30 load 0.33 sectors 12 bank 2}
set clock_hub_shift 0.1
set clock_hub_load 0.30

# Loads are estimated from the routed trunk of earlier runs: 0.18 fF for each micron of the rectilinear
# spanning tree of driver and inputs, and 1.8 fF for the via stack at each input.
set clock_wire_cap 0.00018
set clock_via_cap 0.0018

# The configuration clock's tree comes from the tree builder. It aims below the 0.4 ns clock slew
# limit, and its drivers of gates and leaves take at most 0.12 of their capacitance limit, since it
# prices its wires below what the routed trunk at double width carries.
set clock_tree_cells {sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkbuf_16}
set clock_slew_aim 0.3
set clock_sink_cap_derate 0.12

# Pin access of the clock nets above the leaves may run below met4 for at most 8 um, as the clock-net
# check allows
set clock_stub_limit 8.0

# Skew trim on the global routes. A driver whose sinks all arrive more than the margin before the
# latest takes the next weaker cell, in up to two steps, while its output slew at the slow corner stays
# within 0.34 ns, or 0.23 ns for a leaf driver, which keeps the register clock pins within 150 ps at the
# typical corner, and while its sinks stay a guard clear of the latest. Weaker gates and leaf buffers than
# these broke the clock-pin slew; a guard of 0.08 ns let trimmed branches become the latest once routed.
set clock_trim_margin 0.08
set clock_trim_guard 0.10
set clock_trim_steps 2
set clock_trim_slew 0.34
set clock_leaf_slew 0.23
set clock_weaker_cells {
  sky130_fd_sc_hd__sdlclkp_4 sky130_fd_sc_hd__sdlclkp_2
  sky130_fd_sc_hd__clkbuf_16 sky130_fd_sc_hd__clkbuf_8
  sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_4
  sky130_fd_sc_hd__clkinv_16 sky130_fd_sc_hd__clkinv_8
  sky130_fd_sc_hd__clkinv_8 sky130_fd_sc_hd__clkinv_4
  sky130_fd_sc_hd__clkinv_4 sky130_fd_sc_hd__clkinv_2
}

# Where the trunk ends: the middle of the leaf drivers, moved toward the clock pin by a share of the way
proc clock_hub_point {entries} {
  set x 0.0
  set y 0.0
  foreach entry $entries {
    set x [expr {$x + [lindex $entry 1] / [llength $entries]}]
    set y [expr {$y + [lindex $entry 2] / [llength $entries]}]
  }
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set pin [[lindex [[$block findBTerm pix_clk] getBPins] 0] getBBox]
  set pin_x [expr {[$pin xCenter] / double($dbu)}]
  set pin_y [expr {[$pin yCenter] / double($dbu)}]
  return [list [expr {$x + $::clock_hub_shift * ($pin_x - $x)}] [expr {$y + $::clock_hub_shift * ($pin_y - $y)}]]
}

# Libraries, saved database, constraints and wire values of a stage. From the tree on, port delays
# count from the clock's propagated arrival.
set clock_tree_stage 7
proc load_stage {stage {constraints 1}} {
  set_thread_count $::thread_count
  read_liberty $::slow_lib
  read_liberty $::sram_lib
  read_db $::result_dir/$stage.odb
  set ::clock_tree_built [expr {[scan $stage %d] >= $::clock_tree_stage}]
  if {$constraints} {
    read_sdc $::sdc_file
  }
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use
}

# Queries shared by the stages and checks

# Spans of the core's width clear of the SRAM columns and their halos
proc free_spans {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set columns {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend columns [list [expr {[$box xMin] / double($dbu) - $::macro_halo}] \
        [expr {[$box xMax] / double($dbu) + $::macro_halo}]]
    }
  }
  set spans {}
  set low [expr {[$core xMin] / double($dbu)}]
  foreach column [lsort -real -index 0 $columns] {
    if {[lindex $column 0] > $low} {
      lappend spans [list $low [lindex $column 0]]
    }
    set low [expr {max($low, [lindex $column 1])}]
  }
  lappend spans [list $low [expr {[$core xMax] / double($dbu)}]]
  return $spans
}

# Clock network from a port, level by level. Buffers, inverters and clock gates pass it on, and a
# net is a leaf net once a register or macro clock pin hangs on it.
proc clock_levels {port} {
  set levels {}
  set current [list [[[ord::get_db_block] findBTerm $port] getNet]]
  while {[llength $current] > 0} {
    set level {}
    set next {}
    foreach net $current {
      set leaf 0
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        if {[get_property $pin is_register_clock]} {
          set leaf 1
          continue
        }
        set cell [lindex [get_lib_cells */[[$inst getMaster] getName]] 0]
        if {![get_property $cell is_buffer] && ![get_property $cell is_inverter] && ![get_property $pin is_clock]} {
          continue
        }
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
      lappend level [list $net $leaf]
    }
    lappend levels $level
    set current [lsort -unique $next]
  }
  return $levels
}

# Synchronizer flops, kept off the ends of scan chains, take data straight from another clock's
# register or a reset straight from a port. Domains map each clock to entries that start with a flop.
proc source_through_buffers {net} {
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return [expr {[$net getBTermCount] > 0 ? "port" : "none"}]
    }
    set inst [$driver getInst]
    set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
    if {$cell eq "" || !([get_property $cell is_buffer] || [get_property $cell is_inverter])} {
      return $inst
    }
    set net [[$inst getFirstInput] getNet]
  }
  return none
}

proc synchronizer_flops {domains} {
  set block [ord::get_db_block]
  set found {}
  dict for {domain flops} $domains {
    foreach flop $flops {
      set inst [$block findInst [lindex $flop 0]]
      set source [source_through_buffers [[$inst findITerm D] getNet]]
      if {$source ni {port none} && [$source findITerm CLK] ne "NULL"} {
        set clocks [get_property [get_pins [$source getName]/CLK] clocks]
        if {[llength $clocks] == 1 && [get_name $clocks] ne $domain} {
          lappend found [$inst getName]
        }
      }
      foreach reset {RESET_B SET_B} {
        set iterm [$inst findITerm $reset]
        if {$iterm ne "NULL" && [source_through_buffers [$iterm getNet]] eq "port"} {
          lappend found [$inst getName]
        }
      }
    }
  }
  return [lsort -unique $found]
}

# ---------------------------------------------------------------------------------------------------------
# Final clock tree, routing, finishing and hand-off views

# Corners of repair and of the hand-off views; the SRAM has only its typical view, read at every corner
set fast_lib [kit_file sky130_fd_sc_hd__ff_n40C_1v95.lib]
set typical_lib [kit_file sky130_fd_sc_hd__tt_025C_1v80.lib]
set corner_libs [dict create slow $slow_lib typical $typical_lib fast $fast_lib]
set repair_corners {slow fast}
set test_mode test_mode

# Leaf drivers take the strongest cell of their kind. Sign-off holds register clock pins to 150 ps at
# the typical corner, which clkbuf_8 leaves of about 30 registers and sdlclkp_2 gates of 10 missed
# once routed (185 ps).
set leaf_driver_sizes {
  sky130_fd_sc_hd__clkbuf_* sky130_fd_sc_hd__clkbuf_16
  sky130_fd_sc_hd__clkinv_* sky130_fd_sc_hd__clkinv_16
  sky130_fd_sc_hd__sdlclkp_* sky130_fd_sc_hd__sdlclkp_4
}

# Repair margins. Hold keeps 0.15 ns at the fast corner for what extraction adds to the estimates.
set setup_margin 0.0
set hold_margin 0.15

# Global routing capacity taken off met1 to met4, for pin access on the lower layers
set route_adjustments {met1 0.45 met2 0.35 met3 0.1 met4 0.1}

# Antennas, fillers and the router
set antenna_cell sky130_fd_sc_hd__diode_2
set antenna_iterations 5
set antenna_ratio_margin 30
set filler_cells {sky130_fd_sc_hd__fill_8 sky130_fd_sc_hd__fill_4 sky130_fd_sc_hd__fill_2 sky130_fd_sc_hd__fill_1}
set route_bottom_layer met1
set route_top_layer met5
set route_repair_rounds 3
set route_diode_tries 4

# Extraction rules of the kit by corner, the same that sign-off uses
set rc_rules_dir $::env(PDK_ROOT)/sky130A/libs.tech/openlane
set corner_rc_rules [dict create \
  slow $rc_rules_dir/rules.openrcx.sky130A.max.calibre \
  typical $rc_rules_dir/rules.openrcx.sky130A.nom.calibre \
  fast $rc_rules_dir/rules.openrcx.sky130A.min.calibre]

# Routing layers by net, and the options of detailed_route that route some nets first, come from the
# router's own commands through the make include (LAYOUT_HOOKS)
proc route_layers {nets layers} {
  error "no command for the routing layers of single nets: set LAYOUT_HOOKS"
}
proc route_first {nets} {
  return {}
}
proc antenna_cure_off {} {
  error "no option of detailed_route that leaves antenna violations: set LAYOUT_HOOKS"
}
proc trial_begin {} {
  error "no trial that can be taken back: set LAYOUT_HOOKS"
}
proc trial_end {keep} {
  error "no trial that can be taken back: set LAYOUT_HOOKS"
}
if {[info exists ::env(LAYOUT_HOOKS)] && $::env(LAYOUT_HOOKS) ne ""} {
  source $::env(LAYOUT_HOOKS)
}
set below_trunk_layers met1-met3

# Stages behind the tree, timed at several corners. Scan enable and test mode are left free, so that
# the shift path from each flop to the next one's scan input gets hold repair, and the reset pins'
# path around the synchronizers meets its bound, in the same session.
proc load_corners {stage corners {constraints 1}} {
  set_thread_count $::thread_count
  define_corners {*}$corners
  foreach corner $corners {
    read_liberty -corner $corner [dict get $::corner_libs $corner]
    read_liberty -corner $corner $::sram_lib
  }
  read_db $::result_dir/$stage.odb
  set ::clock_tree_built 1
  if {$constraints} {
    read_sdc $::sdc_file
    unset_case_analysis [get_ports [list $::scan_enable $::test_mode]]
  }
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use
  set_routing_layers -signal $::signal_layers -clock $::trunk_layers
}

# A routed DEF with both repair corners, the constraints behind the tree and the supplies of the floorplan
proc load_routed_def {def} {
  set_thread_count $::thread_count
  define_corners {*}$::repair_corners
  foreach corner $::repair_corners {
    read_liberty -corner $corner [dict get $::corner_libs $corner]
    read_liberty -corner $corner $::sram_lib
  }
  read_lef $::tech_lef
  read_lef $::cell_lef
  read_lef $::sram_lef
  read_def $def
  set ::clock_tree_built 1
  read_sdc $::sdc_file
  source $::platform_dir/setRC.tcl
  set_dont_use $::dont_use
  set_propagated_clock [all_clocks]
  add_global_connection -net VDD -pin_pattern {^VPWR$} -power
  add_global_connection -net VDD -pin_pattern {^VPB$}
  add_global_connection -net VDD -pin_pattern {^vccd1$}
  add_global_connection -net VSS -pin_pattern {^VGND$} -ground
  add_global_connection -net VSS -pin_pattern {^VNB$}
  add_global_connection -net VSS -pin_pattern {^vssd1$}
}

# Worst paths of each corner, then the worst slack and total negative slack over all corners
proc report_corners {corners} {
  foreach corner $corners {
    foreach side {max min} {
      report_checks -path_delay $side -corner $corner -format end -group_path_count 1 -digits 3
    }
  }
  report_worst_slack -max -digits 3
  report_tns -max -digits 3
  report_worst_slack -min -digits 3
  report_tns -min -digits 3
}

# Clock nets above the leaves, by clock
proc trunk_nets {} {
  set nets {}
  foreach port {pix_clk cfg_clk} {
    foreach level [clock_levels $port] {
      foreach entry $level {
        if {![lindex $entry 1]} {
          dict lappend nets $port [lindex $entry 0]
        }
      }
    }
  }
  return $nets
}

# Hand-off views, from the final stage's database
set views_dir build/views
if {[info exists ::env(VIEWS_DIR)]} { set views_dir $::env(VIEWS_DIR) }
set final_stage 11_finish
if {[info exists ::env(LAYOUT_FINAL_STAGE)]} { set final_stage $::env(LAYOUT_FINAL_STAGE) }

# ECO on the routed database: sign-off's SPEF files of a run when given, else the flow's own extraction
set eco_spef_dir ""
if {[info exists ::env(ECO_SPEF_DIR)]} { set eco_spef_dir $::env(ECO_SPEF_DIR) }
set eco_spef_names [dict create slow ss_100C_1v60.spef fast ff_n40C_1v95.spef]
set eco_setup_margin 0.02
set eco_hold_margin 0.05

# Signal nets into the SRAMs
proc sram_input_nets {} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $::sram_master} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] ne "CLOCK"} {
        dict set nets $net 1
      }
    }
  }
  return [dict keys $nets]
}

# Signal nets with wire on met5, where the router's antenna cure bridges met4 wires
proc met5_signal_nets {} {
  set trunk {}
  foreach net [concat {*}[dict values [trunk_nets]]] {
    dict set trunk $net 1
  }
  set found {}
  set decoder [odb::dbWireDecoder]
  foreach net [[ord::get_db_block] getNets] {
    set wire [$net getWire]
    if {[$net isSpecial] || [dict exists $trunk $net] || $wire eq "NULL"} {
      continue
    }
    $decoder begin $wire
    while {[set step [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
      if {$step in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_RECT]
          && [[$decoder getLayer] getName] eq $::route_top_layer} {
        lappend found $net
        break
      }
    }
  }
  return $found
}

# Detailed route, then rounds that route the bridged signal nets again below met4 and give the
# remaining antenna violations diodes. Signal wire left on met5 stops the stage.
proc route_and_mend {stage} {
  set options [list -output_drc $::result_dir/$stage.drc.rpt \
    -bottom_routing_layer $::route_bottom_layer -top_routing_layer $::route_top_layer -verbose 1 \
    {*}[route_first [concat {*}[dict values [trunk_nets]]]]]
  detailed_route {*}$options
  for {set round 1} {$round <= $::route_repair_rounds} {incr round} {
    set bridged [met5_signal_nets]
    set violations [check_antennas -report_file $::result_dir/$stage.antenna.rpt]
    puts "route round $round: [llength $bridged] signal nets on met5, $violations antenna violations"
    if {[llength $bridged] == 0 && $violations == 0} {
      return
    }
    if {[llength $bridged] > 0} {
      global_route -start_incremental
      route_layers $bridged $::below_trunk_layers
      foreach net $bridged {
        odb::dbWire_destroy [$net getWire]
      }
      global_route -end_incremental
    }
    if {$violations > 0} {
      repair_antennas $::antenna_cell -iterations $::antenna_iterations -ratio_margin $::antenna_ratio_margin
    }
    detailed_route {*}$options
  }
  set bridged [met5_signal_nets]
  if {[llength $bridged] > 0} {
    error "[llength $bridged] signal nets left on met5, such as [[lindex $bridged 0] getName]"
  }
  puts "route end: [check_antennas -report_file $::result_dir/$stage.antenna.rpt] antenna violations"
}

# Gate pins that break an antenna rule, as {net instance pin} lists, from a report of check_antennas
proc antenna_violations {report} {
  set found {}
  set net ""
  set pin {}
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {^Net:\s+(\S+)} $line -> name]} {
      set net $name
      set pin {}
    } elseif {[regexp {^\s+Pin:\s+(\S+)/(\S+)\s} $line -> inst_name pin_name]} {
      set pin [list $inst_name $pin_name]
    } elseif {[string match "*(VIOLATED)*" $line]} {
      if {$net eq "" || $pin eq {}} {
        close $file
        error "antenna report $report: a violation outside a net and pin"
      }
      if {[lsearch -exact $found [list $net {*}$pin]] < 0} {
        lappend found [list $net {*}$pin]
      }
    }
  }
  close $file
  return $found
}

# A diode for each listed gate pin, placed in the next row over the pin so that the router joins it to
# that pin's own wire. Only the diodes move in legalization.
proc place_pin_diodes {pins} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::antenna_cell]
  set row_step [expr {round($::row_height * [$block getDbUnitsPerMicron])}]
  set held {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  foreach entry $pins {
    lassign $entry net_name inst_name pin_name
    set net [$block findNet $net_name]
    set inst [$block findInst $inst_name]
    if {$net eq "NULL" || $inst eq "NULL" || [set iterm [$inst findITerm $pin_name]] eq "NULL"} {
      error "no net $net_name or pin $inst_name/$pin_name for an antenna diode"
    }
    set box [$iterm getBBox]
    set index 0
    while {[$block findInst pin_diode_$index] ne "NULL"} {
      incr index
    }
    set diode [odb::dbInst_create $block $master pin_diode_$index]
    $diode setLocation [expr {([$box xMin] + [$box xMax]) / 2}] [expr {[lindex [$inst getLocation] 1] + $row_step}]
    $diode setPlacementStatus PLACED
    [$diode findITerm DIODE] connect $net
    puts "antenna diode pin_diode_$index by $inst_name/$pin_name on $net_name"
  }
  global_connect
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
}

# Routes the nets that have no wire without the router's antenna cure. A route that leaves antenna
# violations is taken back, diodes go in by the pins that it names, and the route is made again, at most
# route_diode_tries times; the violations of the last try stop the stage.
proc route_with_pin_diodes {stage} {
  set options [list -output_drc $::result_dir/$stage.drc.rpt \
    -bottom_routing_layer $::route_bottom_layer -top_routing_layer $::route_top_layer -verbose 1 \
    {*}[route_first [concat {*}[dict values [trunk_nets]]]] {*}[antenna_cure_off]]
  set pins {}
  for {set try 1} {$try <= $::route_diode_tries} {incr try} {
    trial_begin
    detailed_route {*}$options
    set violations [check_antennas -report_file $::result_dir/$stage.antenna.rpt]
    puts "route try $try: $violations antenna violations with [llength $pins] pin diodes"
    if {$violations == 0} {
      trial_end 1
      return
    }
    set found [antenna_violations $::result_dir/$stage.antenna.rpt]
    if {[llength $found] == 0} {
      error "$stage: $violations antenna violations counted, but no pin in the report"
    }
    trial_end 0
    set new [lmap entry $found {expr {[lsearch -exact $pins $entry] < 0 ? $entry : [continue]}}]
    if {[llength $new] == 0} {
      error "$stage: the pin diodes did not cure [join [lmap entry $found {join [lrange $entry 1 2] /}] {, }]"
    }
    place_pin_diodes $new
    lappend pins {*}$new
  }
  error "$stage: antenna violations left after $::route_diode_tries tries"
}

# A derived level's own settings, read last so that they take the place of the values above. The frozen
# level names none (LAYOUT_LEVEL_SETTINGS unset or empty) and reads this file alone.
if {[info exists ::env(LAYOUT_LEVEL_SETTINGS)] && $::env(LAYOUT_LEVEL_SETTINGS) ne ""} {
  source $::env(LAYOUT_LEVEL_SETTINGS)
}
