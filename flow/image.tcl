# Layout picture

set flow_dir $::env(FLOW_DIR)
set platform_dir $::env(PLATFORM_DIR)
set level $::env(LEVEL)
source [file join $flow_dir settings common.tcl]
source [file join $flow_dir settings $level.tcl]

# Read views and the placed design
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $CELL_VTS {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $SRAM_MACROS {
  read_lef $platform_dir/lef/$macro.lef
}
foreach block $HARD_BLOCKS {
  read_lef [file join $::env(BLOCK_DIR) $block $block.lef]
}
read_def $::env(DEF)

# Size the picture by width or by resolution
if {[info exists ::env(IMAGE_WIDTH)]} {
  set size [list -width $::env(IMAGE_WIDTH)]
} else {
  set size [list -resolution $::env(IMAGE_RESOLUTION)]
}

# Draw cells, macros and pins without the power grid
save_image {*}$size {*}[expr {[info exists ::env(IMAGE_AREA)] ? [list -area $::env(IMAGE_AREA)] : {}}] \
  -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  $::env(IMAGE)
