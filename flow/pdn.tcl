# ============================================================================
# pdn.tcl   Supply ring, mesh, pad links and SRAM straps
# ============================================================================

source [file join [file dirname [info script]] libraries.tcl]

read_db $::env(LAYOUT_IN)

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$}       -power
add_global_connection -net VSS -pin_pattern {^VSS$}       -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins $grid_layers -connect_to_pads
add_pdn_ring -grid core -layers $grid_layers -widths $ring_width -spacings $ring_spacing \
  -core_offsets $ring_offset -connect_to_pads
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
  -offset $strap_offset -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width $strap_width -pitch $strap_pitch \
  -offset [expr {$strap_offset + $half_pitch_shift}] -nets {VDD VSS} -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal2 -width $tm2_strap_width -pitch $strap_pitch \
  -offset $strap_offset -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {TopMetal1 TopMetal2}

# ----------------------------------------------------------------------------
# SRAM grids
# ----------------------------------------------------------------------------

# Unrotated macros carry their supply bars upright on Metal4, so Metal5
# straps cross them. On rotated ones the bars lie parallel to Metal5, and
# TopMetal1 straps cross them instead with stacked vias down to Metal4.
define_pdn_grid -name sram_upright -macro -cells $sram_master -orient {R0 MX MY R180} \
  -halo 2.0 -grid_over_boundary
add_pdn_stripe -grid sram_upright -layer Metal5 -width $sram_strap_width \
  -pitch $sram_strap_pitch -offset 10.0
add_pdn_stripe -grid sram_upright -layer TopMetal1 -width $strap_width \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid sram_upright -layers {Metal4 Metal5}
add_pdn_connect -grid sram_upright -layers {Metal5 TopMetal1}
add_pdn_connect -grid sram_upright -layers {TopMetal1 TopMetal2}

define_pdn_grid -name sram_rotated -macro -cells $sram_master -orient {R90 R270 MXR90 MYR90} \
  -halo 2.0 -grid_over_boundary
add_pdn_stripe -grid sram_rotated -layer TopMetal1 -width $sram_strap_width \
  -pitch $sram_strap_pitch -offset 10.0
add_pdn_connect -grid sram_rotated -layers {Metal4 TopMetal1}
add_pdn_connect -grid sram_rotated -layers {TopMetal1 TopMetal2}

pdngen

# ----------------------------------------------------------------------------
# Inner edges of the ring
# ----------------------------------------------------------------------------

# The grid tool rings the core's bounding box and cuts the ring where it
# meets the reserved corner. Each net's ring is closed along the two inner
# edges of the L, at the same distance from the core as on the outer edges.
set block    [ord::get_db_block]
set dbu      [$block getDbUnitsPerMicron]
set core_x   [[$block getCoreArea] xMin]
set inner_x  [expr {round(($reserved_x + $l_gap) * $dbu)}]
set inner_y  [expr {round(($reserved_y - $l_gap) * $dbu)}]
set tech     [ord::get_db_tech]

foreach net_name {VDD VSS} {
  set net   [$block findNet $net_name]
  set west  {}
  set north {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ne "RING"} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer eq "TopMetal1" && ($west eq {} || [$box xMin] < [$west xMin])} {
        set west $box
      }
      if {$layer eq "TopMetal2" && ($north eq {} || [$box yMax] > [$north yMax])} {
        set north $box
      }
    }
  }

  set half     [expr {([$west xMax] - [$west xMin]) / 2}]
  set west_x   [expr {([$west xMin] + [$west xMax]) / 2}]
  set north_y  [expr {([$north yMin] + [$north yMax]) / 2}]
  set distance [expr {$core_x - $west_x}]
  set edge_x   [expr {$inner_x - $distance}]
  set edge_y   [expr {$inner_y + $distance}]

  set swire [lindex [$net getSWires] 0]
  odb::dbSBox_create $swire [$tech findLayer TopMetal2] \
    [expr {$west_x - $half}] [expr {$edge_y - $half}] [expr {$edge_x + $half}] [expr {$edge_y + $half}] RING
  odb::dbSBox_create $swire [$tech findLayer TopMetal1] \
    [expr {$edge_x - $half}] [expr {$edge_y - $half}] [expr {$edge_x + $half}] [expr {$north_y + $half}] RING
}

# Mesh straps that fall into the band between the reserved corner and the L
# run beside the new edges closer than TopMetal spacing allows (TM1.b and
# TM2.bR in the decks of run 6). A TopMetal1 strap that starts there feeds
# few cells, if any, and goes with all of its vias; a TopMetal2 strap starts
# clear of the edges instead, and the vias of its removed part on that layer
# go with it, in any grid of the net.
set band_x    [expr {round($reserved_x * $dbu)}]
set band_y    [expr {round($reserved_y * $dbu)}]
set band_clear [expr {round(5.0 * $dbu)}]
set edges_end [expr {$inner_x + $band_clear}]

