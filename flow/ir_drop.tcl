# ============================================================================
# ir_drop.tcl   Static IR drop of the core rails from a power table
# ============================================================================

set database    $::env(IR_DATABASE)
set power_table $::env(IR_POWER)
set out_dir     $::env(IR_OUT)
set nets        [expr {[info exists ::env(IR_NETS)] ? $::env(IR_NETS) : "VDD VSS"}]
set supply      [expr {[info exists ::env(IR_SUPPLY)] ? $::env(IR_SUPPLY) : 1.2}]
set bondpad     [expr {[info exists ::env(IR_BONDPAD)] ? $::env(IR_BONDPAD) : "bondpad_70x70"}]

file mkdir $out_dir
read_db $database
set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Resistances
# ----------------------------------------------------------------------------

# Sheet (ohm/sq) and cut (ohm) resistances of the kit's technology LEF. The
# database carries the extraction's wire values in their place.
set kit_resistance {
  Cont      22.0
  Metal1    0.135
  Via1      20.0
  Metal2    0.103
  Via2      20.0
  Metal3    0.103
  Via3      20.0
  Metal4    0.103
  Via4      20.0
  Metal5    0.103
  TopVia1   4.0
  TopMetal1 0.021
  TopVia2   2.2
  TopMetal2 0.0145
}
dict for {name ohms} $kit_resistance {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    error "IR no layer $name in the database"
  }
  $layer setResistance $ohms
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------

foreach net [$block getNets] {
  switch [$net getSigType] {
    POWER  { set_pdnsim_net_voltage -net [$net getName] -voltage $supply }
    GROUND { set_pdnsim_net_voltage -net [$net getName] -voltage 0 }
  }
}

# ----------------------------------------------------------------------------
# Instance powers
# ----------------------------------------------------------------------------

set stream [open $power_table]
set header [gets $stream]
if {[lrange [split $header \t] 0 2] ne {instance cell watts}} {
  error "IR $power_table: header '$header', instance, cell and watts expected"
}
set watts [dict create]
set line_number 1
while {[gets $stream line] >= 0} {
  incr line_number
  lassign [split $line \t] name cell value
  if {$name eq "" || ![string is double -strict $value]} {
    error "IR $power_table:$line_number: unparsed line"
  }
  dict set watts $name $value
}
close $stream

# Pad cells, bond pads and pad fillers are left out: their supply is the
# pad ring, which the solver does not model
set given 0
set given_watts 0.0
set left_out 0
set missing {}
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  set type [[$inst getMaster] getType]
  if {[string match PAD* $type] || [string match COVER* $type]} {
    dict unset watts $name
    incr left_out
    continue
  }
  if {![dict exists $watts $name]} {
    lappend missing $name
    continue
  }
  set_pdnsim_inst_power -inst [$inst getName] -power [dict get $watts $name]
  set given_watts [expr {$given_watts + [dict get $watts $name]}]
  dict unset watts $name
  incr given
}
if {[llength $missing] > 0} {
  error "IR [llength $missing] instances have no power, first [lrange $missing 0 3]"
}
if {[dict size $watts] > 0} {
  error "IR [dict size $watts] powers name no instance, first [lrange [dict keys $watts] 0 3]"
}
puts [format "IR POWER %d instances %.6f mW, %d pad instances left out" $given [expr {$given_watts * 1e3}] $left_out]

# ----------------------------------------------------------------------------
# Analysis
# ----------------------------------------------------------------------------

# Each rail is fed at the bond pads on it, one source of the pad's size at
# its centre, as the package would feed it
foreach name $nets {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "IR no net $name"
  }
  # The solver builds its grid from wires alone, while the layout holds the
  # pad links and the bond pads' metal as shapes of the net's pins. A copy of
  # each pin shape as wire puts them into the grid.
  set copy [odb::dbSWire_create $net ROUTED]
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        odb::dbSBox_create $copy [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
      }
    }
  }

  set sources {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] ne $bondpad} continue
    set box [$inst getBBox]
    set size [expr {min([$box getDX], [$box getDY]) / double($dbu)}]
    lappend sources [format "%.3f, %.3f, %.3f, %.4f" \
      [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}] \
      $size [expr {[$net getSigType] eq "GROUND" ? 0.0 : $supply}]]
  }
  if {[llength $sources] == 0} {
    error "IR no $bondpad on net $name"
  }
  set source_file $out_dir/$name.sources.csv
  set stream [open $source_file w]
  puts $stream [join $sources \n]
  close $stream
  puts "IR SOURCES $name [llength $sources]"

  analyze_power_grid -net $name -vsrc $source_file -voltage_file $out_dir/$name.voltage.csv
}
puts "IR DONE"
