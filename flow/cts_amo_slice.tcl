# Top clock trunk and partition clock balance

# Lay the trunk of the core clock
# Rows lie only in the south strip, the north band and the row channels, so
# the tree builder legalized its branch buffers for the strip into the east
# row channel. The strip's clock then ran down over the east banks and back
# along the strip, 100 ps later than the north band after the tree and 250 ps
# after global route. A root buffer at the clock port now drives one tap
# among the strip's registers, straight down over the ordering partition, and
# one among the north band's, which also feeds the partitions. The tree
# builder builds a tree below each tap, and the taps are evened out after it.
proc clock_buffer {name x y input} {
  global CLOCK_TAP_BUFFER
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $CLOCK_TAP_BUFFER] $name]
  set net [odb::dbNet_create $block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $net
}

proc centroid {pins} {
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [$pin getAvgXY] ok pin_x pin_y
    set x [expr {$x + $pin_x}]
    set y [expr {$y + $pin_y}]
  }
  return [list [expr {$x / [llength $pins]}] [expr {$y / [llength $pins]}]]
}

set clock_port [$block findBTerm core_clk]
set port_net [$clock_port getNet]
set strip_top [[[$block findInst u_order] getBBox] yMin]
set strip_sinks {}
set north_sinks {}
set north_registers {}
foreach iterm [$port_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  lassign [$iterm getAvgXY] ok x y
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend north_sinks $iterm
  } elseif {$y < $strip_top} {
    lappend strip_sinks $iterm
  } else {
    lappend north_sinks $iterm
    lappend north_registers $iterm
  }
}
lassign [$clock_port getFirstPinLocation] ok port_x port_y
set root_net [clock_buffer clock_root $port_x [expr {$port_y - 3 * $dbu}] $port_net]
set strip_net [clock_buffer clock_strip {*}[centroid $strip_sinks] $root_net]
set north_net [clock_buffer clock_north {*}[centroid $north_registers] $root_net]
foreach sinks [list $strip_sinks $north_sinks] net [list $strip_net $north_net] {
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
}
detailed_placement
puts "clock trunk: [llength $strip_sinks] sinks below the strip tap, [llength $north_sinks] below the north tap"
set CLOCK_TREE_NETS [list [$strip_net getName] [$north_net getName] [[[$block findBTerm hclk] getNet] getName]]

# Read the latest clock path inside a partition from its slow view
proc insertion_delay {block slew} {
  set view [open [file join $::env(BLOCK_DIR) $block abstract_slow.lib]]
  set text [read $view]
  close $view
  regexp {lu_table_template\(template_2\)\s*\{[^\}]*index_1\("([^"]*)"\)} $text -> index
  regexp {max_clock_tree_path;\s*cell_rise\(template_2\)\s*\{\s*values\("([^"]*)"\)} $text -> values
  set index [split $index ,]
  set values [split $values ,]
  for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $slew} {incr i} {}
  set low [lindex $index [expr {$i - 1}]]
  set high [lindex $index $i]
  set fraction [expr {max(0.0, min(1.0, ($slew - $low) / ($high - $low)))}]
  return [expr {[lindex $values [expr {$i - 1}]] + $fraction * ([lindex $values $i] - [lindex $values [expr {$i - 1}]])}]
}