# The grid's straps are the nets' pin shapes too, so a pin box goes or is
# cut with its strap.
proc cut_band {net layer x0 y0 x1 y1 keep_x all_vias} {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] || [$box xMin] < $x0 || [$box xMax] > $keep_x || [$box yMin] < $y0 || [$box yMax] > $y1} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      if {$all_vias || [$via getTopLayer] eq $layer || [$via getBottomLayer] eq $layer} {
        odb::dbSBox_destroy $box
      }
    }
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box getTechLayer] eq $layer && [$box xMin] == $x0 && [$box yMin] == $y0
            && [$box xMax] == $x1 && [$box yMax] == $y1} {
          odb::dbBox_destroy $box
          if {$x1 > $keep_x} {
            odb::dbBox_create $bpin $layer $keep_x $y0 $x1 $y1
          }
        }
      }
    }
  }
}

set in_band {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ne "STRIPE"} {
        continue
      }
      set layer [$box getTechLayer]
      if {([$layer getName] eq "TopMetal1" && [$box xMin] >= $band_x && [$box xMin] < $inner_x
           && [$box yMin] >= $inner_y - 4 * $band_clear)
          || ([$layer getName] eq "TopMetal2" && [$box yMin] >= $inner_y && [$box yMax] <= $band_y
              && [$box xMin] < $edges_end && [$box xMax] > $edges_end)} {
        lappend in_band [list $net_name $swire $box $layer]
      }
    }
  }
}

foreach entry $in_band {
  lassign $entry net_name swire box layer
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  odb::dbSBox_destroy $box
  if {[$layer getName] eq "TopMetal1"} {
    cut_band [$block findNet $net_name] $layer $x0 $y0 $x1 $y1 $x1 1
  } else {
    cut_band [$block findNet $net_name] $layer $x0 $y0 $x1 $y1 $edges_end 0
    odb::dbSBox_create $swire $layer $edges_end $y0 $x1 $y1 STRIPE
  }
}

# ----------------------------------------------------------------------------
# Pad links on the south and north edges
# ----------------------------------------------------------------------------

# The grid tool joins the ring to the pad rails along the west and east
# edges only, so the south arm drew its current along the ring from the
# corners. That made hot spots VDD-1 and VSS-1 of run 6 and raised the
# smaller ones around them (doc/ir_report.rst). Each core supply pad on the
# south and north edges is joined to its own ring here: VDD on TopMetal2
# from the pad's TopMetal2 rail to the outer ring, VSS on TopMetal1 from
# the pad's rail to the inner ring, clear of the VDD straps.
set core_area [$block getCoreArea]
set link_inset [expr {round(5.0 * $dbu)}]
set strap_gap  [expr {round(3.0 * $dbu)}]

# TopMetal1 and TopMetal2 wider than 30 um need slits (Slt.c), so each link
# is drawn as straps of about 22 um and at most 29 um, 6 um apart: more than
# the 5 um that TopMetal2 keeps beside a wide line (TM2.bR). A gap never
# falls on a wire of the link's own net, which would close it to a notch.
set piece_target [expr {round(22.0 * $dbu)}]
set piece_max    [expr {round(29.0 * $dbu)}]
set piece_min    [expr {round(8.0 * $dbu)}]
set piece_gap    [expr {round(6.0 * $dbu)}]
set own_space    [expr {round(2.0 * $dbu)}]
set grid_step    10

proc grid_down {value} {
  return [expr {int(floor($value / double($::grid_step))) * $::grid_step}]
}

proc grid_up {value} {
  return [expr {int(ceil($value / double($::grid_step))) * $::grid_step}]
}

# Splits low..high into straps with piece_gap between them, on a 10 nm grid.
# avoid holds {low high} spans that no gap may touch; a gap that meets one
# moves to its nearer side. The count of straps that gives about
# piece_target each is tried first, then one fewer and one or two more.
proc try_pieces {low high avoid count} {
  set width [expr {$high - $low}]
  set piece [expr {($width - ($count - 1) * $::piece_gap) / double($count)}]
  set starts [list $low]
  set ends {}
  for {set i 1} {$i < $count} {incr i} {
    set gap_low [grid_down [expr {$low + $i * $piece + ($i - 1) * $::piece_gap}]]
    for {set round 0} {$round < 4} {incr round} {
      set moved 0
      foreach span $avoid {
        lassign $span a b
        if {$gap_low < $b && $gap_low + $::piece_gap > $a} {
          set before [grid_down [expr {$a - $::piece_gap}]]
          set after  [grid_up $b]
          set gap_low [expr {$gap_low - $before <= $after - $gap_low ? $before : $after}]
          set moved 1
        }
      }
      if {!$moved} break
    }
    lappend ends $gap_low
    lappend starts [expr {$gap_low + $::piece_gap}]
  }
  lappend ends $high
  set pieces {}
  foreach a $starts b $ends {
    if {$b - $a > $::piece_max || $b - $a < $::piece_min} {
      return {}
    }
    lappend pieces [list $a $b]
  }
  return $pieces
}

