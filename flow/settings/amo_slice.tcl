# Top level settings

set HARD_BLOCKS {amo_bank amo_order}
# The constraints derate the partitions' SRAMs for flat timing
set SDC_MACROS {fakeram_256x128 fakeram7_256x32}

# floorplan
# The partitions stand in three columns between a north band and a south
# strip, and the outline is held at 2:1 by the side margins. East of the
# issue multiplexer the strip carries the request data westwards and the
# issue bus eastwards, some 1,460 nets across one cut, and at 38 um of rows
# global routing left 54 to 101 gcell edges there short of tracks. The strip
# took 5.952 um from the band, whose ring wires need fewer tracks.
set NORTH_BAND 24.192
set SOUTH_STRIP 46.08
set DIE_HEIGHT [snap_up [expr {$SOUTH_STRIP + $ORDER_HEIGHT + $NORTH_BAND}] [expr {3 * $GRID_Y}]]
set SOUTH_STRIP [expr {$DIE_HEIGHT - $ORDER_HEIGHT - $NORTH_BAND}]
set DIE_WIDTH [expr {2 * $DIE_HEIGHT}]
set SIDE_MARGIN [snap_down [expr {($DIE_WIDTH - 2 * $BANK_WIDTH - $ORDER_WIDTH - 2 * $CHANNEL) / 2}] $GRID_X]
set UTILIZATION_RANGE {0 100}
# The mirrored east column stands twice the M5 track offset (0.012 um) off
# the grid, so that the banks' M5 pins land on the top's M5 tracks.
set MIRROR_OFFSET 0.024
set MACRO_HALO 2.16

# pins
set PIN_SIDES {
  req_*        bottom
  rsp_*        bottom
  ring_in*     left
  ring_out*    right
  ahb_*        top
  core_clk     top
  core_rst_n   top
  hclk         top
  hresetn      top
  scan_*       top
}
# The request pins start this far east of the last reissue pin and spread
# over this width, about the pitch they had west of the middle.
set REQUEST_PIN_GAP 6
set REQUEST_PIN_SPAN 180
# M6 is kept out of a band this tall under the south banks
# (floorplan_amo_slice.tcl).
set SOUTH_BANK_M6_BAND 1.0
set PIN_LAYERS_HORIZONTAL {M4 M6}
set PIN_LAYERS_VERTICAL {M5 M7}
set RING_FRACTIONS {0.333 0.667}
# Width (um) that each scan port takes on the north edge (floorplan_amo_slice.tcl)
set SCAN_PIN_SPACING 0.6

# power grid
# The top's M6 straps and the M8 mesh keep their places against the
# partitions, which stand 5.952 um higher than on layout top 30: M6 straps
# that met the south banks' edge there left 110 shorts with the issue wires.
set M6_STRAP_OFFSET 1.065
# The M8 and M9 mesh carries each net on 2 um straps every 6 um, VSS 3 um
# ahead of VDD. The M8 offset leaves a gap at the partitions' south edge, so
# that their M7 straps stop short of the strip. The bump points of
# signoff/amo_slice.toml lie on these straps, so an offset moves only
# together with them.
set MESH_WIDTH 2.0
set MESH_PITCH 6.0
set M8_MESH_OFFSET 1.5
set M9_MESH_OFFSET 3.87
set V6_CUT_PITCH {0.078 0.08}
# Sign-off draws a partition's whole current from the middle of its M6 supply
# pins, where joins 5 um away cost half the drop in the 0.288 um pins alone.
# Each partition gets a spine there, a VSS and a VDD M7 strap 0.768 um apart
# on either side of an M7 track this far from its west edge.
set SPINE_MIDDLES {amo_bank 95.312 amo_order 49.232}
set SPINE_STEP 0.768
set SPINE_PAIRS 1

# timing
# The scan enable is held low in the functional constraints. The flow's
# timing frees it, so that its tree is repaired by the slew that sign-off
# reads on it (load.tcl).
set TIMING_FREE_PORTS {scan_en}

# repair
# Repairs in the layout tool would also buffer every net into or over a
# partition for sharper edges, against crosstalk that no limit asks for. At
# the global route of layout top 30 that put in 21,646 buffers and cost
# 497 ps of setup. Slew, load and timing repairs stay.
set CROSSTALK_REPAIR 0

