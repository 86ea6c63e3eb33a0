# ============================================================================
# gate_enable_paths.tcl   Setup and hold of every clock gate's enable
# ============================================================================

# Reads the sign-off command's layout and parasitics of one corner and one
# mode, and reports the worst setup and hold paths that end at the enable
# pins of the clock gates, whose clock pins lead their registers.

set corner   $::env(GATE_CORNER)
set mode     $::env(GATE_MODE)
set signoff  $::env(GATE_SIGNOFF)
set out      $::env(GATE_OUT)

foreach lib $::env(GATE_LIBS) {
  read_liberty $lib
}

read_db $signoff/layout/final.odb
set spef $signoff/parasitics/$corner.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
set_propagated_clock [all_clocks]

set enables [get_pins -of_objects [get_cells -hierarchical * -filter "ref_name == sg13g2_slgcp_1"] -filter "name == GATE"]
puts "GATE $corner $mode enable pins [llength $enables]"
if {[llength $enables] == 0} {
  error "no clock gate enable pins"
}

foreach delay {max min} {
  set paths [find_timing_paths -path_delay $delay -to $enables -group_path_count 1000 -sort_by_slack]
  if {[llength $paths] == 0} {
    error "no $delay path to a clock gate enable"
  }
  puts "GATE $corner $mode $delay worst [format %.4f [get_property [lindex $paths 0] slack]] ns over [llength $paths] paths"
}
report_checks -path_delay max -to $enables -format full_clock_expanded > $out
report_checks -path_delay min -to $enables -format full_clock_expanded >> $out
