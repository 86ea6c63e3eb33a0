# ============================================================================
# write_sdf.tcl   SDF of the final layout at one corner
# ============================================================================

set corner   $::env(SDF_CORNER)
set signoff  $::env(SDF_SIGNOFF)
set out      $::env(SDF_OUT)

# Libraries of the corner
foreach lib $::env(SDF_LIBS) {
  read_liberty $lib
}

# Layout and parasitics
read_db $signoff/layout/final.odb
# The SPEF's hierarchy divider differs from the netlist's, whose names keep
# their slashes, so it is set from the file before reading and reset after
set spef $signoff/parasitics/$corner.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
report_parasitic_annotation

# Board edges and loads of the port constraints
set_input_transition 1.0 [all_inputs]
set_load 5.0 [all_outputs]

# The timer leaves the arcs of asynchronous sets and clears out by default,
# which would write them, and the slews of the reset tree behind them, as 0.
set sta_preset_clear_arcs_enabled 1

# No clocks are defined, so every net, the clock tree's too, is timed with
# the slews that its drivers really give, and no case analysis leaves a
# constant arc without a delay. Names keep their slashes as escaped
# characters under the divider "."
write_sdf -divider . -digits 4 -no_timestamp $out

# Summary
set sdf [open $out r]
set instances 0
set paths 0
set checks 0
set wires 0
while {[gets $sdf line] >= 0} {
  switch -regexp -- $line {
    {^\s*\(INSTANCE }    { incr instances }
    {\(IOPATH }          { incr paths }
    {^\s*\((SETUPHOLD|SETUP|HOLD|RECREM|RECOVERY|REMOVAL|WIDTH|PERIOD) } { incr checks }
    {^\s*\(INTERCONNECT } { incr wires }
  }
}
close $sdf
puts "SDF $corner instances $instances iopaths $paths checks $checks interconnects $wires"
