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

# The bond pads are cells of the layout alone, which the netlist leaves out.
# They have no arcs, so they are removed to keep their port wires out of the
# SDF.
set bond_pads 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "bondpad_70x70"} {
    odb::dbInst_destroy $inst
    incr bond_pads
  }
}
puts "SDF bond pads removed $bond_pads"

# The SPEF's hierarchy divider differs from the netlist's, whose names keep
# their slashes, so it is set from the file before reading and reset after
set spef $signoff/parasitics/$corner.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /

# Drivers without parasitics may only be ports, the output pads' board side
# and open outputs (the spare cells and two buffers that repair left without
# loads)
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated 0
foreach line [split $annotation \n] {
  set pin [string trim $line]
  if {$pin eq "" || [string match Found* $pin]} {
    continue
  }
  incr unannotated
  if {[llength [get_ports -quiet $pin]] == 1 || [string match u_pad_*/pad $pin]} {
    continue
  }
  set net [get_nets -quiet -of_objects [get_pins $pin]]
  if {$net in {{} NULL} || [llength [get_pins -quiet -of_objects $net]] == 1} {
    continue
  }
  error "write_sdf.tcl: no parasitics on the net of $pin"
}
puts "SDF drivers without parasitics $unannotated, all ports, pad sides or open outputs"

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
write_sdf -divider . -digits 4 -no_timestamp $out.timer

# The SRAM's Liberty puts the condition of each check on both events, where
# its Verilog model puts its own condition on the clock alone (and A_W_ACCESS
# in place of A_RW_ACCESS on the bit masks), so no conditional row would land.
# The conditions are dropped from the checks, since a check without one
# annotates every condition of that pin pair in the model.
#
# The SRAM's Liberty has no read arc from A_BIST_CLK, which shares the net of
# A_CLK, while its model has a path from each clock to A_DOUT and takes the
# shorter of two paths that start together. The A_CLK arcs are therefore
# written for A_BIST_CLK as well, as the timer times BIST reads from A_CLK.
set sdf [open $out.timer r]
set file [open $out w]
set instances 0
set paths 0
set checks 0
set wires 0
set unconditioned 0
set bist_paths 0
while {[gets $sdf line] >= 0} {
  if {[regexp {^(\s*)\(IOPATH A_CLK (A_DOUT\[\d+\] .*)$} $line -> indent rest]} {
    puts $file "${indent}(IOPATH A_BIST_CLK $rest"
    incr bist_paths
    incr paths
  }
  if {[regexp {^\s*\((SETUPHOLD|SETUP|HOLD|RECREM|RECOVERY|REMOVAL|WIDTH|PERIOD) } $line]
      && [string match *COND* $line]} {
    regsub -all {\(COND [^()]+ (\((posedge|negedge) [^()]+\))\)} $line {\1} line
    if {[string match *COND* $line]} {
      error "write_sdf.tcl: a check keeps its condition: $line"
    }
    incr unconditioned
  }
  puts $file $line
  switch -regexp -- $line {
    {^\s*\(INSTANCE }    { incr instances }
    {\(IOPATH }          { incr paths }
    {^\s*\((SETUPHOLD|SETUP|HOLD|RECREM|RECOVERY|REMOVAL|WIDTH|PERIOD) } { incr checks }
    {^\s*\(INTERCONNECT } { incr wires }
  }
}
close $sdf
close $file
file delete $out.timer
puts "SDF $corner instances $instances iopaths $paths checks $checks interconnects $wires conditions_dropped $unconditioned bist_read_paths $bist_paths"
