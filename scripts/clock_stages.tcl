# Every pix_clk sink's late rising arrival split into the tree's stages, at the slow corner, on a given SPEF:
# one row for each sink with each stage's delay (the stage's driver output arrival less the previous one's, so a
# stage counts its input net and its own cell), and one row for each driver with its cell, fanout and output
# slew. scripts/clock_stages.py sums them up. Environment: CLOCK_REPORT_STAGE (database under LAYOUT_DIR),
# CLOCK_STAGES_OUT (folder for sinks.csv and drivers.csv), and either CLOCK_REPORT_SPEF (extracted parasitics) or
# CLOCK_STAGES_ESTIMATE (placement, or global_routing on a database with global routes), whose offset from the
# sign-off's extraction the grade's plan gives.
source flow/settings.tcl
foreach name {CLOCK_REPORT_STAGE CLOCK_STAGES_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "clock stages: $name is not set"
  }
}
load_stage $::env(CLOCK_REPORT_STAGE)
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_REPORT_SPEF)] && $::env(CLOCK_REPORT_SPEF) ne ""} {
  if {![file isfile $::env(CLOCK_REPORT_SPEF)]} {
    error "clock stages: parasitics $::env(CLOCK_REPORT_SPEF) not found"
  }
  read_spef $::env(CLOCK_REPORT_SPEF)
  puts "parasitics: $::env(CLOCK_REPORT_SPEF)"
} elseif {[info exists ::env(CLOCK_STAGES_ESTIMATE)] && $::env(CLOCK_STAGES_ESTIMATE) in {placement global_routing}} {
  set_routing_layers -signal $signal_layers -clock $trunk_layers
  estimate_parasitics -$::env(CLOCK_STAGES_ESTIMATE)
  puts "parasitics: $::env(CLOCK_STAGES_ESTIMATE) estimate"
} else {
  error "clock stages: neither CLOCK_REPORT_SPEF nor CLOCK_STAGES_ESTIMATE (placement or global_routing) is set"
}
file mkdir $::env(CLOCK_STAGES_OUT)

# The stage a driver stands in, by the tree's names; a clock gate or its copy, a leaf buffer, or a buffer that
# repair put on a leaf net is a leaf driver
proc stage_kind {name cell} {
  foreach {pattern kind} {clock_root_* root clock_trunk_* trunk clock_level4_* bank clock_level3_* hub
      clock_level2_* level2 clock_pad_* pad clock_level1_* level1 clock_leaf_* leaf} {
    if {[string match $pattern $name]} {
      return $kind
    }
  }
  if {[string match *clkp* $cell]} {
    return gate
  }
  return other
}

set block [ord::get_db_block]
set clock [get_clocks pix_clk]
set drivers [dict create]
set sinks_file [open $::env(CLOCK_STAGES_OUT)/sinks.csv w]
puts $sinks_file "sink,kind,arrival,path"
set count 0
foreach pin [all_registers -clock_pins -clock $clock] {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] == 0 || [lsearch -exact [get_name $clocks] pix_clk] < 0} {
    continue
  }
  set sink [get_full_name $pin]
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL" || $iterm eq ""} {
    error "clock stages: no database pin for $sink"
  }
  set edge rise
  set chain {}
  set net [$iterm getNet]
  while {[set driver [$net getFirstOutput]] ne "NULL"} {
    set inst [$driver getInst]
    set name [$inst getName]
    set cell [[$inst getMaster] getName]
    set out [get_pins $name/[[$driver getMTerm] getName]]
    set chain [linsert $chain 0 [list $name [get_property $out arrival_max_$edge]]]
    if {![dict exists $drivers $name]} {
      set fanout [expr {[llength [$net getITerms]] - 1}]
      dict set drivers $name [list [stage_kind $name $cell] [regsub {^.*__} $cell {}] $fanout \
        [format %.4f [get_property $out slew_max]] [$net getName]]
    }
    if {[get_property [get_lib_cells */$cell] is_inverter]} {
      set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
    }
    set input "NULL"
    foreach pin_name {CLK A} {
      if {[set input [$inst findITerm $pin_name]] ne "NULL"} {
        break
      }
    }
    if {$input eq "NULL"} {
      error "clock stages: $name ([[$inst getMaster] getName]) on the way to $sink has no CLK or A input"
    }
    set net [$input getNet]
  }
  set arrival [get_property $pin arrival_max_rise]
  set kind [expr {[[[$iterm getInst] getMaster] isBlock] ? "sram" : "register"}]
  set path [join [lmap entry $chain {format "%s=%.4f" {*}$entry}] ";"]
  puts $sinks_file [format "%s,%s,%.4f,%s" $sink $kind $arrival $path]
  incr count
}
close $sinks_file

set drivers_file [open $::env(CLOCK_STAGES_OUT)/drivers.csv w]
puts $drivers_file "driver,kind,cell,fanout,slew,net"
dict for {name row} $drivers {
  puts $drivers_file [join [concat [list $name] $row] ,]
}
close $drivers_file
puts "clock stages: $count sinks, [dict size $drivers] drivers written to $::env(CLOCK_STAGES_OUT)"
