# Ordering partition macros and pins

set store_rams [instances_of fakeram_256x128]
set slot_rams [instances_of fakeram7_256x32]
if {[llength $store_rams] != 5 || [llength $slot_rams] != 1} {
  error "expected five park-store and one slot memory, found [llength $store_rams] and [llength $slot_rams]"
}

# Stand the memories in two rows of a facing pair and one single, centred
# across the partition and against its north edge. The singles face east,
# each at the top of its row, so that the rows under the short slot memory
# join the south strip rather than open a pocket at the middle of the
# partition, where every north record crosses.
set ram_width [expr {[[[lindex $store_rams 0] getMaster] getWidth] / double($dbu)}]
set ram_height [expr {[[[lindex $store_rams 0] getMaster] getHeight] / double($dbu)}]
set row_width [expr {3 * $ram_width + $MACRO_CHANNEL + $MACRO_BACK_GAP}]
set x_start [snap [expr {($DIE_WIDTH - $row_width) / 2}] $GRID_X]
set y [snap [expr {$DIE_HEIGHT - $CORE_MARGIN - $ram_height - $MACRO_HALO}] $GRID_Y]
set rows [list [lrange $store_rams 0 2] [concat [lrange $store_rams 3 4] $slot_rams]]
foreach row $rows {
  lassign $row left right single
  set x [place_facing_pair $left $right $x_start $y $MACRO_CHANNEL]
  set single_height [expr {[[$single getMaster] getHeight] / double($dbu)}]
  place_instance $single [expr {$x + $MACRO_BACK_GAP}] [snap [expr {$y + $ram_height - $single_height}] $GRID_Y] MY
  set y [snap [expr {$y - $ram_height - 2 * $MACRO_HALO}] $GRID_Y]
}

# Place record pins level with the banks, whose pins sit alike on their
# east edges, and outputs along the south edge
set north_span [list [expr {[lindex $REC_PIN_SPAN 0] + $BANK_HEIGHT + $CHANNEL}] \
  [expr {[lindex $REC_PIN_SPAN 1] + $BANK_HEIGHT + $CHANNEL}]]
place_pin_group rec0_* left $north_span $PIN_LAYERS_HORIZONTAL
place_pin_group rec1_* left $REC_PIN_SPAN $PIN_LAYERS_HORIZONTAL
place_pin_group rec2_* right $north_span $PIN_LAYERS_HORIZONTAL
place_pin_group rec3_* right $REC_PIN_SPAN $PIN_LAYERS_HORIZONTAL

set south_span [list $CORE_MARGIN [expr {$DIE_WIDTH - $CORE_MARGIN}]]
place_pin_row {rsp_* park_event wake_event reissue_*} bottom $south_span $PIN_LAYERS_VERTICAL

set middle [expr {$DIE_WIDTH / 2}]
place_pin_row {core_clk core_rst_n scan_*} top [list [expr {$middle - 8}] [expr {$middle + 8}]] \
  $PIN_LAYERS_VERTICAL
