# ============================================================================
# picture.tcl   Layout picture of a saved stage for the README
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

foreach lef_file $lef_files {
  read_lef $lef_file
}
read_def $::env(LAYOUT_DEF)

# PICTURE_AREA, "x0 y0 x1 y1" in microns, draws that area alone at 0.1 um
# a pixel with the supply wires shown; without it the whole die is drawn.
if {[info exists ::env(PICTURE_AREA)] && $::env(PICTURE_AREA) ne ""} {
  save_image -resolution 0.1 -area $::env(PICTURE_AREA) \
    -display_option {Misc/Instances/Names false} \
    -display_option {{Misc/Scale bar} true} \
    $::env(PICTURE)
  return
}

# One micron a pixel, so that standard cells are drawn
set pixel 1.0

# Supply wires hidden, so the cells show
save_image -resolution $pixel \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  -display_option {{Misc/Scale bar} true} \
  $::env(PICTURE)
