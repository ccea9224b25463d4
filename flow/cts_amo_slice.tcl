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

source [file join $::env(FLOW_DIR) partition_clocks.tcl]

# Read a clock pin's arrival at the slow corner, midway between early and late
proc clock_arrival {pin} {
  with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no core_clk arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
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
  global CLOCK_DELAY_CELL PARTITION_CLOCK_TOLERANCE PARTITION_CLOCK_ROUNDS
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

  # Bring the partitions to the levels' mean, as the repair of the routed
  # layout measures them: each partition's mean insertion on its routed
  # layout at the slew of its pin, not the latest path of its view, which
  # left the banks' registers 36 ps early on layout top 30
  foreach clock [partition_clock_names] {
    for {set round 0} {$round < $PARTITION_CLOCK_ROUNDS} {incr round} {
      if {[balance_partition_clocks $clock {estimate_parasitics -placement}] == 0} {
        break
      }
      detailed_placement
      estimate_parasitics -placement
      if {[clock_means_spread [level_clock_means $clock]] <= $PARTITION_CLOCK_TOLERANCE / 2.0} {
        break
      }
    }
    report_clock_means [level_clock_means $clock] "of $clock after the tree"
  }

}
