# ============================================================================
# cts.tcl   Clock trunk, trees, SRAM branch and repair after the tree
# ============================================================================

source [file join [file dirname [info script]] settings.tcl]
if {[info exists ::env(LAYOUT_OVERRIDES)] && $::env(LAYOUT_OVERRIDES) ne ""} {
  source $::env(LAYOUT_OVERRIDES)
}

# ----------------------------------------------------------------------------
# Corners
# ----------------------------------------------------------------------------

# Hold is repaired at the fast corner and setup at the slow one in the same
# session, so every view is read twice.
set fast_lib_files [lmap lib $slow_lib_files {
  string map [list ${sram_master}_slow_1p08V_125C ${sram_master}_fast_1p32V_m55C \
                   slow_1p08V_3p0V_125C fast_1p32V_3p6V_m40C \
                   slow_1p08V_125C fast_1p32V_m40C] $lib
}]

define_corners slow fast
foreach lef_file $lef_files {
  read_lef $lef_file
}
foreach slow_lib $slow_lib_files fast_lib $fast_lib_files {
  read_liberty -corner slow $slow_lib
  read_liberty -corner fast $fast_lib
}
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : $thread_count}]

read_db $::env(LAYOUT_IN)
read_sdc $::env(SDC)
set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layers

set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set reports $::env(REPORTS)
file mkdir $reports

# ----------------------------------------------------------------------------
# Wire estimates
# ----------------------------------------------------------------------------

# One set of values serves both corners. Values given per corner switch the
# estimate to another model, which put short nets at up to 15 times their
# extracted capacitance.
foreach {layer resistance capacitance} $layer_rc {
  set_layer_rc -layer $layer -resistance $resistance -capacitance $capacitance
}
foreach {cut resistance} $cut_rc {
  set_layer_rc -via $cut -resistance $resistance
}
set_wire_rc -signal -resistance [lindex $wire_rc_signal 0] -capacitance [lindex $wire_rc_signal 1]
set_wire_rc -clock  -resistance [lindex $wire_rc_clock 0]  -capacitance [lindex $wire_rc_clock 1]

# ----------------------------------------------------------------------------
# Settings
# ----------------------------------------------------------------------------

# Trunk and leaves
set trunk_buffer      sg13g2_buf_8

# The ho_clk pad input sits 1.4 mm of wire from the test clock mux. With a
# buf_8 its transition came to 0.286 ns at slow on one route and 0.325 ns on
# another of the same length, against the 0.30 ns limit.
set ho_clk_buffer     sg13g2_buf_16

# A node's trunk and branch buffers stand four rows above and below it, so
# that their current does not add to the tap's at one point (the trunk-node
# peaks of the IR map of run 9)
set node_spread       15.12
set tap_buffer        sg13g2_buf_4
set trunk_hop         350.0
set trunk_weight      0.5
set trunk_fanout      8
set tap_sinks         160
set leaf_fanout       8
set clock_padding     3

# Clock buffers that get a rail segment of each net to themselves, the
# largest first, and the rows and microns within which one may move
set spread_masters    {sg13g2_buf_16 sg13g2_inv_16 sg13g2_buf_8 sg13g2_buf_4}
set spread_rows       6
set spread_reach      40.0

# Transition, in ns at the slow corner. Leaves aim at 4/5 of sink_slew, the
# libraries' own pace, since the clock limit of the constraints would let
# the tree builder slow them to 0.17 ns. Nets built here are held to
# transition_aim, which keeps a fifth of the limit for extraction.
set sink_slew         0.105
set transition_aim    0.24

# Balance, in ns at the slow corner. A coarse cell is taken at its longest
# delay when a gap is closed from below, and at its shortest when a hold
# gap must be covered.
set coarse_delay      sg13g2_dlygate4sd3_1
set fine_delay        sg13g2_buf_2
set coarse_step       0.80
set coarse_floor      0.55
set fine_step         0.10
set balance_tolerance 0.04
set balance_rounds    3
set sram_lead         0.25

# Scan shift estimates, in ns at the slow corner
set mux_delay         0.20
set clock_to_output   0.40
set shift_hold_margin 0.45

# Repair. The setup margin covers the scatter of estimated against
# extracted slack, 0.09 ns (one standard deviation) at global route in run 6.
set setup_margin      0.10
set hold_margin       0.03
set sram_hold_margin  0.10

# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return {}
}

