# Slack with the aging derate and without it: setup at the slow corner, hold at the slow and fast corners
source [file join [file dirname [info script]] layout.tcl]
set name aging_slack
set aging 1.04
set setup_corner ss_100C_1v60
set endpoint_count 10
if {[info exists ::env(CHECK_THREADS)]} {
  set_thread_count $::env(CHECK_THREADS)
}
set out_dir [file join [expr {[info exists ::env(CHECK_OUT)] ? $::env(CHECK_OUT) : "build/checks"}] $name]
if {[info exists ::env(CHECK_SELFTEST_BAD)]} {
  set out_dir [file join build checks selftest $name]
}
if {[info exists ::env(CHECK_AGING_OUT)]} {
  set out_dir $::env(CHECK_AGING_OUT)
}
set report_file [file join $out_dir report.txt]
if {[info exists ::env(CHECK_AGING_REPORT)]} {
  set report_file $::env(CHECK_AGING_REPORT)
}

# Loaded nets without parasitics. A SPEF of another layout leaves many of them, and the timer would then
# see those nets without wire and report slack that is too good.
proc unannotated_loads {} {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  if {[regexp {Found ([0-9]+) partially unannotated drivers} $text -> partial] && $partial > 0} {
    return "$partial drivers partly without parasitics"
  }
  set loaded 0
  set first ""
  foreach line [lrange [split $text "\n"] 1 end] {
    set driver [string trim $line]
    if {$driver eq "" || [string match "Found *" $driver]} {
      continue
    }
    set port [get_ports -quiet $driver]
    if {$port ne ""} {
      set net [get_nets -quiet $driver]
    } else {
      set net [get_nets -quiet -of_objects [get_pins -quiet $driver]]
    }
    if {$net ne "" && [llength [get_pins -quiet -of_objects $net -filter "direction==input"]] > 0} {
      incr loaded
      if {$first eq ""} {
        set first $driver
      }
    }
  }
  if {$loaded > 0} {
    return "$loaded loaded drivers without parasitics, such as $first"
  }
  return ""
}

# The SDC's derates as the timer holds them
proc sdc_derates {} {
  set channel [file tempfile path]
  close $channel
  write_sdc $path
  set channel [open $path]
  set derates {}
  foreach line [split [read $channel] "\n"] {
    if {[string match "set_timing_derate *" $line]} {
      lappend derates $line
    }
  }
  close $channel
  file delete $path
  return $derates
}

# The same derates with the aging taken out of every late cell derate
proc unaged_derates {derates} {
  set result {}
  foreach line $derates {
    if {![regexp {^set_timing_derate((?: -[a-z_]+)+) ([0-9.]+)(.*)$} $line -> options value objects]
        || ![regexp { -late\M} $options]} {
      lappend result $line
      continue
    }
    set unaged [format %.4f [expr {$value / $::aging}]]
    if {[regexp { -cell_delay\M} $options]} {
      lappend result "set_timing_derate$options $unaged$objects"
    } elseif {[regexp { -net_delay\M} $options]} {
      lappend result $line
    } else {
      lappend result "set_timing_derate$options -cell_delay $unaged$objects"
      lappend result "set_timing_derate$options -net_delay $value$objects"
    }
  }
  return $result
}

# Worst endpoints of one side, each with its pin, clock and slack
proc worst_endpoints {side} {
  set found {}
  set names {}
  foreach path_end [find_timing_paths -path_delay $side -group_path_count $::endpoint_count -sort_by_slack] {
    set pin [get_property $path_end endpoint]
    set endpoint [get_full_name $pin]
    if {[dict exists $names $endpoint]} {
      continue
    }
    dict set names $endpoint 1
    set clock [get_property $path_end endpoint_clock]
    set clock_name [expr {$clock in {"" NULL} ? "-" : [get_name $clock]}]
    lappend found [list $pin $endpoint $clock_name [get_property $path_end slack]]
  }
  return [lrange [lsort -real -index 3 $found] 0 [expr {$::endpoint_count - 1}]]
}

proc side_figures {side} {
  set wns [worst_slack -$side]
  if {![string is double -strict $wns] || abs($wns) > 1e6} {
    error "no constrained $side path (worst slack $wns)"
  }
  return [list $wns [total_negative_slack -$side] [sta::endpoint_violation_count $side]]
}

