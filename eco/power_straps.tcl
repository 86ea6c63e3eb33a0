# ============================================================================
# power_straps.tcl   Metal-only ECO: supply straps over IR hot spots
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]
source [file join [file dirname [info script]] settings.tcl]
source $::env(LAYOUT_HOOKS)

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------

define_corners slow fast
foreach lef_file $lef_files {
  read_lef $lef_file
}
foreach slow_lib $slow_lib_files {
  read_liberty -corner slow $slow_lib
  read_liberty -corner fast [string map [list ${sram_master}_slow_1p08V_125C ${sram_master}_fast_1p32V_m55C \
    slow_1p08V_3p0V_125C fast_1p32V_3p6V_m40C slow_1p08V_125C fast_1p32V_m40C] $slow_lib]
}
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : $thread_count}]

read_db $::env(LAYOUT_IN)
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_routing_layers -signal $signal_layers

set block   [ord::get_db_block]
set tech    [ord::get_db_tech]
set dbu     [$block getDbUnitsPerMicron]
set reports $::env(REPORTS)
file mkdir $reports

# Every cell with its master, place and orientation, to prove at the end
# that the ECO moved none
proc cell_list {} {
  set cells {}
  foreach inst [$::block getInsts] {
    lappend cells [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
  return [lsort -index 0 $cells]
}
set cells_before [cell_list]

proc um {value} {
  return [expr {round($value * $::dbu)}]
}

# The grid's own vias
set stack     [lmap name $stack_vias {$block findVia $name}]
set top_via       [$block findVia $top_via_name]
set short_top_via [$block findVia $short_top_via_name]
foreach via [concat $stack [list $top_via $short_top_via]] {
  if {$via eq "NULL"} {
    error "ECO a via of the grid is missing from the database"
  }
}

# ----------------------------------------------------------------------------
# Hot spots
# ----------------------------------------------------------------------------

set spots {}
set stream [open $::env(ECO_SPOTS)]
while {[gets $stream line] >= 0} {
  if {[string match #* $line] || [string trim $line] eq ""} continue
  set fields [split $line \t]
  if {[llength $fields] < 8} {
    error "ECO $::env(ECO_SPOTS): unparsed line '$line'"
  }
  lappend spots [lrange $fields 0 7]
}
close $stream
puts "ECO [llength $spots] hot spots"

# ----------------------------------------------------------------------------
# Existing supply shapes
# ----------------------------------------------------------------------------

# Boxes by net and layer, for the core straps' places and for clearances
set shapes   [dict create]
set blockers [dict create]
set own_tm1  [dict create]
set top_vias_before {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
      } else {
        set layers [list [[$box getTechLayer] getName]]
        dict lappend shapes $net_name,[lindex $layers 0] $corners
      }
      foreach layer $layers {
        dict lappend blockers $layer $corners
      }
      if {"TopMetal1" in $layers} {
        dict set own_tm1 $net_name,$corners 1
      }
      if {[$box isVia] && [lindex $layers 1] eq "TopMetal2"} {
        lappend top_vias_before $corners
      }
    }
  }
}

# Core straps of a net: the mesh's TopMetal1 columns and TopMetal2 rows,
# which start at the strap offset from the core's corner and alternate
# between the nets every half pitch
set core [$block getCoreArea]
proc strap_centres {net layer axis width} {
  set origin [expr {$axis eq "x" ? [$::core xMin] : [$::core yMin]}]
  set step   [expr {[um $::strap_pitch] / 2}]
  set centres {}
  foreach box [dict get $::shapes $net,$layer] {
    lassign $box x0 y0 x1 y1
    if {$axis eq "x" && $x1 - $x0 == [um $width] && $y1 - $y0 > [um 300]} {
      set centre [expr {($x0 + $x1) / 2}]
    } elseif {$axis eq "y" && $y1 - $y0 == [um $width] && $x1 - $x0 > [um 300]} {
      set centre [expr {($y0 + $y1) / 2}]
    } else {
      continue
    }
    set phase [expr {($centre - $origin - [um $::strap_offset]) % $step}]
    if {$phase <= 1 || $phase >= $step - 1} {
      lappend centres $centre
    }
  }
  return [lsort -integer -unique $centres]
}

set macros {}
set cell_boxes {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  lappend cell_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  if {[[$inst getMaster] getType] in {BLOCK PAD PAD_INPUT PAD_OUTPUT PAD_INOUT PAD_POWER PAD_SPACER COVER}} {
    set box [$inst getBBox]
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# The clock tree's longer nets stay as routed, so that the tree keeps its
# delays: no strap or stack may meet one. Leaf nets and short hops, such as
# those between the cells of a delay chain, may be routed again.
set shape  [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK" || [$net getWire] eq "NULL"} continue
  if {[lsearch -exact [lmap pattern $rerouted_clocks {string match $pattern [$net getName]}] 1] >= 0} continue
  if {[[$net getWire] getLength] < [um $short_clock_length]} continue
  $walker begin [$net getWire]
  while {[$walker next $shape]} {
    set corners [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      foreach layer [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]] {
        dict lappend blockers $layer $corners
      }
    } else {
      dict lappend blockers [[$shape getTechLayer] getName] $corners
    }
  }
}

# Blockers by layer and column of 10 um, for quick look-ups
set blocker_bin  [um 10]
set blocker_bins [dict create]
dict for {layer boxes} $blockers {
  foreach box $boxes {
    for {set column [expr {[lindex $box 0] / $blocker_bin}]} {$column <= [lindex $box 2] / $blocker_bin} {incr column} {
      dict lappend blocker_bins $layer,$column $box
    }
  }
}

proc blockers_near {layer x0 x1} {
  set boxes {}
  for {set column [expr {$x0 / $::blocker_bin}]} {$column <= $x1 / $::blocker_bin} {incr column} {
    if {[dict exists $::blocker_bins $layer,$column]} {
      lappend boxes {*}[dict get $::blocker_bins $layer,$column]
    }
  }
  return $boxes
}

proc overlaps {a b gap} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 + $gap && $bx0 < $ax1 + $gap && $ay0 < $by1 + $gap && $by0 < $ay1 + $gap}]
}

