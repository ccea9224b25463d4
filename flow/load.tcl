# Common set-up for every stage

set flow_dir $::env(FLOW_DIR)
set platform_dir $::env(PLATFORM_DIR)
set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)
source [file join $flow_dir settings common.tcl]
source [file join $flow_dir settings $level.tcl]

set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Source the tool's hooks, where the make include names them
if {[info exists ::env(PNR_HOOKS)] && $::env(PNR_HOOKS) ne ""} {
  source $::env(PNR_HOOKS)
}

# Apply the level's repair settings to an opened database. A level that sets
# CROSSTALK_REPAIR needs the tool's hook for it.
proc apply_repair_settings {} {
  if {[info exists ::CROSSTALK_REPAIR]} {
    if {[info procs set_crosstalk_repair] eq ""} {
      error "CROSSTALK_REPAIR is set, but no hook set_crosstalk_repair is defined"
    }
    set_crosstalk_repair $::CROSSTALK_REPAIR
  }
}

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

# Read timing views of one corner, into one scene of several if named
proc read_corner_libraries {corner {scene ""}} {
  global platform_dir CELL_VTS SRAM_MACROS SDC_MACROS HARD_BLOCKS
  set lib_dir $platform_dir/lib/NLDM
  set target [expr {$scene eq "" ? {} : [list -corner $scene]}]
  foreach vt $CELL_VTS {
    set tag [string map {R RVT L LVT SL SLVT} $vt]
    foreach group {AO INVBUF OA SIMPLE} {
      read_liberty {*}$target [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${tag}_${corner}_nldm_2*.lib*]] 0]
    }
    read_liberty {*}$target $lib_dir/asap7sc7p5t_SEQ_${tag}_${corner}_nldm_220123.lib
  }
  foreach macro [concat $SRAM_MACROS $SDC_MACROS] {
    read_liberty {*}$target $lib_dir/$macro.lib
  }
  set view [string map {SS slow FF fast TT typical} $corner]
  foreach block $HARD_BLOCKS {
    read_liberty {*}$target [file join $::env(BLOCK_DIR) $block abstract_$view.lib]
  }
}

# Read the level's constraints. The flow's timing lifts the case analysis
# of the ports in TIMING_FREE_PORTS: a net held constant gets no slew from
# its driver in the layout tool's timing, so that the tree of such a port
# would be repaired by a third of the slew that sign-off reads on it.
proc read_level_sdc {} {
  read_sdc $::env(SDC)
  if {[info exists ::TIMING_FREE_PORTS]} {
    unset_case_analysis [get_ports $::TIMING_FREE_PORTS]
  }
}

# Open a saved stage with its constraints and wire values
proc open_stage {stage {corner SS}} {
  global build_dir platform_dir
  read_corner_libraries $corner
  read_db [file join $build_dir $stage.odb]
  apply_repair_settings
  read_level_sdc
  source $platform_dir/setRC.tcl
}

# Open a saved stage at the slow and the fast corner. The SRAMs have one
# typical view, which both corners read.
proc open_stage_corners {stage {tree_built 1}} {
  global build_dir platform_dir CLOCK_WIRE_LAYER
  define_corners slow fast
  read_corner_libraries SS slow
  read_corner_libraries FF fast
  read_db [file join $build_dir $stage.odb]
  apply_repair_settings
  source $platform_dir/setRC.tcl
  set_wire_rc -clock -layer $CLOCK_WIRE_LAYER
  set ::clock_tree_built $tree_built
  read_level_sdc
}

# Read the partitions' budgets on their pins, where the level has them. The
# budgets count from the mean clock arrival, which is read when they are, so
# a stage reads them once its wires are estimated or extracted.
proc read_partition_budgets {} {
  if {[info exists ::BUDGET_SDC]} {
    read_sdc $::BUDGET_SDC
    if {[info exists ::budget_reference_at] && $::budget_reference_at >= 0} {
      puts [format "partition budgets from %s, from a mean clock arrival of %.1f ps at %s" \
        $::BUDGET_SDC $::budget_mean [get_full_name $::budget_reference]]
    }
  }
}

# Save a stage as database and DEF
proc save_stage {stage} {
  global build_dir
  write_db [file join $build_dir $stage.odb]
  write_def [file join $build_dir $stage.def]
}


# Write the figures of a stage at each corner, and print them
proc report_stage {stage} {
  global build_dir
  set lines {}
  foreach scene {slow fast} {
    lappend lines [format "%-24s %.1f" setup_wns_${scene}_ps [sta::worst_slack -max -scene $scene]]
    lappend lines [format "%-24s %.1f" setup_tns_${scene}_ps [sta::total_negative_slack -max -scene $scene]]
    lappend lines [format "%-24s %.1f" hold_wns_${scene}_ps [sta::worst_slack -min -scene $scene]]
    lappend lines [format "%-24s %.1f" hold_tns_${scene}_ps [sta::total_negative_slack -min -scene $scene]]
  }
  lappend lines [format "%-24s %d" setup_failing_ends [sta::endpoint_violation_count max]]
  lappend lines [format "%-24s %d" hold_failing_ends [sta::endpoint_violation_count min]]
  lappend lines [format "%-24s %d" slew_violations [sta::max_slew_violation_count]]
  lappend lines [format "%-24s %d" cap_violations [sta::max_capacitance_violation_count]]
  lappend lines [format "%-24s %d" fanout_violations [sta::max_fanout_violation_count]]
  set summary [open [file join $build_dir reports $stage.rpt] w]
  puts $summary [join $lines "\n"]
  close $summary
  puts "$stage figures"
  puts [join $lines "\n"]
}
