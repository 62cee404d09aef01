# ECO 2 estimate before routing: the rewired database at ss with the aged derates, on wires estimated from
# placement. It reports the paths through the used spares and the slew of every pin on a changed net, so that an
# assignment can be judged before the route and the sign-off.
source flow/settings.tcl
load_stage eco2_rewire
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set block [ord::get_db_block]

# Outputs of the used spares
set used {}
set list [open $result_dir/eco2_rewire.spares]
foreach line [split [string trim [read $list]] "\n"] {
  lappend used [lindex $line 0]
}
close $list
set outputs [get_pins -filter "direction == output" [lmap name $used {string cat $name /*}]]

# Setup and hold of every path through them
report_checks -through $outputs -path_delay max -group_path_count 400 -endpoint_path_count 1 -format end \
  -digits 3 > $result_dir/eco2_estimate.setup.rpt
report_checks -through $outputs -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 3 \
  >> $result_dir/eco2_estimate.setup.rpt
report_checks -through $outputs -path_delay min -group_path_count 400 -endpoint_path_count 1 -format end \
  -digits 3 > $result_dir/eco2_estimate.hold.rpt

proc worst_of {report} {
  set worst ""
  set count 0
  set file [open $report]
  foreach line [split [read $file] "\n"] {
    if {[regexp {\s(-?[0-9.]+) \((MET|VIOLATED)\)\s*$} $line -> slack]} {
      incr count
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  close $file
  return [list $worst $count]
}
lassign [worst_of $result_dir/eco2_estimate.setup.rpt] setup endpoints
lassign [worst_of $result_dir/eco2_estimate.hold.rpt] hold -
puts "eco2 estimate: $endpoints endpoints behind the used spares, setup $setup ns, hold $hold ns\
  (ss, aged, placement wires)"

# Slew of the pins on the changed nets against the 0.75 ns limit, worst first
set changed {}
set list [open $result_dir/eco2_rewire.nets]
foreach line [split [string trim [read $list]] "\n"] {
  lappend changed [lindex $line 0]
}
close $list
set slews {}
foreach name $changed {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  set worst 0.0
  set driver ""
  foreach iterm [$net getITerms] {
    set pin [get_pins -quiet [string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]]]
    if {$pin eq ""} {
      continue
    }
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  set output [$net getFirstOutput]
  if {$output ne "NULL"} {
    set driver [[[$output getInst] getMaster] getName]
  }
  lappend slews [list $name $worst $driver [llength [$net getITerms]]]
}
set over 0
set file [open $result_dir/eco2_estimate.slew.rpt w]
foreach entry [lsort -real -decreasing -index 1 $slews] {
  lassign $entry name slew driver pins
  puts $file [format "%-40s %7.3f  %3d pins  %s" $name $slew $pins $driver]
  if {$slew > 0.75} {
    incr over
  }
}
close $file
puts "eco2 estimate: [llength $slews] changed nets, $over over 0.75 ns of slew, worst [format %.3f \
  [lindex [lsort -real -decreasing -index 1 $slews] 0 1]] ns"
