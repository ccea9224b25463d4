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
  repair_timing -hold -hold_margin $margin -max_buffer_percent $::HOLD_BUFFER_PERCENT
  set_dont_use [get_lib_cells */$::HOLD_DELAY_CELLS]
  foreach inst $insts { $inst setDoNotTouch 0 }
  foreach net $nets { $net setDoNotTouch 0 }
}
