# ============================================================================
# place.tcl   Timing-driven placement, scan stitching and repair
# ============================================================================

source [file join [file dirname [info script]] libraries.tcl]

read_db $::env(LAYOUT_IN)
read_sdc $::env(SDC)

# Wire estimates fitted to sign-off's extraction, as in the later stages
foreach {layer resistance capacitance} $layer_rc {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
foreach {cut resistance} $cut_rc {
  set_layer_rc -via $cut -resistance $resistance
}
set_wire_rc -signal -resistance [lindex $wire_rc_signal 0] -capacitance [lindex $wire_rc_signal 1]
set_wire_rc -clock  -resistance [lindex $wire_rc_clock 0]  -capacitance [lindex $wire_rc_clock 1]

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $::env(REPORTS)
file mkdir $reports

# ----------------------------------------------------------------------------
# Regions
# ----------------------------------------------------------------------------

# The front-end capture registers stand at the fe pads in the south-west
# corner, and the host output registers along the east edge at the ho pads,
# so that pad paths stay short on both sides of the clock trees that follow.
set core_box [$block getCoreArea]
foreach {name patterns anchor offset width height} $placement_regions {
  if {$anchor eq "south_west"} {
    set x1  [expr {[$core_box xMin] + round($offset * $dbu)}]
    set box [list $x1 [$core_box yMin] [expr {$x1 + round($width * $dbu)}] [expr {[$core_box yMin] + round($height * $dbu)}]]
  } else {
    set box [list [expr {[$core_box xMax] - round($width * $dbu)}] [$core_box yMin] [$core_box xMax] [$core_box yMax]]
  }
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  set members 0
  foreach inst [$block getInsts] {
    foreach pattern $patterns {
      if {[string match $pattern [$inst getName]]} {
        $group addInst $inst
        incr members
        break
      }
    }
  }
  if {$members == 0} {
    error "region $name: no instance matches $patterns"
  }
  puts "region $name: $members instances"
}

# ----------------------------------------------------------------------------
# Global placement
# ----------------------------------------------------------------------------

# scan_en is a timed input in the flow constraints and already drives every
# SCE pin, so the placer's repair builds its buffer tree here.
global_placement -timing_driven -routability_driven -density $place_density

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

proc centre_of {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Whether a register's clock comes through the test clock mux (clk_div)
proc behind_clock_mux {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    set driver [driver_of $net]
    if {$driver eq {}} {
      return 0
    }
    set master [[[$driver getInst] getMaster] getName]
    if {[string match sg13g2_mux2_* $master]} {
      return 1
    }
    if {![regexp {^sg13g2_(buf|inv|slgcp)_} $master]} {
      return 0
    }
    set input [expr {[string match sg13g2_slgcp_* $master] ? "CLK" : "A"}]
    set net [[[$driver getInst] findITerm $input] getNet]
  }
  return 0
}

# A register whose output reaches a clock pin within a few cells, such as
# the clock divider: its output net is a clock, so no repair may buffer it,
# and a hold miss into the register after it in a chain could never be
# mended.
proc drives_clock {inst} {
  set nets [list [[$inst findITerm Q] getNet]]
  for {set level 0} {$level < 4 && [llength $nets] > 0} {incr level} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL"} {
        continue
      }
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set load [$iterm getInst]
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          return 1
        }
        if {[[$load getMaster] findMTerm CLK] ne "NULL"} {
          continue
        }
        foreach output [$load getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next [$output getNet]
          }
        }
      }
    }
    set nets [lsort -unique $next]
  }
  return 0
}

# Clock source of a register, traced back through buffers, clock gates and
# the test clock mux (test_mode selects A1, the core clock) to an input pad.
proc clock_pad {net} {
  global clock_pad_cache
  if {[info exists clock_pad_cache($net)]} {
    return $clock_pad_cache($net)
  }
  set driver [driver_of $net]
  if {$driver eq {}} {
    error "clock net [$net getName] has no driver"
  }
  set inst   [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_IOPad* $master]} {
    set pad [$inst getName]
  } else {
    set pad {}
    foreach pin {CLK A1 A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL" && [$input getNet] ne "NULL"} {
        set pad [clock_pad [$input getNet]]
        break
      }
    }
    if {$pad eq {}} {
      error "clock of [$net getName] not traced through $master"
    }
  }
  set clock_pad_cache($net) $pad
  return $pad
}