# One corner and mode, in a session of its own
if {[info exists ::env(CHECK_SCOPE)]} {
  lassign $::env(CHECK_SCOPE) corner mode
  if {[catch {
    set parasitics [load_layout $corner $mode]
    if {![string match "extracted*" $parasitics]} {
      error "no extracted parasitics for $corner in CHECK_SPEF_DIR ($::spef_dir)"
    }
    set missing [unannotated_loads]
    if {$missing ne ""} {
      error "the parasitics do not match the layout: $missing"
    }
  } message]} {
    check_fail $name input $message
  }
  regexp {\((.*)\)} $parasitics -> spef
  puts "AGING [list $corner $mode parasitics $spef]"

  set aged [sdc_derates]
  if {[llength $aged] == 0} {
    check_fail $name input "the constraints set no derate"
  }
  set unaged [unaged_derates $aged]
  if {$unaged eq $aged} {
    check_fail $name input "the constraints set no late cell derate to take the aging from"
  }

  # The self-test runs every clock at a tenth of its period
  if {[info exists ::env(CHECK_SELFTEST_BAD)]} {
    foreach clock [all_clocks] {
      set period [get_property $clock period]
      create_clock -name [get_name $clock] -period [expr {$period / 10.0}] [get_property $clock sources]
      puts "$name: self-test: [get_name $clock] at [expr {$period / 10.0}] ns"
    }
    set_propagated_clock [all_clocks]
  }

  set sides [expr {$corner eq $::setup_corner ? {max min} : {min}}]
  set endpoints {}
  foreach set {aged unaged} {
    foreach line [set $set] {
      eval $line
      puts "AGING [list $corner $mode derate $set $line]"
    }
    foreach side $sides {
      if {[catch {side_figures $side} figures]} {
        check_fail $name input $figures
      }
      puts "AGING [list $corner $mode figures $set $side {*}$figures]"
      if {$set eq "aged"} {
        dict set endpoints $side [worst_endpoints $side]
      } else {
        foreach entry [dict get $endpoints $side] {
          lassign $entry pin endpoint clock slack
          set unaged_slack [get_property $pin slack_$side]
          puts "AGING [list $corner $mode endpoint $side $endpoint $clock $slack $unaged_slack]"
        }
      }
    }
  }
  exit 0
}

# Every corner and mode; the self-test needs only the slow corner in the functional mode
set check_corners [list $setup_corner ff_n40C_1v95]
set check_modes {func shift}
if {[info exists ::env(CHECK_SELFTEST_BAD)]} {
  set check_corners [list $setup_corner]
  set check_modes {func}
}
if {[catch {
  set layout [layout_def]
  puts "layout $layout"
  set results [each_scope [info script] AGING $out_dir]
} message]} {
  foreach log [glob -nocomplain -directory $out_dir *.log] {
    set channel [open $log]
    set cause [regexp -inline -line "^$name: .*" [read $channel]]
    close $channel
    if {$cause ne ""} {
      append message " ([lindex $cause 0])"
      break
    }
  }
  check_fail $name input $message
}

# Results by corner and mode
set parasitics {}
set derates {}
set figures {}
set endpoints {}
foreach line $results {
  set fields [lrange $line 1 end]
  lassign $fields corner mode kind
  set rest [lrange $fields 3 end]
  switch $kind {
    parasitics {
      dict set parasitics $corner [lindex $rest 0]
    }
    derate {
      dict lappend derates "$corner $mode [lindex $rest 0]" [lindex $rest 1]
    }
    figures {
      lassign $rest set side wns tns violators
      dict set figures "$side $corner $mode $set" [list $wns $tns $violators]
    }
    endpoint {
      lassign $rest side endpoint clock slack unaged_slack
      dict lappend endpoints "$side $corner $mode" [list $endpoint $clock $slack $unaged_slack]
    }
  }
}