proc centre_of {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The timer prints names without the escapes of the database.
proc iterm_name {iterm} {
  return [string map {\\ {}} "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
}

# Timer pins of a list of odb pins, matched by full name
proc sta_pins {iterms} {
  set wanted [dict create]
  set nets {}
  foreach iterm $iterms {
    dict set wanted [iterm_name $iterm] 1
    lappend nets [[$iterm getNet] getName]
  }
  set pins {}
  foreach pin [get_pins -of_objects [get_nets [lsort -unique $nets]]] {
    if {[dict exists $wanted [get_full_name $pin]]} {
      lappend pins $pin
    }
  }
  if {[llength $pins] != [dict size $wanted]} {
    error "found [llength $pins] of [dict size $wanted] pins in the timer"
  }
  return $pins
}

# Splits points {key x y ...} into count groups of nearly equal size by
# halving along the longer side of their box.
proc split_points {points count} {
  if {$count <= 1} {
    return [list $points]
  }
  set xs {}
  set ys {}
  foreach {key x y} $points {
    lappend xs $x
    lappend ys $y
  }
  set width  [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set axis   [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -stride 3 -index $axis -integer $points]
  set low_count [expr {$count / 2}]
  set cut [expr {3 * round([llength $points] / 3 * double($low_count) / $count)}]
  return [concat [split_points [lrange $sorted 0 [expr {$cut - 1}]] $low_count] \
                 [split_points [lrange $sorted $cut end] [expr {$count - $low_count}]]]
}

# Inserts a buffer in front of the given pins and returns its instance. The
# tool may append a number to the names given. Buffer and net take different
# names, since a netlist reader refuses a cell named like a net.
proc buffer_pins {master iterms name location} {
  lassign $location x y
  set inst [insert_buffer -buffer_cell $master -load_pins [sta_pins $iterms] \
              -location [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]] \
              -buffer_name $name -net_name ${name}_net]
  return [$::block findInst [get_full_name $inst]]
}

# Mean clock arrival of a pin list at the slow corner, midway between the
# early and late reading of the rising edge.
proc mean_latency {pins clock} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    with_output_to_variable text {report_arrival -scene slow -digits 4 $pin}
    if {[regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
      set sum [expr {$sum + ($early + $late) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    error "no arrival of $clock at [get_full_name [lindex $pins 0]] and the rest of its group"
  }
  return [expr {$sum / $count}]
}

# ----------------------------------------------------------------------------
# Clock sources
# ----------------------------------------------------------------------------

set core_pad   [$block findInst u_pad_clk]
set core_root  [[$core_pad findITerm p2c] getNet]
set ho_port    [[$block findInst u_pad_ho_clk] findITerm c2p]
set div_net    [$ho_port getNet]
set div_mux    [[driver_of $div_net] getInst]
set core_box   [$block getCoreArea]

# The trunk's root stands in the core right inside the clk pad.
lassign [centre_of [$core_pad findITerm p2c]] root_x root_y
set root_y     [expr {max($root_y, [$core_box yMin] + 20 * $dbu)}]
set root_point [list $root_x $root_y]

# Loads of a clock net, split into registers, clock gates and macros; the
# loads behind each gate are its own registers.
proc clock_loads {net} {
  set loads [dict create registers {} gates {} macros {} other {}]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[$master getType] eq "BLOCK"} {
      dict lappend loads macros $iterm
    } elseif {[$master findMTerm GCLK] ne "NULL"} {
      dict lappend loads gates $iterm
    } elseif {[$master findMTerm CLK] ne "NULL"} {
      dict lappend loads registers $iterm
    } else {
      dict lappend loads other $iterm
    }
  }
  return $loads
}

proc gated_registers {gate_iterm} {
  set net [[[$gate_iterm getInst] findITerm GCLK] getNet]
  return [dict get [clock_loads $net] registers]
}

# ----------------------------------------------------------------------------
# Host clock output
# ----------------------------------------------------------------------------

# ho_clk leaves the test clock mux on a buffer of its own, ahead of the
# clk_div tree, so that the host data trail it at the pads by the tree and
# the registers' clock-to-output.
set mux_point  [centre_of [$div_mux findITerm X]]
set ho_driver  [buffer_pins $ho_clk_buffer [list $ho_port] ho_clk_driver $mux_point]
set_dont_touch [get_cells [$ho_driver getName]]

# ----------------------------------------------------------------------------
# Clock groups
# ----------------------------------------------------------------------------

# Each group is a set of registers or macro clock pins whose clock arrives
# through one head pin; the balancing below adds delay in front of that pin.
# Group entries: name, clock, head pin, sink pins, and the lead by which the
# group is to arrive ahead of the registers.
set groups {}
set clock_nets {}

# clk_core: registers in compact taps of about tap_sinks, one group for
# each clock gate, and the SRAM branch. Each tap is a trunk node whose branch
# buffer also feeds the nearest gates, SRAM heads and other loads, so there
# are at least as many taps as those loads need at trunk_fanout - 2 a node,
# which leaves every branch a free place.
set core_loads [clock_loads $core_root]
set points {}
foreach iterm [dict get $core_loads registers] {
  lassign [centre_of $iterm] x y
  lappend points $iterm $x $y
}
set branch_loads [expr {[llength [dict get $core_loads gates]] + [llength [dict get $core_loads other]] +
                        [llength [lsort -unique [lmap iterm [dict get $core_loads macros] {$iterm getInst}]]]}]
set tap_count [expr {max(1, ([llength $points] / 3 + $tap_sinks - 1) / $tap_sinks,
                         ($branch_loads + $trunk_fanout - 3) / ($trunk_fanout - 2))}]
puts [format "clock taps: %d registers and %d branch loads in %d taps" [expr {[llength $points] / 3}] \
  $branch_loads $tap_count]
set taps {}
set index 0
foreach group [split_points $points $tap_count] {
  set iterms {}
  set sum_x 0
  set sum_y 0
  foreach {iterm x y} $group {
    lappend iterms $iterm
    incr sum_x $x
    incr sum_y $y
  }
  set size [llength $iterms]
  set centre [list [expr {$sum_x / $size}] [expr {$sum_y / $size}]]
  set tap [buffer_pins $tap_buffer $iterms clk_tap_$index $centre]
  lappend taps $tap $centre
  lappend groups [list clk_tap_$index clk_core [$tap findITerm A] $iterms 0.0]
  lappend clock_nets [[[$tap findITerm X] getNet] getName]
  incr index
}

set core_gates [dict get $core_loads gates]
foreach iterm $core_gates {
  lappend groups [list [[$iterm getInst] getName] clk_core $iterm [gated_registers $iterm] 0.0]
  lappend clock_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
}

# Each SRAM's A_CLK and A_BIST_CLK hang on a buffer of their own at its pin
# edge, fed from the trunk and set sram_lead ahead of the registers once the
# trees stand.
set sram_pins  [dict get $core_loads macros]
set sram_heads {}
foreach inst [lsort -unique [lmap iterm $sram_pins {$iterm getInst}]] {
  set pins [list [$inst findITerm A_CLK] [$inst findITerm A_BIST_CLK]]
  regexp $sram_index_pattern [$inst getName] -> index
  set head [buffer_pins $tap_buffer $pins clk_sram_$index [centre_of [lindex $pins 0]]]
  lappend sram_heads [$head findITerm A]
  lappend groups [list clk_sram_$index clk_core [$head findITerm A] $pins $sram_lead]
}

# An input pad drives its root buffer alone, from a point in the core right
# inside the pad. Its output edge is slow, so a wire across the core to the
# loads would break the clock transition limit at the pad pin.
proc inside_core {point} {
  lassign $point x y
  set inset [expr {round(20 * $::dbu)}]
  set box $::core_box
  list [expr {min(max($x, [$box xMin] + $inset), [$box xMax] - $inset)}] \
       [expr {min(max($y, [$box yMin] + $inset), [$box yMax] - $inset)}]
}

set pad_roots {}
foreach {clock pad} {clk_fe u_pad_fe_clk clk_hc u_pad_hc_clk} {
  set output [[$block findInst $pad] findITerm p2c]
  set loads [lsearch -all -inline -not -exact [[$output getNet] getITerms] $output]
  set buffer [buffer_pins $trunk_buffer $loads ${clock}_root [inside_core [centre_of $output]]]
  set_dont_touch [get_cells [$buffer getName]]
  dict set pad_roots $clock [[$buffer findITerm X] getNet]
}

# clk_fe, clk_hc and clk_div: registers of the root net as one group behind
# a head buffer at the root's driver, and one group for each clock gate.
foreach {clock root} [list \
    clk_fe  [dict get $pad_roots clk_fe] \
    clk_hc  [dict get $pad_roots clk_hc] \
    clk_div $div_net] {
  set loads [clock_loads $root]
  set iterms [dict get $loads registers]
  set head [buffer_pins $tap_buffer $iterms ${clock}_registers [centre_of [driver_of $root]]]
  lappend groups [list ${clock}_registers $clock [$head findITerm A] $iterms 0.0]
  lappend clock_nets [[[$head findITerm X] getNet] getName]
  foreach iterm [dict get $loads gates] {
    lappend groups [list [[$iterm getInst] getName] $clock $iterm [gated_registers $iterm] 0.0]
    lappend clock_nets [[[[$iterm getInst] findITerm GCLK] getNet] getName]
  }
}

# ----------------------------------------------------------------------------
# Core trunk
# ----------------------------------------------------------------------------

# The trunk starts at a root buffer beside the clk pad and joins the tap
# centres by a tree that weighs wire against the way from the root (Prim and
# Dijkstra, trunk_weight), so it runs along the L without long detours. A
# node is a trunk buffer, which drives the next nodes and a branch buffer
# beside it; the branch feeds the tap and the clock gates, SRAMs and other
# loads nearest to it. Hops longer than trunk_hop get repeaters on a path
# that turns its corner inside the L.
set cut_x2    [expr {round(($reserved_x + $l_gap) * $dbu)}]
set cut_y1    [expr {round(($reserved_y - $l_gap) * $dbu)}]

proc outside_l {x y} {
  expr {$x < $::cut_x2 && $y > $::cut_y1}
}

set nodes [list root $root_point]
foreach {tap centre} $taps {
  lappend nodes [$tap getName] $centre
}
set reach  [dict create root 0]
set parent [dict create]
while {[dict size $reach] < [llength $nodes] / 2} {
  set best {}
  foreach {name point} $nodes {
    if {[dict exists $reach $name]} {
      continue
    }
    lassign $point x y
    dict for {other way} $reach {
      lassign [dict get $nodes $other] ox oy
      set distance [expr {abs($x - $ox) + abs($y - $oy)}]
      set cost [expr {$trunk_weight * $way + $distance}]
      if {$best eq {} || $cost < [lindex $best 0]} {
        set best [list $cost $name $other [expr {$way + $distance}]]
      }
    }
  }
  lassign $best cost name other way
  dict set reach $name $way
  dict set parent $name $other
}

proc add_buffer {master name location input} {
  set buffer [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $input
  [$buffer findITerm X] connect $net
  lappend ::trunk_cells $buffer
  return $net
}

proc place_repeaters {from to} {
  lassign $from x1 y1
  lassign $to x2 y2
  set corner [list $x2 $y1]
  if {[outside_l $x2 $y1]} {
    set corner [list $x1 $y2]
  }
  set points {}
  set step [expr {round($::trunk_hop * $::dbu)}]
  set travelled 0
  foreach {a b} [list $from $corner $corner $to] {
    lassign $a ax ay
    lassign $b bx by
    set length [expr {abs($bx - $ax) + abs($by - $ay)}]
    for {set at [expr {$step - $travelled}]} {$at < $length} {incr at $step} {
      set share [expr {double($at) / $length}]
      lappend points [list [expr {round($ax + $share * ($bx - $ax))}] [expr {round($ay + $share * ($by - $ay))}]]
    }
    set travelled [expr {($travelled + $length) % $step}]
  }
  return $points
}

# Nodes in the order of their way from the root, so that each parent stands
set trunk_cells {}
set trunk_net   [dict create]
set branch_net  [dict create]
set branch_load [dict create]
set repeater    0
foreach name [lsort -command {apply {{a b} {
    expr {[dict get $::reach $a] < [dict get $::reach $b] ? -1 : [dict get $::reach $a] > [dict get $::reach $b]}
  }}} [dict keys $reach]] {
  set point [dict get $nodes $name]
  if {$name eq "root"} {
    set source $core_root
  } else {
    set source [dict get $trunk_net [dict get $parent $name]]
    foreach location [place_repeaters [dict get $nodes [dict get $parent $name]] $point] {
      set source [add_buffer $trunk_buffer clk_trunk_repeater_$repeater $location $source]
      incr repeater
    }
  }
  lassign $point x y
  set spread [expr {round($node_spread * $dbu)}]
  dict set trunk_net  $name [add_buffer $trunk_buffer clk_trunk_$name [list $x [expr {$y + $spread}]] $source]
  dict set branch_net $name [add_buffer $trunk_buffer clk_branch_$name [list $x [expr {$y - $spread}]] \
    [dict get $trunk_net $name]]
  dict set branch_load $name 0
}

foreach {tap centre} $taps {
  set iterm [$tap findITerm A]
  $iterm disconnect
  $iterm connect [dict get $branch_net [$tap getName]]
  dict incr branch_load [$tap getName]
}

proc attach_to_trunk {iterm} {
  lassign [centre_of $iterm] x y
  set best {}
  foreach {name point} $::nodes {
    if {[dict get $::branch_load $name] >= $::trunk_fanout} {
      continue
    }
    lassign $point nx ny
    set distance [expr {abs($x - $nx) + abs($y - $ny)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $name]
    }
  }
  set name [lindex $best 1]
  $iterm disconnect
  $iterm connect [dict get $::branch_net $name]
  dict incr ::branch_load $name
}

foreach iterm $core_gates {
  attach_to_trunk $iterm
}
foreach iterm $sram_heads {
  attach_to_trunk $iterm
}
foreach iterm [dict get $core_loads other] {
  attach_to_trunk $iterm
}

# A trunk node that no tap or load chose keeps no branch buffer
foreach name [dict keys $branch_load] {
  if {[dict get $branch_load $name] > 0} {
    continue
  }
  set buffer [$block findInst clk_branch_$name]
  set trunk_cells [lsearch -all -inline -not -exact $trunk_cells $buffer]
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy [dict get $branch_net $name]
}

set leftover [llength [$core_root getITerms]]
if {$leftover != 2} {
  error "clk pad net keeps [expr {$leftover - 1}] loads beside the trunk root"
}
foreach buffer $trunk_cells {
  set_dont_touch [get_cells [$buffer getName]]
}
global_connect
detailed_placement

puts [format "trunk: %d taps, %d buffers, %d of them repeaters" [expr {[llength $taps] / 2}] [llength $trunk_cells] $repeater]

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------

clock_tree_synthesis -clk_nets $clock_nets -sink_clustering_size $leaf_fanout -max_sink_slew $sink_slew
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Clock transition
# ----------------------------------------------------------------------------

# The trunk, its branches and the pad roots are built here, outside the tree
# builder's aim. Where loads of such a net see more than transition_aim at
# the slow corner, those loads get trunk buffers at the centres of their
# groups. This runs ahead of the balance, which then covers the added delay.
proc slow_loads {net} {
  set late {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [get_property [sta_pins [list $iterm]] slew_max] > $::transition_aim} {
      lappend late $iterm
    }
  }
  return $late
}

# Late loads in groups that span at most one trunk hop, each around the load
# farthest from the driver that is left
proc load_groups {driver iterms} {
  lassign [centre_of $driver] dx dy
  set reach [expr {round($::trunk_hop * $::dbu / 2)}]
  set groups {}
  while {[llength $iterms] > 0} {
    set far [lindex [lsort -decreasing -integer -index 1 [lmap iterm $iterms {
      lassign [centre_of $iterm] x y
      list $iterm [expr {abs($x - $dx) + abs($y - $dy)}]
    }]] 0 0]
    lassign [centre_of $far] fx fy
    set group {}
    set rest {}
    foreach iterm $iterms {
      lassign [centre_of $iterm] x y
      if {abs($x - $fx) + abs($y - $fy) <= $reach} {
        lappend group $iterm
      } else {
        lappend rest $iterm
      }
    }
    lappend groups $group
    set iterms $rest
  }
  return $groups
}

set hand_nets [concat [lmap cell $trunk_cells {[$cell findITerm X] getNet}] [dict values $pad_roots] [list $div_net]]
set sharpened 0
set sharp_cells {}
for {set round 0} {$round < 4} {incr round} {
  set added_now 0
  foreach net $hand_nets {
    set late [slow_loads $net]
    if {[llength $late] == 0} {
      continue
    }
    foreach group [load_groups [driver_of $net] $late] {
      set sum_x 0
      set sum_y 0
      foreach iterm $group {
        lassign [centre_of $iterm] x y
        incr sum_x $x
        incr sum_y $y
      }
      set centre [list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]]
      set buffer [buffer_pins $trunk_buffer $group clk_sharpen_$sharpened $centre]
      lappend sharp_cells [$buffer getName]
      lappend hand_nets [[$buffer findITerm X] getNet]
      incr sharpened

      # A group beyond a trunk hop is reached by repeaters, as the trunk is
      set head [$buffer findITerm A]
      foreach location [lreverse [place_repeaters [centre_of [driver_of $net]] $centre]] {
        set buffer [buffer_pins $trunk_buffer [list $head] clk_sharpen_$sharpened $location]
        lappend sharp_cells [$buffer getName]
        set head [$buffer findITerm A]
        incr sharpened
      }
      incr added_now
    }
  }
  if {$added_now == 0} {
    break
  }
  detailed_placement
  estimate_parasitics -placement
}
if {[llength $sharp_cells] > 0} {
  set_dont_touch [get_cells $sharp_cells]
}
puts [format "clock transition: %d buffers on hand-built clock nets" $sharpened]

# ----------------------------------------------------------------------------
# Rail spread
# ----------------------------------------------------------------------------

# A large clock buffer draws 10 to 50 uW and takes it from one Metal1 rail
# of each net, between two via stacks. Where two of them share such a rail
# segment, their current adds in it and in its stacks: the trunk-node hot
# spots of the IR maps up to release 1.7, where a node's buffers stood in
# one row of a channel between SRAMs. Each large clock buffer gets a rail
# segment of each net to itself here, the largest first; a buffer whose
# segment is taken moves to the nearest free one within spread_rows rows.
# The moved and kept buffers are held while the other cells are legalized
# around them, and the balance below covers the changed wires.
detailed_placement

proc row_rails {row} {
  set box [$row getBBox]
  if {[$row getOrient] eq "R0"} {
    return [list VSS [$box yMin] VDD [$box yMax]]
  }
  return [list VDD [$box yMin] VSS [$box yMax]]
}

# Via stacks by net and rail: x of every Metal1 via of the grid
set stacks [dict create]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia]} {
        continue
      }
      set via [$box getBlockVia]
      if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "Metal1"} {
        continue
      }
      dict lappend stacks "$net_name [expr {([$box yMin] + [$box yMax]) / 2}]" \
        [expr {([$box xMin] + [$box xMax]) / 2}]
    }
  }
}
dict for {rail xs} $stacks {
  dict set stacks $rail [lsort -integer -unique $xs]
}

