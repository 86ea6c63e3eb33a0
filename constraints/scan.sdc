# ============================================================================
# scan.sdc   Scan input paths outside shift mode
# ============================================================================

# The scan inputs share the front-end pads with fe_bits and fe_wob. Outside
# shift mode scan_en is low, so the scan data pin of a chain's first flop
# never reaches its output, and these paths cannot be taken. Shift mode times
# them at the test clock. The scan flops exist once the layout has swapped
# them in, so a netlist before that has nothing to match.
set scan_data_pins [get_pins -quiet -hierarchical */SCD]
if {[llength $scan_data_pins] > 0} {
  set_false_path -from [get_ports {fe_bits[*] fe_wob[*]}] -to $scan_data_pins
}
