# ============================================================================
# libraries.tcl   Technology, cell and macro views for every stage
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

# A variant of the layout overrides some settings from a file of its own
if {[info exists ::env(LAYOUT_OVERRIDES)] && $::env(LAYOUT_OVERRIDES) ne ""} {
  source $::env(LAYOUT_OVERRIDES)
}

foreach lef_file $lef_files {
  read_lef $lef_file
}

foreach lib_file $slow_lib_files {
  read_liberty $lib_file
}

set_thread_count $thread_count

