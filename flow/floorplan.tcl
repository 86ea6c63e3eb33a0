# ============================================================================
# floorplan.tcl   Die, L-shaped core, pad ring and reserved corner
# ============================================================================

source [file join [file dirname [info script]] libraries.tcl]

read_verilog $::env(NETLIST)
link_design $design_top

set block [ord::get_db_block]
set dbu   [[ord::get_db_tech] getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Die and L-shaped core
# ----------------------------------------------------------------------------

foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $place_site]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {[$site getWidth] / double($dbu)}]
set row_height [expr {[$site getHeight] / double($dbu)}]

# The core polygon runs counter-clockwise from the south-west corner and
# leaves out the reserved corner with a band of l_gap for the ring. Its
# corners lie on the grid of sites and rows, so that no row crosses the cut.
set core_low_x  [expr {ceil($core_margin / $site_width) * $site_width}]
set core_low_y  [expr {ceil($core_margin / $row_height) * $row_height}]
set core_high_x [expr {floor(($die_size - $core_margin) / $site_width) * $site_width}]
set core_high_y [expr {floor(($die_size - $core_margin) / $row_height) * $row_height}]
set inner_x     [expr {ceil(($reserved_x + $l_gap) / $site_width) * $site_width}]
set inner_y     [expr {floor(($reserved_y - $l_gap) / $row_height) * $row_height}]

initialize_floorplan \
  -die_area  [list 0 0 $die_size 0 $die_size $die_size 0 $die_size] \
  -core_area [list $core_low_x $core_low_y $core_high_x $core_low_y $core_high_x $core_high_y \
                   $inner_x $core_high_y $inner_x $inner_y $core_low_x $inner_y] \
  -site $place_site

foreach {layer x_pitch y_pitch} $track_pitches {
  make_tracks $layer -x_offset 0 -x_pitch $x_pitch -y_offset 0 -y_pitch $y_pitch
}

set_routing_layers -signal $signal_layers

# ----------------------------------------------------------------------------
# Pad ring
# ----------------------------------------------------------------------------

add_global_connection -net VDD   -pin_pattern {^vdd$}   -power
add_global_connection -net VSS   -pin_pattern {^vss$}   -ground
add_global_connection -net IOVDD -pin_pattern {^iovdd$} -power
add_global_connection -net IOVSS -pin_pattern {^iovss$} -ground

make_fake_io_site -name IOLibSite  -width $io_site_width -height $io_length
make_fake_io_site -name IOLibCSite -width $io_length     -height $io_length
make_io_sites -horizontal_site IOLibSite -vertical_site IOLibSite \
  -corner_site IOLibCSite -offset $io_offset

# Each pad takes an equal share of its edge's span, centred in it; the pad's
# location is its lower or left edge.
set ring_inner [expr {$io_offset + $io_length}]
set edge_low   [expr {$ring_inner + $pad_edge_margin}]
set edge_high  [expr {$die_size - $ring_inner - $pad_edge_margin}]
foreach {row pads span_start span_end} [list \
    IO_WEST  $pads_west  $edge_low [expr {$reserved_y - $pad_edge_margin}] \
    IO_SOUTH $pads_south $edge_low $edge_high \
    IO_EAST  $pads_east  $edge_low $edge_high \
    IO_NORTH $pads_north [expr {$reserved_x + $pad_edge_margin}] [expr {$reserved_x + $pad_edge_margin + $pads_north_span}]] {
  set share [expr {($span_end - $span_start) / double([llength $pads])}]
  set index 0
  foreach pad $pads {
    set width  [expr {[[[$block findInst u_pad_$pad] getMaster] getWidth] / double($dbu)}]
    set start  [expr {$span_start + ($index + 0.5) * $share - $width / 2.0}]
    place_pad -row $row -location $start u_pad_$pad
    incr index
  }
}

place_corners $corner_master
foreach row {IO_NORTH IO_EAST IO_SOUTH IO_WEST} {
  place_io_fill -row $row {*}$io_fillers
}
connect_by_abutment

set pad_insts {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_IOPad* [[$inst getMaster] getName]]} {
    lappend pad_insts [$inst getName]
  }
}
place_bondpad -bond $bondpad_master $pad_insts -offset [list 5.0 [expr {-$bondpad_size}]]
remove_io_rows
global_connect

# Signal ports take the bond pad's TopMetal1, since signals end there; the
# supply ports stay on TopMetal2 with the grid.
set signal_pin_layer [[ord::get_db_tech] findLayer $top_signal_layer]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    set boxes {}
    foreach box [$bpin getBoxes] {
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      odb::dbBox_destroy $box
    }
    foreach box $boxes {
      odb::dbBox_create $bpin $signal_pin_layer {*}$box
    }
  }
}

# ----------------------------------------------------------------------------
# Reserved corner
# ----------------------------------------------------------------------------

# No cell and no wire of any layer may enter the north-west quarter inside
# the pad ring, so it gets a placement blockage and an obstruction on every
# routing and cut layer.
set reserved_box [list $ring_inner $reserved_y $reserved_x [expr {$die_size - $ring_inner}]]
create_blockage -region $reserved_box

lassign $reserved_box x1 y1 x2 y2
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] ni {ROUTING CUT}} {
    continue
  }
  odb::dbObstruction_create $block $layer \
    [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
    [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]
}

write_db $::env(LAYOUT_OUT)
