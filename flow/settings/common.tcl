# Settings common to every level

# cells
set CELL_VTS {R L SL}
set SITE asap7sc7p5t
set TAP_CELL TAPCELL_ASAP7_75t_R
# The clock gates of the DC kind need about 60 ps more setup on the enable
# than the plain ones, which the gate of the bank's input register cannot give.
set DONT_USE_CELLS {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFL* DFFASRHQN* SDFL* ICGx*DC_ASAP7*}
set SRAM_MACROS {}
set HARD_BLOCKS {}
# Macros that the level's constraints name without holding them: only their
# timing views are read
set SDC_MACROS {}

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
# The ordering partition is wider than its area needs. About 2,400 nets
# cross its middle, where the memory rows leave only the lanes beside them
# for M3, and at 86.976 um they needed nearly every vertical track there.
set ORDER_WIDTH 98.496
set ORDER_HEIGHT [expr {2 * $BANK_HEIGHT + $CHANNEL}]
set REC_PIN_SPAN {3.072 86.208}

# placement
set PLACE_DENSITY 0.62

# scan
set SCAN_FLOP_MAP {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set SYNC_FIRST_STAGE {*_sync.stage1*}
set SCAN_BUFFER BUFx4_ASAP7_75t_R
set SCAN_BRANCH_BUFFER BUFx4_ASAP7_75t_R
set SCAN_ROOT_BUFFER BUFx12_ASAP7_75t_R
set SCAN_FANOUT 24

# clock tree
# Clock wires are estimated on M5, whose resistance is about a third of the
# platform's clock wire value, and the tree is built of large buffers.
set CLOCK_WIRE_LAYER M5
set CTS_BUFFERS {BUFx12_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4_ASAP7_75t_R}
set CTS_ROOT_BUFFER BUFx16f_ASAP7_75t_R
set CTS_MAX_SKEW 40
set CTS_MAX_SLEW 70
set CTS_CLUSTER_SIZE 24
set CTS_CLUSTER_DIAMETER 40
set SRAM_CLOCK_PIN clk
set SRAM_CLOCK_BUFFER BUFx8_ASAP7_75t_R
set CLOCK_DELAY_CELL BUFx2_ASAP7_75t_R
set CLOCK_DELAY_ROOM 150
set CLOCK_DELAY_ROUNDS 2

# timing repair
# The hold margin covers the estimate against extraction and the few ps that
# a partition loses in flat timing. The SRAM inputs need 50 ps of hold on
# top of it.
set SETUP_MARGIN 10
set HOLD_MARGIN 15
set HOLD_DELAY_CELLS HB*xp67_ASAP7_75t_R
set HOLD_BUFFER_PERCENT 40
# Extracted wires in the flow read setup about 3 ps worse than sign-off does,
# and hold alike, so the repair of the routed design keeps 5 ps of each.
set ECO_SETUP_MARGIN 5
set ECO_HOLD_MARGIN 5
set PORT_BUFFER BUFx4_ASAP7_75t_R

# routing
set ROUTE_FANOUT_LIMIT 1000
set ROUTE_LAYER_ADJUSTMENT 0.25
set ROUTE_START_SLACK -20
set ROUTE_END_ITERATION 64

# fill
# Each threshold voltage has fillers of its own, which the filler placement
# needs to carry every implant across the gaps.
set FILL_CELLS {}
foreach vt $CELL_VTS {
  lappend FILL_CELLS FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}

# timing
set SETUP_GOAL_PS -62

# power grid
set M5_STRAP_PITCH 5.4
set M6_STRAP_PITCH 5.4
set M6_STRAP_OFFSET 0.513
set M7_STRAP_PITCH 10.8
set MESH_PITCH 21.6
