# ============================================================================
# eco.tcl   Repair on extracted wires of the routed layout
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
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
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $::env(REPORTS)
set spef    $::env(SPEF_DIR)
file mkdir $reports $spef

# ----------------------------------------------------------------------------
# Wire values
# ----------------------------------------------------------------------------

# Extraction reads the cut resistance from the database; the estimates
# serve the nets that the repair changes until they are extracted again.
foreach {layer resistance capacitance} $layer_rc {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
foreach {cut resistance} $cut_rc {
  set_layer_rc -via $cut -resistance $resistance
}
set_wire_rc -signal -resistance [lindex $wire_rc_signal 0] -capacitance [lindex $wire_rc_signal 1]
set_wire_rc -clock  -resistance [lindex $wire_rc_clock 0]  -capacitance [lindex $wire_rc_clock 1]
define_process_corner -ext_model_index 0 nominal

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

set fill_cells        {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_iterations  64

# Repair on extracted wires is the first to see the router's detours, such
# as an SRAM read net taken 1,000 um round to a flop 250 um away behind a
# small buffer. It repairs to 0.40 ns of setup slack, so that such a net gets
# a stronger driver here instead of eating the margin.
set setup_margin      0.40
set hold_margin       0.03
set sram_hold_margin  0.10

# Scan shift output hold, in ns at the fast corner, where the tester reads
# ho_data against ho_clk. The margin covers the routes of new cells and the
# estimate below, which read core chains up to 0.035 ns above sign-off in
# run 6.
set shift_hold_margin 0.15
set shift_uncertainty 0.05
set scan_out_delay    sg13g2_dlygate4sd3_1
set scan_out_cells    4

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

# Extracts the routed wires at the rules' nominal model and reads them once
# for each corner, with the capacitance unit scaled as sign-off scales it.
proc read_extraction {name} {
  extract_parasitics -ext_model_file $::extraction_rules
  set nominal $::spef/${name}_nominal.spef
  write_spef $nominal
  set in [open $nominal]
  set text [read $in]
  close $in
  foreach {corner scale} $::corner_cap_scale {
    if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT $scale PF" scaled]} {
      error "no capacitance unit of 1 PF in $nominal"
    }
    set out [open $::spef/${name}_${corner}.spef w]
    puts -nonewline $out $scaled
    close $out
    read_spef -corner $corner $::spef/${name}_${corner}.spef
  }
}

proc sram_clock_pins {} {
  set pins {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $::sram_master} {
      lappend pins [string map {\\ {}} [$inst getName]]/A_CLK [string map {\\ {}} [$inst getName]]/A_BIST_CLK
    }
  }
  return [get_pins $pins]
}

# Limits are counted off the pads, whose outside pins face the board and
# are held to their delay tables at sign-off.
proc timing_figures {stage} {
  with_output_to_variable text {report_check_types -max_slew -max_capacitance -violators}
  set limits 0
  foreach line [regexp -all -inline -line {^\S+ .*\(VIOLATED\)$} $text] {
    if {![string match u_pad_* $line]} {
      incr limits
    }
  }
  return [list \
    ${stage}_wns_slow_ns [sta::format_time [sta::worst_slack_cmd max] 3] \
    ${stage}_tns_slow_ns [sta::format_time [sta::total_negative_slack_cmd max] 3] \
    ${stage}_hold_ns     [sta::format_time [sta::worst_slack_cmd min] 3] \
    ${stage}_limit_pins  $limits]
}

# Rise and fall delays of one arc at the fast corner, from the delay
# calculator's report
proc arc_delays {from to} {
  with_output_to_variable text {report_dcalc -from [get_pins $from] -to [get_pins $to] -scene fast -digits 4}
  set delays [regexp -all -inline -line {^Delay = ([-0-9.]+)} $text]
  if {[llength $delays] != 4} {
    error "no rise and fall delay from $from to $to"
  }
  return [list [lindex $delays 1] [lindex $delays 3]]
}

# Earliest rise and fall arrival of data, or latest of the rising clock, at
# a pin or port at the fast corner
proc fast_arrival {object side} {
  with_output_to_variable text {report_arrival -scene fast -digits 4 $object}
  set rise {}
  set fall {}
  foreach {all rise_early rise_late fall_early fall_late} \
      [regexp -all -inline -line {\) r ([-0-9.]+|---):([-0-9.]+|---) f ([-0-9.]+|---):([-0-9.]+|---)} $text] {
    foreach {list value} [list rise [expr {$side eq "early" ? $rise_early : $rise_late}] \
                               fall [expr {$side eq "early" ? $fall_early : $fall_late}]] {
      if {$value ne "---"} {
        lappend $list $value
      }
    }
  }
  if {$rise eq {}} {
    error "no arrival at [get_full_name $object]"
  }
  set pick [expr {$side eq "early" ? "min" : "max"}]
  set fall_value [expr {$fall eq {} ? {} : [tcl::mathfunc::$pick {*}$fall]}]
  return [list [tcl::mathfunc::$pick {*}$rise] $fall_value]
}

