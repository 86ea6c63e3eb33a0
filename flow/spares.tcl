# ============================================================================
# spares.tcl   Spare cell groups among the core registers and the SRAM comb
# ============================================================================

# Sourced by place.tcl once the placement is legal; uses its block, dbu,
# core_box, reports, centre_of and split_points.

set spare_master [dict create]
foreach {kind master count} $spare_mix {
  dict set spare_master $kind [[ord::get_db] findMaster $master]
  if {[dict get $spare_master $kind] eq "NULL"} {
    error "spare cell $master not found in the libraries"
  }
}
set spare_tie_master [[ord::get_db] findMaster $spare_tie]
set row_height       [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width       [[[lindex [$block getRows] 0] getSite] getWidth]

# ----------------------------------------------------------------------------
# Group sites
# ----------------------------------------------------------------------------

# The clk_core registers on the clk pad's net and behind the clock gates on
# it, split into compact groups of about spare_group_sinks
proc clocked_registers {net} {
  set registers {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$iterm isInputSignal] || [$master getType] eq "BLOCK" || [$master findMTerm CLK] eq "NULL"} {
      continue
    }
    if {[$master findMTerm GCLK] ne "NULL"} {
      set gated [[[$iterm getInst] findITerm GCLK] getNet]
      if {$gated ne "NULL"} {
        lappend registers {*}[clocked_registers $gated]
      }
    } elseif {[[$iterm getMTerm] getName] eq "CLK"} {
      lappend registers $iterm
    }
  }
  return $registers
}

set spare_sites {}
set points {}
foreach iterm [clocked_registers [[[$block findInst u_pad_clk] findITerm p2c] getNet]] {
  lassign [centre_of $iterm] x y
  lappend points $iterm $x $y
}
set group_count [expr {max(1, ([llength $points] / 3 + $spare_group_sinks - 1) / $spare_group_sinks)}]
puts [format "spares: %d clk_core registers in %d groups" [expr {[llength $points] / 3}] $group_count]
set index 0
foreach group [split_points $points $group_count] {
  set sum_x 0
  set sum_y 0
  foreach {iterm x y} $group {
    incr sum_x $x
    incr sum_y $y
  }
  set size [expr {[llength $group] / 3}]
  lappend spare_sites [format core%02d $index] [expr {$sum_x / $size}] [expr {$sum_y / $size}]
  incr index
}

# Pin channels of the comb: gaps of at least spare_channel_width between
# neighbouring macros under the inner edge of the L, with groups spread
# evenly along each
set inner_y [expr {round(($reserved_y - $l_gap) * $dbu)}]
set comb {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master && [[$inst getBBox] yMax] <= $inner_y} {
    lappend comb [list [[$inst getBBox] xMin] $inst]
  }
}
set comb [lmap entry [lsort -integer -index 0 $comb] {lindex $entry 1}]
set channel 0
foreach west [lrange $comb 0 end-1] east [lrange $comb 1 end] {
  set west_box [$west getBBox]
  set east_box [$east getBBox]
  if {[$east_box xMin] - [$west_box xMax] < round($spare_channel_width * $dbu)} {
    continue
  }
  set x [expr {([$west_box xMax] + [$east_box xMin]) / 2}]
  set y_low  [expr {max([$west_box yMin], [$east_box yMin])}]
  set height [expr {min([$west_box yMax], [$east_box yMax]) - $y_low}]
  for {set position 0} {$position < $spare_channel_groups} {incr position} {
    lappend spare_sites [format comb%d%d $channel $position] $x \
      [expr {$y_low + round(($position + 0.5) * $height / $spare_channel_groups)}]
  }
  incr channel
}
if {$channel == 0} {
  error "no pin channel found in the SRAM comb"
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------

# Cells of a group stand side by side in rows of about spare_row_length,
# centred on the site; the legalizer then moves them and their neighbours
# to the nearest free sites.
set group_width 0
foreach {kind master count} $spare_mix {
  incr group_width [expr {$count * [[dict get $spare_master $kind] getWidth]}]
}
set pin_count 0
foreach {kind master count} $spare_mix {
  foreach mterm [[dict get $spare_master $kind] getMTerms] {
    if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
      incr pin_count $count
    }
  }
}
set tie_count   [expr {($pin_count + $spare_tie_fanout - 1) / $spare_tie_fanout}]
incr group_width [expr {$tie_count * [$spare_tie_master getWidth]}]
set row_count   [expr {max(1, int(ceil(double($group_width) / ($spare_row_length * $dbu))))}]
set row_width   [expr {$group_width / $row_count}]