# Read a clock pin's arrival at the slow corner, midway between early and late
proc clock_arrival {pin} {
  with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no core_clk arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

proc clock_slew {pin} {
  with_output_to_variable text {report_checks -through $pin -path_delay max -fields slew -digits 1 -scenes slow}
  foreach line [split $text "\n"] {
    if {[string match "*[get_full_name $pin] *" $line] && [scan $line %f slew] == 1} {
      return $slew
    }
  }
  return 40.0
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Measure each partition's gap to the top registers
proc partition_gaps {partitions} {
  estimate_parasitics -placement
  set mean [mean_clock_arrival core_clk slow]
  set gaps {}
  foreach name $partitions {
    set pin [get_pins $name/core_clk]
    set arrival [clock_arrival $pin]
    set insertion [insertion_delay [[[[ord::get_db_block] findInst $name] getMaster] getName] [clock_slew $pin]]
    set gap [expr {$arrival + $insertion - $mean}]
    puts [format "%-8s clock pin %.1f ps, insertion %.1f ps, registers %+.1f ps off the top's mean of %.1f ps" \
      $name $arrival $insertion $gap $mean]
    dict set gaps $name $gap
  }
  return $gaps
}


# Even out the two taps, then the partitions against the top's registers
proc tap_arrivals {} {
  global strip_top
  set block [ord::get_db_block]
  set strip {}
  set north {}
  foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set latency [clock_arrival $pin]
    lassign [$inst getLocation] x y
    if {$y < $strip_top} {
      lappend strip $latency
    } else {
      lappend north $latency
    }
  }
  return [list [expr {[tcl::mathop::+ {*}$strip] / [llength $strip]}] [expr {[tcl::mathop::+ {*}$north] / [llength $north]}]]
}

proc balance_clock_sinks {} {
  global CLOCK_DELAY_CELL PARTITION_CLOCK_BUFFER PARTITION_CLOCK_TOLERANCE PARTITION_CLOCK_ROUNDS
  set block [ord::get_db_block]
  set ::clock_tree_built 1

  # Delay the early tap by a chain of delay cells, sized from the step that
  # the first one gives
  set step 0.0
  for {set round 0} {$round < $PARTITION_CLOCK_ROUNDS} {incr round} {
    estimate_parasitics -placement
    lassign [tap_arrivals] strip north
    puts [format "clock taps: strip registers at %.1f ps, north band registers at %.1f ps" $strip $north]
    set gap [expr {abs($strip - $north)}]
    if {$round > 0} {
      set step [expr {max($step, ($last_gap - $gap) / double($count))}]
    }
    if {$gap <= $PARTITION_CLOCK_TOLERANCE / 2.0} {
      break
    }
    set early [expr {$strip < $north ? "clock_strip" : "clock_north"}]
    set count [expr {$step > 0 ? max(1, int(round($gap / $step))) : 1}]
    for {set cell 0} {$cell < $count} {incr cell} {
      insert_buffer -buffer_cell $CLOCK_DELAY_CELL -load_pins [get_pins $early/A] \
        -buffer_name ${early}_delay -net_name ${early}_delay_net
    }
    set last_gap $gap
    detailed_placement
  }

  set partitions {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend partitions [$inst getName]
    }
  }
  set partitions [lsort $partitions]
  puts "partition clocks as built"
  set gaps [partition_gaps $partitions]

  # Move the leaf buffer of each partition that is off by more than the
  # tolerance beside its pin, in a size of its own
  set buffer_master [[ord::get_db] findMaster $PARTITION_CLOCK_BUFFER]
  set moved 0
  dict for {name gap} $gaps {
    if {abs($gap) <= $PARTITION_CLOCK_TOLERANCE} {
      continue
    }
    set iterm [[$block findInst $name] findITerm core_clk]
    set net [$iterm getNet]
    set leaf [net_driver $net]
    if {[llength [$net getITerms]] > 2 || $leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} {
      set leaf [insert_buffer -buffer_cell $PARTITION_CLOCK_BUFFER -load_pins [get_pins $name/core_clk] \
        -buffer_name ${name}_clock -net_name ${name}_clock_net]
      set leaf [$block findInst [get_full_name $leaf]]
    } else {
      $leaf swapMaster $buffer_master
    }
    lassign [$iterm getAvgXY] ok x y
    $leaf setLocation $x $y
    $leaf setPlacementStatus PLACED
    incr moved
  }
  if {$moved > 0} {
    detailed_placement
    set gaps [partition_gaps $partitions]
  }

  # Delay the partitions that are still early with delay cells ahead of the pin
  for {set round 0} {$round < $PARTITION_CLOCK_ROUNDS} {incr round} {
    set early {}
    dict for {name gap} $gaps {
      if {$gap < -$PARTITION_CLOCK_TOLERANCE} {
        lappend early $name
      }
    }
    if {[llength $early] == 0} {
      break
    }
    foreach name $early {
      insert_buffer -buffer_cell $CLOCK_DELAY_CELL -load_pins [get_pins $name/core_clk] \
        -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay_net
    }
    detailed_placement
    set gaps [partition_gaps $partitions]
  }
  puts "moved $moved partition clock buffers, delayed in $round rounds"
}
