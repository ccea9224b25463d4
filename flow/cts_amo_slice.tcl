# Top clock trunk and partition clock balance

# Lay the trunk of the core clock
# Rows lie only in the south strip, the north band and the row channels, so
# the tree builder legalized its branch buffers for the strip into the east
# row channel. The strip's clock then ran down over the east banks and back
# along the strip, 100 ps later than the north band after the tree and 250 ps
# after global route. A root buffer at the clock port now drives one tap
# among the strip's registers, straight down over the ordering partition, and
# one among the north band's, which also feeds the partitions. The clock
# gates of the strip and of the north band hang on taps of their own, so that
# the registers behind them can be balanced against the ungated ones: the
# tree builder does not balance a gated branch against a free one. It builds
# a tree below each tap and each gate, and the taps are evened out after it.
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
set strip_gates {}
set north_gates {}
foreach iterm [$port_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  lassign [$iterm getAvgXY] ok x y
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    if {$y < $strip_top} {
      lappend strip_gates $iterm
    } else {
      lappend north_gates $iterm
    }
  } elseif {[[[$iterm getInst] getMaster] isBlock]} {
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
set taps [list $strip_sinks $strip_net $north_sinks $north_net]
foreach gates [list $strip_gates $north_gates] name {clock_strip_gates clock_north_gates} {
  if {[llength $gates] > 0} {
    lappend taps $gates [clock_buffer $name {*}[centroid $gates] $root_net]
  }
}
set CLOCK_TREE_NETS {}
foreach {sinks net} $taps {
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
  lappend CLOCK_TREE_NETS [$net getName]
}
detailed_placement
puts "clock trunk: [llength $strip_sinks] sinks below the strip tap, [llength $north_sinks] below the north tap,\
  [llength $strip_gates] and [llength $north_gates] clock gates below the strip's and the north band's gate taps"
lappend CLOCK_TREE_NETS [[[$block findBTerm hclk] getNet] getName]
foreach iterm [concat $strip_gates $north_gates] {
  lappend CLOCK_TREE_NETS [[[[$iterm getInst] findITerm GCLK] getNet] getName]
}
set CLOCK_TAPS {clock_strip clock_north clock_strip_gates clock_north_gates}

source [file join $::env(FLOW_DIR) partition_clocks.tcl]

# Read a clock pin's arrival at the slow corner, midway between early and late
proc clock_arrival {pin} {
  with_output_to_variable text {report_arrival -scene slow -digits 3 $pin}
  if {![regexp {\(core_clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
    error "no core_clk arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

# Even out the taps, then the partitions against the top's registers
# Each register is counted under the tap that its clock comes from, found by
# walking up the tree through buffers and clock gates.
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc register_tap {inst} {
  set taps $::CLOCK_TAPS
  set pin CLK
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set inst [net_driver $net]
    if {$inst eq ""} {
      return ""
    }
    if {[$inst getName] in $taps} {
      return [$inst getName]
    }
    set pin [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
  }
  return ""
}

proc tap_arrivals {} {
  set block [ord::get_db_block]
  set sums [dict create]
  foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set tap [register_tap $inst]
    if {$tap eq ""} {
      error "no clock tap above [$inst getName]"
    }
    dict lappend sums $tap [clock_arrival $pin]
  }
  set means [dict create]
  dict for {tap latencies} $sums {
    if {[llength $latencies] > 0} {
      dict set means $tap [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    }
  }
  return $means
}

proc balance_clock_sinks {} {
  global CLOCK_DELAY_CELL PARTITION_CLOCK_TOLERANCE PARTITION_CLOCK_ROUNDS
  set block [ord::get_db_block]
  set ::clock_tree_built 1

  # Delay each early tap by a chain of delay cells, sized from the step that
  # its first one gives
  set steps [dict create]
  set last [dict create]
  for {set round 0} {$round < $PARTITION_CLOCK_ROUNDS} {incr round} {
    estimate_parasitics -placement
    set means [tap_arrivals]
    set line "clock taps:"
    dict for {tap mean} $means {
      append line [format " %s registers at %.1f ps," $tap $mean]
    }
    puts [string trimright $line ,]
    set latest [tcl::mathfunc::max {*}[dict values $means]]
    set delayed 0
    dict for {tap mean} $means {
      set gap [expr {$latest - $mean}]
      if {$gap <= $PARTITION_CLOCK_TOLERANCE / 2.0} {
        continue
      }
      set step [expr {[dict exists $steps $tap] ? [dict get $steps $tap] : 0.0}]
      if {[dict exists $last $tap]} {
        lassign [dict get $last $tap] last_gap last_count
        set step [expr {max($step, ($last_gap - $gap) / double($last_count))}]
      }
      dict set steps $tap $step
      set count [expr {$step > 0 ? max(1, int(round($gap / $step))) : 1}]
      for {set cell 0} {$cell < $count} {incr cell} {
        insert_buffer -buffer_cell $CLOCK_DELAY_CELL -load_pins [get_pins $tap/A] \
          -buffer_name ${tap}_delay -net_name ${tap}_delay_net
      }
      dict set last $tap [list $gap $count]
      incr delayed
    }
    if {$delayed == 0} {
      break
    }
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