# Supply shapes of either net within the gap of a box
proc clear_of {box layer gap} {
  foreach shape [blockers_near $layer [expr {[lindex $box 0] - $gap}] [expr {[lindex $box 2] + $gap}]] {
    if {[overlaps $box $shape $gap]} {
      return 0
    }
  }
  return 1
}

# Free span of a column around a height, between macros, pads and other
# supply shapes on TopMetal1
proc free_span {net column half low high at} {
  set blocked {}
  foreach macro $::macros {
    lassign $macro x0 y0 x1 y1
    if {$x0 < $column + $half + [um $::macro_clearance] && $x1 > $column - $half - [um $::macro_clearance]} {
      lappend blocked [list [expr {$y0 - [um $::macro_clearance]}] [expr {$y1 + [um $::macro_clearance]}]]
    }
  }
  set reach [expr {$half + [um $::tm1_clearance]}]
  foreach shape [blockers_near TopMetal1 [expr {$column - $reach}] [expr {$column + $reach}]] {
    lassign $shape x0 y0 x1 y1
    if {[dict exists $::own_tm1 $net,$shape] && $x0 >= $column - $half && $x1 <= $column + $half} continue
    if {$x0 < $column + $half + [um $::tm1_clearance] && $x1 > $column - $half - [um $::tm1_clearance]} {
      lappend blocked [list [expr {$y0 - [um $::tm1_clearance]}] [expr {$y1 + [um $::tm1_clearance]}]]
    }
  }
  foreach span $blocked {
    lassign $span y0 y1
    if {$y0 <= $at && $y1 >= $at} {
      return {}
    }
    if {$y1 < $at} {
      set low [expr {max($low, $y1)}]
    } elseif {$y0 > $at} {
      set high [expr {min($high, $y0)}]
    }
  }
  return [list $low $high]
}

