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
  for {set depth 0} {$depth < 256} {incr depth} {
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

# The clock gate above a register, or none
proc register_gate {inst} {
  set pin CLK
  for {set depth 0} {$depth < 256} {incr depth} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set inst [net_driver $net]
    if {$inst eq "" || [$inst getName] in $::CLOCK_TAPS} {
      return ""
    }
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return $inst
    }
    set pin A
  }
  return ""
}

# Mean arrival of the registers behind each clock gate, by the gate's tap
proc gate_arrivals {} {
  set block [ord::get_db_block]
  set sums [dict create]
  foreach pin [all_registers -rise_clock core_clk -edge_triggered -clock_pins] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set gate [register_gate $inst]
    if {$gate ne ""} {
      dict lappend sums [register_tap $gate] [$gate getName] [clock_arrival $pin]
    }
  }
  set means [dict create]
  dict for {tap pairs} $sums {
    set gates [dict create]
    foreach {gate latency} $pairs {
      dict lappend gates $gate $latency
    }
    dict for {gate latencies} $gates {
      dict set means $tap $gate [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    }
  }
  return $means
}

# Delay the early members of a group by chains of delay cells at the given
# pins, sized from the step that each first one gives, until every member
# lies within half the tolerance of the latest at the start, the target.
# The first round adds one cell to each early member, which gives its step.
# A step read under CLOCK_BALANCE_STEP counts as that, and a round adds at
# most CLOCK_BALANCE_CELLS cells to a member: a step read off a gap that
# noise hardly moved once put hundreds of cells ahead of one gate, and
# chasing the latest member moved the target up with each overshoot. The command gives a dict of
# each member's mean arrival, and pins a dict of the pin to delay for each.
proc even_out {label arrivals pins} {
  global CLOCK_DELAY_CELL PARTITION_CLOCK_TOLERANCE PARTITION_CLOCK_ROUNDS CLOCK_BALANCE_STEP CLOCK_BALANCE_CELLS
  set steps [dict create]
  set last [dict create]
  for {set round 0} {$round < $PARTITION_CLOCK_ROUNDS} {incr round} {
    estimate_parasitics -placement
    set means [{*}$arrivals]
    set line "$label:"
    dict for {member mean} $means {
      append line [format " %s at %.1f ps," $member $mean]
    }
    puts [string trimright $line ,]
    if {$round == 0} {
      set target [tcl::mathfunc::max {*}[dict values $means]]
    }
    set delayed 0
    dict for {member mean} $means {
      set gap [expr {$target - $mean}]
      if {$gap <= $PARTITION_CLOCK_TOLERANCE / 2.0} {
        continue
      }
      if {[dict exists $last $member]} {
        lassign [dict get $last $member] last_gap last_count
        dict set steps $member [expr {max($CLOCK_BALANCE_STEP, ($last_gap - $gap) / double($last_count))}]
        set count [expr {min($CLOCK_BALANCE_CELLS, max(1, int(round($gap / [dict get $steps $member]))))}]
      } else {
        set count 1
      }
      set name [string map {. _ [ _ ] _ \\ {}} $member]
      for {set cell 0} {$cell < $count} {incr cell} {
        insert_buffer -buffer_cell $CLOCK_DELAY_CELL -load_pins [get_pins [dict get $pins $member]] \
          -buffer_name ${name}_delay -net_name ${name}_delay_net
      }
      dict set last $member [list $gap $count]
      incr delayed
    }
    if {$delayed == 0} {
      break
    }
    detailed_placement
  }
}

proc gates_of_tap {tap} {
  set means [gate_arrivals]
  return [expr {[dict exists $means $tap] ? [dict get $means $tap] : [dict create]}]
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
  global PARTITION_CLOCK_TOLERANCE PARTITION_CLOCK_ROUNDS
  set block [ord::get_db_block]
  set ::clock_tree_built 1

  # Even out the clock gates of each gate tap: a gate whose registers lie
  # far apart gets a slower tree below it than its neighbours
  foreach tap {clock_strip_gates clock_north_gates} {
    set gates [gates_of_tap $tap]
    if {[dict size $gates] < 2} {
      continue
    }
    set pins [dict create]
    dict for {gate mean} $gates {
      dict set pins $gate [[[$block findInst $gate] findITerm CLK] getName]
    }
    even_out "clock gates of $tap" [list gates_of_tap $tap] $pins
  }

  # Then the taps
  set pins [dict create]
  foreach tap $::CLOCK_TAPS {
    if {[$block findInst $tap] ne "NULL"} {
      dict set pins $tap $tap/A
    }
  }
  even_out "clock taps" tap_arrivals $pins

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
