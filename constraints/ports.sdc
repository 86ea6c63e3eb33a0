# ============================================================================
# ports.sdc   Board driver and load, port budgets, reset inputs
# ============================================================================

# ----------------------------------------------------------------------------
# Board
# ----------------------------------------------------------------------------

# Every input pad is driven by a 3.3 V CMOS output over a short board trace,
# with edges of about 1 ns from 10 % to 90 %.
set_input_transition 1.0 [all_inputs]

# Each output pad drives about 5 cm of trace (2 pF) and one controller input
# with its package (3 pF). That lies above the pad's own Liberty limit of
# 2.1 pF but well inside its delay tables, which reach 15 pF.
set_load 5.0 [all_outputs]

source /opt/signoff/sdc.tcl

# The budgets count from the clock's edge at its pin, as the port timing of a
# pad ring does: the front-end and command clocks at their input pads and the
# host clock at ho_clk, where the controller sees it.

# ----------------------------------------------------------------------------
# Front-end inputs
# ----------------------------------------------------------------------------

set fe_inputs [get_ports {fe_bits[*] fe_wob[*] fe_lpp}]
set outside   [list -clock clk_fe]
set_input_delay {*}$outside -max $fe_input_max $fe_inputs
set_input_delay {*}$outside -min $fe_input_min $fe_inputs

# ----------------------------------------------------------------------------
# Host command inputs
# ----------------------------------------------------------------------------

set hc_inputs [get_ports {hc_valid hc_data[*]}]
set outside   [list -clock clk_hc]
set_input_delay {*}$outside -max $hc_input_max $hc_inputs
set_input_delay {*}$outside -min $hc_input_min $hc_inputs

# ----------------------------------------------------------------------------
# Host outputs
# ----------------------------------------------------------------------------

set ho_outputs [get_ports {ho_valid ho_start ho_data[*]}]
set outside    [list -clock clk_ho]
set_output_delay {*}$outside -max $ho_output_max $ho_outputs
set_output_delay {*}$outside -min $ho_output_min $ho_outputs

# ----------------------------------------------------------------------------
# Reset inputs
# ----------------------------------------------------------------------------

# rst_n and hc_rst_n have no phase relation to any clock. Their paths to the
# reset synchronizers, and in test mode to every clear pin, are bounded by one
# core period without clock latency, and removal is not timed.
set reset_inputs [get_ports {rst_n hc_rst_n}]
set_max_delay -ignore_clock_latency $core_period -from $reset_inputs
set_false_path -hold -from $reset_inputs
