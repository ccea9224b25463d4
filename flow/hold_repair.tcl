# Hold repair that keeps the port buffers
#
# Hold repair may resize a port buffer to a delay cell, or put a delay cell
# between the buffer and its port. A weak cell at a partition's port then
# drives the wire to the other partition: a bank's record outputs were driven
# by HB1xp67 and broke the top's slew limit at the ordering partition's pins.
# The port buffers and the nets between them and their ports are held for the
# repair, so that the delay goes in behind the buffer.

proc port_buffer_holds {} {
  set block [ord::get_db_block]
  set insts {}
  set nets {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net isDoNotTouch]} {
      continue
    }
    set output [expr {[$bterm getIoType] eq "OUTPUT"}]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$inst isDoNotTouch] || ![regexp {^(BUF|HB)} $master]} {
        continue
      }
      if {($output && [$iterm isOutputSignal]) || (!$output && [$iterm isInputSignal])} {
        lappend insts $inst
        lappend nets $net
      }
    }
  }
  return [list $insts $nets]
}

proc repair_hold_keeping_ports {margin} {
  lassign [port_buffer_holds] insts nets
  foreach inst $insts { $inst setDoNotTouch 1 }
  foreach net $nets { $net setDoNotTouch 1 }
  puts "hold repair: [llength $insts] port buffers held"
  unset_dont_use [get_lib_cells */$::HOLD_DELAY_CELLS]
  set options {}
  if {[info exists ::HOLD_MISSED_ONLY] && $::HOLD_MISSED_ONLY} {
    if {[info procs hold_repair_missed_only_options] eq ""} {
      error "HOLD_MISSED_ONLY is set, but no hook hold_repair_missed_only_options is defined"
    }
    set options [hold_repair_missed_only_options]
  }
  repair_timing -hold -hold_margin $margin -max_buffer_percent $::HOLD_BUFFER_PERCENT {*}$options
  set_dont_use [get_lib_cells */$::HOLD_DELAY_CELLS]
  foreach inst $insts { $inst setDoNotTouch 0 }
  foreach net $nets { $net setDoNotTouch 0 }
}

# Hold buffers that no longer serve
#
# Hold repair before the routed top's clock balance works on the clocks as
# they were then: its buffers on a path whose clocks were later evened out
# keep their delay. A buffer that hold repair added (named hold*) is taken
# out where the hold slack at its loads stays at least the kept margin
# without it, and put back where it does not. Only buffers whose output net
# is short and joins no port are tried, so that their driver takes no long
# wire. Buffers ahead of a scan input, a partition's scan pin or a scan port
# are kept, since the shift mode's hold is not timed in this session.
proc serves_scan {net} {
  foreach bterm [$net getBTerms] {
    if {[string match scan_* [$bterm getName]]} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "SI" || $pin eq "SE" || [string match scan_* $pin]} {
      return 1
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]] && [serves_scan [[$inst findITerm Y] getNet]]} {
      return 1
    }
  }
  return 0
}

proc pins_hold_slack {iterms} {
  set slack 1e9
  foreach iterm $iterms {
    set pin [get_pins [$iterm getName]]
    set slack [expr {min($slack, [get_property $pin slack_min_rise], [get_property $pin slack_min_fall])}]
  }
  return $slack
}

proc remove_surplus_hold_buffers {kept reach} {
  set block [ord::get_db_block]
  set reach [expr {$reach * [$block getDbUnitsPerMicron]}]
  set names {}
  foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
        && ![$inst isDoNotTouch]} {
      lappend names [$inst getName]
    }
  }
  set removed 0
  set restored 0
  foreach name $names {
    set inst [$block findInst $name]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {$input eq "NULL" || $output eq "NULL" || [$input isDoNotTouch] || [$output isDoNotTouch]
        || [llength [$input getBTerms]] > 0 || [llength [$output getBTerms]] > 0} {
      continue
    }
    set loads {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set box [$output getTermBBox]
    if {[llength $loads] == 0 || [$box dx] + [$box dy] > $reach || [serves_scan $output]} {
      continue
    }
    if {[pins_hold_slack [list [$inst findITerm Y]]] < $kept} {
      continue
    }
    set master [[$inst getMaster] getName]
    set load_names [lmap iterm $loads {$iterm getName}]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    if {[pins_hold_slack $loads] < $kept} {
      insert_buffer -buffer_cell $master -load_pins [get_pins $load_names] \
        -buffer_name hold_kept -net_name hold_kept_net
      incr restored
    } else {
      incr removed
    }
  }
  puts "hold buffers: $removed of [llength $names] taken out, $restored put back"
  return $removed
}

# Hold buffers on late paths
#
# A hold buffer that the repairs before the routed clock balance put on a
# path that now misses setup, such as a partition's budget (the budgets of
# constraints/amo_slice.budgets.sdc), is taken out where the hold slack at
# its loads stays at least the kept margin without it, however far its
# output net reaches and whatever it serves, and put back where it does not.
# The hold kept is this session's, at the functional mode's fast corner;
# flat timing checks the shift mode.
proc remove_hold_buffers_on_late_paths {kept} {
  set block [ord::get_db_block]
  set names {}
  foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
        && ![$inst isDoNotTouch]} {
      lappend names [$inst getName]
    }
  }
  set removed 0
  set restored 0
  set late 0
  foreach name $names {
    set inst [$block findInst $name]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
    if {$input eq "NULL" || $output eq "NULL" || [$input isDoNotTouch] || [$output isDoNotTouch]
        || [llength [$input getBTerms]] > 0 || [llength [$output getBTerms]] > 0} {
      continue
    }
    set pin [get_pins $name/Y]
    if {[get_property $pin slack_max] >= 0} {
      continue
    }
    incr late
    set loads {}
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] == 0 || [pins_hold_slack [list [$inst findITerm Y]]] < $kept} {
      continue
    }
    set master [[$inst getMaster] getName]
    set load_names [lmap iterm $loads {$iterm getName}]
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    if {[pins_hold_slack $loads] < $kept} {
      insert_buffer -buffer_cell $master -load_pins [get_pins $load_names] \
        -buffer_name hold_kept -net_name hold_kept_net
      incr restored
    } else {
      incr removed
    }
  }
  puts "hold buffers on late paths: $late of [llength $names] late, $removed taken out, $restored put back"
  return $removed
}