# ----------------------------------------------------------------------------
# Strap places
# ----------------------------------------------------------------------------

# A worst pin that no strap can reach may sit on a short row between the
# core ring and a macro. Its rails are drawn on in Metal1 to the ring's
# upright bar of their net, with a via stack onto the bar.
proc ring_links {net worst_x worst_y} {
  set half  [expr {[um $::strap_width] / 2}]
  set other [expr {$net eq "VDD" ? "VSS" : "VDD"}]
  set bars {}
  foreach box [dict get $::shapes $net,TopMetal1] {
    lassign $box x0 y0 x1 y1
    if {$x1 - $x0 >= [um $::ring_width] && $y1 - $y0 > [um 300]} {
      lappend bars $box
    }
  }
  set links {}
  foreach rail [dict get $::shapes $net,Metal1] {
    lassign $rail rx0 ry0 rx1 ry1
    if {abs(($ry0 + $ry1) / 2 - [um $worst_y]) > [um $::row_reach] || $rx0 > [um $worst_x] || $rx1 < [um $worst_x]} continue
    foreach bar $bars {
      lassign $bar bx0 by0 bx1 by1
      set centre [expr {($bx0 + $bx1) / 2}]
      if {$by0 > $ry0 || $by1 < $ry1} continue
      if {$centre < $rx0 && $rx0 - $centre <= [um $::link_reach]} {
        set link [list [expr {$centre - $half}] $ry0 $rx0 $ry1]
      } elseif {$centre > $rx1 && $centre - $rx1 <= [um $::link_reach]} {
        set link [list $rx1 $ry0 [expr {$centre + $half}] $ry1]
      } else {
        continue
      }
      set clear 1
      foreach shape [dict get $::shapes $other,Metal1] {
        if {[overlaps $link $shape [um $::stack_clearance]]} {
          set clear 0
        }
      }
      foreach cell $::cell_boxes {
        if {[overlaps $link $cell 0]} {
          set clear 0
        }
      }
      set pad [list [expr {$centre - $half}] $ry0 [expr {$centre + $half}] $ry1]
      foreach layer {Metal2 Metal3 Metal4 Metal5} {
        if {![clear_of $pad $layer [um $::stack_clearance]]} {
          set clear 0
        }
      }
      if {$clear} {
        lappend links [list $link $centre [expr {($ry0 + $ry1) / 2}]]
      }
    }
  }
  return $links
}

# Each new strap of a net stands beside a core strap of the other net, on
# its east side, so that either net has a strap every half pitch over the
# hot spot. It reaches from the net's TopMetal2 strap below the hot spot to
# the one above it.
# Rails of a net under a column that take a via stack
proc rails_at {net column low high} {
  set half [expr {[um $::strap_width] / 2}]
  set rails {}
  foreach rail [dict get $::shapes $net,Metal1] {
    lassign $rail x0 y0 x1 y1
    if {$y0 < $low || $y1 > $high || $x0 > $column - $half || $x1 < $column + $half} continue
    set clear 1
    foreach layer {Metal2 Metal3 Metal4 Metal5} {
      if {![clear_of [list [expr {$column - $half}] $y0 [expr {$column + $half}] $y1] $layer [um $::stack_clearance]]} {
        set clear 0
      }
    }
    if {$clear} {
      lappend rails $rail
    }
  }
  return $rails
}

