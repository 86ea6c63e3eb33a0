# ============================================================================
# pdn.tcl   Supply ring around the L, top mesh and SRAM straps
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
add_pdn_stripe -grid core -layer TopMetal2 -width $strap_width -pitch $strap_pitch \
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

# Vias wherever the new edges cross straps and ring ends of their own net
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name ring_joints -existing
add_pdn_connect -grid ring_joints -layers {TopMetal1 TopMetal2}
pdngen

check_power_grid -net VDD
check_power_grid -net VSS

write_db $::env(LAYOUT_OUT)
write_def $::env(LAYOUT_DEF)
