# ============================================================================
# macros.tcl   SRAM placement in the comb and the east arm
# ============================================================================

source [file join [file dirname [info script]] libraries.tcl]

read_db $::env(LAYOUT_IN)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# SRAMs into their slots
# ----------------------------------------------------------------------------

# Inner corner of the L from the rows beside the reserved corner
set core_x  [expr {[[$block getCoreArea] xMin] / double($dbu)}]
set inner_x Inf
set inner_y 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMin] < $reserved_x * $dbu} {
    set inner_y [expr {max($inner_y, [$box yMax] / double($dbu))}]
  }
  if {[$box yMin] > $reserved_y * $dbu} {
    set inner_x [expr {min($inner_x, [$box xMin] / double($dbu))}]
  }
}

set srams {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $sram_master} {
    lappend srams $inst
  }
}
if {[llength $srams] != [llength $sram_slots] / 5} {
  error "found [llength $srams] SRAMs for [expr {[llength $sram_slots] / 5}] slots"
}

foreach inst $srams {
  if {![regexp $sram_index_pattern [$inst getName] -> index]} {
    error "no SRAM index in [$inst getName]"
  }
  set slot  [dict get $sram_slot_of $index]
  set entry [lsearch -exact $sram_slots $slot]
  lassign [lrange $sram_slots $entry [expr {$entry + 4}]] slot orient anchor dx dy
  set x [expr {($anchor eq "west" ? $core_x : $inner_x) + $dx}]
  set y [expr {$inner_y + $dy}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
  puts [format "sram %d: %-7s %-4s (%.2f, %.2f)" $index $slot $orient $x $y]
}

# ----------------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------------

cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo

write_db $::env(LAYOUT_OUT)
