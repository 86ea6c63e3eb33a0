# ============================================================================
# scan.sdc   Scan input paths outside shift mode
# ============================================================================

# The scan inputs share the front-end pads with fe_bits and fe_wob. Outside
# shift mode scan_en is low, so the scan data pin of a chain's first flop
# never reaches its output, yet the timer still checks the pin against the
# core clock. These paths work only in shift, so they keep the 40 ns bound of
# the test clock here, and shift mode times them fully. The scan flops exist
# once the layout has swapped them in; a netlist before that has no such pin.
set scan_data_pins [get_pins -quiet -hierarchical */SCD]
if {[llength $scan_data_pins] > 0} {
  set_max_delay -ignore_clock_latency 40.0 -from [get_ports {fe_bits[*] fe_wob[*]}] -to $scan_data_pins
  set_false_path -hold -from [get_ports {fe_bits[*] fe_wob[*]}] -to $scan_data_pins
}
