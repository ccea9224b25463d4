# Bank macros and pins

set data_rams [instances_of fakeram_256x128]
set meta_rams [instances_of fakeram7_256x32]
if {[llength $data_rams] != 4 || [llength $meta_rams] != 1} {
  error "expected four line-data and one metadata memory, found [llength $data_rams] and [llength $meta_rams]"
}

# Stand the line-data memories in two facing pairs along the west edge
set ram_height [expr {[[[lindex $data_rams 0] getMaster] getHeight] / double($dbu)}]
set y [snap [expr {($DIE_HEIGHT - $ram_height) / 2}] $GRID_Y]
set x $CORE_MARGIN
foreach {left right} $data_rams {
  set x [place_facing_pair $left $right $x $y $MACRO_CHANNEL]
  set x [expr {$x + $MACRO_BACK_GAP}]
}

# Place the metadata memory next to them with its pins to the logic
set meta [lindex $meta_rams 0]
set meta_height [expr {[[$meta getMaster] getHeight] / double($dbu)}]
set meta_width [expr {[[$meta getMaster] getWidth] / double($dbu)}]
set y [snap [expr {($DIE_HEIGHT - $meta_height) / 2}] $GRID_Y]
place_instance $meta $x $y MY
set logic_left [expr {$x + $meta_width + $MACRO_CHANNEL / 2}]
set logic_right [expr {$DIE_WIDTH - $CORE_MARGIN}]

# Place pins: results east toward the ordering partition, requests south
place_pin_group rec_* right $REC_PIN_SPAN $PIN_LAYERS_HORIZONTAL
place_pin_row {issue_* sweep_busy} bottom [list $logic_left $logic_right] $PIN_LAYERS_VERTICAL
set middle [expr {($logic_left + $logic_right) / 2}]
place_pin_row {core_clk core_rst_n scan_*} top [list [expr {$middle - 8}] [expr {$middle + 8}]] \
  $PIN_LAYERS_VERTICAL
