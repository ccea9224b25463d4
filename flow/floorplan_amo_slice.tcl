# Top partitions and pins

set banks {}
foreach index {0 1 2 3} {
  set bank [$block findInst u_bank$index]
  if {$bank eq "NULL" || [[$bank getMaster] getName] ne "amo_bank"} {
    error "u_bank$index is not an amo_bank"
  }
  lappend banks $bank
}
set order [$block findInst u_order]
if {$order eq "NULL" || [[$order getMaster] getName] ne "amo_order"} {
  error "u_order is not an amo_order"
}

# Place banks 0 and 1 west, the ordering partition in the middle and
# banks 2 and 3 east, mirrored so that every result edge faces it
set west $SIDE_MARGIN
set middle [expr {$west + $BANK_WIDTH + $CHANNEL}]
set east [expr {$middle + $ORDER_WIDTH + $CHANNEL + $MIRROR_OFFSET}]
set south $SOUTH_STRIP
set north [expr {$south + $BANK_HEIGHT + $CHANNEL}]
place_instance [lindex $banks 0] $west $north R0
place_instance [lindex $banks 1] $west $south R0
place_instance $order $middle $south R0
place_instance [lindex $banks 2] $east $north MY
place_instance [lindex $banks 3] $east $south MY
foreach inst [concat $banks $order] {
  $inst setPlacementStatus LOCKED
}

# Keep the column channels and side margins free of cells. The boxes reach
# over the row ends that the halo leaves beside the partitions, so that those
# rows go too.
set top [expr {$south + $ORDER_HEIGHT}]
set row_height [expr {[[[lindex [$block getRows] 0] getSite] getHeight] / double($dbu)}]
set low [expr {$CORE_MARGIN + [snap_down [expr {$south - $MACRO_HALO - $CORE_MARGIN}] $row_height]}]
set high [expr {$CORE_MARGIN + [snap_up [expr {$top + $MACRO_HALO - $CORE_MARGIN}] $row_height]}]
set channels [list \
  [list 0 $low $west $high] \
  [list [expr {$east + $BANK_WIDTH}] $low $DIE_WIDTH $high] \
  [list [expr {$west + $BANK_WIDTH}] $low $middle $high] \
  [list [expr {$middle + $ORDER_WIDTH}] $low $east $high]]
foreach box $channels {
  create_blockage -region $box
}

# Keep placement out of the channels between the bank rows, but let repair
# put repeaters there. The issue bus to a north bank ends there after a long
# leg over the south bank, which missed by over 100 ps unbuffered.
set row_channels [list \
  [list $west [expr {$south + $BANK_HEIGHT}] [expr {$west + $BANK_WIDTH}] $north] \
  [list $east [expr {$south + $BANK_HEIGHT}] [expr {$east + $BANK_WIDTH}] $north]]
foreach box $row_channels {
  create_blockage -region $box -soft
}

# Keep M6 out from under the south banks
# The banks' issue pins are on M5 at a 0.144 um pitch along their south
# edges, and the branches to the north banks leave the strip there upwards
# on M7. Wires that stepped through M6 within 0.1 um of that edge left 62
# end-of-line, cut and spacing faults on M6, V5 and V6 (top trial after the
# request pins moved east), and 22 stayed at the north branches' via stacks
# beside the pins when only the pins' span was kept free. Without M6 under
# the whole edge, each wire reaches its pin on M5 from an M4 track, and the
# north branches step up to M7 below the band.
set tech [ord::get_db_tech]
set m6 [$tech findLayer M6]
set m6_band [expr {round($SOUTH_BANK_M6_BAND * $dbu)}]
foreach bank [list [lindex $banks 1] [lindex $banks 3]] {
  set box [$bank getBBox]
  odb::dbObstruction_create $block $m6 [$box xMin] [expr {[$box yMin] - $m6_band}] [$box xMax] [$box yMin]
}

# Place the ring ports across the north band, bit for bit level
set band [list [expr {$top + $MACRO_HALO}] [expr {$DIE_HEIGHT - $CORE_MARGIN}]]
place_pin_group ring_in* left $band $PIN_LAYERS_HORIZONTAL 1
place_pin_group ring_out* right $band $PIN_LAYERS_HORIZONTAL 1

