# ============================================================================
# finish.tcl   Final database, DEF, netlist and layout figures
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

# Steps that only the router in use provides
source $::env(LAYOUT_HOOKS)
if {[info exists ::env(LAYOUT_OVERRIDES)] && $::env(LAYOUT_OVERRIDES) ne ""} {
  source $::env(LAYOUT_OVERRIDES)
}

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

set fast_lib_files [lmap lib $slow_lib_files {
  string map [list ${sram_master}_slow_1p08V_125C ${sram_master}_fast_1p32V_m55C \
                   slow_1p08V_3p0V_125C fast_1p32V_3p6V_m40C \
                   slow_1p08V_125C fast_1p32V_m40C] $lib
}]

define_corners slow fast
foreach lef_file $lef_files {
  read_lef $lef_file
}
foreach slow_lib $slow_lib_files fast_lib $fast_lib_files {
  read_liberty -corner slow $slow_lib
  read_liberty -corner fast $fast_lib
}
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : $thread_count}]

read_db $::env(LAYOUT_IN)
set ::clock_tree_built 1
read_sdc $::env(SDC)
foreach {cut resistance} $cut_rc {
  set_layer_rc -via $cut -resistance $resistance
}

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $::env(REPORTS)
file mkdir $reports

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

# The database and DEF are written before extraction, which drops the
# router's patches.
write_db  $::env(LAYOUT_OUT)
write_def $::env(LAYOUT_DEF)
write_verilog -remove_cells {sg13g2_fill_* bondpad_*} $::env(LAYOUT_NETLIST)

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

detailed_route -check_only -output_drc $reports/final_drc.rpt
set report [open $reports/final_drc.rpt]
set router_violations [regexp -all -line {^violation type} [read $report]]
close $report
set antenna_nets      [check_antennas -report_file $reports/final_antenna.rpt]
set wiring_faults     [count_wiring_faults]
check_placement

# ----------------------------------------------------------------------------
# Timing on extracted wires
# ----------------------------------------------------------------------------

# As at sign-off: the rules' nominal model, read with the capacitance unit
# scaled for each corner
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $extraction_rules
set nominal $::env(LAYOUT_SPEF)_nominal.spef
write_spef $nominal
set in [open $nominal]
set text [read $in]
close $in
foreach {corner scale} $corner_cap_scale {
  if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} {
    error "no capacitance unit of 1 PF in $nominal"
  }
  set out [open $::env(LAYOUT_SPEF)_$corner.spef w]
  puts -nonewline $out $scaled
  close $out
  read_spef -corner $corner $::env(LAYOUT_SPEF)_$corner.spef
}

report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack \
  -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 > $reports/final_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -sort_by_slack \
  -format full_clock_expanded -digits 3 > $reports/final_hold.rpt
report_checks -path_delay min -scenes slow -group_path_count 10 -sort_by_slack \
  -format full_clock_expanded -digits 3 > $reports/final_hold_slow.rpt
report_clock_latency -scenes slow > $reports/final_latency_slow.rpt
report_clock_latency -scenes fast > $reports/final_latency_fast.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt

# Worst slack and total negative slack of one corner, from the timer's
# report of that corner
proc scene_slack {side scene} {
  with_output_to_variable text {report_check_types -scenes $scene -[expr {$side eq "max" ? "max_delay" : "min_delay"}] -format slack_only -digits 3}
  set worst {}
  foreach {all value} [regexp -all -inline -line {^\S.*\s(-?[0-9]+\.[0-9]+)\s*(?:\(VIOLATED\)|\(MET\))?$} $text] {
    if {$worst eq {} || $value < $worst} {
      set worst $value
    }
  }
  if {$worst eq {}} {
    error "no slack of $scene in the timer's report"
  }
  return $worst
}

# Spread of the core clock over its registers, and the lead of the SRAM
# clock pins on the registers' mean, midway between early and late arrival
proc arrivals {pins scene} {
  set values {}
  foreach pin $pins {
    with_output_to_variable text {report_arrival -scene $scene -digits 4 $pin}
    if {[regexp {\(clk_core \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
      lappend values [expr {($early + $late) / 2.0}]
    }
  }
  return $values
}

set register_pins {}
foreach pin [all_registers -clock clk_core -edge_triggered -clock_pins] {
  if {[string match */CLK [get_full_name $pin]]} {
    lappend register_pins $pin
  }
}
set sram_pins [get_pins -hierarchical */A_CLK]
set clock_figures {}
foreach scene {slow fast} {
  set values [arrivals $register_pins $scene]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set sram [arrivals $sram_pins $scene]
  set sram_mean [expr {[tcl::mathop::+ {*}$sram] / [llength $sram]}]
  lappend clock_figures \
    core_latency_${scene}_ns [format %.3f $mean] \
    core_spread_${scene}_ns  [format %.3f [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]] \
    sram_lead_${scene}_ns    [format %.3f [expr {$mean - $sram_mean}]]
}

# ----------------------------------------------------------------------------
# Figures
# ----------------------------------------------------------------------------

set cell_count 0
set cell_area  0.0
set fill_count 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match sg13g2_fill_* [$master getName]]} {
    incr fill_count
  } elseif {[$master isCore]} {
    incr cell_count
    set cell_area [expr {$cell_area + $area}]
  }
}

set core_box [$block getCoreArea]
set box_area [expr {[$core_box dx] * double([$core_box dy]) / $dbu / $dbu}]
set cut_area [expr {($reserved_x + $l_gap - [$core_box xMin] / double($dbu)) *
                    ([$core_box yMax] / double($dbu) - $reserved_y + $l_gap)}]

set wire_length 0
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      incr wire_length [$wire getLength]
    }
  }
}

set figures [list \
  wns_slow_ns       [scene_slack max slow] \
  tns_ns            [sta::format_time [sta::total_negative_slack_cmd max] 3] \
  wns_fast_ns       [scene_slack max fast] \
  hold_fast_ns      [scene_slack min fast] \
  hold_slow_ns      [scene_slack min slow] \
  router_violations $router_violations \
  antenna_nets      $antenna_nets \
  wiring_faults     $wiring_faults \
  cells             $cell_count \
  fill_cells        $fill_count \
  cell_area_um2     [format %.0f $cell_area] \
  macro_area_um2    [format %.0f $macro_area] \
  util_l_pct        [format %.1f [expr {100.0 * ($cell_area + $macro_area) / ($box_area - $cut_area)}]] \
  wire_length_um    [expr {$wire_length / $dbu}]]
lappend figures {*}$clock_figures

# scan_en is static around every capture edge, yet its budget counts from
# the core clock's tree and crosses to clk_fe and clk_hc under the bound of
# one core period. Slack is read once more without it; the exception serves
# this report alone.
set_false_path -from [get_ports scan_en]
lappend figures \
  wns_no_scan_ns    [scene_slack max slow] \
  tns_no_scan_ns    [sta::format_time [sta::total_negative_slack_cmd max] 3]
report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack \
  -format full_clock_expanded -fields {slew capacitance fanout} -digits 3 > $reports/final_setup_no_scan.rpt

set summary [open $reports/final_summary.rpt w]
foreach {label value} $figures {
  puts $summary [format "%-18s %s" $label $value]
  puts [format "final: %-18s %s" $label $value]
}
close $summary