proc link_pieces {low high avoid} {
  set count [expr {int(ceil(($high - $low + $::piece_gap) / double($::piece_target + $::piece_gap)))}]
  foreach tried [list $count [expr {$count - 1}] [expr {$count + 1}] [expr {$count + 2}]] {
    if {$tried < 1} {
      continue
    }
    set pieces [try_pieces $low $high $avoid $tried]
    if {[llength $pieces] > 0} {
      return $pieces
    }
  }
  error "PDN no split of the link [expr {$low / 1000.0}] to [expr {$high / 1000.0}] um into straps of 8 to 29 um"
}

# Upright wires of a net on one layer that reach into the rows low..high,
# as spans in x widened by the layer's spacing; the rings, which cross the
# links, close their gaps at one end and are left out.
proc own_spans {net_name layer low high} {
  set spans {}
  foreach swire [[$::block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq $layer && [$wire getDY] > [$wire getDX]
          && [$wire yMax] > $low && [$wire yMin] < $high} {
        lappend spans [list [expr {[$wire xMin] - $::own_space}] [expr {[$wire xMax] + $::own_space}]]
      }
    }
  }
  return $spans
}

proc ring_box {net_name layer side} {
  set found {}
  foreach swire [[$::block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [$box getWireShapeType] ne "RING" || [[$box getTechLayer] getName] ne $layer} {
        continue
      }
      if {$found eq {} || ($side eq "south" && [$box yMin] < [$found yMin])
                       || ($side eq "north" && [$box yMax] > [$found yMax])} {
        set found $box
      }
    }
  }
  return $found
}

proc rail_box {inst pin layer side} {
  set found {}
  foreach geometry [[$inst findITerm $pin] getGeometries] {
    lassign $geometry shape_layer box
    if {[$shape_layer getName] ne $layer} {
      continue
    }
    if {$found eq {} || ($side eq "south" && [$box yMax] > [$found yMax])
                     || ($side eq "north" && [$box yMin] < [$found yMin])} {
      set found $box
    }
  }
  return $found
}

proc free_spans {low high boxes gap} {
  set spans [list [list $low $high]]
  foreach box $boxes {
    set cut_low  [expr {[$box xMin] - $gap}]
    set cut_high [expr {[$box xMax] + $gap}]
    set next {}
    foreach span $spans {
      lassign $span a b
      if {$cut_high <= $a || $cut_low >= $b} {
        lappend next $span
        continue
      }
      if {$cut_low > $a} { lappend next [list $a $cut_low] }
      if {$cut_high < $b} { lappend next [list $cut_high $b] }
    }
    set spans $next
  }
  return $spans
}

# The grid tool would join a VSS link to the ring at the one via of the
# mesh strap inside it. Each link gets an array of its own width instead,
# built like the ring's corner vias.
set ring_via {}
foreach swire [[$block findNet VSS] getSWires] {
  foreach box [$swire getWires] {
    if {[$box isVia] && [$box getWireShapeType] eq "RING" && [$box getBlockVia] ne "NULL"} {
      set ring_via [$box getBlockVia]
    }
  }
}

foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master ni {sg13g2_IOPadVdd sg13g2_IOPadVss}} {
    continue
  }
  set box [$inst getBBox]
  if {[$box yMax] <= [$core_area yMin]} {
    set side south
  } elseif {[$box yMin] >= [$core_area yMax]} {
    set side north
  } else {
    continue
  }

  if {$master eq "sg13g2_IOPadVdd"} {
    set rail [rail_box $inst vdd TopMetal2 $side]
    set ring [ring_box VDD TopMetal2 $side]
    set low  [expr {$side eq "south" ? [$rail yMin] : [$ring yMin]}]
    set high [expr {$side eq "south" ? [$ring yMax] : [$rail yMax]}]
    foreach piece [link_pieces [$rail xMin] [$rail xMax] [own_spans VDD TopMetal2 $low $high]] {
      lassign $piece a b
      odb::dbSBox_create [lindex [[$block findNet VDD] getSWires] 0] [$tech findLayer TopMetal2] \
        $a $low $b $high STRIPE
    }
    continue
  }

  set rail [rail_box $inst vss TopMetal1 $side]
  set ring [ring_box VSS TopMetal2 $side]
  set low  [expr {$side eq "south" ? [$rail yMin] : [$ring yMin]}]
  set high [expr {$side eq "south" ? [$ring yMax] : [$rail yMax]}]
  set blocking {}
  foreach swire [[$block findNet VDD] getSWires] {
    foreach wire [$swire getWires] {
      if {![$wire isVia] && [[$wire getTechLayer] getName] eq "TopMetal1"
          && [$wire yMax] > $low && [$wire yMin] < $high} {
        lappend blocking $wire
      }
    }
  }

  set swire [lindex [[$block findNet VSS] getSWires] 0]
  set own [own_spans VSS TopMetal1 $low $high]
  set pieces {}
  foreach span [free_spans [expr {[$rail xMin] + $link_inset}] [expr {[$rail xMax] - $link_inset}] \
                  $blocking $strap_gap] {
    lassign $span a b
    if {$b - $a < 10 * $dbu} {
      continue
    }

    # An end that stops short of a VSS strap by less than the layer's
    # spacing would leave a notch, so it is drawn onto that strap.
    foreach strap $own {
      set strap_low  [expr {[lindex $strap 0] + $own_space}]
      set strap_high [expr {[lindex $strap 1] - $own_space}]
      if {$strap_high < $a && $strap_high + $own_space > $a} {
        set a $strap_low
      }
      if {$strap_low > $b && $strap_low - $own_space < $b} {
        set b $strap_high
      }
    }
    lappend pieces {*}[link_pieces $a $b $own]
  }
  foreach piece $pieces {
    lassign $piece a b
    odb::dbSBox_create $swire [$tech findLayer TopMetal1] $a $low $b $high STRIPE
    foreach wire [$swire getWires] {
      if {[$wire isVia] && [$wire xMax] > $a && [$wire xMin] < $b
          && [$wire yMin] >= [$ring yMin] && [$wire yMax] <= [$ring yMax]} {
        odb::dbSBox_destroy $wire
      }
    }
    set params [$ring_via getViaParams]
    set pitch  [expr {[$params getXCutSize] + [$params getXCutSpacing]}]
    set edge   [expr {2 * max([$params getXBottomEnclosure], [$params getXTopEnclosure])}]
    $params setNumCutCols [expr {($b - $a - $edge + [$params getXCutSpacing]) / $pitch}]
    set via [odb::dbVia_create $block "pad_link_[$inst getName]_$a"]
    $via setViaGenerateRule [$ring_via getViaGenerateRule]
    $via setViaParams $params
    odb::dbSBox_create $swire $via [expr {($a + $b) / 2}] [expr {([$ring yMin] + [$ring yMax]) / 2}] STRIPE
  }
}

# ----------------------------------------------------------------------------
# Rail straps over the south arm
# ----------------------------------------------------------------------------

# The south arm holds the sync search, the wobble channel and the comb's pin
# channels, and its rails carry the densest current of the core. A cell there
# draws through the via stacks at the ends of its rail segment, so each
# Metal1 rail below the L's inner edge gets a stack at most rail_gap_max from
# the next one and at most rail_end_max from its end. A TopMetal1 strap of
# the rail's net is added at the middle of every longer segment, with a via
# stack at each rail of that net that it crosses; the pass below joins it to
# the TopMetal2 straps. The mesh leaves 45.8 um between two stacks of a net,
# and a rail that starts at an SRAM halo in a pin channel reaches its first
# stack only after about 40 um.
set tm1        [$tech findLayer TopMetal1]
set gap_max    [expr {round($rail_gap_max * $dbu)}]
set end_max    [expr {round($rail_end_max * $dbu)}]
set half_strap [expr {round($strap_width * $dbu / 2)}]
set clearance  [expr {round($rail_clearance * $dbu)}]
set row_pitch  [expr {2 * [[[lindex [$block getRows] 0] getSite] getHeight]}]

# Whether a new strap would come closer to a TopMetal1 shape of either net
# than rail_clearance
proc tm1_blocked {x y0 y1} {
  set low  [expr {$x - $::half_strap - $::clearance}]
  set high [expr {$x + $::half_strap + $::clearance}]
  set y0   [expr {$y0 - $::clearance}]
  set y1   [expr {$y1 + $::clearance}]
  foreach net_name {VDD VSS} {
    foreach swire [[$::block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [$box getTechLayer] eq $::tm1 && [$box xMax] > $low && [$box xMin] < $high
            && [$box yMax] > $y0 && [$box yMin] < $y1} {
          return 1
        }
      }
    }
  }
  return 0
}

