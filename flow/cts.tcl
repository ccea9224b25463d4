# Clock tree and timing repair

source [file join $::env(FLOW_DIR) load.tcl]
open_stage_corners 6_detail_place 0
set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Take the SRAM clock pins off the clock net
# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the registers, so they are hung on the register tree after it.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in $SRAM_MACROS} {
    set pin [$inst findITerm $SRAM_CLOCK_PIN]
    if {[$pin getNet] ne "NULL"} {
      lappend sram_clocks $pin [$pin getNet]
      $pin disconnect
    }
  }
}
puts "took [expr {[llength $sram_clocks] / 2}] SRAM clock pins off the clock net"

# Build the tree
estimate_parasitics -placement
clock_tree_synthesis -buf_list $CTS_BUFFERS -root_buf $CTS_ROOT_BUFFER \
  -max_skew $CTS_MAX_SKEW -max_slew $CTS_MAX_SLEW \
  -sink_clustering_size $CTS_CLUSTER_SIZE -sink_clustering_max_diameter $CTS_CLUSTER_DIAMETER

# Find the leaf buffers of the register tree: tree buffers that drive flops
proc register_leaf_buffers {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    set driver ""
    set flops 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} {
          set driver $iterm
        }
      } elseif {[[$iterm getMTerm] getName] eq "CLK" && [[$iterm getInst] findITerm SI] ne "NULL"} {
        incr flops
      }
    }
    if {$driver ne "" && $flops > 0} {
      lassign [$driver getAvgXY] ok x y
      lappend leaves [list [$driver getInst] $x $y]
    }
  }
  return $leaves
}

# Give each SRAM clock pin a buffer of its own beside it, fed from the net
# that feeds the nearest leaf buffer, so that the SRAM is clocked about as
# late as the registers around it
set leaves [register_leaf_buffers]
if {[llength $sram_clocks] > 0 && [llength $leaves] == 0} {
  error "the clock tree has no leaf buffer for the SRAM clock pins"
}
set buffer_master [[ord::get_db] findMaster $SRAM_CLOCK_BUFFER]
set number 0
foreach {pin old_net} $sram_clocks {
  lassign [$pin getAvgXY] ok pin_x pin_y
  set best ""
  set best_distance 0
  foreach leaf $leaves {
    lassign $leaf inst x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $inst
      set best_distance $distance
    }
  }
  set feed [[$best findITerm A] getNet]
  set buffer [odb::dbInst_create $block $buffer_master sram_clock_buffer_$number]
  set net [odb::dbNet_create $block sram_clock_$number]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "clocked %s from %s, beside %s %.1f um away" [[$pin getInst] getName] [$feed getName] \
    [$best getName] [expr {$best_distance / double($dbu)}]]
  incr number
}
detailed_placement
global_connect

# Time the port budgets against the tree
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
report_clock_skew -digits 1
report_stage 7_cts_built

# Delay the clock of registers that miss setup at their inputs and have
# room at their outputs. The tree leaves some registers on port paths ahead
# of the mean arrival, from which the port budgets count.
proc delay_early_registers {round} {
  global SETUP_MARGIN CLOCK_DELAY_CELL CLOCK_DELAY_ROOM
  set delayed 0
  foreach path [find_timing_paths -path_delay max -slack_max $SETUP_MARGIN \
      -group_path_count 200 -endpoint_path_count 1 -scenes slow] {
    set inst [[$path pin] instance]
    set name [get_full_name $inst]
    set output [get_pins -quiet $name/QN]
    set clock [get_pins -quiet $name/CLK]
    if {[llength $output] == 0 || [llength $clock] == 0} {
      continue
    }
    if {[get_property $output slack_max] < $CLOCK_DELAY_ROOM} {
      continue
    }
    insert_buffer -buffer_cell $CLOCK_DELAY_CELL -load_pins $clock \
      -buffer_name clock_delay_$round -net_name clock_delay_${round}_net
    incr delayed
  }
  return $delayed
}

for {set round 0} {$round < $CLOCK_DELAY_ROUNDS} {incr round} {
  set delayed [delay_early_registers $round]
  puts "clock delay round $round: $delayed registers"
  if {$delayed == 0} {
    break
  }
  estimate_parasitics -placement
}
report_stage 7_cts_delayed

# Repair the limits, setup, then hold at both corners
repair_design
repair_timing -setup -setup_margin $SETUP_MARGIN

# Free the delay cells for hold repair alone
unset_dont_use [get_lib_cells */$HOLD_DELAY_CELLS]
repair_timing -hold -hold_margin $HOLD_MARGIN -max_buffer_percent $HOLD_BUFFER_PERCENT
set_dont_use [get_lib_cells */$HOLD_DELAY_CELLS]
detailed_placement
global_connect
check_placement -verbose

estimate_parasitics -placement
report_clock_skew -digits 1
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > [file join $build_dir reports cts_setup_paths.rpt]
report_checks -path_delay min -group_path_count 10 -fields {slew cap fanout} -digits 1 \
  > [file join $build_dir reports cts_hold_paths.rpt]
report_stage 7_cts

save_stage 7_cts