# Segment of a rail that a cell spanning x0..x1 draws from
proc segment_of {net y x0 x1} {
  if {![dict exists $::stacks "$net $y"]} {
    return "$net $y none"
  }
  set centre [expr {($x0 + $x1) / 2}]
  set index 0
  foreach x [dict get $::stacks "$net $y"] {
    if {$x > $centre} {
      break
    }
    incr index
  }
  return "$net $y $index"
}

proc cell_segments {row x0 x1} {
  set keys {}
  foreach {net y} [row_rails $row] {
    lappend keys [segment_of $net $y $x0 $x1]
  }
  return $keys
}

set rows_at [dict create]
foreach row [$block getRows] {
  dict lappend rows_at [[$row getBBox] yMin] $row
}
set first_row  [[lindex [$block getRows] 0] getBBox]
set row_height [expr {[$first_row yMax] - [$first_row yMin]}]

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}
}

set large_cells {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {([string match clk* [$inst getName]] || [string match ho_clk* [$inst getName]])
      && ![string match clkbuf_leaf_* [$inst getName]] && [lsearch -exact $spread_masters $master] >= 0} {
    lappend large_cells [list [lsearch -exact $spread_masters $master] [$inst getName] $inst]
  }
}
set large_cells [lsort -integer -index 0 [lsort -index 1 $large_cells]]