# TopMetal2 straps of a net that a span covers whole
# Each is a via array's centre and the array, the short one where the
# span covers only part of the TopMetal2 strap
proc rows_in {net column low high} {
  set width [um $::tm2_strap_width]
  set short [um $::short_top_via_height]
  set half  [expr {[um $::strap_width] / 2}]
  set rows {}
  foreach row [strap_centres $net TopMetal2 y $::tm2_strap_width] {
    set bottom [expr {max($low, $row - $width / 2)}]
    set top    [expr {min($high, $row + $width / 2)}]
    if {$bottom == $row - $width / 2 && $top == $row + $width / 2} {
      set centre $row
      set via    $::top_via
      set height $width
    } elseif {$top - $bottom >= $short} {
      set centre [expr {$top == $row + $width / 2 ? $top - $short / 2 : $bottom + $short / 2}]
      set via    $::short_top_via
      set height $short
    } else {
      continue
    }
    set box [list [expr {$column - $half}] [expr {$centre - $height / 2}] [expr {$column + $half}] [expr {$centre + $height / 2}]]
    if {[lsearch -exact [lmap old $::top_vias_before {overlaps $box $old [um $::tm1_clearance]}] 1] >= 0} continue
    lappend rows [list $centre $via]
  }
  return $rows
}

# The nearest column to a place, within a shift, whose strap is free at the
# hot spot, covers a TopMetal2 strap of its net and meets a rail
proc fit_column {net place at below above shift {need {}}} {
  set width [um $::tm2_strap_width]
  set half  [expr {[um $::strap_width] / 2}]
  for {set offset 0} {$offset <= $shift} {incr offset [um $::fit_step]} {
    foreach sign {1 -1} {
      set column [expr {round(($place + $sign * $offset) / 10.0) * 10}]
      set span [free_span $net $column $half [expr {$below - $width}] [expr {$above + $width}] $at]
      if {$span eq {}} continue
      lassign $span low high
      set low  [expr {max($low, $below - $width / 2)}]
      set high [expr {min($high, $above + $width / 2)}]
      set box [list [expr {$column - $half}] $low [expr {$column + $half}] $high]
      if {[lsearch -exact [lmap made $::made_straps {overlaps $box $made [um $::tm1_clearance]}] 1] >= 0} continue
      if {[llength [rows_in $net $column $low $high]] == 0 || [llength [rails_at $net $column $low $high]] == 0} continue
      if {$need ne {} && [llength [rails_at $net $column [expr {$need - [um $::row_reach]}] \
                                    [expr {$need + [um $::row_reach]}]]] == 0} continue
      return [list $column $low $high]
    }
  }
  return {}
}

# A worst pin that no strap can reach may sit on a short row between the
# core ring and a macro. Its rails are drawn on in Metal1 to the ring's
# upright bar of their net, with a via stack onto the bar.
proc ring_links {net worst_x worst_y} {
  set half  [expr {[um $::strap_width] / 2}]
  set other [expr {$net eq "VDD" ? "VSS" : "VDD"}]
  set bars {}
  foreach box [dict get $::shapes $net,TopMetal1] {
    lassign $box x0 y0 x1 y1
    if {$x1 - $x0 >= [um $::ring_width] && $y1 - $y0 > [um 300]} {
      lappend bars $box
    }
  }
  set links {}
  foreach rail [dict get $::shapes $net,Metal1] {
    lassign $rail rx0 ry0 rx1 ry1
    if {abs(($ry0 + $ry1) / 2 - [um $worst_y]) > [um $::row_reach] || $rx0 > [um $worst_x] || $rx1 < [um $worst_x]} continue
    foreach bar $bars {
      lassign $bar bx0 by0 bx1 by1
      set centre [expr {($bx0 + $bx1) / 2}]
      if {$by0 > $ry0 || $by1 < $ry1} continue
      if {$centre < $rx0 && $rx0 - $centre <= [um $::link_reach]} {
        set link [list [expr {$centre - $half}] $ry0 $rx0 $ry1]
      } elseif {$centre > $rx1 && $centre - $rx1 <= [um $::link_reach]} {
        set link [list $rx1 $ry0 [expr {$centre + $half}] $ry1]
      } else {
        continue
      }
      set clear 1
      foreach shape [dict get $::shapes $other,Metal1] {
        if {[overlaps $link $shape [um $::stack_clearance]]} {
          set clear 0
        }
      }
      foreach cell $::cell_boxes {
        if {[overlaps $link $cell 0]} {
          set clear 0
        }
      }
      set pad [list [expr {$centre - $half}] $ry0 [expr {$centre + $half}] $ry1]
      foreach layer {Metal2 Metal3 Metal4 Metal5} {
        if {![clear_of $pad $layer [um $::stack_clearance]]} {
          set clear 0
        }
      }
      if {$clear} {
        lappend links [list $link $centre [expr {($ry0 + $ry1) / 2}]]
      }
    }
  }
  return $links
}