set spare_cells {}
set spare_target [dict create]
set core_x [$core_box xMin]
set core_y [$core_box yMin]
foreach {group site_x site_y} $spare_sites {
  set x_start [expr {$core_x + (($site_x - $row_width / 2 - $core_x) / $site_width) * $site_width}]
  set y_start [expr {$core_y + (($site_y - $row_count * $row_height / 2 - $core_y) / $row_height) * $row_height}]
  set x $x_start
  set y $y_start
  set cells {}
  for {set tie 0} {$tie < $tie_count} {incr tie} {
    lappend cells ${group}_tielo_$tie $spare_tie_master
  }
  foreach {kind master count} $spare_mix {
    for {set copy 0} {$copy < $count} {incr copy} {
      lappend cells ${group}_${kind}_$copy [dict get $spare_master $kind]
    }
  }

  set tie_nets {}
  foreach {name master} $cells {
    set inst [odb::dbInst_create $block $master spare_$name]
    if {$x + [$master getWidth] > $x_start + $row_width + $site_width} {
      set x $x_start
      incr y $row_height
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set spare_target [$inst getName] [list $x $y]
    incr x [$master getWidth]
    lappend spare_cells $inst
    if {$master eq $spare_tie_master} {
      set net [odb::dbNet_create $block spare_${name}_net]
      [$inst findITerm L_LO] connect $net
      lappend tie_nets $net
    }
  }

  # Every input on a tie net, spare_tie_fanout to a tie cell
  set load 0
  foreach {name master} $cells {
    if {$master eq $spare_tie_master} {
      continue
    }
    foreach iterm [[$block findInst spare_$name] getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect [lindex $tie_nets [expr {$load / $spare_tie_fanout}]]
        incr load
      }
    }
  }
}
global_connect

# ----------------------------------------------------------------------------
# Legal placement
# ----------------------------------------------------------------------------

# The spares are locked once legal, so that no later legalization moves
# them. Gates and tie cells are kept from repair by dont_touch; the flops
# are not, because a dont_touch flop stops the tree builder (ODB-0370),
# and their clock pins are tied, so no tree reaches them.
detailed_placement

set spare_count 0
set spare_area  0.0
set worst_move  0
set protected   {}
set report [open $reports/spares.rpt w]
puts $report [format "%-28s %-18s %10s %10s %8s" cell master x_um y_um moved_um]
foreach inst $spare_cells {
  $inst setPlacementStatus LOCKED
  set master [$inst getMaster]
  if {[$master findMTerm CLK] eq "NULL"} {
    lappend protected [$inst getName]
  }
  lassign [dict get $spare_target [$inst getName]] x y
  lassign [$inst getLocation] placed_x placed_y
  set moved [expr {abs($placed_x - $x) + abs($placed_y - $y)}]
  set worst_move [expr {max($worst_move, $moved)}]
  incr spare_count
  set spare_area [expr {$spare_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  puts $report [format "%-28s %-18s %10.2f %10.2f %8.2f" [$inst getName] [$master getName] \
    [expr {$placed_x / double($dbu)}] [expr {$placed_y / double($dbu)}] [expr {$moved / double($dbu)}]]
}
close $report
set_dont_touch [get_cells $protected]

puts [format "spares: %d groups, %d cells, %.0f um2, largest move %.2f um" \
  [expr {[llength $spare_sites] / 3}] $spare_count $spare_area [expr {$worst_move / double($dbu)}]]