set taken  [dict create]
set held   {}
set moved  0
set reach  [expr {round($spread_reach * $dbu)}]
foreach entry $large_cells {
  set inst  [lindex $entry 2]
  set box   [$inst getBBox]
  set width [expr {[$box xMax] - [$box xMin]}]
  set row {}
  foreach candidate [dict get $rows_at [$box yMin]] {
    if {[[$candidate getBBox] xMin] <= [$box xMin] && [[$candidate getBBox] xMax] >= [$box xMax]} {
      set row $candidate
    }
  }
  if {$row eq {}} {
    puts "rail spread: [$inst getName] stands in no row"
    continue
  }
  set keys [cell_segments $row [$box xMin] [$box xMax]]
  if {[dict exists $taken [lindex $keys 0]] || [dict exists $taken [lindex $keys 1]]} {
    set best {}
    for {set step -$spread_rows} {$step <= $spread_rows} {incr step} {
      set y [expr {[$box yMin] + $step * $row_height}]
      if {![dict exists $rows_at $y]} {
        continue
      }
      foreach candidate [dict get $rows_at $y] {
        set row_box [$candidate getBBox]
        set site    [[$candidate getSite] getWidth]

        # Nearest x of each rail segment under this row, on the site grid
        set edges [list [$row_box xMin]]
        foreach {net rail_y} [row_rails $candidate] {
          if {[dict exists $stacks "$net $rail_y"]} {
            lappend edges {*}[dict get $stacks "$net $rail_y"]
          }
        }
        lappend edges [expr {[$row_box xMax] - $width}]
        foreach edge [lsort -integer -unique $edges] {
          if {abs($edge - [$box xMin]) > $reach + 2 * $width} {
            continue
          }
          foreach x [list [expr {$edge - $width - $site}] [expr {$edge + $site}] [$box xMin]] {
            set x [expr {max($x, [$box xMin] - $reach, [$row_box xMin])}]
            set x [expr {min($x, [$box xMin] + $reach, [$row_box xMax] - $width)}]
            set x [expr {[$row_box xMin] + ($x - [$row_box xMin]) / $site * $site}]
            set cost [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
            if {$best ne {} && $cost >= [lindex $best 0]} {
              continue
            }
            set these [cell_segments $candidate $x [expr {$x + $width}]]
            if {[dict exists $taken [lindex $these 0]] || [dict exists $taken [lindex $these 1]]} {
              continue
            }
            set place [list $x $y [expr {$x + $width}] [expr {$y + $row_height}]]
            set clear 1
            foreach other $held {
              set other_box [$other getBBox]
              if {[overlaps $place [list [$other_box xMin] [$other_box yMin] [$other_box xMax] [$other_box yMax]]]} {
                set clear 0
                break
              }
            }
            if {$clear} {
              set best [list $cost $x $y $candidate]
            }
          }
        }
      }
    }
    if {$best eq {}} {
      puts "rail spread: no free rail segment for [$inst getName]"
      continue
    }
    lassign $best cost x y row
    $inst setOrient [$row getOrient]
    $inst setLocation $x $y
    set keys [cell_segments $row $x [expr {$x + $width}]]
    incr moved
  }
  foreach key $keys {
    dict set taken $key [$inst getName]
  }
  $inst setPlacementStatus FIRM
  lappend held $inst
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
estimate_parasitics -placement
puts [format "rail spread: %d large clock buffers, %d of them moved" [llength $held] $moved]

# ----------------------------------------------------------------------------
# Balance
# ----------------------------------------------------------------------------

# Every group of a clock is brought to the latest one by delay cells in
# front of its head pin, the SRAM groups to sram_lead ahead of it. The first
# round closes most of each gap with coarse cells, later rounds add fine ones.
# Latencies are read on global-route parasitics: with the half-pitch straps,
# routes in the SRAM comb detour, and groups balanced on placement estimates
# came out up to 0.16 ns late and 0.12 ns early once extracted.
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

proc balance_parasitics {} {
  global_route
  estimate_parasitics -global_routing
}

set added [dict create]
set delay_cells {}
balance_parasitics
for {set round 0} {$round < $balance_rounds} {incr round} {
  set latency [dict create]
  set target  [dict create]
  foreach entry $groups {
    lassign $entry name clock head sinks lead
    set value [mean_latency [sta_pins $sinks] $clock]
    dict set latency $name $value
    if {![dict exists $target $clock] || $value + $lead > [dict get $target $clock]} {
      dict set target $clock [expr {$value + $lead}]
    }
  }

  if {$round == 0} {
    set natural $latency
  }

  set delayed 0
  set index 0
  foreach entry $groups {
    lassign $entry name clock head sinks lead
    set deficit [expr {[dict get $target $clock] - $lead - [dict get $latency $name]}]
    set coarse 0
    if {$round == 0} {
      set coarse [expr {int(floor($deficit / $coarse_step))}]
    }
    set fine [expr {int(floor(($deficit - $coarse * $coarse_step + $balance_tolerance / 2) / $fine_step))}]
    if {$deficit < $balance_tolerance || $coarse + $fine < 1} {
      incr index
      continue
    }
    set location [centre_of $head]
    foreach {master count} [list $fine_delay $fine $coarse_delay $coarse] {
      for {set stage 0} {$stage < $count} {incr stage} {
        set buffer [buffer_pins $master [list $head] clk_delay_[llength $delay_cells] $location]
        lappend delay_cells [$buffer getName]
        set head [$buffer findITerm A]
      }
    }
    dict incr added $name [expr {$coarse + $fine}]
    lset groups $index 2 $head
    incr delayed
    incr index
  }
  puts [format "balance round %d: %d groups delayed" $round $delayed]
  if {$delayed == 0} {
    break
  }
  detailed_placement
  balance_parasitics
}

# ----------------------------------------------------------------------------
# Scan shift
# ----------------------------------------------------------------------------

# Shift is timed by its own constraints at sign-off, not here, so three of
# its paths are set from the function-mode tree. Each gets a chain of
# coarse delay cells, sized by the slow corner; delays scale alike at the
# fast one.
proc arrival_of {iterm} {
  with_output_to_variable text {report_arrival -scene slow -digits 4 [sta_pins [list $iterm]]}
  if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no rising clock arrival at [iterm_name $iterm]"
  }
  return [expr {($early + $late) / 2.0}]
}

proc delay_in_front {iterm need name} {
  set count [expr {int(ceil($need / $::coarse_floor))}]
  set location [centre_of $iterm]
  for {set stage 0} {$stage < $count} {incr stage} {
    set buffer [buffer_pins $::coarse_delay [list $iterm] ${name}_$stage $location]
    lappend ::delay_cells [$buffer getName]
    set iterm [$buffer findITerm A]
  }
  return $count
}

set core_target [dict get $target clk_core]
set div_group   [lindex $groups [lsearch -exact -index 0 $groups clk_div_registers]]
set div_below   [expr {[mean_latency [sta_pins [lindex $div_group 3]] clk_div] - [arrival_of [lindex $div_group 2]]}]

# The test clock mux passes clk_core to the host output registers on A1.
# Delay in front of A1 puts them near the core registers' mean in shift, as
# the divider does in function, for the hold of the chains through them and
# for the skew of the ho_* port registers.
set test_input [$div_mux findITerm A1]
set need [expr {$core_target - [arrival_of $test_input] - $mux_delay - $div_below}]
set shift_delays [expr {$need > $balance_tolerance ? [delay_in_front $test_input $need clk_test_delay] : 0}]

# Scan inputs reach the chain heads straight from their pads, while shift
# gives them no input delay, so each head's SCD waits for its clock.
set chain_delays 0
foreach pad [$block getInsts] {
  if {![regexp {^u_pad_fe_(bits|wob)_\d+$} [$pad getName]]} {
    continue
  }
  foreach iterm [[[$pad findITerm p2c] getNet] getITerms] {
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      set need [expr {[arrival_of [[$iterm getInst] findITerm CLK]] + $shift_hold_margin}]
      incr chain_delays [delay_in_front $iterm $need scan_in_delay]
    }
  }
}