set added_straps 0
foreach net_name {VDD VSS} {
  set net   [$block findNet $net_name]
  set swire [lindex [$net getSWires] 0]

  # Rails, via stacks and the vias of one stack, bottom up
  set rails  {}
  set stacks [dict create]
  set stack  [dict create]
  foreach wire [concat {*}[lmap one [$net getSWires] {$one getWires}]] {
    if {![$wire isVia]} {
      if {[$wire getWireShapeType] eq "FOLLOWPIN" && [$wire yMax] < $inner_y} {
        lappend rails [list [expr {([$wire yMin] + [$wire yMax]) / 2}] [$wire xMin] [$wire xMax]]
      }
      continue
    }
    # A stack's arrays fill its strap's width to within one cut pitch
    set via [$wire getBlockVia]
    if {$via eq "NULL" || [$wire getDX] > 2 * $half_strap + 100 || [$wire getDX] < 2 * $half_strap - 500} {
      continue
    }
    set bottom [[$via getBottomLayer] getName]
    if {$bottom in {Metal1 Metal2 Metal3 Metal4 Metal5}} {
      dict set stack $bottom $via
    }
    if {$bottom eq "Metal1"} {
      dict lappend stacks [expr {([$wire yMin] + [$wire yMax]) / 2}] [expr {([$wire xMin] + [$wire xMax]) / 2}]
    }
  }

  # Middle of every long segment, with the rails that want a strap there
  set wanted [dict create]
  foreach rail $rails {
    lassign $rail y x0 x1
    set xs {}
    if {[dict exists $stacks $y]} {
      foreach x [lsort -integer -unique [dict get $stacks $y]] {
        if {$x >= $x0 && $x <= $x1} {
          lappend xs $x
        }
      }
    }
    if {[llength $xs] == 0} {
      continue
    }
    set points [concat $x0 $xs $x1]
    for {set i 0} {$i < [llength $points] - 1} {incr i} {
      set a [lindex $points $i]
      set b [lindex $points [expr {$i + 1}]]
      set limit [expr {$i == 0 || $i == [llength $points] - 2 ? $end_max : $gap_max}]
      if {$b - $a > $limit} {
        dict lappend wanted [expr {($a + $b) / 2 / 10 * 10}] $y
      }
    }
  }

  # One strap over each run of rails that want the same x
  dict for {x ys} $wanted {
    set ys [lsort -integer -unique $ys]
    set runs {}
    set run [list [lindex $ys 0]]
    foreach y [lrange $ys 1 end] {
      if {$y - [lindex $run end] > $row_pitch} {
        lappend runs $run
        set run {}
      }
      lappend run $y
    }
    lappend runs $run
    foreach run $runs {
      if {[llength $run] < 2} {
        continue
      }
      # Nearest place within a few microns that keeps clear of the grid,
      # else the run shortened by a rail at each end, where the mesh and the
      # SRAM straps stop
      set place {}
      for {set trim 0} {$trim < 3 && $place eq {} && [llength $run] > 2 * $trim + 1} {incr trim} {
        set y0 [expr {[lindex $run $trim] - $row_pitch / 4}]
        set y1 [expr {[lindex $run end-$trim] + $row_pitch / 4}]
        foreach shift {0 500 -500 1000 -1000 1500 -1500 2000 -2000 3000 -3000 4000 -4000} {
          if {![tm1_blocked [expr {$x + $shift}] $y0 $y1]} {
            set place [expr {$x + $shift}]
            break
          }
        }
      }
      if {$place eq {}} {
        puts "PDN no room for a $net_name rail strap at [expr {$x / double($dbu)}] um"
        continue
      }
      odb::dbSBox_create $swire $tm1 [expr {$place - $half_strap}] $y0 [expr {$place + $half_strap}] $y1 STRIPE
      foreach rail $rails {
        lassign $rail y rail_x0 rail_x1
        if {$y >= $y0 && $y <= $y1 && $rail_x0 <= $place - $half_strap && $rail_x1 >= $place + $half_strap} {
          foreach bottom {Metal1 Metal2 Metal3 Metal4 Metal5} {
            odb::dbSBox_create $swire [dict get $stack $bottom] $place $y STRIPE
          }
        }
      }
      incr added_straps
    }
  }
}
puts "PDN added $added_straps rail straps over the south arm"

# ----------------------------------------------------------------------------
# Straps beside a ring edge of their own net
# ----------------------------------------------------------------------------

# A strap that runs beside a ring edge of its own net closer than the
# layer's spacing leaves a gap that the decks count as a fault. Where strap,
# gap and ring together stay within the slit width, the gap is filled.
# Where they would merge into a shape wider than that (Slt.c), the strap is
# narrowed along the edge to the spacing of wide lines instead, and its
# TopVia2 arrays there are redrawn by the via pass below.
set slit_max    [expr {round($slit_width_max * $dbu)}]
set wide_space  [expr {round($wide_line_spacing * $dbu)}]
set strap_trims 0
set strap_fills 0

