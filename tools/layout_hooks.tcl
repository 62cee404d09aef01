# Router commands of laypnr's own, sourced by the layout stages through LAYOUT_HOOKS

# Routing layers by net. set_routing_layers -clock left the horizontal runs of the trunk nets on met3.
proc route_layers {nets layers} {
  foreach net $nets {
    set_net_routing -layers $layers [$net getName]
  }
}

# Options of detailed_route that route these nets first, and have them give way last
proc route_first {nets} {
  return [list -first_nets [lmap net $nets {$net getName}]]
}

# Option of detailed_route that leaves antenna violations to the caller: the router's own cure routes a
# violating net again on other layers
proc antenna_cure_off {} {
  return -skip_antennas
}

# A trial that can be taken back with its wiring
proc trial_begin {} {
  begin_trial
}
proc trial_end {keep} {
  if {$keep} {
    end_trial -keep
  } else {
    end_trial -undo
  }
}
