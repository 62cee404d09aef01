# Clock slew at every pin of the clock network, at each corner and mode, against 0.4 ns
source [file join [file dirname [info script]] layout.tcl]
set name clock_slew
set limit 0.4
set out_dir [file join [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : "build/checks"}] $name]
if {[info exists ::env(CHECK_SELFTEST_BAD)]} {
  set out_dir [file join build checks selftest $name]
}

# One corner and mode: every pin that a clock reaches (ports, buffers, gates, muxes, register and SRAM
# clock pins) and its worst slew
if {[info exists ::env(CHECK_SCOPE)]} {
  lassign $::env(CHECK_SCOPE) corner mode
  set parasitics [load_layout $corner $mode]

  set count 0
  set worst 0.0
  set worst_pin none
  set over {}
  set points [get_pins -hierarchical *]
  foreach clock [all_clocks] {
    set points [concat $points [get_property $clock sources]]
  }
  foreach point $points {
    if {[llength [get_property $point clocks]] == 0 && ![get_property $point is_port]} {
      continue
    }
    set slew [get_property $point slew_max]
    incr count
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $point]
    }
    if {$slew > $limit} {
      lappend over [list [get_full_name $point] $slew]
    }
  }
  foreach item [lsort -real -decreasing -index 1 $over] {
    puts [format "OVER %s %s %-60s %.3f" $corner $mode [lindex $item 0] [lindex $item 1]]
  }
  puts [format "SLEW %s %s %d %.3f %d %s {%s}" $corner $mode $count $worst [llength $over] $worst_pin $parasitics]
  exit 0
}

# The self-test runs on a copy of the layout with every clock buffer at its smallest size
if {[info exists ::env(CHECK_SELFTEST_BAD)]} {
  file mkdir $out_dir
  set bad [file join $out_dir bad.def]
  set source [open [layout_def]]
  set copy [open $bad w]
  set section 0
  set count 0
  while {[gets $source line] >= 0} {
    if {[string match "COMPONENTS *" $line]} {
      set section 1
    } elseif {[string match "END COMPONENTS*" $line]} {
      set section 0
    } elseif {$section} {
      incr count [regsub {sky130_fd_sc_hd__clkbuf_[0-9]+ } $line {sky130_fd_sc_hd__clkbuf_1 } line]
    }
    puts $copy $line
  }
  close $source
  close $copy
  if {$count == 0} {
    check_fail $name selftest "no clock buffer to make smaller"
  }
  puts "$name: self-test copy $bad: $count clock buffers set to clkbuf_1"
  set ::env(CHECK_DEF) $bad
}

# All corners and modes
if {[catch {
  puts "layout [layout_def]"
  set results [each_scope [info script] SLEW $out_dir]
} message]} {
  check_fail $name input $message
}

set status PASS
set worst 0.0
set worst_where none
foreach line $results {
  lassign $line word corner mode count corner_worst over pin parasitics
  puts [format "%-14s %-6s %6d clock pins, worst %.3f ns at %s, %d over %.2f ns, parasitics %s" \
    $corner $mode $count $corner_worst $pin $over $limit $parasitics]
  if {$count == 0} {
    puts "$corner $mode: no clock pins found"
    set status FAIL
  }
  if {$over > 0} {
    set status FAIL
  }
  if {$corner_worst > $worst} {
    set worst $corner_worst
    set worst_where "$corner/$mode:$pin"
  }
}
puts [format "CHECK %s %s worst=%.3fns at %s" $name $status $worst $worst_where]
exit [expr {$status eq "PASS" ? 0 : 1}]