# Place responses right under the ordering partition's own response pins,
# so that they drop straight down
set response_x {}
set reissue_x {}
foreach iterm [$order getITerms] {
  lassign [$iterm getAvgXY] ok x y
  switch -glob [[$iterm getMTerm] getName] {
    rsp_* {lappend response_x [expr {$x / double($dbu)}]}
    reissue_* {lappend reissue_x [expr {$x / double($dbu)}]}
  }
}
set response_span [list [tcl::mathfunc::min {*}$response_x] [tcl::mathfunc::max {*}$response_x]]
place_pin_group rsp_* bottom $response_span $PIN_LAYERS_VERTICAL

# Place requests east of the reissue pins
# The issue multiplexer stands under the reissue pins, and its bus to the
# west column leaves it westwards in two branches, one for each bank. With
# the requests west of the middle, the input buffer's payload came in across
# that same edge, and the cut there carried 1,848 nets (layout top 11). East
# of the multiplexer only the branch to the south-east bank leaves, since the
# north-east bank's branch turns up the channel at the partition's edge.
set request_west [expr {[tcl::mathfunc::max {*}$reissue_x] + $REQUEST_PIN_GAP}]
place_pin_group req_* bottom [list $request_west [expr {$request_west + $REQUEST_PIN_SPAN}]] $PIN_LAYERS_VERTICAL

# Place the fabric port, clocks, resets and scan on the north edge, the core clock in the middle
set centre [expr {$DIE_WIDTH / 2}]
place_pin_row {ahb_* hclk hresetn} top [list [expr {$centre - 90}] [expr {$centre - 4}]] $PIN_LAYERS_VERTICAL
place_pin_row {core_clk core_rst_n} top [list [expr {$centre - 4}] [expr {$centre + 4}]] $PIN_LAYERS_VERTICAL

# Each partition's scan ports stand on the north edge above its scan pins,
# which lie on the partition's north edge, so that the chains of the south
# banks drop straight down over the north banks. The two banks of a column
# have their pins at the same x and share a group. In the middle of the edge
# the ordering partition's scan ports begin east of the clocks, and the scan
# enable and the top's own scan ports follow. With all scan ports east of the
# clocks, the chains into u_bank1 and u_bank3 ran 120 um along the band first
# and missed their budgets by about 290 ps (layout top 29).
proc scan_ports_to {insts} {
  set ports {}
  set sum 0.0
  foreach inst $insts {
    set found {}
    foreach pattern {scan_in* scan_out*} {
      lassign [ports_to_instance $pattern $inst] group mean
      lappend found {*}$group
      set sum [expr {$sum + $mean / 2}]
    }
    if {[llength $found] == 0} {
      error "no scan port reaches [$inst getName]"
    }
    lappend ports {*}$found
  }
  return [list $ports [expr {$sum / [llength $insts]}]]
}
proc place_scan_group {ports start} {
  global SCAN_PIN_SPACING PIN_LAYERS_VERTICAL
  set end [expr {$start + [llength $ports] * $SCAN_PIN_SPACING}]
  place_pin_list $ports top [list $start $end] $PIN_LAYERS_VERTICAL
  puts [format "placed %d scan pins from %.1f to %.1f um on the top edge: %s ..." [llength $ports] $start $end \
    [lrange $ports 0 1]]
  return $end
}
set scan_placed {}
foreach insts [list [lrange $banks 0 1] [lrange $banks 2 3]] {
  lassign [scan_ports_to $insts] ports middle
  place_scan_group $ports [expr {$middle - [llength $ports] * $SCAN_PIN_SPACING / 2}]
  lappend scan_placed {*}$ports
}
lassign [scan_ports_to [list $order]] ports middle
set start [expr {max($middle - [llength $ports] * $SCAN_PIN_SPACING / 2, $centre + 4 + $SCAN_PIN_SPACING)}]
set end [place_scan_group $ports $start]
lappend scan_placed {*}$ports
set own_scan [lmap port [ports_in_order scan_*] {
  if {$port in $scan_placed} continue
  set port
}]
place_scan_group $own_scan [expr {$end + $SCAN_PIN_SPACING}]