# Verdict on the aged derates, which are sign-off's
set status PASS
set worst_setup 1e9
set worst_setup_tns 0.0
set worst_unaged 1e9
set worst_unaged_tns 0.0
set worst_hold 1e9
dict for {key values} $figures {
  lassign $key side corner mode set
  lassign $values wns tns violators
  if {$side eq "max" && $set eq "aged"} {
    set worst_setup [expr {min($worst_setup, $wns)}]
    set worst_setup_tns [expr {$worst_setup_tns + $tns}]
  } elseif {$side eq "max"} {
    set worst_unaged [expr {min($worst_unaged, $wns)}]
    set worst_unaged_tns [expr {$worst_unaged_tns + $tns}]
  } elseif {$set eq "aged"} {
    set worst_hold [expr {min($worst_hold, $wns)}]
  }
  if {$set eq "aged" && $wns < 0} {
    set status FAIL
  }
}
set expected [expr {[llength $check_modes] * (2 * [llength $check_corners] + 2)}]
if {[dict size $figures] != $expected} {
  check_fail $name input "[dict size $figures] sets of figures from the sessions, expected $expected"
}

# Report
if {[catch {exec git rev-parse --short HEAD} commit]} {
  set commit "unknown (no git checkout)"
} elseif {[catch {exec git diff --quiet HEAD}]} {
  append commit ", with uncommitted changes"
}
set report {}
lappend report "Generated by scripts/checks/aging_slack.tcl (make report-aging); do not edit."
lappend report "commit $commit"
lappend report "layout $layout"
dict for {corner path} $parasitics {
  lappend report "parasitics $corner $path"
}
lappend report ""
lappend report "Setup at $setup_corner and hold at each corner, in each mode, under two derate sets. The aged set is"
lappend report "the constraints' own, in which every late cell derate carries the 4% aging. The unaged set divides"
lappend report "each late cell derate by $aging and keeps the rest."
lappend report ""

set shown {}
dict for {key lines} $derates {
  lassign $key corner mode set
  if {[dict exists $shown $set]} {
    if {[dict get $shown $set] ne $lines} {
      lappend report "Derates differ between sessions: $corner $mode $set"
      set status FAIL
    }
    continue
  }
  dict set shown $set $lines
  lappend report "Derate set $set:"
  foreach line $lines {
    lappend report "  $line"
  }
}
lappend report ""

set check_names {max setup min hold}
lappend report [format "%-6s %-14s %-6s %-7s %10s %10s %10s" Check Corner Mode Derates "WNS (ns)" "TNS (ns)" Violators]
foreach side {max min} {
  foreach corner $check_corners {
    foreach mode $check_modes {
      foreach set {aged unaged} {
        if {![dict exists $figures "$side $corner $mode $set"]} {
          continue
        }
        lassign [dict get $figures "$side $corner $mode $set"] wns tns violators
        lappend report [format "%-6s %-14s %-6s %-7s %10.3f %10.3f %10d" \
          [dict get $check_names $side] $corner $mode $set $wns $tns $violators]
      }
    }
  }
}

foreach side {max min} {
  foreach corner $check_corners {
    foreach mode $check_modes {
      if {![dict exists $endpoints "$side $corner $mode"]} {
        continue
      }
      lappend report ""
      lappend report "[string totitle [dict get $check_names $side]] at $corner, $mode: worst $endpoint_count endpoints under the aged derates"
      lappend report [format "  %10s %11s  %-8s %s" "Aged (ns)" "Unaged (ns)" Clock Endpoint]
      foreach entry [dict get $endpoints "$side $corner $mode"] {
        lassign $entry endpoint clock slack unaged_slack
        lappend report [format "  %10.3f %11.3f  %-8s %s" $slack $unaged_slack $clock $endpoint]
      }
    }
  }
}

set check_line [format "CHECK %s %s wns=%.3f tns=%.3f unaged_wns=%.3f unaged_tns=%.3f hold=%.3f" \
  $name $status $worst_setup $worst_setup_tns $worst_unaged $worst_unaged_tns $worst_hold]
lappend report ""
lappend report "Setup and hold are checked on the aged derates, which sign-off uses."
lappend report $check_line

file mkdir [file dirname $report_file]
set channel [open $report_file w]
puts $channel [join $report "\n"]
close $channel
puts [join [lrange $report 1 end] "\n"]
puts "report $report_file"
exit [expr {$status eq "PASS" ? 0 : 1}]
