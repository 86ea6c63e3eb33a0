# ============================================================================
# route.tcl   Global route with repair, antennas, fill cells, detailed route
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
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $::env(REPORTS)
set phase   $::env(ROUTE_PHASE)
file mkdir $reports

# ----------------------------------------------------------------------------
# Wire estimates
# ----------------------------------------------------------------------------

# One set of values serves both corners, as in the tree stage
foreach {layer resistance capacitance} $layer_rc {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
foreach {cut resistance} $cut_rc {
  set_layer_rc -via $cut -resistance $resistance
}
set_wire_rc -signal -resistance [lindex $wire_rc_signal 0] -capacitance [lindex $wire_rc_signal 1]
set_wire_rc -clock  -resistance [lindex $wire_rc_clock 0]  -capacitance [lindex $wire_rc_clock 1]

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

set cleanup_rounds    5
set nudge_rows        3
set setup_margin      0.10
set hold_margin       0.03
set sram_hold_margin  0.10
set fill_cells        {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
set route_iterations  64

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

proc sram_clock_pins {} {
  set pins {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $::sram_master} {
      lappend pins [string map {\\ {}} [$inst getName]]/A_CLK [string map {\\ {}} [$inst getName]]/A_BIST_CLK
    }
  }
  return [get_pins $pins]
}

proc report_figures {stage figures} {
  set summary [open $::reports/${stage}_summary.rpt w]
  foreach {label value} $figures {
    puts $summary [format "%-16s %s" $label $value]
    puts [format "%s: %-16s %s" $stage $label $value]
  }
  close $summary
}

proc slack_figures {} {
  set figures [list \
    wns_slow_ns [sta::format_time [sta::worst_slack_cmd max] 3] \
    tns_slow_ns [sta::format_time [sta::total_negative_slack_cmd max] 3] \
    hold_ns     [sta::format_time [sta::worst_slack_cmd min] 3]]
  return $figures
}

foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

if {$phase eq "global"} {

  # --------------------------------------------------------------------------
  # Global route and repair
  # --------------------------------------------------------------------------

  source [file join [file dirname [info script]] macro_antennas.tcl]

  global_route -congestion_report_file $reports/congestion.rpt
  estimate_parasitics -global_routing

  repair_design
  repair_timing -setup -setup_margin $setup_margin
  set_clock_uncertainty -hold [expr {0.05 + $sram_hold_margin - $hold_margin}] [sram_clock_pins]
  repair_timing -hold -hold_margin $hold_margin
  set_clock_uncertainty -hold 0.05 [sram_clock_pins]
  detailed_placement
  check_placement

  global_route -start_incremental
  global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt

  # --------------------------------------------------------------------------
  # Antennas
  # --------------------------------------------------------------------------

  repair_antennas $antenna_diode -ratio_margin $antenna_margin
  detailed_placement
  check_placement
  global_route -start_incremental
  global_route -end_incremental
  set antenna_count [check_antennas -report_file $reports/antenna_global.rpt]

  estimate_parasitics -global_routing
  report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack \
    -fields {slew capacitance fanout} -digits 3 > $reports/global_setup.rpt
  report_checks -path_delay min -scenes fast -group_path_count 10 -sort_by_slack -digits 3 \
    > $reports/global_hold.rpt

  set report [open $reports/congestion_repaired.rpt]
  set congested [regexp -all -line {^violation type} [read $report]]
  close $report
  set figures [concat [slack_figures] [list antenna_nets $antenna_count congested_edges $congested]]

} else {

  # --------------------------------------------------------------------------
  # Detailed route and fill cells
  # --------------------------------------------------------------------------

  # The router spaces its wires from an SRAM's Metal1 obstruction by the
  # minimum space, but the obstruction stands for wide metal, which needs
  # 0.22 um along runs over 1 um (rule M1.e). A Metal1 band of 0.5 um
  # around each SRAM keeps the wires off it.
  set metal1    [[ord::get_db_tech] findLayer Metal1]
  set sram_band [expr {round(0.5 * $dbu)}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $sram_master} {
      set box [$inst getBBox]
      odb::dbObstruction_create $block $metal1 \
        [expr {[$box xMin] - $sram_band}] [expr {[$box yMin] - $sram_band}] \
        [expr {[$box xMax] + $sram_band}] [expr {[$box yMax] + $sram_band}]
    }
  }

  global_route
  detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $route_iterations

  # Long wires that the detailed route laid on the upper layers can break
  # the antenna rules again, and a few markers stay at the SRAMs' dense pin
  # edges, where the pins lie off the tracks. Each round repairs the
  # antennas (with diodes alone once bridges have failed twice), takes the
  # wires of the nets at the markers off and routes again with another seed.
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  for {set round 0} {$round < $cleanup_rounds} {incr round} {
    detailed_route -check_only -output_drc $reports/route_drc_check.rpt
    set report [open $reports/route_drc_check.rpt]
    set failing [regexp -all -inline -line {srcs: .*$} [read $report]]
    close $report
    set antenna_count [check_antennas -report_file $reports/antenna_route.rpt]
    if {[llength $failing] == 0 && $antenna_count == 0} {
      break
    }
    if {$antenna_count > 0} {
      if {$round < 2} {
        repair_antennas $antenna_diode -ratio_margin $antenna_margin
      } else {
        repair_antennas $antenna_diode -ratio_margin $antenna_margin -diode_only
      }
      detailed_placement
    }
    set nets {}
    foreach line $failing {
      foreach source [lrange $line 1 end] {
        set net [$block findNet [string range $source 4 end]]
        if {[string match net:* $source] && $net ne "NULL"} {
          lappend nets $net
        }
      }
    }

    # From the third round on, the cells at the two ends of each marker move
    # apart by nudge_rows rows, since the router takes the same way into the
    # pins from the same places; every net whose cells moved is routed anew.
    if {$round >= 2} {
      set before [dict create]
      foreach inst [$block getInsts] {
        dict set before [$inst getName] [$inst getLocation]
      }
      set sign 1
      foreach net $nets {
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {[[$inst getMaster] getType] ne "BLOCK" && [$inst getPlacementStatus] eq "PLACED"} {
            lassign [$inst getLocation] x y
            $inst setLocation $x [expr {$y + $sign * $nudge_rows * $row_height}]
          }
        }
        set sign [expr {-$sign}]
      }
      detailed_placement
      foreach inst [$block getInsts] {
        if {[dict exists $before [$inst getName]] && [dict get $before [$inst getName]] ne [$inst getLocation]} {
          foreach iterm [$inst getITerms] {
            if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
              lappend nets [$iterm getNet]
            }
          }
        }
      }
    }

    global_route -start_incremental
    foreach net [lsort -unique $nets] {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter $route_iterations -or_seed [expr {$round + 1}]
  }
  mend_routing
  set antenna_count [check_antennas -report_file $reports/antenna_route.rpt]
  set wiring_faults [count_wiring_faults]

  # Plain fill cells only: the kit's decap cells break rule M1.b. They go in
  # after the route, so that antenna repair keeps its room.
  filler_placement $fill_cells
  global_connect
  check_placement

  detailed_route -check_only -output_drc $reports/route_drc_check.rpt
  set report [open $reports/route_drc_check.rpt]
  set violations [regexp -all -line {^violation type} [read $report]]
  close $report

  set figures [list \
    router_violations $violations \
    antenna_nets      $antenna_count \
    wiring_faults     $wiring_faults]
}

write_db $::env(LAYOUT_OUT)

if {$phase eq "global"} {
  # scan_en is static around every capture edge, yet its budget counts from
  # the core clock's tree and crosses to clk_fe and clk_hc under the bound of
  # one core period. Slack is read once more without it; the exception serves
  # this report alone.
  set_false_path -from [get_ports scan_en]
  lappend figures wns_no_scan_ns [sta::format_time [sta::worst_slack_cmd max] 3]
  report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack \
    -fields {slew capacitance fanout} -digits 3 > $reports/global_setup_no_scan.rpt
}
report_figures $phase $figures
