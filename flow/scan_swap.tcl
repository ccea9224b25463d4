# Scan flop swap

source [file join $::env(FLOW_DIR) load.tcl]
read_db [file join $build_dir 2_power.odb]

set block [ord::get_db_block]
set db [ord::get_db]

# Find or make the scan enable net
set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL"} {
  error "the design has no scan_en port"
}
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  $scan_enable_port connect $scan_enable
}

# Replace each plain flop by the scan flop of the same drive and Vt.
# SDFH has QN like DFFHQN, so the function pins carry over unchanged.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^([A-Za-z0-9]+)_ASAP7_75t_([A-Z]+)$} $master_name -> cell vt]} {
    continue
  }
  if {![dict exists $SCAN_FLOP_MAP $cell]} {
    continue
  }
  set scan_master [$db findMaster [dict get $SCAN_FLOP_MAP $cell]_ASAP7_75t_$vt]
  if {$scan_master eq "NULL"} {
    error "no scan flop for $master_name"
  }

  set name [$inst getName]
  set status [$inst getPlacementStatus]
  set location [$inst getLocation]
  set orientation [$inst getOrient]
  set connections {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend connections [[$iterm getMTerm] getName] $net
    }
  }

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  foreach {pin net} $connections {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $scan_flop setOrient $orientation
    $scan_flop setLocation {*}$location
    $scan_flop setPlacementStatus $status
  }
  incr swapped
}
puts "swapped $swapped flops for scan flops"

# Check that no plain flop is left
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFF} $master_name]} {
    error "[$inst getName] ($master_name) has no scan flop"
  }
}

global_connect
save_stage 3_scan_swap
