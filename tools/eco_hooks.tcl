# Router and repair options of laypnr's own for the ECO stages, sourced through ECO_HOOKS

# Option of repair_timing that mends setup by sizing cells alone, with no buffers
proc setup_repair_by_sizing {} {
  return [list -sequence size]
}
