# ============================================================================
# capture.sdc   Capture cycle of the scan patterns
# ============================================================================

set sdc_dir       [file dirname [info script]]

# Periods
# The tester drives clk, fe_clk and hc_clk from one 25 MHz clock, as in shift.
set core_period   40.0
set fe_period     40.0
set hc_period     40.0

# Port budgets
# The pattern's inputs change 16 ns after the last shift edge and its outputs
# are strobed 4 ns before the capture edge, in the timing set of shift.
set fe_input_max  16.0
set fe_input_min  4.0
set hc_input_max  16.0
set hc_input_min  4.0
set ho_output_max 16.0
set ho_output_min 0.0

# test_mode selects clk_core at the test clock mux in capture as in shift, so
# the clocks are built as for shift.
set sdc_mode      shift
source $sdc_dir/clocks.sdc
set sdc_mode      capture

# ----------------------------------------------------------------------------
# Case analysis
# ----------------------------------------------------------------------------

# test_mode stays high and scan_en is low for the capture edge. A_BIST_EN
# follows the loaded state, so both ports of each SRAM are timed.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]

source $sdc_dir/ports.sdc

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# Each pattern pulses exactly one of clk, fe_clk and hc_clk in its capture
# cycle, and the other two stay low. A path between two of these clocks
# therefore never launches and captures at one edge, so crossings.sdc drops
# its hold check. Its setup bound of one 40 ns period stays, although the
# last shift edge lies two cycles before the capture edge.
source $sdc_dir/crossings.sdc
source $sdc_dir/scan.sdc
