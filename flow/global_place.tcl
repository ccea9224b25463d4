# Global placement

source [file join $::env(FLOW_DIR) load.tcl]
open_stage 3_scan_swap
set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

# Place the cells that this level places by hand
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set own_placement [file join $flow_dir place_$level.tcl]
if {[file exists $own_placement]} {
  source $own_placement
}

# Keep the wires between partitions, and between a partition and a port, as
# they are. They cross one channel or the strip straight, and no cell may
# stand in a channel, so a repair buffer would have to go far off the path.
foreach net [$block getNets] {
  set iterms [$net getITerms]
  if {[llength $iterms] + [llength [$net getBTerms]] < 2 || [llength $iterms] == 0} {
    continue
  }
  set between_blocks 1
  foreach iterm $iterms {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      set between_blocks 0
      break
    }
  }
  if {$between_blocks} {
    $net setDoNotTouch 1
  }
}

# Buffer the ports, so that outputs drive strongly and inputs load little
buffer_ports

global_placement -timing_driven -routability_driven -density $PLACE_DENSITY

# Place the spare cells for later metal-only changes, where the level has them
if {[info exists SPARE_GROUP]} {
  source [file join $flow_dir spares.tcl]
  place_spares
}

save_stage 4_global_place
