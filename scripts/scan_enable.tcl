# ============================================================================
# scan_enable.tcl   Scan enable timing to every SCE pin, one corner
# ============================================================================

set corner   $::env(SCAN_ENABLE_CORNER)
set signoff  $::env(SCAN_ENABLE_SIGNOFF)
set out      $::env(SCAN_ENABLE_OUT)
set label    "SCAN_ENABLE [lindex [split $corner _] 0]"
set failures {}

proc fail {text} {
  global failures label
  lappend failures $text
  puts "$label FAIL $text"
}

# ----------------------------------------------------------------------------
# Layout and parasitics of the sign-off run
# ----------------------------------------------------------------------------

foreach lib $::env(SCAN_ENABLE_LIBS) {
  read_liberty $lib
}

# The layout tool reads no database of the sign-off command's schema, so the
# DEF that the command wrote beside it is read with the platform's LEF.
foreach lef $::env(SCAN_ENABLE_LEFS) {
  read_lef $lef
}
read_def $signoff/layout/final.def
read_spef $signoff/parasitics/$corner.spef

set ::clock_tree_built 1
read_sdc $::env(SCAN_ENABLE_SDC)

# ----------------------------------------------------------------------------
# SCE pins
# ----------------------------------------------------------------------------

set sce_pins [get_pins -hierarchical */SCE]
set netlist_count $::env(SCAN_ENABLE_NETLIST_PINS)
set kinds {}
foreach pin $sce_pins {
  dict incr kinds [get_property [get_cells -of_objects $pin] ref_name]
}
puts "$label SCE pins [llength $sce_pins] in the layout, $netlist_count in the netlist ([join [lsort -stride 2 -index 0 $kinds] { }])"
if {[llength $sce_pins] == 0 || [llength $sce_pins] != $netlist_count} {
  fail "the layout has [llength $sce_pins] SCE pins, the netlist $netlist_count"
}

# Every SCE pin must be a load of scan_en, and scan_en must load nothing else
# but its bond pad
set reached {}
set others {}
foreach pin [get_fanout -from [get_ports scan_en] -endpoints_only] {
  set name [get_full_name $pin]
  if {[get_property $pin name] eq "SCE"} {
    dict set reached $name 1
  } elseif {![string match bondpad_* [get_property [get_cells -of_objects $pin] ref_name]]} {
    lappend others $name
  }
}
set unreached {}
foreach pin $sce_pins {
  if {![dict exists $reached [get_full_name $pin]]} {
    lappend unreached [get_full_name $pin]
  }
}
if {[llength $unreached] > 0} {
  fail "[llength $unreached] SCE pins not reached from scan_en, first [lindex $unreached 0]"
}
if {[llength $others] > 0} {
  fail "scan_en reaches [llength $others] endpoints other than SCE pins, first [lindex $others 0]"
}

# Nets of the scan_en tree without parasitics; the port's own net lies on the
# board side of the pad
with_output_to_variable unannotated { report_parasitic_annotation -report_unannotated }
set bare {}
foreach line [split $unannotated "\n"] {
  dict set bare [string trim $line] 1
}
set drivers 0
set missing {}
foreach pin [get_fanout -from [get_ports scan_en]] {
  if {[get_property $pin direction] eq "output"} {
    incr drivers
    if {[dict exists $bare [get_full_name $pin]]} {
      lappend missing [get_full_name $pin]
    }
  }
}
puts "$label scan_en tree nets $drivers, [llength $missing] of them without parasitics"
if {$drivers == 0 || [llength $missing] > 0} {
  fail "[llength $missing] nets of the scan_en tree without parasitics, first [lindex $missing 0]"
}

# ----------------------------------------------------------------------------
# Setup and hold against the window
# ----------------------------------------------------------------------------

set window  $::env(SCAN_ENABLE_WINDOW)
set results {}
set spread  {}
foreach {delay check} {max setup min hold} {
  set paths [find_timing_paths -from [get_ports scan_en] -to $sce_pins -path_delay $delay \
               -group_path_count [expr {2 * [llength $sce_pins]}] -endpoint_path_count 1 -unique_paths_to_endpoint]
  set timed {}
  set worst {}
  set latest {}
  set earliest {}
  foreach path $paths {
    set slack [get_property $path slack]
    set pin   [get_full_name [get_property $path endpoint]]
    set points [get_property $path points]
    set start [get_property [lindex $points 0] arrival]
    set arrival [expr {[get_property [lindex $points end] arrival] - $start}]
    if {abs($slack) > 1e6} {
      continue
    }
    dict set timed $pin [list $slack $arrival]
    if {$worst eq {} || $slack < [lindex $worst 0]} {
      set worst [list $slack $pin]
    }
    if {$latest eq {} || $arrival > [lindex $latest 0]} {
      set latest [list $arrival $pin]
    }
    if {$earliest eq {} || $arrival < [lindex $earliest 0]} {
      set earliest [list $arrival $pin]
    }
    # A start other than two periods less the window means that the
    # constraints did not take the window given
    if {abs($start - (80.0 - $window)) > 1e-3} {
      fail "$check path to $pin starts at [format %.3f $start] ns, not at 80 ns less the $window ns window"
      break
    }
  }
  dict set results $check $timed
  if {[dict size $timed] != [llength $sce_pins]} {
    fail "$check timed at [dict size $timed] of [llength $sce_pins] SCE pins"
  }
  if {$worst eq {}} {
    fail "no $check path from scan_en"
    continue
  }
  puts [format "%s %s worst %+.3f ns at %s over %d pins" $label $check {*}$worst [dict size $timed]]
  if {[lindex $worst 0] < 0.0} {
    fail "$check slack [format %+.3f [lindex $worst 0]] ns at [lindex $worst 1]"
  }
  dict set spread $check [list $latest $earliest]
}

# Late arrivals from the setup paths, early ones from the hold paths
if {[dict exists $spread setup] && [dict exists $spread hold]} {
  puts [format "%s arrival from the pad latest %.3f ns at %s, earliest %.3f ns at %s" $label \
          {*}[lindex [dict get $spread setup] 0] {*}[lindex [dict get $spread hold] 1]]
}

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_checks -from [get_ports scan_en] -to $sce_pins -path_delay max -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 > $out
report_checks -from [get_ports scan_en] -to $sce_pins -path_delay min -format full_clock_expanded \
  -fields {slew capacitance fanout} -digits 3 >> $out

set table [open [file rootname $out].tsv w]
puts $table "# generated by scripts/scan_enable.tcl at $corner"
puts $table "pin\tsetup_slack_ns\tlatest_ns\thold_slack_ns\tearliest_ns"
foreach pin [lsort [dict keys [dict get $results setup]]] {
  set hold [expr {[dict exists $results hold $pin] ? [dict get $results hold $pin] : {- -}}]
  puts $table [join [list $pin {*}[dict get $results setup $pin] {*}$hold] \t]
}
close $table

if {[llength $failures] > 0} {
  puts "$label FAILED, [llength $failures] findings"
  exit 1
}
puts "$label PASS"