# placement
# The top's cells are few and sit in the band and the strip. A low target
# spreads u_request along the strip instead of heaping it under u_order.
set PLACE_DENSITY 0.40
# The issue multiplexer of u_request stands under the ordering partition's
# reissue pins, in a band this much wider on each side (place_amo_slice.tcl).
set ISSUE_MUX_MARGIN 4
# The buffers of the south ports stand in a band this tall along the south
# edge, this much wider than their ports on each side (place_amo_slice.tcl).
set PORT_BUFFER_BAND 4.32
set PORT_BUFFER_MARGIN 2

# clock tree
set CLOCK_TAP_BUFFER BUFx16f_ASAP7_75t_R
# The tree stage brings each partition's registers within the tolerance of
# the levels' mean, measured as the repair of the routed top measures it:
# each partition's mean insertion on its routed layout at its pin's slew
# (partition_clocks.tcl). The repair of the routed top checks the balance
# on the extracted wires and mends what moved.
set PARTITION_CLOCK_TOLERANCE 20
set PARTITION_CLOCK_ROUNDS 4
# The taps and the clock gates are evened out the same way, taking each
# delay cell as at least this many ps and adding at most this many cells to
# one tap or gate a round (cts_amo_slice.tcl).
set CLOCK_BALANCE_STEP 15
set CLOCK_BALANCE_CELLS 6
# Early partitions get at most this many delay cells ahead of their clock
# pin, and the cell that drives the pin is sized among the sizes below.
set PARTITION_CLOCK_CELLS 8
# The north banks' pins hang at the tree's leaves and came 28 to 33 ps after
# the top's own registers with their largest driver, so every other level
# was delayed to them and the top's own registers stayed 28.1 ps early (flat
# at SS, layout top 28). Their driver may take its input up to this many
# levels further up the tree.
set PARTITION_CLOCK_CLIMB 3
# The repair times the nets that its balance changed on estimates, and a
# bank came out 23 ps early on the extracted wires (trial s24 on top 28):
# where the levels lie apart again, it balances once more on them, and a
# third time where a second round left a bank 24.2 ps early (the first trial
# with the budgets read in the repair).
set PARTITION_CLOCK_ECO_ROUNDS 3
# The tree builder left the north banks' pin drivers 121 and 128 um from
# their pins, in the row channel's far ends, with 130 um of wire back
# (layout top 28). A pin's driver further than this (um) gives way to a
# buffer beside the pin.
set PARTITION_CLOCK_REACH 20
set PARTITION_CLOCK_SIZES {BUFx2_ASAP7_75t_R BUFx3_ASAP7_75t_R BUFx4_ASAP7_75t_R BUFx4f_ASAP7_75t_R
  BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}

# spare cells
# Each group holds two flops, two each of NAND2, NOR2, inverter and buffer,
# and an AO22 that serves as the 2:1 mux with one of the inverters on its
# select, all tied low. Groups stand evenly along the strip, the band and
# the row channels at no more than this pitch (um), which keeps every cell of
# the top within about 42 um of one (spares.tcl).
set SPARE_GROUP {
  dff   DFFHQNx1_ASAP7_75t_R 2
  nand2 NAND2x1_ASAP7_75t_R  2
  nor2  NOR2x1_ASAP7_75t_R   2
  inv   INVx1_ASAP7_75t_R    2
  mux   AO22x1_ASAP7_75t_R   1
  buf   BUFx2_ASAP7_75t_R    2
}
set SPARE_TIE TIELOx1_ASAP7_75t_R
set SPARE_PITCH 80
set SPARE_LANES {strip band channels}

