# Filler cells

source [file join $::env(FLOW_DIR) load.tcl]
read_db [file join $build_dir 8_route.odb]

# Fill every gap in the rows, taps kept
filler_placement $FILL_CELLS
global_connect
check_placement -verbose

save_stage 9_fill
