# Repair and detailed placement

source [file join $::env(FLOW_DIR) load.tcl]
open_stage 5_scan_stitch
set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

# Repair slew, load and fanout, then setup with ideal clocks
estimate_parasitics -placement
read_partition_budgets
repair_design
repair_timing -setup

# Legalize
detailed_placement
improve_placement
check_placement -verbose

save_stage 6_detail_place
