# ============================================================================
# sram_power_probe.tcl   SRAM power against its enable duties
# ============================================================================

set run    $::env(SIGNOFF_RUN)
set macro  [expr {[info exists ::env(PROBE_MACRO)] ? $::env(PROBE_MACRO) : "u_core/u_fb/gen_sram\\\[0\\\].u_sram.u_macro"}]
set corner typ_1p20V_25C

# Design as sign-off's power reads it, from its run folder
foreach lib [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
                  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib \
                  $run/power/macro0.lib $run/power/macro1.lib] {
  read_liberty $lib
}
read_db $run/layout/final.odb

set spef $run/parasitics/$corner.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

set_cmd_units -time ns -capacitance pF -resistance kOhm
source $run/power/ports.sdc
# The annotation keeps its values in the namespace ::so
namespace eval ::so {}
source $run/activity/activity.tcl

# Reporting
set cell [get_cells $macro]
if {[llength $cell] != 1} {
  puts "PROBE ERROR no instance $macro"
  exit 1
}

# The annotation keeps each pin's density (per second) and duty by its name
# with dots for slashes
proc pin_activity {pin} {
  set key [string map {\\ {} / .} $pin]
  if {![info exists ::so::activity($key)]} {
    puts "PROBE ERROR no activity for $key"
    exit 1
  }
  return $::so::activity($key)
}

foreach name {A_CLK A_MEN A_WEN A_REN} {
  set base($name) [pin_activity [get_full_name [get_pins $macro/$name]]]
  puts [format "PIN %-6s density %12.1f /s  duty %.8f" $name {*}$base($name)]
}

proc probe {label} {
  global cell
  set power [sta::instance_power $cell [sta::cmd_scene]]
  puts [format "PROBE %-20s internal %12.6f uW  switching %9.6f uW  leakage %9.6f uW  total %12.6f uW" \
          $label {*}[lmap value $power {expr {$value * 1e6}}]]
}

report_power -instances $cell -digits 6
probe "run activity"

# One duty at a time, density kept. The setter is the one that the
# annotation calls, in seconds, since set_power_activity takes the command
# units (ns here).
proc with_duty {name duty label} {
  global macro base
  set pin [get_pins $macro/$name]
  sta::set_power_pin_activity $pin [lindex $base($name) 0] $duty
  probe $label
  sta::set_power_pin_activity $pin {*}$base($name)
}

set men_duty [lindex $base(A_MEN) 1]
set wen_duty [lindex $base(A_WEN) 1]
set ren_duty [lindex $base(A_REN) 1]
with_duty A_MEN [expr {2.0 * $men_duty}] "A_MEN duty x2"
with_duty A_MEN [expr {10.0 * $men_duty}] "A_MEN duty x10"
with_duty A_MEN 1.0 "A_MEN duty 1"
with_duty A_MEN 0.0 "A_MEN duty 0"
with_duty A_WEN [expr {2.0 * $wen_duty}] "A_WEN duty x2"
with_duty A_WEN 0.0 "A_WEN duty 0"
with_duty A_REN [expr {2.0 * $ren_duty}] "A_REN duty x2"
with_duty A_REN 0.0 "A_REN duty 0"
probe "run activity again"
puts "PROBE DONE"