# Each new strap of a net stands beside a core strap of the other net, on
# its east side, so that either net has a strap every half pitch over the
# hot spot. A hot spot's worst pin farther than the reach from every strap
# of its net gets a strap of its own. Each strap reaches from the net's
# TopMetal2 strap below the hot spot to the one above it.
set made_straps {}
set ring_links_wanted [dict create]
set straps [dict create]
foreach spot $spots {
  lassign $spot name net x0 y0 x1 y1 worst_x worst_y
  set other [expr {$net eq "VDD" ? "VSS" : "VDD"}]
  set below {}
  set above {}
  foreach row [strap_centres $net TopMetal2 y $tm2_strap_width] {
    if {$row <= [um $y0]} { set below $row }
    if {$row >= [um $y1] && $above eq {}} { set above $row }
  }
  if {$below eq {} || $above eq {}} {
    puts "ECO $name: no $net TopMetal2 strap on both sides, skipped"
    continue
  }

  set columns [lmap centre [strap_centres $other TopMetal1 x $strap_width] {
    expr {$centre + [um $strap_shift]}
  }]
  set low  [expr {[um $x0] - [um $strap_reach]}]
  set high [expr {[um $x1] + [um $strap_reach]}]
  set wanted [lmap column $columns {expr {$column >= $low && $column <= $high ? $column : [continue]}}]
  if {[llength $wanted] == 0} {
    set best {}
    foreach column $columns {
      if {$best eq {} || abs($column - [um $worst_x]) < abs($best - [um $worst_x])} {
        set best $column
      }
    }
    set wanted [list $best]
  }
  set fitted {}
  foreach column $wanted {
    set fit [fit_column $net $column [um $worst_y] $below $above [um $fit_shift]]
    if {$fit eq {}} {
      puts "ECO $name: no $net strap fits within $fit_shift um of [expr {$column / double($dbu)}]"
    } else {
      lappend fitted $fit
    }
  }

  # Only a strap with a stack on the worst pin's own rails counts as near
  set rail_low  [expr {[um $worst_y] - [um $row_reach]}]
  set rail_high [expr {[um $worst_y] + [um $row_reach]}]
  set near {}
  foreach column [concat [lmap fit $fitted {lindex $fit 0}] [strap_centres $net TopMetal1 x $strap_width]] {
    if {abs($column - [um $worst_x]) <= [um $pin_reach] && [llength [rails_at $net $column $rail_low $rail_high]] > 0} {
      lappend near $column
    }
  }
  set gap [expr {[llength $near] > 0 ? 0 : [um $pin_reach] + 1}]
  if {$gap > [um $pin_reach]} {
    set fit [fit_column $net [um $worst_x] [um $worst_y] $below $above [um $pin_search] [um $worst_y]]
    if {$fit eq {}} {
      set fit [fit_column $net [um $worst_x] [um $worst_y] $below $above [um $pin_search]]
    }
    if {$fit eq {}} {
      set links [ring_links $net $worst_x $worst_y]
      puts "ECO $name: no $net strap fits within $pin_search um of the worst pin, [llength $links] rail links to the ring"
      foreach link $links {
        dict set ring_links_wanted $net,$link $name
      }
    } else {
      lappend fitted $fit
    }
  }

  foreach fit $fitted {
    lassign $fit column low high
    puts [format "ECO %s: %s strap at %.2f from %.2f to %.2f" $name $net \
      [expr {$column / double($dbu)}] [expr {$low / double($dbu)}] [expr {$high / double($dbu)}]]
    dict lappend straps $net,$column [list $low $high $name]
  }
}

