# Bank partition settings

set SRAM_MACROS {fakeram_256x128 fakeram7_256x32}

# floorplan
set DIE_WIDTH $BANK_WIDTH
set DIE_HEIGHT $BANK_HEIGHT
set UTILIZATION_RANGE {50 60}
set MACRO_HALO 2.16
set MACRO_CHANNEL 10.8
set MACRO_BACK_GAP 1.08
set MACRO_SINGLES 1

# pins
set PIN_SIDES {
  rec_*        right
  issue_*      bottom
  core_clk     top
  core_rst_n   top
  scan_*       top
  sweep_busy   bottom
}
set PIN_LAYERS_HORIZONTAL {M4 M6}
# The east banks stand mirrored at the top, where a mirrored pin meets the
# top's track only if the column is offset by twice the layer's track offset.
# M3 and M5 want different offsets, so the vertical pins use M5 alone.
set PIN_LAYERS_VERTICAL {M5}

# clock tree
# Every clock net above the leaves gets the tree's wide-spaced rule. Without
# it the congestion reroutes after repair moved the net below the read gate's
# root buffer from its way under the fourth data memory to M6 near the top
# edge, about 140 um farther, and its far registers were clocked 78 ps after
# the mean.
set CTS_APPLY_NDR full
# The tree is estimated with M5's resistance, and its nets are routed on M4
# to M6 to match. On the lower layers the root of the read gate's branch, one
# BUFx16f driving 18 leaves over 245 um of wire, put its far leaf 163 ps
# behind it, and that leaf's port registers 77 ps after the mean.
set CLOCK_TRUNK_LAYERS M4-M6

# timing repair
# The issue inputs reach their registers over short and long paths that share
# gates, so hold padding on them costs setup. Flow and sign-off agreed on hold
# within 1 ps here, so the bank keeps a smaller hold margin.
set HOLD_MARGIN 10

# routing
# The enable of u_input_gate's clock gate comes from issue_valid through the
# port buffer alone, and the gate is clocked about 200 ps ahead of the
# registers below it. It reads 18 to 23 ps short at global route and gained
# 22 ps from there to the extracted layout of bank 10 (+3.6 ps in the flow,
# +10.8 ps at sign-off), so the bank routes from -30 ps on.
set ROUTE_START_SLACK -30
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M6
set POWER_PIN_LAYER M6

# scan
set SCAN_CHAINS {core_clk {0 1 2 3}}