# routing
# At global route the strip's clock east of x = 280 um comes about 60 ps
# later than after the tree (the issue multiplexer's region is crowded, and
# the router drops the clock nets' spacing rule there), and a port buffer
# path into u_bank0's scan_in reads 49 ps short. Extraction gained 40 ps on
# layout top 7, so the top routes in detail from -60 ps on.
set ROUTE_START_SLACK -60
# Global routing goes without timing. Routed by slack, the issue bus and
# the request data east of the issue multiplexer left 420 gcell edges over
# their adjusted capacity against 114 without, and 5 ps less setup slack.
set ROUTE_CRITICAL_NETS 0
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M7
# Hold is repaired after global routing, once the levels' clocks are final
# (route.tcl), and the tree stage repairs setup only. The repair pads only
# the ends that miss the margin: padding those that met it narrowly too, it
# put 3,761 delay cells on 938 failing ends, and on the extracted wires
# 1,763 of them kept 40 ps of hold without them (trials c11 and c13). The
# routed top keeps 15 ps of hold: with 8 ps, sign-off read 2.8 ps at FF on
# the ring and request ports, whose input delays count from the register
# nearest the mean arrival at each corner, and 11.7 ps with 15 ps.
set CTS_HOLD_REPAIR 0
set HOLD_MISSED_ONLY 1
set ECO_HOLD_MARGIN 15
# Clock trunks cross the partitions, so they are kept to the upper layers.
# On the layers below they doubled the tree's latency at global route.
set CLOCK_TRUNK_LAYERS M5-M7
# The repair of the routed top mends slew and load after its hold repair,
# whose delay cells drove 170 um ring wires at up to 495 ps of slew (trial c8).
set ECO_REPAIR_DESIGN after_hold
# It keeps this share (percent) of the slew limit in hand: a pin that the
# flow read under 320 ps came to 325.5 ps at sign-off (trial c12).
set ECO_SLEW_MARGIN 5
# The repair of the routed top checks the delay cells in place: each one
# whose loads keep this much hold slack (ps) without it, where its output
# net spans at most ECO_HOLD_REACH (um), is taken out (hold_repair.tcl). On
# the routed top 28, 4,481 of 6,522 were, left from repairs on clocks that
# the routed balance moved.
set ECO_HOLD_KEPT 40
set ECO_HOLD_REACH 20
# On a path that misses setup, a partition's budget among them, each hold
# buffer goes where its loads keep this much hold slack (ps) without it,
# however far it reaches (hold_repair.tcl).
set ECO_LATE_HOLD_KEPT 10
# The top's clock moves by up to 90 ps between the tree and the routed layout,
# so its port budgets are read again on the extracted wires (eco.tcl).
set SDC_AFTER_EXTRACTION 1
# The partitions' port budgets are read on their pins from the repair after
# placement on, and again whenever the clocks change, with this much (ps)
# asked beyond each (load.tcl). Global routing keeps no edge short of tracks
# with them (layout top 31).
set BUDGET_SDC constraints/amo_slice.budgets.sdc
set BUDGET_MARGIN 10
# Paths from a partition's outputs are credited up to 30 ps of their shared
# clock path (constraints/amo_slice.budgets.sdc), which the budgets' own
# check does not credit: on layout top 29's trial with budgets, outputs
# read 20 to 30 ps better in the flow than in that check.
set BUDGET_CRPR 30
# The repair takes out the buffer chains at the late pins of the groups that
# missed their budgets on layout top 29, where a chain spans up to
# BUDGET_UNBUFFER_REACH (um) (budget_repair.tcl). Taken out at every late
# pin, the chains left the issue bus, an event wire and the ordering
# partition's event pin 50 to 113 ps over the slew limit.
set BUDGET_UNBUFFER_PINS {*/rsp_* */scan_in* */scan_out* */core_rst_n}
set BUDGET_UNBUFFER_REACH 200
set POWER_PIN_LAYER M9

# scan
set SCAN_CHAINS {core_clk {20 21 22 23} hclk {24}}
# The scan enable tree spans the die: its branches of BUFx4 left 775 ps of
# slew at the ordering partition's scan_en (layout top 7). The branches and
# the partitions' own buffers are BUFx12, and a level of trunks parts the
# branches into four groups below a BUFx16f root.
set SCAN_BRANCH_BUFFER BUFx12_ASAP7_75t_R
set SCAN_ROOT_BUFFER BUFx16f_ASAP7_75t_R
set SCAN_ROOT_FANOUT 4
# Parting the loads by count alone gave one leaf of 13 strip registers and a
# ring register 196 um north of them: its BUFx4 drove 1,450 um of wire and
# left 951 ps of slew at the strip's registers (layout top 28). Parting the
# tree's groups by their spread instead, or gathering far loads into the
# nearest group, made global routing fail (trials s25 and s28), so the tree
# stays as built and the repair of the routed top gives each leaf net whose
# loads lie further apart than this (um) a copy of its leaf buffer among the
# far group (clock_leaves.tcl).
set TREE_LEAF_GAP {scan_en_* 60}
# The branch nets above the leaves are parted the same way, each copy fed
# from a net that is not below it: with the scan ports over the partitions'
# scan pins, one branch drove two strip leaves and a partition's scan enable
# buffer from the north band through 554 um of wire, 459 ps of slew at
# sign-off (the budgets' trials).
set TREE_SPLIT_BRANCHES 1