# Columns of a net closer than a strap and its clearance become one
set joined [dict create]
foreach net {VDD VSS} {
  set last {}
  foreach column [lsort -integer [lmap key [dict keys $straps $net,*] {lindex [split $key ,] 1}]] {
    if {$last ne {} && $column - $last < [um $strap_width] + [um $tm1_clearance]} {
      dict lappend joined $net,$last {*}[dict get $straps $net,$column]
      continue
    }
    dict set joined $net,$column [dict get $straps $net,$column]
    set last $column
  }
}

# Overlapping spans of one column merge into one strap
set placed {}
dict for {key spans} $joined {
  lassign [split $key ,] net column
  set spans [lsort -integer -index 0 $spans]
  set merged {}
  foreach span $spans {
    lassign $span low high name
    if {[llength $merged] > 0 && $low <= [lindex $merged end 1]} {
      lset merged end 1 [expr {max([lindex $merged end 1], $high)}]
      lset merged end 2 "[lindex $merged end 2] $name"
    } else {
      lappend merged [list $low $high $name]
    }
  }
  foreach span $merged {
    lappend placed [list $net $column {*}$span]
  }
}

# ----------------------------------------------------------------------------
# Straps and vias
# ----------------------------------------------------------------------------

set half      [expr {[um $strap_width] / 2}]
set tm1       [$tech findLayer TopMetal1]
set new_boxes {}
set strap_count 0
set stack_count 0
set top_count   0
set skipped     0
set report [open $reports/power_straps.rpt w]
puts $report "net  x_um  y0_um  y1_um  stacks  top_vias  spots"
foreach strap $placed {
  lassign $strap net column low high names
  set box [list [expr {$column - $half}] $low [expr {$column + $half}] $high]

  # A strap that meets one made before, or that lost its rails when
  # columns were joined, moves to the nearest place that fits
  set rails [rails_at $net $column $low $high]
  set rows  [rows_in $net $column $low $high]
  set crowded [expr {[lsearch -exact [lmap made $made_straps {overlaps $box $made [um $tm1_clearance]}] 1] >= 0}]
  if {$crowded || [llength $rails] == 0 || [llength $rows] == 0} {
    set middle [expr {($low + $high) / 2}]
    set fit [fit_column $net $column $middle [expr {$low + [um $tm2_strap_width] / 2}] \
      [expr {$high - [um $tm2_strap_width] / 2}] [um $pin_search]]
    if {$fit eq {}} {
      puts "ECO strap $net at [expr {$column / double($dbu)}] fits nowhere near, skipped"
      incr skipped
      continue
    }
    lassign $fit column low high
    set box   [list [expr {$column - $half}] $low [expr {$column + $half}] $high]
    set rails [rails_at $net $column $low $high]
    set rows  [rows_in $net $column $low $high]
  }
  lappend made_straps $box

  set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
  odb::dbSBox_create $swire $tm1 {*}$box STRIPE
  lappend new_boxes [list TopMetal1 {*}$box]
  incr strap_count
  foreach rail $rails {
    lassign $rail rx0 ry0 rx1 ry1
    set centre_y [expr {($ry0 + $ry1) / 2}]
    foreach via $stack {
      odb::dbSBox_create $swire $via $column $centre_y STRIPE
    }
    foreach layer {Metal2 Metal3 Metal4 Metal5} {
      lappend new_boxes [list $layer [expr {$column - $half}] $ry0 [expr {$column + $half}] $ry1]
    }
  }
  set stacks [llength $rails]

  # Via arrays up to the net's TopMetal2 straps
  foreach row $rows {
    lassign $row centre via
    odb::dbSBox_create $swire $via $column $centre STRIPE
  }
  set tops [llength $rows]
  incr stack_count $stacks
  incr top_count $tops
  puts $report [format "%-4s %8.2f %8.2f %8.2f %4d %3d  %s" $net [expr {$column / double($dbu)}] \
    [expr {$low / double($dbu)}] [expr {$high / double($dbu)}] $stacks $tops $names]
}
set link_count 0
dict for {key name} $ring_links_wanted {
  lassign [split $key ,] net link
  lassign $link box centre centre_y
  set swire [odb::dbSWire_create [$block findNet $net] ROUTED]
  odb::dbSBox_create $swire [$tech findLayer Metal1] {*}$box STRIPE
  foreach via $stack {
    odb::dbSBox_create $swire $via $centre $centre_y STRIPE
  }
  lappend new_boxes [list Metal1 {*}$box]
  foreach layer {Metal2 Metal3 Metal4 Metal5} {
    lappend new_boxes [list $layer [expr {$centre - $half}] [lindex $box 1] [expr {$centre + $half}] [lindex $box 3]]
  }
  puts $report [format "%-4s link %.2f to %.2f at %.2f, stack at %.2f  %s" $net [expr {[lindex $box 0] / double($dbu)}] \
    [expr {[lindex $box 2] / double($dbu)}] [expr {$centre_y / double($dbu)}] [expr {$centre / double($dbu)}] $name]
  incr link_count
}
close $report
puts "ECO $strap_count straps, $stack_count via stacks, $top_count TopMetal2 via arrays, $link_count rail links, $skipped straps skipped"