# ----------------------------------------------------------------------------
# Extraction of the routed layout
# ----------------------------------------------------------------------------

# scan_en is held constant in every mode of sign-off, while its budget here
# crosses from the core clock to clk_fe and clk_hc within one core period.
# Its paths would hold the repair at misses that sign-off never times, so
# this stage, its reports included, leaves them out.
set_false_path -from [get_ports scan_en]

remove_fillers
read_extraction routed
set figures [timing_figures routed]
report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack \
  -fields {slew capacitance fanout} -digits 3 > $reports/eco_routed_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -sort_by_slack -digits 3 \
  > $reports/eco_routed_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_routed_electrical.rpt

# Placement and connections as routed, to find what the repair touches
proc cell_state {inst} {
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

proc net_pins {net} {
  set pins [lmap iterm [$net getITerms] { $iterm getName }]
  lappend pins {*}[lmap bterm [$net getBTerms] { $bterm getName }]
  return [lsort $pins]
}

proc take_snapshot {} {
  set ::placed [dict create]
  foreach inst [$::block getInsts] {
    dict set ::placed [$inst getName] [cell_state $inst]
  }
  set ::connected [dict create]
  foreach net [$::block getNets] {
    if {![$net isSpecial]} {
      dict set ::connected [$net getName] [net_pins $net]
    }
  }
}

take_snapshot

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental

repair_design
repair_timing -setup -setup_margin $setup_margin

# The SRAM inputs keep the larger hold margin, as in the tree stage.
set_clock_uncertainty -hold [expr {0.05 + $sram_hold_margin - $hold_margin}] [sram_clock_pins]
repair_timing -hold -hold_margin $hold_margin
set_clock_uncertainty -hold 0.05 [sram_clock_pins]

# ----------------------------------------------------------------------------
# Scan shift output hold
# ----------------------------------------------------------------------------

# Shift is timed by its own constraints at sign-off, so its output hold is
# rebuilt here from the functional timing. In shift, ho_clk leaves the test
# clock mux from its A1 input on the rising edge, and each ho_data leaves
# its scan mux from A1. The two muxes' arcs come from the delay calculator;
# the way on from the mux to the port is read off the functional paths,
# which share it. Delay cells in front of a scan mux's A1 give the data
# their hold; in function mode that input is not selected.
set ho_driver {}
foreach iterm [[[[$block findInst u_pad_ho_clk] findITerm c2p] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set ho_driver [$iterm getInst]
  }
}
set test_mux {}
foreach iterm [[[$ho_driver findITerm A] getNet] getITerms] {
  if {[$iterm isOutputSignal]} {
    set test_mux [string map {\\ {}} [[$iterm getInst] getName]]
  }
}
set driver_name [string map {\\ {}} [$ho_driver getName]]
lassign [arc_delays $test_mux/A1 $test_mux/X] test_mux_rise
set clock_at_port [expr {[lindex [fast_arrival [get_pins $test_mux/A1] late] 0] + $test_mux_rise +
                         [lindex [fast_arrival [get_ports ho_clk] late] 0] -
                         [lindex [fast_arrival [get_pins $driver_name/A] late] 0]}]

set shift_cells 0
foreach port [lsort [lmap bterm [$block getBTerms] { $bterm getName }]] {
  if {![regexp {^ho_data\[(\d+)\]$} $port -> bit]} {
    continue
  }
  set mux "g_scan_mux\[$bit\].u_scan_mux"
  lassign [fast_arrival [get_pins $mux/X] early] mux_out_rise mux_out_fall
  lassign [fast_arrival [get_ports $port] early] port_rise port_fall
  for {set count 0} {$count <= $scan_out_cells} {incr count} {
    lassign [arc_delays $mux/A1 $mux/X] mux_rise mux_fall
    lassign [fast_arrival [get_pins $mux/A1] early] data_rise data_fall
    set slack [expr {$data_rise + $mux_rise + $port_rise - $mux_out_rise - $clock_at_port - $shift_uncertainty}]
    if {$data_fall ne {}} {
      set slack [expr {min($slack, $data_fall + $mux_fall + $port_fall - $mux_out_fall - $clock_at_port - $shift_uncertainty)}]
    }
    if {$slack >= $shift_hold_margin} {
      break
    }
    if {$count == $scan_out_cells} {
      error "$port keeps a shift hold estimate of [format %.3f $slack] ns after $count delay cells"
    }
    set location [[[sta::sta_to_db_inst [get_cells $mux]] findITerm A1] getBBox]
    set cell [insert_buffer -buffer_cell $scan_out_delay -load_pins [get_pins $mux/A1] \
                -location [list [expr {[$location xMin] / double($dbu)}] [expr {[$location yMin] / double($dbu)}]] \
                -buffer_name scan_hold_delay_$bit -net_name scan_hold_delay_${bit}_net]
    set_dont_touch $cell
    incr shift_cells
  }
  puts [format "eco: %-12s shift hold estimate %.3f ns" $port $slack]
}
lappend figures shift_delay_cells $shift_cells

# ----------------------------------------------------------------------------
# Legalization of new and resized cells
# ----------------------------------------------------------------------------

# Cells that kept their master and place are locked, so that only the new
# and resized ones move.
proc lock_unchanged {} {
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $::placed $name] &&
        [dict get $::placed $name] eq [cell_state $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  return $locked
}

proc legalize_changes {} {
  set locked [lock_unchanged]
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement
}

# Nets whose pins changed or whose cells moved lose their wires.
proc touched_nets {} {
  set nets [dict create]
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $::placed $name] || [dict get $::placed $name] ne [cell_state $inst]} {
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set nets [$net getName] $net
        }
      }
    }
  }
  foreach net [$::block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set name [$net getName]
    if {![dict exists $::connected $name] || [dict get $::connected $name] ne [net_pins $net]} {
      dict set nets $name $net
    }
  }
  return [dict values $nets]
}

