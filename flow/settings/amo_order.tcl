# Ordering partition settings

set SRAM_MACROS {fakeram_256x128 fakeram7_256x32}

# floorplan
set DIE_WIDTH $ORDER_WIDTH
set DIE_HEIGHT $ORDER_HEIGHT
# The outline is set by its wires, not its area (settings/common.tcl)
set UTILIZATION_RANGE {45 60}
set MACRO_HALO 2.16
set MACRO_CHANNEL 10.8
set MACRO_BACK_GAP 1.08
set MACRO_SINGLES 2

# pins
set PIN_SIDES {
  rec0_*       left
  rec1_*       left
  rec2_*       right
  rec3_*       right
  rsp_*        bottom
  reissue_*    bottom
  park_event   bottom
  wake_event   bottom
  core_clk     top
  core_rst_n   top
  scan_*       top
}
set PIN_LAYERS_HORIZONTAL {M4 M6}
set PIN_LAYERS_VERTICAL {M3 M5}

# routing
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M6
set POWER_PIN_LAYER M6

# scan
# The scan flops stand in strips around the memories, so the branches of the
# scan enable tree drive long wires, which a BUFx4 left at 332 ps of slew.
set SCAN_BRANCH_BUFFER BUFx8_ASAP7_75t_R
set SCAN_CHAINS {core_clk {0 1 2 3}}