foreach net_name {VDD VSS} {
  set net   [$block findNet $net_name]
  set swire [lindex [$net getSWires] 0]
  foreach layer_name {TopMetal1 TopMetal2} {
    set layer   [$tech findLayer $layer_name]
    set spacing [$layer getSpacing]
    set rings   {}
    set straps  {}
    foreach box [concat {*}[lmap one [$net getSWires] {$one getWires}]] {
      if {[$box isVia] || [$box getTechLayer] ne $layer} {
        continue
      }
      switch [$box getWireShapeType] {
        RING   { lappend rings $box }
        STRIPE { lappend straps $box }
      }
    }

    foreach strap $straps {
      set across_y [expr {[$strap xMax] - [$strap xMin] > [$strap yMax] - [$strap yMin]}]
      set trim {}
      foreach ring $rings {
        # Coordinates along the strap (a) and across it (c)
        if {$across_y} {
          lassign [list [$strap xMin] [$strap xMax] [$strap yMin] [$strap yMax]] sa0 sa1 sc0 sc1
          lassign [list [$ring xMin] [$ring xMax] [$ring yMin] [$ring yMax]] ra0 ra1 rc0 rc1
        } else {
          lassign [list [$strap yMin] [$strap yMax] [$strap xMin] [$strap xMax]] sa0 sa1 sc0 sc1
          lassign [list [$ring yMin] [$ring yMax] [$ring xMin] [$ring xMax]] ra0 ra1 rc0 rc1
        }
        if {($ra1 - $ra0 > $rc1 - $rc0) != 1 || $ra1 <= $sa0 || $ra0 >= $sa1} {
          continue
        }
        if {$sc1 <= $rc0} {
          set gap [expr {$rc0 - $sc1}]
          set side high
        } elseif {$sc0 >= $rc1} {
          set gap [expr {$sc0 - $rc1}]
          set side low
        } else {
          continue
        }
        if {$gap >= $wide_space} {
          continue
        }
        set a0 [expr {max($sa0, $ra0)}]
        set a1 [expr {min($sa1, $ra1)}]
        if {($sc1 - $sc0) + $gap + ($rc1 - $rc0) <= $slit_max} {
          if {$gap > 0 && $gap < $spacing} {
            set c0 [expr {$side eq "high" ? $sc1 : $rc1}]
            set c1 [expr {$side eq "high" ? $rc0 : $sc0}]
            if {$across_y} {
              odb::dbSBox_create $swire $layer $a0 $c0 $a1 $c1 STRIPE
            } else {
              odb::dbSBox_create $swire $layer $c0 $a0 $c1 $a1 STRIPE
            }
            incr strap_fills
          }
          continue
        }
        # The narrowed part reaches a spacing past the edge's ends, so that
        # the strap's full width keeps clear of the ring's corners.
        set edge [expr {$side eq "high" ? $rc0 - $wide_space : $rc1 + $wide_space}]
        lappend trim [list [expr {max($sa0, $a0 - $wide_space)}] [expr {min($sa1, $a1 + $wide_space)}] $side $edge]
      }
      if {$trim eq {}} {
        continue
      }
      if {[llength $trim] > 1} {
        error "PDN strap at [expr {$sc0 / double($dbu)}] um meets [llength $trim] ring edges of $net_name"
      }
      lassign [lindex $trim 0] t0 t1 side edge
      if {$side eq "high"} {
        set pieces [list [list $sa0 $t0 $sc0 $sc1] [list $t0 $t1 $sc0 $edge] [list $t1 $sa1 $sc0 $sc1]]
      } else {
        set pieces [list [list $sa0 $t0 $sc0 $sc1] [list $t0 $t1 $edge $sc1] [list $t1 $sa1 $sc0 $sc1]]
      }
      if {$edge - $sc0 <= 0 || $sc1 - $edge <= 0} {
        error "PDN no room to narrow the $net_name strap at [expr {$sc0 / double($dbu)}] um"
      }

      # Vias that met the removed part
      foreach box [concat {*}[lmap one [$net getSWires] {$one getWires}]] {
        if {![$box isVia]} {
          continue
        }
        if {$across_y} {
          lassign [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]] va0 va1 vc0 vc1
        } else {
          lassign [list [$box yMin] [$box yMax] [$box xMin] [$box xMax]] va0 va1 vc0 vc1
        }
        if {$va1 <= $t0 || $va0 >= $t1 || $vc1 <= $sc0 || $vc0 >= $sc1} {
          continue
        }
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        if {[$via getTopLayer] ne $layer && [$via getBottomLayer] ne $layer} {
          continue
        }
        if {[[$via getTopLayer] getName] ne "TopMetal2" || [[$via getBottomLayer] getName] ne "TopMetal1"} {
          error "PDN a via other than TopVia2 meets the narrowed $net_name strap"
        }
        odb::dbSBox_destroy $box
      }

      # The strap's pin box, which the via pass reads too, is cut with it
      set pin_boxes {}
      foreach bterm [$net getBTerms] {
        foreach bpin [$bterm getBPins] {
          foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] eq $layer && [$box xMin] == [$strap xMin] && [$box yMin] == [$strap yMin]
                && [$box xMax] == [$strap xMax] && [$box yMax] == [$strap yMax]} {
              lappend pin_boxes [list $bpin $box]
            }
          }
        }
      }
      foreach entry $pin_boxes {
        odb::dbBox_destroy [lindex $entry 1]
      }

      odb::dbSBox_destroy $strap
      foreach piece $pieces {
        lassign $piece p0 p1 q0 q1
        if {$p1 <= $p0} {
          continue
        }
        set box [expr {$across_y ? [list $p0 $q0 $p1 $q1] : [list $q0 $p0 $q1 $p1]}]
        odb::dbSBox_create $swire $layer {*}$box STRIPE
        foreach entry $pin_boxes {
          odb::dbBox_create [lindex $entry 0] $layer {*}$box
        }
      }
      incr strap_trims
    }
  }
}
puts "PDN filled $strap_fills gaps and narrowed $strap_trims straps beside the ring edges"

