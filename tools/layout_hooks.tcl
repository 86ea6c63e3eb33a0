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

# Detailed route of an ECO: antennas are cured by metal bridges alone, since
# an ECO adds no cell, and the given nets are routed first
proc route_eco {drc_report iterations {first_nets {}}} {
  set options [list -output_drc $drc_report -droute_end_iter $iterations -bridge_antennas]
  if {[llength $first_nets] > 0} {
    lappend options -first_nets $first_nets
  }
  detailed_route {*}$options
}
