# Repair of the last violations on the routed design

source [file join $::env(FLOW_DIR) load.tcl]
source [file join $::env(FLOW_DIR) hold_repair.tcl]
source [file join $::env(FLOW_DIR) clock_leaves.tcl]
source [file join $::env(FLOW_DIR) budget_repair.tcl]
open_stage_corners 9_fill
set_dont_use $DONT_USE_CELLS
set clock_layers [expr {[info exists CLOCK_TRUNK_LAYERS] ? [list -clock $CLOCK_TRUNK_LAYERS] : {}}]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER {*}$clock_layers

set report_dir [file join $build_dir reports]
set rules [file join $platform_dir rcx_patterns.rules]

# Time the extracted wires. Port budgets refer to the register nearest the
# mean clock arrival; a level that asks for it reads its constraints again on
# the extracted wires, so that the register is chosen on them.
proc read_constraints_again {} {
  if {[info exists ::SDC_AFTER_EXTRACTION] && $::SDC_AFTER_EXTRACTION} {
    read_level_sdc
  }
  read_partition_budgets
}
extract_parasitics -for_timing -ext_model_file $rules
read_constraints_again
report_stage 10_eco_before

# Find the ports that meet logic with no buffer between. Repair can leave
# them where it rebuilt the logic behind a port buffer.
set block [ord::get_db_block]
set bare_ports {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial]} {
    continue
  }
  foreach iterm [$net getITerms] {
    set inward [expr {[$bterm getIoType] eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
    if {$inward && ![regexp {^(BUF|HB)} [[[$iterm getInst] getMaster] getName]]} {
      lappend bare_ports [$net getName]
      break
    }
  }
}
puts "[llength $bare_ports] ports meet logic with no buffer"

# Clock leaves with register clock pins over the slew limit at the slow corner
set clock_slew_limit [expr {[info exists CLOCK_SLEW_REPAIR] ? $CLOCK_SLEW_REPAIR : 75}]
set clock_leaf_reach [expr {[info exists CLOCK_LEAF_REACH] ? $CLOCK_LEAF_REACH : 10}]
set slow_clocks [slow_clock_nets $clock_slew_limit]
puts "[llength $slow_clocks] clock nets drive register clock pins over $clock_slew_limit ps"

# Mean clock arrival of the level and of each partition, where the level
# has any. The tree was balanced on estimates before routing, and the
# routed wires moved the partitions' clocks apart again.
set partition_clocks {}
set clocks_apart 0
if {[llength $HARD_BLOCKS] > 0} {
  source [file join $flow_dir partition_clocks.tcl]
  set partition_clocks [partition_clock_names]
  foreach clock $partition_clocks {
    set means [level_clock_means $clock]
    report_clock_means $means "of $clock, extracted"
    if {[clock_means_spread $means] > $PARTITION_CLOCK_TOLERANCE / 2.0} {
      incr clocks_apart
    }
  }
}

set worst_setup [sta::worst_slack -max]
set worst_hold [sta::worst_slack -min]
set limits [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count] \
  + [sta::max_fanout_violation_count]}]

# Legalize the changed cells, reroute the changed nets, fill, and time the
# extracted wires again
proc route_changes {} {
  global ROUTE_END_ITERATION FILL_CELLS report_dir rules
  detailed_placement
  global_route -end_incremental
  detailed_route -droute_end_iter $ROUTE_END_ITERATION \
    -output_drc [file join $report_dir eco_drc.rpt] -verbose 1
  # Where the router gave up on a few crowded places, mend its markers
  set drc_report [file join $report_dir eco_drc.rpt]
  set stream [open $drc_report]
  set markers [regexp -all -line {^\s*violation type:} [read $stream]]
  close $stream
  if {$markers > 0 && [llength [info procs mend_route_markers]]} {
    puts "detailed route left $markers violations, mending them"
    mend_route_markers $drc_report
  }
  filler_placement $FILL_CELLS
  global_connect
  check_placement -verbose
  extract_parasitics -for_timing -ext_model_file $rules
  read_constraints_again
}

