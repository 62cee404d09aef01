# Setup endpoints below a slack (PATHS_SLACK, default 0) on a stage's database at the slow corner, with the constraints' derates (aging
# included), grouped by unit and by the register buses at the path's two ends. Placement parasitics, ideal
# clocks before the tree stage. STAGE names the stage; PATHS_LIMIT caps the endpoints read (default 20000).
source flow/settings.tcl
load_stage $::env(STAGE)
estimate_parasitics -placement
set limit [expr {[info exists ::env(PATHS_LIMIT)] ? $::env(PATHS_LIMIT) : 20000}]
set slack_max [expr {[info exists ::env(PATHS_SLACK)] ? $::env(PATHS_SLACK) : 0.0}]

# A register's bus: its RTL name without bit indices and the flop suffix; a port stays a port
proc bus_of {pin} {
  set name [get_full_name $pin]
  regsub {/[A-Z_0-9]+$} $name {} name
  regsub -all {\\?\[[0-9]+\\?\]} $name {} name
  regsub {\$_[A-Z0-9_]+_?$} $name {} name
  regsub {_reg$} $name {} name
  return $name
}

set paths [find_timing_paths -path_delay max -group_path_count $limit -endpoint_path_count 1 -slack_max $slack_max]
puts "endpoints with slack below $slack_max ns: [llength $paths][expr {[llength $paths] >= $limit ? " (cut at the limit)" : ""}]"
report_worst_slack -max -digits 3
report_tns -digits 3
set groups {}
foreach path $paths {
  set start [bus_of [get_property $path startpoint]]
  set end [bus_of [get_property $path endpoint]]
  set unit top
  regexp {^([^./]+)[./]} $end -> unit
  set key [list $unit $start $end]
  set slack [get_property $path slack]
  if {[dict exists $groups $key]} {
    lassign [dict get $groups $key] count worst total
    dict set groups $key [list [incr count] [expr {min($worst, $slack)}] [expr {$total + $slack}]]
  } else {
    dict set groups $key [list 1 $slack $slack]
  }
}
puts [format "%-16s %6s %8s %9s  %s" unit count worst tns "from -> to"]
set rows {}
dict for {key value} $groups {
  lappend rows [concat $key $value]
}
foreach row [lsort -real -index 4 $rows] {
  lassign $row unit start end count worst total
  puts [format "%-16s %6d %8.3f %9.3f  %s -> %s" $unit $count $worst $total $start $end]
}
# The worst path of each of the ten worst groups, whole
set shown 0
foreach row [lsort -real -index 4 $rows] {
  lassign $row unit start end
  if {[incr shown] > 10} { break }
  puts "== $start -> $end"
  foreach path $paths {
    if {[bus_of [get_property $path startpoint]] eq $start && [bus_of [get_property $path endpoint]] eq $end} {
      report_checks -from [get_property $path startpoint] -to [get_property $path endpoint] -path_delay max \
        -fields {fanout cap slew} -digits 3
      break
    }
  }
}