legalize_changes
set touched [touched_nets]
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set changed_cells 0
foreach inst [$block getInsts] {
  if {![dict exists $placed [$inst getName]] ||
      [lindex [dict get $placed [$inst getName]] 0] ne [[$inst getMaster] getName]} {
    incr changed_cells
  }
}
lappend figures new_or_resized $changed_cells touched_nets [llength $touched]
puts [format "eco: %d cells new or resized, %d nets to route again" $changed_cells [llength $touched]]

global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

# ----------------------------------------------------------------------------
# Detailed route, antennas and fill cells
# ----------------------------------------------------------------------------

detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $route_iterations

# Rerouted long nets can break the antenna rules again, and a net close to
# a limit can pass this checker while the sign-off checker, which counts the
# wire areas below a pin differently, finds it over (166.9 here and 210.0
# there against 200 on one SRAM address net). Each round therefore gives a
# diode to every net over the limits less antenna_margin, whether or not the
# check below fails, legalizes the diodes and routes the nets that they join,
# until a round adds none.
proc diode_count {} {
  set count 0
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $::antenna_diode} {
      incr count
    }
  }
  return $count
}

for {set round 0} {$round < $antenna_eco_rounds} {incr round} {
  take_snapshot
  set diodes [diode_count]
  global_route -start_incremental
  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  set added [expr {[diode_count] - $diodes}]
  puts [format "eco: antenna round %d, %d diodes added" $round $added]
  if {$added == 0} {
    global_route -end_incremental
    break
  }
  legalize_changes
  foreach net [touched_nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $reports/eco_drc.rpt -droute_end_iter $route_iterations -or_seed [expr {$round + 1}]
}
set antenna_count [check_antennas -report_file $reports/eco_antenna.rpt]

filler_placement $fill_cells
global_connect
check_placement

detailed_route -check_only -output_drc $reports/eco_drc_check.rpt
set report [open $reports/eco_drc_check.rpt]
set violations [regexp -all -line {^violation type} [read $report]]
close $report

write_db $::env(LAYOUT_OUT)

# ----------------------------------------------------------------------------
# Figures on the extraction of the new wires
# ----------------------------------------------------------------------------

read_extraction eco
lappend figures {*}[timing_figures eco] router_violations $violations antenna_nets $antenna_count
report_checks -path_delay max -scenes slow -group_path_count 20 -sort_by_slack \
  -fields {slew capacitance fanout} -digits 3 > $reports/eco_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 20 -sort_by_slack -digits 3 \
  > $reports/eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.rpt

set summary [open $reports/eco_summary.rpt w]
foreach {label value} $figures {
  puts $summary [format "%-20s %s" $label $value]
  puts [format "eco: %-20s %s" $label $value]
}
close $summary
