# ============================================================================
# picture.tcl   Supply grid picture of one area of a layout
# ============================================================================

source [file join [file dirname [info script]] .. flow settings.tcl]

foreach lef_file $lef_files {
  read_lef $lef_file
}
read_def $::env(LAYOUT_DEF)

# Signal and clock wires hidden, so that the straps and via stacks show
save_image -area $::env(AREA) -resolution 0.25 \
  -display_option {Nets/Signal false} \
  -display_option {Nets/Clock false} \
  -display_option {Misc/Instances/Names false} \
  -display_option {{Misc/Scale bar} true} \
  $::env(PICTURE)
