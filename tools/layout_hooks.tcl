# ============================================================================
# layout_hooks.tcl   Router-specific steps called by the layout stages
# ============================================================================

# Markers that detailed routing left, and rings of wire
proc mend_routing {} {
  finish_route
}

# Opens, dead ends and rings by metal alone; returns the count
proc count_wiring_faults {} {
  return [check_wiring]
}
