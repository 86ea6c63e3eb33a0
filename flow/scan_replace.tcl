# ============================================================================
# scan_replace.tcl   Flip-flops swapped for their scan twins
# ============================================================================

source [file join [file dirname [info script]] libraries.tcl]

read_db $::env(LAYOUT_IN)

set db    [ord::get_db]
set block [ord::get_db_block]

# Scan enable from the core side of its pad
set scan_enable [[[$block findInst u_pad_scan_en] findITerm p2c] getNet]
if {$scan_enable eq "NULL"} {
  error "scan_en pad drives no net"
}

# The scan twin has the same pins plus SCD and SCE, so the instance is made
# anew under its old name and rewired pin by pin. SCE goes to scan_en now,
# and SCD stays open until the chains are stitched after placement.
set swapped [dict create]
foreach inst [$block getInsts] {
  set old_master [[$inst getMaster] getName]
  if {![dict exists $scan_flop_map $old_master]} {
    continue
  }

  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$iterm isSpecial]} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  odb::dbInst_destroy $inst

  set new_master [$db findMaster [dict get $scan_flop_map $old_master]]
  set scan_inst  [odb::dbInst_create $block $new_master $name]
  foreach {pin net} $pins {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SCE] connect $scan_enable
  dict incr swapped $old_master
}

dict for {master count} $swapped {
  puts "scan: $count $master replaced by [dict get $scan_flop_map $master]"
}

write_db $::env(LAYOUT_OUT)
