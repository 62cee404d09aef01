# Clock insertion delay and skew from each clock pin to every flop and SRAM clock pin, slow corner
source flow/settings.tcl
set stage 7_trial_cts
if {[info exists ::env(CLOCK_REPORT_STAGE)]} { set stage $::env(CLOCK_REPORT_STAGE) }
load_stage $stage
set_propagated_clock [all_clocks]

# Extracted parasitics of the routed layout when a SPEF is given, else the placement estimate
if {[info exists ::env(CLOCK_REPORT_SPEF)] && $::env(CLOCK_REPORT_SPEF) ne ""} {
  if {![file isfile $::env(CLOCK_REPORT_SPEF)]} {
    error "parasitics $::env(CLOCK_REPORT_SPEF) not found"
  }
  read_spef $::env(CLOCK_REPORT_SPEF)
  puts "parasitics: $::env(CLOCK_REPORT_SPEF)"
} else {
  estimate_parasitics -placement
  puts "parasitics: placement estimate"
}

# Stages from the clock pin to a sink: each driver, its cell, the arrival of the edge that it passes on
# and the delay it adds with its net. The edge is the sink's rising one, turned over by each inverter.
proc clock_stages {sink} {
  set block [ord::get_db_block]
  set iterm [$block findITerm $sink]
  set edge rise
  set stages {}
  set net [$iterm getNet]
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set pin [get_pins [$inst getName]/[[$driver getMTerm] getName]]
    set cell [get_lib_cells */[[$inst getMaster] getName]]
    set stages [linsert $stages 0 [list [$inst getName] [regsub {^.*__} [get_name $cell] {}] \
      [get_property $pin arrival_max_$edge]]]
    if {[get_property $cell is_inverter]} {
      set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
    }
    set input [$inst findITerm [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "A"}]]
    set net [$input getNet]
  }
  set previous 0.0
  set table {}
  foreach stage $stages {
    lassign $stage name cell arrival
    lappend table [list $name $cell $arrival [expr {$arrival - $previous}]]
    set previous $arrival
  }
  set arrival [get_property [get_pins $sink] arrival_max_rise]
  lappend table [list $sink sink $arrival [expr {$arrival - $previous}]]
  return $table
}

set failures {}

# Every SRAM's port 0 clock must be a sink
set sram_pins {}
foreach sram [get_cells -quiet -filter "ref_name == $sram_master" *] {
  lappend sram_pins [get_full_name $sram]/clk0
}
if {[llength $sram_pins] == 0} {
  lappend failures "no SRAM found"
}

foreach clock [all_clocks] {
  set name [get_name $clock]
  set port [get_full_name [lindex [get_property $clock sources] 0]]

  # Sinks are the register and macro clock pins that this clock reaches
  set sinks {}
  foreach pin [all_registers -clock_pins -clock $clock] {
    set clocks [get_property $pin clocks]
    if {[llength $clocks] > 0 && [lsearch -exact [get_name $clocks] $name] >= 0} {
      lappend sinks $pin
    }
  }
  if {[llength $sinks] == 0} {
    lappend failures "$name: no sinks"
    continue
  }

  # Late arrival of the rising edge at each sink, derates included, and their spread as skew
  set latest -1e9
  set earliest 1e9
  set late_pin ""
  set early_pin ""
  set on_port 0
  set sink_names {}
  set arrivals {}
  foreach pin $sinks {
    lappend sink_names [get_full_name $pin]
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival > 1e6} {
      lappend failures "$name: no arrival at [get_full_name $pin]"
      continue
    }
    lappend arrivals $arrival
    if {$arrival > $latest} {
      set latest $arrival
      set late_pin [get_full_name $pin]
    }
    if {$arrival < $earliest} {
      set earliest $arrival
      set early_pin [get_full_name $pin]
    }
    set net [get_nets -of_objects $pin]
    if {[llength [get_ports -quiet -of_objects $net]] > 0} {
      incr on_port
    }
  }
  foreach sram $sram_pins {
    if {$name eq "pix_clk" && [lsearch -exact $sink_names $sram] < 0} {
      lappend failures "$name: SRAM clock $sram is not a sink"
    }
  }
  if {$on_port > 0} {
    lappend failures "$name: $on_port sinks hang on the clock port, with no tree"
  }
  if {[llength $arrivals] == 0} {
    continue
  }

  # Latency at the drivers of each level of the tree
  set level_number 0
  foreach level [clock_levels $port] {
    set level_late 0.0
    set cells {}
    foreach entry $level {
      set driver [[lindex $entry 0] getFirstOutput]
      if {$driver eq "NULL"} {
        continue
      }
      set pin [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]
      # An inverted level carries the source's rising edge as its falling edge
      set arrival [expr {min([get_property $pin arrival_max_rise], [get_property $pin arrival_max_fall])}]
      if {$arrival > $level_late} {
        set level_late $arrival
      }
      lappend cells [[[$driver getInst] getMaster] getName]
    }
    if {[llength $cells] > 0} {
      set kinds {}
      foreach cell [lsort -unique $cells] {
        lappend kinds "[llength [lsearch -all -exact $cells $cell]] [regsub {^.*__} $cell {}]"
      }
      puts [format "%s level %d: %5.3f ns at the drivers (%s)" $name $level_number $level_late [join $kinds {, }]]
    }
    incr level_number
  }

  set arrivals [lsort -real $arrivals]
  set count [llength $arrivals]
  puts [format "%s arrivals: 1%% %.3f, 10%% %.3f, median %.3f, 90%% %.3f, 99%% %.3f ns" $name \
    [lindex $arrivals [expr {$count / 100}]] [lindex $arrivals [expr {$count / 10}]] \
    [lindex $arrivals [expr {$count / 2}]] [lindex $arrivals [expr {$count * 9 / 10}]] \
    [lindex $arrivals [expr {$count * 99 / 100}]]]
  set skew [expr {$latest - $earliest}]
  puts [format "%s: %d sinks, insertion %.3f to %.3f ns, skew %.3f ns (limits %.2f and %.2f)" \
    $name [llength $sinks] $earliest $latest $skew $clock_max_insertion $clock_max_skew]
  puts "  latest $late_pin"
  puts "  earliest $early_pin"
  foreach {kind pin} [list latest $late_pin earliest $early_pin] {
    puts "  stages to the $kind sink:"
    foreach stage [clock_stages $pin] {
      puts [format "    %-48s %-10s %6.3f %6.3f" {*}$stage]
    }
  }
  if {[info exists ::env(CLOCK_REPORT_SINKS)] && $::env(CLOCK_REPORT_SINKS) ne ""} {
    set named [lsearch -all -inline -glob [lmap pin $sinks {get_full_name $pin}] $::env(CLOCK_REPORT_SINKS)]
    if {[llength $named] == 0 && $name eq "pix_clk"} {
      lappend failures "no $name sink matches $::env(CLOCK_REPORT_SINKS)"
    }
    foreach pin $named {
      puts "  stages to $pin:"
      foreach stage [clock_stages $pin] {
        puts [format "    %-48s %-10s %6.3f %6.3f" {*}$stage]
      }
    }
  }
  if {$latest > $clock_max_insertion} {
    lappend failures [format "%s: insertion %.3f ns over %.2f ns" $name $latest $clock_max_insertion]
  }
  if {$skew > $clock_max_skew} {
    lappend failures [format "%s: skew %.3f ns over %.2f ns" $name $skew $clock_max_skew]
  }
}

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  puts "clock report: FAIL"
  exit 1
}
puts "clock report: PASS"