# Splits points {key x y ...} into count groups of nearly equal size by
# halving along the longer side of their box.
proc split_points {points count} {
  if {$count == 1} {
    return [list $points]
  }
  set xs {}
  set ys {}
  foreach {key x y} $points {
    lappend xs $x
    lappend ys $y
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis   [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -stride 3 -index $axis -integer $points]
  set low_count [expr {$count / 2}]
  set low_size  [expr {round([llength $points] / 3 * double($low_count) / $count)}]
  set cut       [expr {3 * $low_size}]
  return [concat [split_points [lrange $sorted 0 [expr {$cut - 1}]] $low_count] \
                 [split_points [lrange $sorted $cut end] [expr {$count - $low_count}]]]
}

# Registers by clock domain, with the first stages of synchronizers marked:
# their D comes from another domain, a pad or a tie cell.
set scan_flops  {}
set domain_of   [dict create]
set first_stage [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
    continue
  }
  lappend scan_flops $inst
  dict set domain_of $inst [dict get $scan_domains [clock_pad [[$inst findITerm CLK] getNet]]]
}
foreach inst $scan_flops {
  set data [[$inst findITerm D] getNet]
  set source [expr {$data eq "NULL" ? {} : [driver_of $data]}]
  while {$source ne {} && [regexp {^sg13g2_(buf|inv)_} [[[$source getInst] getMaster] getName]]} {
    set source [driver_of [[[$source getInst] findITerm A] getNet]]
  }
  if {$source eq {}} {
    dict set first_stage $inst 1
    continue
  }
  set source_inst [$source getInst]
  set source_master [[$source_inst getMaster] getName]
  if {[string match sg13g2_IOPad* $source_master] || [string match sg13g2_tie* $source_master] ||
      ([dict exists $domain_of $source_inst] && [dict get $domain_of $source_inst] ne [dict get $domain_of $inst])} {
    dict set first_stage $inst 1
  }
}

# Chains per domain, in proportion to its registers, at least one each
set domains [lsort -unique [dict values $domain_of]]
set counts  [dict create]
foreach inst $scan_flops {
  dict incr counts [dict get $domain_of $inst]
}
set chains_of [dict create]
set assigned 0
foreach domain $domains {
  set share [expr {max(1, int(double($scan_chain_count) * [dict get $counts $domain] / [llength $scan_flops]))}]
  dict set chains_of $domain $share
  incr assigned $share
}
set largest [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
dict incr chains_of $largest [expr {$scan_chain_count - $assigned}]

# Ends of chain i: the core side of its scan-in pad, and the A1 pin of the
# test mux found behind pad ho_data_i.
set chain_in  {}
set chain_out {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set pad [expr {$chain < 8 ? "u_pad_fe_bits_$chain" : "u_pad_fe_wob_[expr {$chain - 8}]"}]
  lappend chain_in [[$block findInst $pad] findITerm p2c]
  set source [driver_of [[[$block findInst u_pad_ho_data_$chain] findITerm c2p] getNet]]
  while {![string match sg13g2_mux2_* [[[$source getInst] getMaster] getName]]} {
    set source [driver_of [[[$source getInst] findITerm A] getNet]]
  }
  lappend chain_out [[$source getInst] findITerm A1]
}

# Groups of registers, compact and of equal length within a domain
set groups {}
foreach domain $domains {
  set points {}
  foreach inst $scan_flops {
    if {[dict get $domain_of $inst] eq $domain} {
      lassign [centre_of [$inst findITerm CLK]] x y
      lappend points $inst $x $y
    }
  }
  foreach group [split_points $points [dict get $chains_of $domain]] {
    lappend groups [list $domain $group]
  }
}

# Each group goes to the free chain whose ends lie nearest to its centre
set costs {}
set index 0
foreach entry $groups {
  set group [lindex $entry 1]
  set sum_x 0
  set sum_y 0
  foreach {inst x y} $group {
    incr sum_x $x
    incr sum_y $y
  }
  set size [expr {[llength $group] / 3}]
  set cx [expr {$sum_x / $size}]
  set cy [expr {$sum_y / $size}]
  for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    lassign [centre_of [lindex $chain_in $chain]] ix iy
    lassign [centre_of [lindex $chain_out $chain]] ox oy
    set cost [expr {abs($cx - $ix) + abs($cy - $iy) + abs($cx - $ox) + abs($cy - $oy)}]
    lappend costs [list $cost $index $chain]
  }
  incr index
}
set chain_of_group [dict create]
set taken [dict create]
foreach entry [lsort -real -index 0 $costs] {
  lassign $entry cost group chain
  if {[dict exists $chain_of_group $group] || [dict exists $taken $chain]} {
    continue
  }
  dict set chain_of_group $group $chain
  dict set taken $chain 1
}

