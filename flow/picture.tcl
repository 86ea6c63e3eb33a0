# ============================================================================
# picture.tcl   Layout picture of a saved stage for the README
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

foreach lef_file $lef_files {
  read_lef $lef_file
}
read_def $::env(LAYOUT_DEF)

# One micron a pixel, so that standard cells are drawn
set pixel 1.0

# Supply wires hidden, so the cells show
save_image -resolution $pixel \
  -display_option {Nets/Power false} \
  -display_option {Nets/Ground false} \
  -display_option {Misc/Instances/Names false} \
  -display_option {{Misc/Scale bar} true} \
  $::env(PICTURE)
