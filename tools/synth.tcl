# ============================================================================
# synth.tcl   Synthesis of efmd_chip at the slow corner
# ============================================================================

set top     $::env(SYNTH_TOP)
set out_dir $::env(SYNTH_OUT)
file mkdir $out_dir/reports

set_thread_count $::env(SYNTH_THREADS)

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------

# Standard cells first, since the first library sets the units; the SRAM
# view comes last.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}
foreach lef $::env(SYNTH_LEFS) {
  read_lef $lef
}

set_dont_use $::env(SYNTH_DONT_USE)

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

read_rtl -top $top $::env(SYNTH_RTL)

set_keep_hierarchy $::env(SYNTH_KEEP)

# Registers keep their names, polarity and twins, so that the register-level
# sign-off check pairs them with the RTL.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# The pads are the chip's port buffers.
set_layout_estimate -no_port_buffers

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

file delete -force $out_dir/stages
synthesize -effort $::env(SYNTH_EFFORT) -stages $out_dir/stages

# ----------------------------------------------------------------------------
# Results
# ----------------------------------------------------------------------------

write_netlist $out_dir/$top.v
write_reference -findings $out_dir/$top.ref.findings $out_dir/$top.ref.v
write_register_record $out_dir/reports/registers.tsv

report_results > $out_dir/reports/results.txt
report_estimate -path_count 4 > $out_dir/reports/estimate.txt
report_cell_usage > $out_dir/reports/cells.txt
report_checks -path_count 20 > $out_dir/reports/paths.txt
report_check_types -violators > $out_dir/reports/limits.txt
report_self_check > $out_dir/reports/self_check.txt
