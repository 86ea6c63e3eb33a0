# ============================================================================
# corner_power.tcl   Instance power of a sign-off run at another corner
# ============================================================================

set run  $::env(SIGNOFF_RUN)
set spef $::env(POWER_SPEF)
set out  $::env(POWER_OUT)

# Layout, loads and activity of a sign-off run, Liberty and parasitics of the corner
foreach lib $::env(POWER_LIBS) {
  read_liberty $lib
}
read_db $run/layout/final.odb

sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

set_cmd_units -time ns -capacitance pF -resistance kOhm
source $run/power/ports.sdc

# The annotation keeps its values in the namespace ::so
namespace eval ::so {}
source $run/activity/activity.tcl

# Instance table
set stream [open $out w]
puts $stream "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set total 0.0
foreach inst [sta::network_leaf_instances] {
  set power [sta::instance_power $inst [sta::cmd_scene]]
  set total [expr {$total + [lindex $power 3]}]
  puts $stream [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] {*}$power] \t]
}
close $stream
puts [format "CORNER POWER %.4f mW in %s" [expr {$total * 1e3}] $out]
