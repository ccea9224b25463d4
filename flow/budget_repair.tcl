# Repair of the partitions' budget paths on the routed top
#
# The repair of the routed top reads the partitions' budgets on their pins
# (constraints/amo_slice.budgets.sdc). The repairs before it strung buffers
# between an output pin of a partition and the port buffer or the top's
# logic that it feeds, for the wire as it then was: on layout top 29 an
# ordering partition's response pin reached its port buffer 40 um below
# through five buffers and a delay cell, 390 ps at SS against the 150 ps
# that its budget leaves the top. Setup repair resizes such chains but does
# not take them out.

# Pins of the partitions whose budget path misses setup, outputs or inputs
proc late_partition_pins {{outputs 1}} {
  set late {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set output [$iterm isOutputSignal]
      if {$output != $outputs || (!$output && ![$iterm isInputSignal]) || [$iterm getNet] eq "NULL"} {
        continue
      }
      set slack [get_property [get_pins [$iterm getName]] slack_max]
      if {[string is double -strict $slack] && $slack < 0} {
        lappend late $iterm
      }
    }
  }
  return $late
}

# The buffers in a row after an output pin: each the only load of the net
# before it, up to a port buffer, a port, a fork or other logic. Port
# buffers and cells held against change stay.
proc buffer_chain_after {iterm} {
  set chain {}
  set net [$iterm getNet]
  while {[llength [$net getBTerms]] == 0} {
    set loads {}
    foreach load [$net getITerms] {
      if {[$load isInputSignal]} {
        lappend loads $load
      }
    }
    if {[llength $loads] != 1} {
      break
    }
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]
        || [string match port_buffer* [$inst getName]]} {
      break
    }
    lappend chain [$inst getName]
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  return $chain
}

# The buffers in a row before an input pin: each driving only the next, back
# to a fork, a port buffer, a port or other logic. Cells held against change
# stay.
proc buffer_chain_before {iterm} {
  set chain {}
  set net [$iterm getNet]
  while {[llength [$net getBTerms]] == 0} {
    set loads 0
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isInputSignal]} {
        incr loads
      } elseif {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$loads != 1 || $driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [$inst isDoNotTouch]
        || [string match port_buffer* [$inst getName]]} {
      break
    }
    lappend chain [$inst getName]
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      break
    }
  }
  return $chain
}

# Span in um of a pin and the far end of its chain: the half perimeter of
# the pin and the pins of the net that the chain's last cell drives (after
# an output) or the first cell's driver (before an input)
proc chain_span {iterm chain outputs} {
  set block [ord::get_db_block]
  set end [$block findInst [lindex $chain end]]
  set net [expr {$outputs ? [[$end findITerm Y] getNet] : [[$end findITerm A] getNet]}]
  lassign [$iterm getAvgXY] ok x0 y0
  set xs [list $x0]
  set ys [list $y0]
  foreach pin [$net getITerms] {
    if {[$pin getInst] eq $end} {
      continue
    }
    if {(!$outputs && [$pin isOutputSignal]) || ($outputs && [$pin isInputSignal])} {
      lassign [$pin getAvgXY] ok x y
      lappend xs $x
      lappend ys $y
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend xs [$box xMin]
    lappend ys [$box yMin]
  }
  set dbu [$block getDbUnitsPerMicron]
  return [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($dbu)}]
}

# Take out the buffer chains after the late outputs and before the late
# inputs that BUDGET_UNBUFFER_PINS names, so that each pin meets the cell at
# the chain's far end; setup and hold repair then start from the bare wire.
# A chain that spans more than BUDGET_UNBUFFER_REACH (um) stays.
proc unbuffer_late_partition_pins {} {
  global BUDGET_UNBUFFER_REACH BUDGET_UNBUFFER_PINS
  set names {}
  set pins 0
  set kept 0
  foreach outputs {1 0} {
    foreach iterm [late_partition_pins $outputs] {
      set listed 0
      foreach pattern $BUDGET_UNBUFFER_PINS {
        set listed [expr {$listed || [string match $pattern [$iterm getName]]}]
      }
      if {!$listed} {
        continue
      }
      set chain [expr {$outputs ? [buffer_chain_after $iterm] : [buffer_chain_before $iterm]}]
      if {[llength $chain] == 0} {
        continue
      }
      if {[chain_span $iterm $chain $outputs] > $BUDGET_UNBUFFER_REACH} {
        incr kept
        continue
      }
      lappend names {*}$chain
      incr pins
    }
  }
  # remove_buffers takes every buffer of the design when it is given none
  if {[llength $names] > 0} {
    remove_buffers [get_cells $names]
  }
  puts "budget repair: [llength $names] buffers taken out at $pins late partition pins, $kept long chains kept"
  return [llength $names]
}
