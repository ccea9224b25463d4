# Clock tree and timing repair

source [file join $::env(FLOW_DIR) load.tcl]
source [file join $::env(FLOW_DIR) hold_repair.tcl]
open_stage_corners 6_detail_place 0
set_dont_use $DONT_USE_CELLS
set clock_layers [expr {[info exists CLOCK_TRUNK_LAYERS] ? [list -clock $CLOCK_TRUNK_LAYERS] : {}}]
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER {*}$clock_layers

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

# Lay the level's own clock trunk, where it has a script for it, which names
# the nets that the trees below start from
set CLOCK_TREE_NETS {}
set own_clock [file join $flow_dir cts_$level.tcl]
if {[file exists $own_clock]} {
  source $own_clock
}

# Build the tree
estimate_parasitics -placement
clock_tree_synthesis -buf_list $CTS_BUFFERS -root_buf $CTS_ROOT_BUFFER \
  -max_skew $CTS_MAX_SKEW -max_slew $CTS_MAX_SLEW \
  -sink_clustering_size $CTS_CLUSTER_SIZE -sink_clustering_max_diameter $CTS_CLUSTER_DIAMETER \
  {*}[expr {[info exists CTS_APPLY_NDR] ? [list -apply_ndr $CTS_APPLY_NDR] : {}}] \
  {*}[expr {[llength $CLOCK_TREE_NETS] > 0 ? [list -clk_nets $CLOCK_TREE_NETS] : {}}]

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

# Tell whether a clock net reaches the clock port through buffers alone
proc ungated {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return 1
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return 0
    }
    set net [[$driver findITerm A] getNet]
  }
  return 0
}

# Give each SRAM clock pin a buffer of its own, beside the nearest leaf buffer
# and fed from the same net, so that the SRAM is clocked about as late as the
# registers. The buffer drives the long wire to the memory, which would
# otherwise load the tree. Leaves behind a clock gate are passed over, since
# the SRAMs are clocked ungated.
set leaves {}
foreach leaf [register_leaf_buffers] {
  if {[ungated [[[lindex $leaf 0] findITerm A] getNet]]} {
    lappend leaves $leaf
  }
}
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
  $buffer setLocation {*}[$best getLocation]
  $buffer setPlacementStatus PLACED
  puts [format "clocked %s from %s, beside %s %.1f um away" [[$pin getInst] getName] [$feed getName] \
    [$best getName] [expr {$best_distance / double($dbu)}]]
  incr number
}
detailed_placement
global_connect

# Balance the level's own clock sinks, where its script has a way
if {[info procs balance_clock_sinks] ne ""} {
  balance_clock_sinks
}

# Time the port budgets against the tree
set ::clock_tree_built 1
read_level_sdc
estimate_parasitics -placement
read_partition_budgets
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

# Repair hold with the delay cells freed and the port buffers held, where
# the level's clocks are final here
if {![info exists CTS_HOLD_REPAIR] || $CTS_HOLD_REPAIR} {
  repair_hold_keeping_ports $HOLD_MARGIN
}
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
