# ============================================================================
# macro_antennas.tcl   Stop on macro pins without antenna areas
# ============================================================================

# The router's antenna check judges a net into a macro by the gate and
# diffusion areas of the macro's LEF pins alone, so a pin without them
# would pass unjudged. Expects $block.
set unjudged_pins {}
set checked_masters [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "BLOCK" || [dict exists $checked_masters [$master getName]]} {
    continue
  }
  dict set checked_masters [$master getName] 1
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    set model [$mterm getDefaultAntennaModel]
    switch [$mterm getIoType] {
      INPUT {
        if {$model eq "NULL" || [llength [$model getGateArea]] == 0} {
          lappend unjudged_pins "[$master getName]/[$mterm getName] (no gate area)"
        }
      }
      OUTPUT {
        if {[llength [$mterm getDiffArea]] == 0} {
          lappend unjudged_pins "[$master getName]/[$mterm getName] (no diffusion area)"
        }
      }
    }
  }
}
if {[llength $unjudged_pins] > 0} {
  error "[llength $unjudged_pins] macro pins without antenna areas, first [lrange $unjudged_pins 0 4]"
}
puts "macro antennas: every signal pin of [dict size $checked_masters] macro masters has its areas"
