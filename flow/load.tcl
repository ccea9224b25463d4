# Common set-up for every stage

set flow_dir $::env(FLOW_DIR)
set platform_dir $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source [file join $flow_dir settings common.tcl]
source [file join $flow_dir settings $level.tcl]

set_thread_count 4

# Read technology and cell views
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

# Read timing views of one corner
proc read_corner_libraries {corner} {
  global platform_dir CELL_VTS SRAM_MACROS HARD_BLOCKS
  set lib_dir $platform_dir/lib/NLDM
  foreach vt $CELL_VTS {
    set tag [string map {R RVT L LVT SL SLVT} $vt]
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${tag}_${corner}_nldm_2*.lib*]] 0]
    }
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${tag}_${corner}_nldm_220123.lib
  }
  foreach macro $SRAM_MACROS {
    read_liberty $lib_dir/$macro.lib
  }
  set view [string map {SS slow FF fast TT typical} $corner]
  foreach block $HARD_BLOCKS {
    read_liberty [file join $::env(BLOCK_DIR) $block abstract_$view.lib]
  }
}

# Open a saved stage with its constraints and wire values
proc open_stage {stage {corner SS}} {
  global build_dir platform_dir
  read_corner_libraries $corner
  read_db [file join $build_dir $stage.odb]
  read_sdc $::env(SDC)
  source $platform_dir/setRC.tcl
}

# Save a stage as database and DEF
proc save_stage {stage} {
  global build_dir
  write_db [file join $build_dir $stage.odb]
  write_def [file join $build_dir $stage.def]
}

