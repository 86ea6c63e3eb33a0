# ============================================================================
# shift.sdc   Scan shift mode
# ============================================================================

set sdc_dir       [file dirname [info script]]
set sdc_mode      shift

# Periods
# The tester drives clk, fe_clk and hc_clk in phase from one 25 MHz clock.
set core_period   40.0
set fe_period     40.0
set hc_period     40.0

# Port budgets
# Scan data enter on fe_bits and fe_wob and leave on ho_data; the tester
# keeps 16 ns of each 40 ns cycle on either side, and holds its inputs 4 ns
# past the clock edge, more than the core tree's insertion at the chain heads.
set fe_input_max  16.0
set fe_input_min  4.0
set hc_input_max  16.0
set hc_input_min  4.0
set ho_output_max 16.0
set ho_output_min 0.0

source $sdc_dir/clocks.sdc

# ----------------------------------------------------------------------------
# Case analysis
# ----------------------------------------------------------------------------

# test_mode and scan_en stay high for the whole load and unload.
set_case_analysis 1 [get_ports {test_mode scan_en}]

source $sdc_dir/ports.sdc
source $sdc_dir/crossings.sdc
