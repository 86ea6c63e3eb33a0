# ============================================================================
# clock_pins.tcl   Clock arrival and slew at every clock pin
# ============================================================================

foreach lef_file $::env(CLOCK_LEFS) {
  read_lef $lef_file
}
foreach lib_file $::env(CLOCK_LIBS) {
  read_liberty $lib_file
}

if {[string match *.odb $::env(CLOCK_LAYOUT)]} {
  read_db $::env(CLOCK_LAYOUT)
} else {
  read_def $::env(CLOCK_LAYOUT)
}

set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

if {$::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
} else {
  # A DEF carries no routing layers, and estimates of the trunk follow them
  source $::env(CLOCK_RC)
  set_routing_layers -signal $::env(CLOCK_LAYERS)
  estimate_parasitics -placement
}

# ----------------------------------------------------------------------------
# Clock network
# ----------------------------------------------------------------------------

# Walks from each clock source through buffers, inverters, clock gates and
# muxes; every pin passed is a tree pin, every other load a sink. Pins behind
# a mux, such as the test clock mux of the divided clock, are marked as such.
proc walk {pin clock} {
  global kind_of clock_of pin_of
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return
  }
  foreach load [get_pins -quiet -of_objects $net -filter "direction != output"] {
    set name [get_full_name $load]
    if {[info exists kind_of($name)]} {
      continue
    }
    set cell [get_cells -of_objects $load]
    set master [get_property $cell ref_name]
    set port [get_property $load lib_pin_name]
    set output {}
    set branch $clock
    if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      set output [get_pins -of_objects $cell -filter "direction == output"]
    } elseif {[regexp {^sg13g2_.*lgcp} $master] && $port eq "CLK"} {
      set output [get_pins -of_objects $cell -filter "lib_pin_name == GCLK"]
    } elseif {[regexp {^sg13g2_mux2} $master] && $port in {A0 A1}} {
      set output [get_pins -of_objects $cell -filter "direction == output"]
      set branch ${clock}_mux
    } elseif {[regexp {^sg13g2_IOPad} $master]} {
      set output [get_pins -of_objects $cell -filter "direction == output"]
    }
    set clock_of($name) $branch
    set pin_of($name) $load
    if {$output ne ""} {
      set kind_of($name) tree
      set out_name [get_full_name $output]
      set kind_of($out_name) tree
      set clock_of($out_name) $branch
      set pin_of($out_name) $output
      walk $output $branch
    } elseif {[string match RM_IHPSG13_* $master]} {
      set kind_of($name) macro
    } elseif {[regexp {^sg13g2_s?df} $master] && $port eq "CLK"} {
      set kind_of($name) register
    } else {
      set kind_of($name) other
    }
  }
}

set sources {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    if {[get_property $source is_port]} {
      lappend sources [get_name $clock] $source
    }
  }
}
foreach {clock source} $sources {
  walk $source $clock
}

# Every loaded clock net driven inside the chip needs parasitics from the SPEF
if {$::env(CLOCK_SPEF) ne ""} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set bare {}
  foreach line [split $text "\n"] {
    set name [string trim $line]
    if {![info exists kind_of($name)] || [get_property $pin_of($name) direction] ne "output"
        || [string match */pad $name]} {
      continue
    }
    set net [get_nets -of_objects $pin_of($name)]
    if {[llength [get_pins -quiet -of_objects $net -filter "direction != output"]] > 0} {
      lappend bare $name
    }
  }
  if {[llength $bare] > 0} {
    error "[llength $bare] clock nets have no parasitics in $::env(CLOCK_SPEF), such as those of [lrange $bare 0 2]"
  }
}

# ----------------------------------------------------------------------------
# Arrivals and slews
# ----------------------------------------------------------------------------

proc figure {pin property} {
  set value [get_property $pin $property]
  if {$value eq "" || ![string is double $value] || abs($value) > 1e6} {
    return "-"
  }
  return [format %.4f $value]
}

set out [open $::env(CLOCK_OUT) w]
puts $out "source\tkind\tpin\tlate_rise_ns\tearly_rise_ns\tslew_ns\tclocks"
foreach name [lsort [array names kind_of]] {
  set pin $pin_of($name)
  set clocks [lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]]
  puts $out [join [list $clock_of($name) $kind_of($name) $name \
                     [figure $pin arrival_max_rise] [figure $pin arrival_min_rise] \
                     [figure $pin slew_max] [join $clocks ,]] "\t"]
}
close $out
puts "clock_pins: [array size kind_of] pins written"
