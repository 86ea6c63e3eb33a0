# ============================================================================
# flow.sdc   Functional mode with scan enable free, for synthesis and layout
# ============================================================================

set sdc_dir       [file dirname [info script]]
set sdc_mode      func

# Periods
set core_period   9.433
set fe_period     19.1
set hc_period     40.0

# Port budgets
set fe_input_max  8.6
set fe_input_min  0.8
set hc_input_max  18.0
set hc_input_min  0.0
set ho_output_max 8.5
set ho_output_min 0.0

source $sdc_dir/clocks.sdc

# ----------------------------------------------------------------------------
# Case analysis
# ----------------------------------------------------------------------------

# test_mode is tied low on the board in normal use.
set_case_analysis 0 [get_ports test_mode]

source $sdc_dir/ports.sdc
source $sdc_dir/crossings.sdc
source $sdc_dir/scan.sdc

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------

# scan_en stays free here so that layout buffers it and repairs the shift
# paths that it selects. It is given half a core period from the pad.
set outside [at_mean_arrival clk_core]
set_input_delay {*}$outside -max [expr {0.5 * $core_period}] [get_ports scan_en]
set_input_delay {*}$outside -min 0.0 [get_ports scan_en]

# scan_en is static for several cycles around every capture edge, so its
# hold checks would only add delay cells.
set_false_path -hold -from [get_ports scan_en]