# ----------------------------------------------------------------------------
# Vias of the added shapes
# ----------------------------------------------------------------------------

# TopMetal1 to TopMetal2 wherever the ring's inner edges, the links and the
# rail straps cross shapes of their own net
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name ring_joints -existing
add_pdn_connect -grid ring_joints -layers {TopMetal1 TopMetal2}
pdngen

# ----------------------------------------------------------------------------
# No via under a bond pad
# ----------------------------------------------------------------------------

# The last pass joins TopMetal1 and TopMetal2 wherever the bond pads' pin
# shapes overlap, which puts a TopVia2 array under each supply pad's
# opening (Pad.kR, Pad.gR). The bond pad and its pad cell join their metal
# layers themselves, and the links and the ring take the supply from the
# pad cell's rails, so every via that meets a bond pad goes.
set bond_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $bondpad_master} {
    lappend bond_boxes [$inst getBBox]
  }
}
set removed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      foreach pad $bond_boxes {
        if {[$box xMax] > [$pad xMin] && [$box xMin] < [$pad xMax]
            && [$box yMax] > [$pad yMin] && [$box yMin] < [$pad yMax]} {
          odb::dbSBox_destroy $box
          incr removed
          break
        }
      }
    }
  }
}
puts "PDN removed $removed via arrays under [llength $bond_boxes] bond pads"

# ----------------------------------------------------------------------------
# No via where a pad cell joins its own pins
# ----------------------------------------------------------------------------

# A pad cell whose supply pin has shapes on TopMetal1 and TopMetal2 over one
# another joins them with TopVia2 cuts of its own: the core supply pad's
# rail at its inner edge is one. The pass above puts an array of the grid's
# pitch over that overlap too, and its cuts then meet the pad cell's, which
# merges them into cuts of the wrong width and too close together (TV2.a,
# TV2.b). So every TopVia2 array that lies inside such an overlap of its own
# net goes; the ring and the links still reach the pad on both layers.
set joint_boxes {}
foreach inst [$block getInsts] {
  if {![string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getName] ni {VDD VSS}} {
      continue
    }
    set lower {}
    set upper {}
    foreach geometry [$iterm getGeometries] {
      lassign $geometry shape_layer box
      switch [$shape_layer getName] {
        TopMetal1 { lappend lower $box }
        TopMetal2 { lappend upper $box }
      }
    }
    foreach one $lower {
      foreach two $upper {
        set x0 [expr {max([$one xMin], [$two xMin])}]
        set y0 [expr {max([$one yMin], [$two yMin])}]
        set x1 [expr {min([$one xMax], [$two xMax])}]
        set y1 [expr {min([$one yMax], [$two yMax])}]
        if {$x1 > $x0 && $y1 > $y0} {
          lappend joint_boxes [list [$net getName] $x0 $y0 $x1 $y1]
        }
      }
    }
  }
}
set removed 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL"} {
        set via [$box getTechVia]
      }
      if {[[$via getTopLayer] getName] ne "TopMetal2" || [[$via getBottomLayer] getName] ne "TopMetal1"} {
        continue
      }
      foreach joint $joint_boxes {
        lassign $joint joint_net x0 y0 x1 y1
        if {$joint_net eq $net_name && [$box xMin] >= $x0 && [$box yMin] >= $y0
            && [$box xMax] <= $x1 && [$box yMax] <= $y1} {
          odb::dbSBox_destroy $box
          incr removed
          break
        }
      }
    }
  }
}
puts "PDN removed $removed via arrays inside [llength $joint_boxes] joined pin shapes of the pad cells"

