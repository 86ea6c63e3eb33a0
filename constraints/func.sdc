# ============================================================================
# func.sdc   Functional mode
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

# test_mode and scan_en are tied low on the board in normal use.
set_case_analysis 0 [get_ports {test_mode scan_en}]

# The SRAMs run from their functional port, so their BIST port select is low.
set sram_macros [get_cells -hierarchical -filter "ref_name == RM_IHPSG13_1P_1024x64_c2_bm_bist" *]
set_case_analysis 0 [get_pins -of_objects $sram_macros -filter "name == A_BIST_EN"]

source $sdc_dir/ports.sdc
source $sdc_dir/crossings.sdc
source $sdc_dir/scan.sdc
