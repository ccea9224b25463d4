# Floorplan

source [file join $::env(FLOW_DIR) load.tcl]
source [file join $flow_dir pins.tcl]

read_corner_libraries SS
read_verilog $::env(NETLIST)
link_design $level
read_sdc $::env(SDC)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Round a length to a grid
proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}

# Find instances of one master, in name order
proc instances_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command compare_instance_names $found]
}

proc compare_instance_names {a b} {
  return [string compare -nocase [$a getName] [$b getName]]
}

# Place a macro with its lower left corner at x y after orientation
proc place_instance {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

# Place two memories so that their pin edges face each other across a channel.
# Every fakeram pin is on the west edge, so the left one is mirrored.
proc place_facing_pair {left right x y channel} {
  set width [expr {[[$left getMaster] getWidth] / double([[ord::get_db_block] getDbUnitsPerMicron])}]
  place_instance $left $x $y MY
  place_instance $right [expr {$x + $width + $channel}] $y R0
  return [expr {$x + 2 * $width + $channel}]
}

# Make die, core and rows
set core_area [list $CORE_MARGIN $CORE_MARGIN \
  [expr {$DIE_WIDTH - $CORE_MARGIN}] [expr {$DIE_HEIGHT - $CORE_MARGIN}]]
initialize_floorplan -site $SITE -die_area [list 0 0 $DIE_WIDTH $DIE_HEIGHT] -core_area $core_area
source $platform_dir/openRoad/make_tracks.tcl

set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

# Place macros and pins of this level
source [file join $flow_dir floorplan_$level.tcl]

# Insert taps and cut rows around macros
tapcell -distance $TAP_DISTANCE -tapcell_master $TAP_CELL -endcap_master $TAP_CELL \
  -halo_width_x $MACRO_HALO -halo_width_y $MACRO_HALO

# Drop rows, and the taps on them, that lie inside a hard blockage
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    continue
  }
  set box [$blockage getBBox]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] >= [$box xMin] && [$row_box xMax] <= [$box xMax] &&
        [$row_box yMin] >= [$box yMin] && [$row_box yMax] <= [$box yMax]} {
      odb::dbRow_destroy $row
    }
  }
  foreach inst [$block getInsts] {
    set inst_box [$inst getBBox]
    if {[[$inst getMaster] getName] eq $TAP_CELL &&
        [$inst_box xMin] >= [$box xMin] && [$inst_box xMax] <= [$box xMax] &&
        [$inst_box yMin] >= [$box yMin] && [$inst_box yMax] <= [$box yMax]} {
      odb::dbInst_destroy $inst
    }
  }
}

save_stage 1_floorplan
