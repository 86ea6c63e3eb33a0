# ============================================================================
# scan_enable.sdc   Scan enable from its pad to every SCE pin
# ============================================================================

# The file stands below the mode constraints, since the synthesis rule
# depends on every SDC file of that folder.
set sdc_dir       [file dirname [file dirname [file normalize [info script]]]]

# Periods
# The tester drives clk, fe_clk and hc_clk from one 25 MHz clock, as in shift.
set core_period   40.0
set fe_period     40.0
set hc_period     40.0

# Port budgets of shift and capture
set fe_input_max  16.0
set fe_input_min  4.0
set hc_input_max  16.0
set hc_input_min  4.0
set ho_output_max 16.0
set ho_output_min 0.0

# test_mode selects clk_core at the test clock mux, as in shift and capture.
set sdc_mode      shift
source $sdc_dir/clocks.sdc

# ----------------------------------------------------------------------------
# Case analysis
# ----------------------------------------------------------------------------

# test_mode is high for the whole test. scan_en is left free, since its own
# paths are the ones timed here.
set_case_analysis 1 [get_ports test_mode]

source $sdc_dir/ports.sdc

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

# crossings.sdc is not sourced. Its bound of one period between clk_core and
# clk_fe or clk_hc would replace the window below on the paths into the
# clk_fe and clk_hc registers.

# scan_en changes at 0 ns of a vector that pulses no clock, and the tester
# pulses clk, fe_clk and hc_clk at 24 ns of their vectors. The last rising
# edge of any of them therefore lies 16 ns before the change and the next one
# 64 ns after it. The change is given against clk_core, whose edges at its
# pad coincide with those of fe_clk and hc_clk, so every register and clock
# gate is captured by the real latency of its own tree. A check run may give
# another window in SCAN_ENABLE_WINDOW.
set scan_en_window 64.0
if {[info exists ::env(SCAN_ENABLE_WINDOW)]} {
  set scan_en_window $::env(SCAN_ENABLE_WINDOW)
}
set scan_en_delay [expr {2.0 * $core_period - $scan_en_window}]
set_input_delay -clock clk_core -max $scan_en_delay [get_ports scan_en]
set_input_delay -clock clk_core -min $scan_en_delay [get_ports scan_en]

# Multicycle on the tester's 40 ns clock, by the scan test procedure
# (specification section 9.1): scan_en changes only in load_unload's and
# capture's first vector, which pulses no clock, so the edge that captures the
# change is the second after the one that launches it, and hold is checked at
# the launching edge. The scan-pattern testbench stops on any vector that changes scan_en
# while it pulses a clock, or on a clock edge less than 64 ns after a change.
set sce_pins [get_pins -hierarchical */SCE]
set_multicycle_path -setup 2 -from [get_ports scan_en] -to $sce_pins
set_multicycle_path -hold 1 -from [get_ports scan_en] -to $sce_pins