# ----------------------------------------------------------------------------
# Space beside the wide rings on TopMetal2
# ----------------------------------------------------------------------------

# Both nets' rings are 10 um wide and run ring_spacing apart on every edge.
# Two TopMetal2 lines of which one is wider than 5 um keep wide_line_spacing
# apart where they run side by side over more than 50 um (TM2.bR), so the
# VDD ring, the outer one, gives up the difference on the side that faces
# the VSS ring, along the south and north arms and the inner edge beside the
# reserved corner. Where a TopVia2 array of VDD lies in that strip, the ring
# keeps its full width over the array, so no cut loses its enclosure; each
# such part runs as far as the array, far under 50 um. TopMetal1, which has
# no such rule, and the ring's place are unchanged, so the cells, the clock
# tree and the signal wires, which stay below TopMetal2, do not move.
set wide_space [expr {round($wide_line_spacing * $dbu)}]
set wide_run   [expr {round(50.0 * $dbu)}]
set tm2_layer  [$tech findLayer TopMetal2]

proc tm2_rings {net_name} {
  set found {}
  foreach swire [[$::block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getWireShapeType] eq "RING" && [$box getTechLayer] eq $::tm2_layer
          && [$box getDX] > [$box getDY]} {
        lappend found [list $swire $box]
      }
    }
  }
  return $found
}

set narrowings {}
foreach outer [tm2_rings VDD] {
  lassign $outer swire box
  foreach other [tm2_rings VSS] {
    set vss [lindex $other 1]
    set run [expr {min([$box xMax], [$vss xMax]) - max([$box xMin], [$vss xMin])}]
    if {$run <= $wide_run} {
      continue
    }
    if {[$vss yMin] >= [$box yMax]} {
      set gap [expr {[$vss yMin] - [$box yMax]}]
      set side top
    } elseif {[$box yMin] >= [$vss yMax]} {
      set gap [expr {[$box yMin] - [$vss yMax]}]
      set side bottom
    } else {
      continue
    }
    if {$gap < $wide_space} {
      lappend narrowings [list $swire $box $side [expr {$wide_space - $gap}]]
    }
  }
}

set kept 0
foreach entry $narrowings {
  lassign $entry swire box side cut
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x0 y0 x1 y1
  if {$side eq "top"} {
    lassign [list [expr {$y1 - $cut}] $y1 $y0 [expr {$y1 - $cut}]] strip_low strip_high new_low new_high
  } else {
    lassign [list $y0 [expr {$y0 + $cut}] [expr {$y0 + $cut}] $y1] strip_low strip_high new_low new_high
  }
  # TopVia2 arrays of VDD that reach into the strip, as spans in x, merged
  set spans {}
  foreach net_swire [[$block findNet VDD] getSWires] {
    foreach via_box [$net_swire getWires] {
      if {![$via_box isVia] || [$via_box xMax] <= $x0 || [$via_box xMin] >= $x1
          || [$via_box yMax] <= $strip_low || [$via_box yMin] >= $strip_high} {
        continue
      }
      set via [$via_box getBlockVia]
      if {$via eq "NULL"} {
        set via [$via_box getTechVia]
      }
      if {[$via getTopLayer] eq $tm2_layer} {
        lappend spans [list [expr {max([$via_box xMin], $x0)}] [expr {min([$via_box xMax], $x1)}]]
      }
    }
  }
  set merged {}
  foreach span [lsort -integer -index 0 $spans] {
    if {[llength $merged] && [lindex $merged end 1] >= [lindex $span 0]} {
      lset merged end 1 [expr {max([lindex $merged end 1], [lindex $span 1])}]
    } else {
      lappend merged $span
    }
  }
  odb::dbSBox_destroy $box
  odb::dbSBox_create $swire $tm2_layer $x0 $new_low $x1 $new_high RING
  foreach span $merged {
    odb::dbSBox_create $swire $tm2_layer [lindex $span 0] $strip_low [lindex $span 1] $strip_high RING
    incr kept
  }
  # The ring is a pin shape of the net too
  foreach bterm [[$block findNet VDD] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach pin_box [$bpin getBoxes] {
        if {[$pin_box getTechLayer] eq $tm2_layer && [$pin_box xMin] == $x0 && [$pin_box yMin] == $y0
            && [$pin_box xMax] == $x1 && [$pin_box yMax] == $y1} {
          odb::dbBox_destroy $pin_box
          odb::dbBox_create $bpin $tm2_layer $x0 $new_low $x1 $new_high
        }
      }
    }
  }
}
puts "PDN narrowed [llength $narrowings] VDD ring edges on TopMetal2 beside the VSS ring, full width kept over $kept via spans"

check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(LAYOUT_OUT)
write_def $::env(LAYOUT_DEF)