# Scan outputs leave through the test muxes at ho_data, whose clock in shift
# is clk_core forwarded through A1 and ho_clk_driver; the last register of a
# chain in the front-end or command domain would change its output ahead of
# ho_clk.
estimate_parasitics -placement
set ho_clock [expr {[arrival_of $test_input] + $mux_delay + [arrival_of $ho_port] - [arrival_of [$ho_driver findITerm A]]}]
foreach mux [$block getInsts] {
  if {![string match sg13g2_mux2_1 [[$mux getMaster] getName]] || ![string match *scan_mux* [$mux getName]]} {
    continue
  }
  set input [$mux findITerm A1]
  set last [driver_of [$input getNet]]
  while {$last ne {} && [[[$last getInst] getMaster] findMTerm CLK] eq "NULL"} {
    set through [[$last getInst] findITerm A]
    set last [expr {$through eq "NULL" || [$through getNet] eq "NULL" ? {} : [driver_of [$through getNet]]}]
  }
  if {$last eq {}} {
    error "no register found behind [iterm_name $input]"
  }
  set need [expr {$ho_clock + $shift_hold_margin - [arrival_of [[$last getInst] findITerm CLK]] - $clock_to_output}]
  if {$need > 0} {
    incr chain_delays [delay_in_front $input $need scan_out_delay]
  }
}
puts [format "shift: %d delay cells on the test clock, %d on scan inputs and outputs" $shift_delays $chain_delays]
detailed_placement
estimate_parasitics -placement

