# Settings common to every level

# cells
set CELL_VTS {R L SL}
set SITE asap7sc7p5t
set TAP_CELL TAPCELL_ASAP7_75t_R
set DONT_USE_CELLS {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASRHQN* SDFL*}
set SRAM_MACROS {}
set HARD_BLOCKS {}

# Round a length onto a grid
proc snap_up {value grid} {
  return [expr {ceil($value / $grid - 1e-6) * $grid}]
}
proc snap_down {value grid} {
  return [expr {floor($value / $grid + 1e-6) * $grid}]
}

# floorplan grid
# Partition sizes and places step by 0.576 um across and 0.192 um up, which
# are whole numbers of M3 to M7 track pitches, so that a partition's pins
# stay on the top's tracks wherever it is placed.
set GRID_X 0.576
set GRID_Y 0.192
set CORE_MARGIN 1.08
set TAP_DISTANCE 25

# partition outlines
set BANK_WIDTH 190.656
set BANK_HEIGHT 89.28
set CHANNEL 11.52
set ORDER_WIDTH 86.976
set ORDER_HEIGHT [expr {2 * $BANK_HEIGHT + $CHANNEL}]
set REC_PIN_SPAN {3.072 86.208}

# placement
set PLACE_DENSITY 0.62

# scan
set SCAN_FLOP_MAP {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set SYNC_FIRST_STAGE {*_sync.stage1*}
set SCAN_BUFFER BUFx4_ASAP7_75t_R
set SCAN_FANOUT 24

# routing
set ROUTE_FANOUT_LIMIT 1000

# timing
set SETUP_GOAL_PS -62

# power grid
set M5_STRAP_PITCH 5.4
set M6_STRAP_PITCH 5.4
set M7_STRAP_PITCH 10.8
set MESH_PITCH 21.6