# ----------------------------------------------------------------------------
# Signal wires in the way
# ----------------------------------------------------------------------------

# New shapes by layer, binned by x
set bin [um 10]
set bins [dict create]
foreach box $new_boxes {
  lassign $box layer x0 y0 x1 y1
  set gap [um [expr {$layer eq "TopMetal1" ? $tm1_clearance : $stack_clearance}]]
  set grown [list [expr {$x0 - $gap}] [expr {$y0 - $gap}] [expr {$x1 + $gap}] [expr {$y1 + $gap}]]
  for {set column [expr {[lindex $grown 0] / $bin}]} {$column <= [lindex $grown 2] / $bin} {incr column} {
    dict lappend bins $layer,$column $grown
  }
}

proc hits {layer x0 y0 x1 y1} {
  for {set column [expr {$x0 / $::bin}]} {$column <= $x1 / $::bin} {incr column} {
    if {![dict exists $::bins $layer,$column]} continue
    foreach box [dict get $::bins $layer,$column] {
      if {[overlaps [list $x0 $y0 $x1 $y1] $box 0]} {
        return 1
      }
    }
  }
  return 0
}

set in_way {}
set shape [odb::dbShape]
set walker [odb::dbWireShapeItr]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
  $walker begin [$net getWire]
  while {[$walker next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set layers [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]
    } else {
      set layers [list [[$shape getTechLayer] getName]]
    }
    foreach layer $layers {
      if {[hits $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]} {
        lappend in_way $net
        break
      }
    }
  }
}
set in_way [lsort -unique $in_way]
puts "ECO [llength $in_way] signal nets in the way of the new shapes"
set stream [open $reports/rerouted_nets.txt w]
foreach net $in_way {
  puts $stream [$net getName]
}
close $stream

# ----------------------------------------------------------------------------
# SRAM read nets routed round
# ----------------------------------------------------------------------------

# The route stage's global route sends some buffered SRAM read nets out of
# the crowded pin channel of SRAMs 2 and 3, over the macro on Metal5 and
# back. Routed again on their own they fit the channel's free tracks. A net
# counts as routed round where its wire is longer than twice its pins' span
# and the detour margin.
set detour_nets {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  foreach pin [$inst getITerms] {
    if {![string match A_DOUT* [[$pin getMTerm] getName]] || [$pin getNet] eq "NULL"} continue
    foreach load [[$pin getNet] getITerms] {
      set buffer [$load getInst]
      if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} continue
      set net [[$buffer findITerm X] getNet]
      set xs {}
      set ys {}
      foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
                      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      if {[$net getWire] ne "NULL" && [[$net getWire] getLength] > 2 * $span + [um $detour_margin]} {
        lappend detour_nets $net
      }
    }
  }
}
set stream [open $reports/detour_nets.txt w]
foreach net $detour_nets {
  puts $stream [format "%s %.1f" [$net getName] [expr {[[$net getWire] getLength] / double($dbu)}]]
}
close $stream
puts "ECO [llength $detour_nets] SRAM read nets routed round"