if {[llength $delay_cells] > 0} {
  set_dont_touch [get_cells $delay_cells]
}

set report [open $reports/clock_groups.rpt w]
puts $report [format "%-60s %-8s %6s %8s %8s %6s" group clock sinks natural latency delays]
foreach entry $groups {
  lassign $entry name clock head sinks
  puts $report [format "%-60s %-8s %6d %8.3f %8.3f %6d" $name $clock [llength $sinks] [dict get $natural $name] \
    [mean_latency [sta_pins $sinks] $clock] [expr {[dict exists $added $name] ? [dict get $added $name] : 0}]]
}
close $report

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

set clock_buffers {}
foreach inst [$block getInsts] {
  if {[string match clk* [$inst getName]] || [string match ho_clk* [$inst getName]]} {
    lappend clock_buffers [$inst getName]
  }
}

# Clock buffers switch every cycle, so each keeps three free sites on either
# side and the tree's current spreads over more rail (one site left the
# worst VDD bump of run 18 at 2.23 mV by a tap's leaf buffers; three gave
# 2.00 mV in run 19).
set_placement_padding -instances [get_cells $clock_buffers] -left $clock_padding -right $clock_padding

repair_timing -setup -setup_margin $setup_margin
# The SRAM inputs get more hold margin than the rest, as their hold
# requirement is steep in the input slew: the clock pins carry a larger hold
# uncertainty for the repair alone.
set sram_uncertainty [expr {0.05 + $sram_hold_margin - $hold_margin}]
set_clock_uncertainty -hold $sram_uncertainty [sta_pins $sram_pins]
repair_timing -hold -hold_margin $hold_margin
set_clock_uncertainty -hold 0.05 [sta_pins $sram_pins]
detailed_placement
check_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

