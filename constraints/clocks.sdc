# ============================================================================
# clocks.sdc   Clocks, uncertainty and derates of every mode
# ============================================================================

# ----------------------------------------------------------------------------
# Pad clocks
# ----------------------------------------------------------------------------

create_clock -name clk_core -period $core_period [get_ports clk]
create_clock -name clk_fe   -period $fe_period   [get_ports fe_clk]
create_clock -name clk_hc   -period $hc_period   [get_ports hc_clk]

# ----------------------------------------------------------------------------
# Host clocks
# ----------------------------------------------------------------------------

# Test clock mux behind the divider flop, found by its wrapper's instance
# name, since repair may resize it and the reset bypasses use the same cell
set divider_mux {}
foreach cell [get_cells -hierarchical -filter "ref_name =~ sg13g2_mux2_*" *] {
  if {[string match u_core/u_clk/u_div_mux* [get_full_name $cell]]} {
    lappend divider_mux $cell
  }
}
if {[llength $divider_mux] != 1} {
  error "clocks.sdc: [llength $divider_mux] mux cells u_core/u_clk/u_div_mux*, expected the test clock mux alone"
}
set divider_out [get_pins -of_objects [lindex $divider_mux 0] -filter "direction == output"]

if {$sdc_mode eq "shift"} {
  # The test clock mux passes clk_core in shift, and the pad forwards it.
  create_generated_clock -name clk_ho -source [get_ports clk] -master_clock clk_core \
    -divide_by 1 [get_ports ho_clk]
  set host_clocks [get_clocks clk_ho]
  set host_period $core_period
} else {
  # clk_div is defined on the mux output rather than on the divider flop, where
  # the tree builder cannot take it. The mux selects the flop in these modes.
  create_generated_clock -name clk_div -source [get_ports clk] -master_clock clk_core \
    -divide_by 2 $divider_out
  create_generated_clock -name clk_ho -source $divider_out -master_clock clk_div \
    -divide_by 1 [get_ports ho_clk]
  set host_clocks [get_clocks {clk_div clk_ho}]
  set host_period [expr {2.0 * $core_period}]
}

# ----------------------------------------------------------------------------
# Uncertainty
# ----------------------------------------------------------------------------

# Setup keeps 3 % of each period, rounded up to the picosecond.
set_clock_uncertainty -setup [expr {ceil(30.0 * $core_period - 1e-6) / 1000.0}] [get_clocks clk_core]
set_clock_uncertainty -setup [expr {ceil(30.0 * $fe_period   - 1e-6) / 1000.0}] [get_clocks clk_fe]
set_clock_uncertainty -setup [expr {ceil(30.0 * $hc_period   - 1e-6) / 1000.0}] [get_clocks clk_hc]
set_clock_uncertainty -setup [expr {ceil(30.0 * $host_period - 1e-6) / 1000.0}] $host_clocks
set_clock_uncertainty -hold  0.05 [all_clocks]

# ----------------------------------------------------------------------------
# Clock transition
# ----------------------------------------------------------------------------

# Derived in the clock plan of the specification. The timer also applies it
# to the clock ports and the pads' board-side pins, which carry the board's
# edges, so the layout's slew reports list those against it.
set_max_transition -clock_path 0.30 [all_clocks]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# ----------------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------------

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}