# ----------------------------------------------------------------------------
# Route again
# ----------------------------------------------------------------------------

foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
global_route -start_incremental
foreach net [lsort -unique [concat $in_way $detour_nets]] {
  odb::dbWire_destroy [$net getWire]
}
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
route_eco $reports/route_drc.rpt $route_iterations
mend_routing

# ----------------------------------------------------------------------------
# Paths that the new straps slowed
# ----------------------------------------------------------------------------

# The straps add coupling to the wires beside them. Nets of paths under the
# release's worst slack are routed once more, first, so that the router
# spaces them by slack. scan_en is static around every capture edge and is
# left out, as in the final stage's report.
foreach {cut resistance} $cut_rc {
  set_layer_rc -via $cut -resistance $resistance
}
define_process_corner -ext_model_index 0 nominal
set_false_path -from [get_ports scan_en]

proc slow_nets {} {
  extract_parasitics -ext_model_file $::extraction_rules
  set nominal $::reports/eco_nominal.spef
  write_spef $nominal
  set in [open $nominal]
  set text [read $in]
  close $in
  regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT [dict get $::corner_cap_scale slow] PF" scaled
  set out [open $::reports/eco_slow.spef w]
  puts -nonewline $out $scaled
  close $out
  read_spef -corner slow $::reports/eco_slow.spef
  set nets {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count $::slow_path_count \
                      -slack_max $::slow_path_slack -sort_by_slack] {
    foreach pin [[$path_end path] pins] {
      set net [$::block findNet [get_full_name [get_nets -of_objects $pin]]]
      if {$net ne "NULL" && [$net getSigType] ne "CLOCK" && [$net getWire] ne "NULL"} {
        lappend nets $net
      }
    }
  }
  return [lsort -unique $nets]
}

set slow [slow_nets]
puts [format "ECO worst slack %.3f ns, %d nets on paths under %.2f ns" \
  [sta::worst_slack_cmd max] [llength $slow] $slow_path_slack]
if {[llength $slow] > 0} {
  global_route -start_incremental
  foreach net $slow {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  route_eco $reports/route_drc_timing.rpt $route_iterations [lmap net $slow {$net getName}]
  mend_routing
  set slow [slow_nets]
  puts [format "ECO worst slack %.3f ns after the second route, %d nets on paths under %.2f ns" \
    [sta::worst_slack_cmd max] [llength $slow] $slow_path_slack]
  report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack \
    -fields {capacitance slew} -digits 3 > $reports/eco_setup.rpt
}

detailed_route -check_only -output_drc $reports/route_drc_check.rpt
set stream [open $reports/route_drc_check.rpt]
set violations [regexp -all -line {^violation type} [read $stream]]
close $stream
set antenna_nets  [check_antennas -report_file $reports/antenna_eco.rpt]
set wiring_faults [count_wiring_faults]
puts "ECO router_violations $violations antenna_nets $antenna_nets wiring_faults $wiring_faults"

set stream [open $reports/detour_nets.txt a]
puts $stream "after the route:"
foreach net $detour_nets {
  puts $stream [format "%s %.1f" [$net getName] [expr {[[$net getWire] getLength] / double($dbu)}]]
}
close $stream

set cells_after [cell_list]
if {$cells_after ne $cells_before} {
  set changed 0
  foreach cell [lmap c $cells_after {expr {$c in $cells_before ? [continue] : $c}}] {
    puts "ECO changed cell: $cell"
    incr changed
  }
  error "ECO the cells changed: [llength $cells_before] before, [llength $cells_after] after, $changed new or altered"
}
puts "ECO cells unchanged: [llength $cells_after]"

write_db $::env(LAYOUT_OUT)
