# Power grid

source [file join $::env(FLOW_DIR) load.tcl]
read_db [file join $build_dir 1_floorplan.odb]

# Connect supply pins
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build rails and straps for the standard cells
define_pdn_grid -name core -voltage_domains CORE -pins $POWER_PIN_LAYER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $M5_STRAP_PITCH -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $M6_STRAP_PITCH -offset $M6_STRAP_OFFSET
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# Add the top's mesh above the partitions
if {[llength $HARD_BLOCKS] > 0} {
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch $M7_STRAP_PITCH -offset 2.0
  set mesh_spacing [expr {$MESH_PITCH / 2 - $MESH_WIDTH}]
  add_pdn_stripe -grid core -layer M8 -width $MESH_WIDTH -spacing $mesh_spacing -pitch $MESH_PITCH \
    -offset $M8_MESH_OFFSET
  add_pdn_stripe -grid core -layer M9 -width $MESH_WIDTH -spacing $mesh_spacing -pitch $MESH_PITCH \
    -offset $M9_MESH_OFFSET
  # The deck wants wider via spacing above M6 than pdngen draws by default.
  # The joins over the partitions take more cuts (V6_CUT_PITCH) than those of
  # the top's own grid, which carry only its cells' current.
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

  # Join each partition's M6 pins to the M7 straps and to its spine. Each
  # partition has a grid of its own whose M7 straps continue the core grid's.
  # Where they did not, the issue wires that climb over the south banks on M7
  # ran into the core straps' ends at the banks' north edge, and detailed
  # routing left 122 shorts with VSS there on one layout of three.
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master ni $HARD_BLOCKS} {
      continue
    }
    set name [$inst getName]
    set middle [dict get $SPINE_MIDDLES $master]
    set west [expr {[[$inst getBBox] xMin] / double($dbu)}]
    set offset [expr {fmod(fmod($CORE_MARGIN + 2.0 - $west, $M7_STRAP_PITCH) + $M7_STRAP_PITCH, $M7_STRAP_PITCH)}]
    puts [format "partition %s at x = %.3f um: M7 straps at offset %.3f um" $name $west $offset]
    define_pdn_grid -name blocks_$name -voltage_domains CORE -macro -instances $name -halo {0 0 0 0}
    add_pdn_stripe -grid blocks_$name -layer M7 -width 0.544 -spacing 0.544 -pitch $M7_STRAP_PITCH -offset $offset
    add_pdn_stripe -grid blocks_$name -layer M7 -width 0.544 -spacing [expr {$SPINE_STEP - 0.544}] \
      -pitch [expr {2 * $SPINE_STEP}] -offset [expr {$middle - ($SPINE_PAIRS - 0.5) * $SPINE_STEP}] \
      -number_of_straps $SPINE_PAIRS
    add_pdn_connect -grid blocks_$name -layers {M6 M7} -cut_pitch $V6_CUT_PITCH
    add_pdn_connect -grid blocks_$name -layers {M7 M8}
  }
}

# Join memory supply pins on M4 to the M5 straps
if {[llength $SRAM_MACROS] > 0} {
  define_pdn_grid -name memories -voltage_domains CORE -macro -cells $SRAM_MACROS \
    -halo [lrepeat 4 $MACRO_HALO]
  add_pdn_connect -grid memories -layers {M4 M5}
}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_power