# Order each chain from its scan-in by nearest neighbour, stitch SCD to the
# previous Q, and end on the test mux. No chain may end on the first stage
# of a synchronizer, so such a last register trades places with the latest
# one that is not.
set chain_report {}
set index 0
foreach entry $groups {
  lassign $entry domain group
  set chain [dict get $chain_of_group $index]
  incr index

  set left [dict create]
  foreach {inst x y} $group {
    dict set left $inst [list $x $y]
  }
  lassign [centre_of [lindex $chain_in $chain]] px py
  set order {}
  while {[dict size $left] > 0} {
    set best {}
    set best_distance {}
    dict for {inst point} $left {
      lassign $point x y
      set distance [expr {abs($x - $px) + abs($y - $py)}]
      if {$best eq {} || $distance < $best_distance} {
        set best $inst
        set best_distance $distance
      }
    }
    lappend order $best
    lassign [dict get $left $best] px py
    dict unset left $best
  }
  # Registers that drive a clock go first, right behind the scan input,
  # where the register after them shares their clock (the divider of run
  # 17 sat just ahead of the host output registers, whose
  # hold it missed by 0.44 ns with its output net closed to repair).
  set sources {}
  set others {}
  foreach inst $order {
    if {[drives_clock $inst]} {
      lappend sources $inst
    } else {
      lappend others $inst
    }
  }
  set order [concat $sources $others]
  for {set position [expr {[llength $order] - 1}]} {$position >= 0} {incr position -1} {
    if {![dict exists $first_stage [lindex $order $position]]} {
      break
    }
  }
  if {$position < 0} {
    error "chain $chain holds only first stages of synchronizers"
  }
  set last [lindex $order $position]
  set order [lreplace $order $position $position]
  lappend order $last

  # Registers behind the test clock mux go last. Their tree is shorter than
  # the core tree, so a link from one of them into a core register would
  # miss hold in shift; the links into them and on to the scan output do not.
  set ahead  {}
  set behind {}
  foreach inst $order {
    if {[behind_clock_mux $inst]} {
      lappend behind $inst
    } else {
      lappend ahead $inst
    }
  }
  set order [concat $ahead $behind]

  set previous [[lindex $chain_in $chain] getNet]
  lassign [centre_of [lindex $chain_in $chain]] px py
  set wire 0
  foreach inst $order {
    lassign [centre_of [$inst findITerm SCD]] x y
    incr wire [expr {abs($x - $px) + abs($y - $py)}]
    lassign [list $x $y] px py
    [$inst findITerm SCD] connect $previous
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
      $q connect [odb::dbNet_create $block "scan_q_[string map {. _ \\ {} [ _ ] _} [$inst getName]]"]
    }
    set previous [$q getNet]
  }
  set out [lindex $chain_out $chain]
  set tie_net [$out getNet]
  $out disconnect
  $out connect $previous
  if {$tie_net ne "NULL"} {
    set tie [driver_of $tie_net]
    if {$tie ne {} && [llength [$tie_net getITerms]] == 1 && [string match sg13g2_tie* [[[$tie getInst] getMaster] getName]]} {
      odb::dbInst_destroy [$tie getInst]
      odb::dbNet_destroy $tie_net
    }
  }
  lassign [centre_of $out] x y
  incr wire [expr {abs($x - $px) + abs($y - $py)}]
  lappend chain_report [list $chain $domain [llength $order] [expr {$wire / $dbu}]]
}

set report [open $reports/scan_chains.rpt w]
puts $report [format "%-6s %-10s %-7s %s" chain domain length wire_um]
foreach entry [lsort -integer -index 0 $chain_report] {
  puts $report [format "%-6d %-10s %-7d %d" {*}$entry]
}
close $report

# ----------------------------------------------------------------------------
# Repair and legal placement
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_design
repair_tie_fanout -separation 2.0
detailed_placement
source [file join [file dirname [info script]] spares.tcl]
check_placement

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

check_setup -verbose -unconstrained_endpoints -no_clock -generated_clocks -loops \
  > $reports/check_setup.rpt
report_checks -path_delay max -group_path_count 10 -sort_by_slack -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 > $reports/place_setup.rpt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -format end -digits 3 > $reports/place_ends.rpt
report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 3 > $reports/place_hold.rpt

# Cells, macros and utilization
set cell_area 0.0
set cell_count 0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  if {[$master getType] eq "BLOCK"} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}

# The L is the core box less the corner cut out for the reserved quarter
set box_area [expr {[$core_box dx] * double([$core_box dy]) / $dbu / $dbu}]
set cut_area [expr {($reserved_x + $l_gap - [$core_box xMin] / double($dbu)) *
                    ([$core_box yMax] / double($dbu) - $reserved_y + $l_gap)}]

set figures [list \
  wns_ns            [sta::format_time [sta::worst_slack_cmd max] 3] \
  tns_ns            [sta::format_time [sta::total_negative_slack_cmd max] 3] \
  hold_wns_ns       [sta::format_time [sta::worst_slack_cmd min] 3] \
  cells             $cell_count \
  cell_area_um2     [format %.0f $cell_area] \
  spare_cells       $spare_count \
  spare_area_um2    [format %.0f $spare_area] \
  macro_area_um2    [format %.0f $macro_area] \
  core_box_um2      [format %.0f $box_area] \
  l_area_um2        [format %.0f [expr {$box_area - $cut_area}]] \
  util_l_pct        [format %.1f [expr {100.0 * ($cell_area + $macro_area) / ($box_area - $cut_area)}]] \
  util_box_pct      [format %.1f [expr {100.0 * ($cell_area + $macro_area) / $box_area}]]]

write_db $::env(LAYOUT_OUT)
write_def $::env(LAYOUT_DEF)

set summary [open $reports/place_summary.rpt w]
foreach {label value} $figures {
  puts $summary [format "%-16s %s" $label $value]
  puts [format "place: %-16s %s" $label $value]
}
close $summary
