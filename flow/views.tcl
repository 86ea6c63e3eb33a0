# ============================================================================
# views.tcl   Hand-off views of the final layout, one corner a session
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]

# The corner's own Liberty; a view written with several corners loaded takes
# the slow corner's delays into the fast one
set corner $::env(VIEW_CORNER)
set corner_names [dict create \
  slow {slow_1p08V_125C slow_1p08V_3p0V_125C slow_1p08V_125C} \
  typ  {typ_1p20V_25C   typ_1p2V_3p3V_25C    typ_1p20V_25C} \
  fast {fast_1p32V_m40C fast_1p32V_3p6V_m40C fast_1p32V_m55C}]
lassign [dict get $corner_names $corner] cell_corner pad_corner sram_corner

foreach lef_file $lef_files {
  read_lef $lef_file
}
read_liberty $platform_dir/lib/sg13g2_stdcell_${cell_corner}.lib
read_liberty $platform_dir/lib/sg13g2_io_${pad_corner}.lib
read_liberty $sram_lib_dir/${sram_master}_${sram_corner}.lib

read_db $::env(LAYOUT_IN)
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
foreach {cut resistance} $cut_rc {
  set_layer_rc -via $cut -resistance $resistance
}

# Parasitics of the routed wires, extracted as at sign-off: the rules'
# nominal model, with the capacitance unit scaled for the corner
set views $::env(VIEWS)
file mkdir $views
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $extraction_rules
set spef $views/${design_top}_${corner}.spef
write_spef $spef.nominal
set cap_scale [dict merge {typ 1.0} $corner_cap_scale]
set in [open $spef.nominal]
set text [read $in]
close $in
file delete $spef.nominal
if {![regsub -line {^\*C_UNIT 1 PF$} $text "*C_UNIT [dict get $cap_scale $corner] PF" scaled]} {
  error "no capacitance unit of 1 PF in the extracted SPEF"
}
set out [open $spef w]
puts -nonewline $out $scaled
close $out
read_spef $spef
write_timing_model -library_name ${design_top}_${corner} $views/${design_top}_${corner}.lib

# Layout-only views once, with the slow session
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/${design_top}.lef
  write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_* bondpad_*} $views/${design_top}.v
}
