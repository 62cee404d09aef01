# Router and repair options of laypnr's own for the ECO stages, sourced through ECO_HOOKS

# Option of repair_timing that mends setup by sizing cells alone, with no buffers
proc setup_repair_by_sizing {} {
  return [list -sequence size]
}

# Option of detailed_route that cures antenna violations with metal bridges alone, adding no cell
proc antenna_cure_by_metal {} {
  return -bridge_antennas
}
