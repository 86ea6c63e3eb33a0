# ============================================================================
# write_netlist.tcl   Verilog netlist of a saved layout stage
# ============================================================================

source [file join [file dirname [info script]] libraries.tcl]

read_db $::env(LAYOUT_IN)
write_verilog -remove_cells {sg13g2_fill_* sg13g2_decap_* bondpad_*} $::env(LAYOUT_NETLIST)