# Repair only what fails, and reroute the nets that changed
if {$worst_setup < $ECO_SETUP_MARGIN || $worst_hold < $ECO_HOLD_MARGIN || $limits > 0 || [llength $bare_ports] > 0
    || [llength $slow_clocks] > 0 || $clocks_apart > 0} {
  remove_fillers
  global_route -start_incremental
  split_slow_clock_leaves $clock_slew_limit $clock_leaf_reach
  if {[info exists TREE_LEAF_GAP]} {
    # A net parts at its widest gap, so a net with loads in three places
    # parts again in a second round, and a third
    set branches [expr {[info exists TREE_SPLIT_BRANCHES] && $TREE_SPLIT_BRANCHES}]
    foreach {pattern reach} $TREE_LEAF_GAP {
      for {set round 0} {$round < 3} {incr round} {
        if {[split_far_tree_leaves $pattern $reach $branches] == 0} {
          break
        }
      }
    }
  }

  # Delay the early partitions' clocks, ahead of the repairs, which then
  # see the clocks as they will be
  foreach clock $partition_clocks {
    balance_partition_clocks $clock {}
  }

  # Buffer the bare ports and keep the buffers through the repairs below.
  # Sign-off wants a buffer at a port that a partition's pin drives too, so
  # the wire between them, kept as drawn so far, is freed first.
  foreach name $bare_ports {
    [$block findNet $name] setDoNotTouch 0
    set buffer [insert_buffer -buffer_cell $PORT_BUFFER -net [get_nets $name] \
      -buffer_name port_buffer -net_name port_buffer_net]
    set_dont_touch $buffer
  }
  # Take out the hold buffers that the balanced clocks no longer need
  if {[info exists ECO_HOLD_KEPT]} {
    remove_surplus_hold_buffers $ECO_HOLD_KEPT $ECO_HOLD_REACH
  }
  # The partitions' budgets count from the balanced clocks: read them again,
  # then free their late paths of hold buffers and buffer chains
  if {[info exists BUDGET_SDC]} {
    read_partition_budgets
    if {[info exists ECO_LATE_HOLD_KEPT]} {
      remove_hold_buffers_on_late_paths $ECO_LATE_HOLD_KEPT
    }
    unbuffer_late_partition_pins
  }
  set design_repair [expr {[info exists ECO_REPAIR_DESIGN] ? $ECO_REPAIR_DESIGN : 1}]
  if {$design_repair eq "1"} {
    repair_design
  }
  repair_timing -setup -setup_margin $ECO_SETUP_MARGIN
  repair_hold_keeping_ports $ECO_HOLD_MARGIN
  if {$design_repair eq "after_hold"} {
    repair_design -slew_margin [expr {[info exists ECO_SLEW_MARGIN] ? $ECO_SLEW_MARGIN : 0}]
  }
  route_changes
  foreach clock $partition_clocks {
    report_clock_means [level_clock_means $clock] "of $clock, after the repair"
  }

  # The balance above timed the nets that it changed on estimates. Where
  # the extracted wires leave the levels apart again, balance once more on
  # them, repair hold, and route again.
  set rounds [expr {[info exists PARTITION_CLOCK_ECO_ROUNDS] ? $PARTITION_CLOCK_ECO_ROUNDS : 1}]
  for {set round 1} {$round < $rounds} {incr round} {
    set apart {}
    foreach clock $partition_clocks {
      if {[clock_means_spread [level_clock_means $clock]] > $PARTITION_CLOCK_TOLERANCE / 2.0} {
        lappend apart $clock
      }
    }
    if {[llength $apart] == 0} {
      break
    }
    remove_fillers
    global_route -start_incremental
    foreach clock $apart {
      balance_partition_clocks $clock {}
    }
    repair_hold_keeping_ports $ECO_HOLD_MARGIN
    route_changes
    foreach clock $apart {
      report_clock_means [level_clock_means $clock] "of $clock, after balance round [expr {$round + 1}]"
    }
  }
} else {
  puts "nothing to repair"
}

if {[info exists TREE_LEAF_GAP]} {
  foreach {pattern reach} $TREE_LEAF_GAP {
    check_tree_wires $pattern
  }
}

report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > [file join $report_dir eco_setup_paths.rpt]
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > [file join $report_dir eco_hold_paths.rpt]
report_stage 10_eco
save_stage 10_eco
