# ============================================================================
# capture_paths.tcl   Capture-mode paths into the host output registers
# ============================================================================

# Reads the sign-off command's layout and parasitics of one corner and reports
# the worst setup and hold paths that end at the registers behind the test
# clock mux, and the worst paths of the whole mode for comparison.

set corner   $::env(CAPTURE_CORNER)
set signoff  $::env(CAPTURE_SIGNOFF)
set out      $::env(CAPTURE_OUT)

# Libraries of the corner
foreach lib $::env(CAPTURE_LIBS) {
  read_liberty $lib
}

# Layout, parasitics and constraints
read_db $signoff/layout/final.odb
# The SPEF's hierarchy divider differs from the netlist's, whose names keep
# their slashes, so it is set from the file before reading and reset after
set spef $signoff/parasitics/$corner.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc constraints/capture.sdc

# Data pins of the host output registers; their scan pins are shift paths
set host_outputs [get_pins -of_objects [get_cells -hierarchical u_core/u_host/u_output.*] -filter "name == D"]
puts "CAPTURE $corner host output register data pins [llength $host_outputs]"

foreach delay {max min} {
  set paths [find_timing_paths -path_delay $delay -to $host_outputs -group_path_count 1000 -sort_by_slack]
  set worst [get_property [lindex $paths 0] slack]
  puts "CAPTURE $corner $delay host_outputs worst [format %.4f $worst] ns over [llength $paths] paths"
  set everything [find_timing_paths -path_delay $delay -group_path_count 1 -sort_by_slack]
  puts "CAPTURE $corner $delay all worst [format %.4f [get_property [lindex $everything 0] slack]] ns"
}
report_checks -path_delay min -to $host_outputs -format full_clock_expanded > $out
report_checks -path_delay max -to $host_outputs -format full_clock_expanded >> $out
report_checks -path_delay min -format full_clock_expanded >> $out