report_clock_latency -scenes slow > $reports/cts_latency_slow.rpt
report_clock_latency -scenes fast > $reports/cts_latency_fast.rpt
report_clock_skew -scenes slow > $reports/cts_skew_slow.rpt
report_check_types -max_slew -violators -scenes slow > $reports/cts_slew_slow.rpt
report_clock_skew -scenes fast -hold > $reports/cts_skew_fast.rpt
report_checks -path_delay max -scenes slow -group_path_count 10 -sort_by_slack \
  -fields {slew capacitance fanout} -digits 3 > $reports/cts_setup.rpt
report_checks -path_delay min -scenes fast -group_path_count 10 -sort_by_slack -digits 3 > $reports/cts_hold.rpt

# Slew misses at the slow corner, clock limit included; the pads' board
# pins and the ports carry the board's edges
set slew_misses 0
set report [open $reports/cts_slew_slow.rpt]
foreach line [split [read $report] "\n"] {
  if {[regexp {^(\S+/\S+)\s.*VIOLATED} $line -> pin] && ![string match */pad $pin]} {
    incr slew_misses
  }
}
close $report

set cell_count 0
set cell_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isCore]} {
    incr cell_count
    set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight]) / $dbu / $dbu}]
  }
}
set figures [list \
  wns_slow_ns    [sta::format_time [sta::worst_slack_cmd max] 3] \
  tns_slow_ns    [sta::format_time [sta::total_negative_slack_cmd max] 3] \
  hold_ns        [sta::format_time [sta::worst_slack_cmd min] 3] \
  cells          $cell_count \
  cell_area_um2  [format %.0f $cell_area] \
  clock_cells    [llength $clock_buffers] \
  slew_misses    $slew_misses \
  delay_buffers  [tcl::mathop::+ 0 {*}[dict values $added]]]
write_db $::env(LAYOUT_OUT)

# scan_en is static around every capture edge, yet its budget counts from
# the core clock's tree and crosses to clk_fe and clk_hc under the bound of
# one core period. Slack is read once more without it; the exception serves
# this report alone.
set_false_path -from [get_ports scan_en]
lappend figures \
  wns_no_scan_ns [sta::format_time [sta::worst_slack_cmd max] 3] \
  tns_no_scan_ns [sta::format_time [sta::total_negative_slack_cmd max] 3]

set summary [open $reports/cts_summary.rpt w]
foreach {label value} $figures {
  puts $summary [format "%-16s %s" $label $value]
  puts [format "cts: %-16s %s" $label $value]
}
close $summary
