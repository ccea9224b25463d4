# Clock balance between a level and its partitions

source scripts/clock_latency.tcl

# Walk each clock's tree from its port through the repeaters, and return
# the repeaters and the partition pins that it reaches, as {pin clock}
proc clock_tree_walk {} {
  set block [ord::get_db_block]
  set repeaters {}
  set pins {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      set bterm [$block findBTerm [get_full_name $source]]
      if {$bterm eq "NULL"} {
        continue
      }
      set nets [list [$bterm getNet]]
      while {[llength $nets] > 0} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach iterm [$net getITerms] {
          if {![$iterm isInputSignal]} {
            continue
          }
          set inst [$iterm getInst]
          if {[[$inst getMaster] isBlock]} {
            lappend pins [list $iterm [get_name $clock]]
          } elseif {[regexp {^(BUF|CKBUF|INV|CKINV|HB)} [[$inst getMaster] getName]]} {
            lappend repeaters $inst
            lappend nets [[$inst findITerm Y] getNet]
          }
        }
      }
    }
  }
  return [list $repeaters $pins]
}

# Measure a partition's registers on its routed layout, in a session of its
# own, as {count {slew mean ...}}: the mean clock insertion at each slew of
# the clock pin. Each partition is measured once a session.
set INSERTION_SLEWS {5 10 20 30 40 60 80 120 160 240}
set partition_insertions {}
proc partition_insertion {master clock_pin} {
  global partition_insertions INSERTION_SLEWS
  if {![dict exists $partition_insertions $master]} {
    set output [exec env LEVEL=$master BUILD_DIR=[file join $::env(BLOCK_DIR) $master] CLOCK_PORT=$clock_pin \
      CLOCK_SLEWS=$INSERTION_SLEWS [info nameofexecutable] -no_init -no_splash -exit \
      [file join $::env(FLOW_DIR) partition_insertion.tcl] 2>@1]
    set table {}
    foreach {line count slew mean} [regexp -all -inline -line \
        "^partition_insertion: $master (\\d+) registers, (\\S+) ps slew, mean (\\S+) ps$" $output] {
      lappend table $slew $mean
    }
    if {[llength $table] != 2 * [llength $INSERTION_SLEWS]} {
      error "no clock insertion of $master: [string range $output end-400 end]"
    }
    puts "partition clocks: $master has $count registers, mean insertion [dict get $table 20] ps at 20 ps of slew"
    dict set partition_insertions $master [list $count $table]
  }
  return [dict get $partition_insertions $master]
}

# Read a table of {x y ...} at x, straight between its points and beyond
# its ends
proc interpolate {table x} {
  set points [lsort -real -index 0 [lmap {a b} $table {list $a $b}]]
  set index 1
  while {$index < [llength $points] - 1 && [lindex $points $index 0] < $x} {
    incr index
  }
  lassign [lindex $points [expr {$index - 1}]] x0 y0
  lassign [lindex $points $index] x1 y1
  return [expr {$y0 + ($x - $x0) * ($y1 - $y0) / ($x1 - $x0)}]
}

# Arrival at a pin in ps, midway between early and late
proc pin_arrival {pin clock scene} {
  with_output_to_variable text {report_arrival -scene $scene -digits 3 $pin}
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    error "no $clock arrival at [get_full_name $pin]"
  }
  return [expr {($early + $late) / 2}]
}

# Mean clock arrival of a partition's registers at the slow corner, as
# {count mean arrival slew}: the arrival at its clock pin plus its own mean
# insertion at the slew there
proc partition_mean {iterm clock} {
  set pin [get_pins [$iterm getName]]
  lassign [partition_insertion [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]] count table
  set slew [get_property $pin slew_max]
  set arrival [pin_arrival $pin $clock slow]
  return [list $count [expr {$arrival + [interpolate $table $slew]}] $arrival $slew]
}

# Mean clock arrival of the level's own registers and of each partition, as
# {name {count mean ...}} at the slow corner
proc level_clock_means {clock} {
  global level
  set own [dict values [dict get [register_latencies slow] $clock]]
  set means [dict create $level [list [llength $own] [expr {[tcl::mathop::+ {*}$own] / [llength $own]}]]]
  foreach entry [lindex [clock_tree_walk] 1] {
    lassign $entry iterm pin_clock
    if {$pin_clock eq $clock} {
      dict set means [[$iterm getInst] getName] [partition_mean $iterm $clock]
    }
  }
  return $means
}

# Clocks whose trees reach a partition's pin
proc partition_clock_names {} {
  return [lsort -unique [lmap entry [lindex [clock_tree_walk] 1] {lindex $entry 1}]]
}

# Distance between the earliest and the latest level
proc clock_means_spread {means} {
  set values [lmap {name entry} $means {lindex $entry 1}]
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

# Mean of the whole slice, each level weighed by its registers
proc slice_mean {means} {
  set count 0
  set sum 0.0
  dict for {name entry} $means {
    set count [expr {$count + [lindex $entry 0]}]
    set sum [expr {$sum + [lindex $entry 0] * [lindex $entry 1]}]
  }
  return [expr {$sum / $count}]
}

proc report_clock_means {means title} {
  set mean [slice_mean $means]
  puts [format "partition clocks %s: slice mean %.1f ps" $title $mean]
  dict for {name entry} $means {
    lassign $entry count level_mean arrival slew
    set pin [expr {$arrival eq "" ? "" : [format ", clock pin %.1f ps at %.1f ps of slew" $arrival $slew]}]
    puts [format "  %-10s %6d registers, mean %.1f ps (%+.1f)%s" $name $count $level_mean \
      [expr {$level_mean - $mean}] $pin]
  }
}

# Size the cell that drives a partition's pin so that the partition's
# registers come nearest to the aim, keeping the pin's slew within the
# tree's limit, and return {size miss mean}.
proc best_pin_driver_size {driver iterm clock aim refresh} {
  global PARTITION_CLOCK_SIZES CTS_MAX_SLEW
  set best {}
  foreach size $PARTITION_CLOCK_SIZES {
    $driver swapMaster [[ord::get_db] findMaster $size]
    {*}$refresh
    lassign [partition_mean $iterm $clock] count mean arrival slew
    set miss [expr {abs($mean - $aim)}]
    if {$slew <= $CTS_MAX_SLEW && ([llength $best] == 0 || $miss < [lindex $best 1])} {
      set best [list $size $miss $mean]
    }
  }
  if {[llength $best] == 0} {
    set best [list [lindex $PARTITION_CLOCK_SIZES end] 0 ""]
  }
  $driver swapMaster [[ord::get_db] findMaster [lindex $best 0]]
  {*}$refresh
  return $best
}

# Move a driver's input one level up the tree, to the net that feeds the
# buffer that feeds it now, and return that buffer. A buffer fed straight
# from a port is left, and so is a driver whose input has no buffer ahead.
proc climb_pin_driver {driver} {
  set input [$driver findITerm A]
  set parent [net_driver [$input getNet]]
  if {$parent eq "" || ![regexp {^(BUF|CKBUF|HB)} [[$parent getMaster] getName]]} {
    return ""
  }
  set upper [[$parent findITerm A] getNet]
  if {$upper eq "NULL" || [llength [$upper getBTerms]] > 0} {
    return ""
  }
  $input disconnect
  $input connect $upper
  return $parent
}

# Size the cell that drives a partition's pin so that the partition's
# registers come nearest to the aim. A driver with other loads first gets a
# buffer of its own at the pin, and a held one is freed, so that
# legalization can make room for a larger size; one further than
# PARTITION_CLOCK_REACH from the pin is replaced by one beside it. Where
# the largest size still leaves the partition later than the aim by more
# than half the tolerance, and climbing is allowed, the driver takes its
# input from one level further up the tree, as long as each level brings
# the partition nearer. Returns the partition's mean.
proc size_pin_driver {iterm clock aim refresh {climb 0}} {
  global PARTITION_CLOCK_SIZES PARTITION_CLOCK_TOLERANCE PARTITION_CLOCK_REACH
  set block [ord::get_db_block]
  set net [$iterm getNet]
  set driver [net_driver $net]
  set name [[$iterm getInst] getName]
  if {$driver eq "" || [llength [$net getITerms]] > 2 || ![regexp {^BUF} [[$driver getMaster] getName]]} {
    set buffer [insert_buffer -buffer_cell [lindex $PARTITION_CLOCK_SIZES end] -load_pins [get_pins [$iterm getName]] \
      -buffer_name ${name}_clock -net_name ${name}_clock_net]
    set driver [$block findInst [get_full_name $buffer]]
  }
  if {[$driver isFixed]} {
    $driver setPlacementStatus PLACED
  }
  # A driver that the tree builder legalized far from the pin, into another
  # row channel, gives way to a buffer beside the pin, just outside the
  # partition's edge, fed from the far driver's input; the detailed placement
  # after the repairs legalizes it. A moved cell would keep its old wires'
  # parasitics, where a changed net gets new estimates.
  lassign [$iterm getAvgXY] ok pin_x pin_y
  lassign [$driver getLocation] driver_x driver_y
  set dbu [$block getDbUnitsPerMicron]
  if {abs($pin_x - $driver_x) + abs($pin_y - $driver_y) > $PARTITION_CLOCK_REACH * $dbu} {
    set edge [[$iterm getInst] getBBox]
    set step [expr {2.0 * $dbu}]
    set x $pin_x
    set y $pin_y
    if {$pin_y >= [$edge yMax]} {
      set y [expr {$pin_y + $step}]
    } elseif {$pin_y <= [$edge yMin]} {
      set y [expr {$pin_y - $step}]
    } elseif {$pin_x >= [$edge xMax]} {
      set x [expr {$pin_x + $step}]
    } else {
      set x [expr {$pin_x - $step}]
    }
    set far $driver
    set far_name [$far getName]
    set buffer [insert_buffer -buffer_cell [[$far getMaster] getName] -load_pins [get_pins [$iterm getName]] \
      -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
      -buffer_name ${name}_clock -net_name ${name}_clock_net]
    set driver [$block findInst [get_full_name $buffer]]
    set far_input [[$far findITerm A] getNet]
    set far_output [[$far findITerm Y] getNet]
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $far_input
    odb::dbInst_destroy $far
    odb::dbNet_destroy $far_output
    puts [format "partition clocks: %s at (%.1f, %.1f) gives way to %s beside the pin at (%.1f, %.1f)" \
      $far_name [expr {$driver_x / double($dbu)}] [expr {$driver_y / double($dbu)}] [$driver getName] \
      [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  }
  set best [best_pin_driver_size $driver $iterm $clock $aim $refresh]
  for {set level 0} {$level < $climb && [lindex $best 2] ne ""
      && [lindex $best 2] > $aim + $PARTITION_CLOCK_TOLERANCE / 2.0} {incr level} {
    set below [[$driver findITerm A] getNet]
    set parent [climb_pin_driver $driver]
    if {$parent eq ""} {
      break
    }
    set tried [best_pin_driver_size $driver $iterm $clock $aim $refresh]
    if {[lindex $tried 2] eq "" || [lindex $tried 1] >= [lindex $best 1]} {
      [$driver findITerm A] disconnect
      [$driver findITerm A] connect $below
      set best [best_pin_driver_size $driver $iterm $clock $aim $refresh]
      break
    }
    puts [format "partition clocks: %s's driver %s now takes its input ahead of %s" $name [$driver getName] \
      [$parent getName]]
    set best $tried
  }
  set mean [lindex [partition_mean $iterm $clock] 1]
  puts [format "partition clocks: %s takes its clock from %s, a %s, at %.1f ps" $name [$driver getName] \
    [lindex $best 0] $mean]
  return $mean
}

# Bring each partition's registers within the tolerance of the slice's mean.
# Only delay can be added at a partition's pin, so the latest level sets the
# aim. A partition that is later than the level's own registers by more than
# half the tolerance is first sped up by a larger driver at its pin, fed
# from up to PARTITION_CLOCK_CLIMB levels further up the tree. Each
# early partition then gets delay cells ahead of its pin, one at a time until
# it reaches the aim, and the cell next to the pin is sized to come nearest
# to it. A first cell there adds 35 to 45 ps at SS, a further one about
# 22 ps, and the size of the last one moves the registers by up to 18 ps.
# The refresh command updates the parasitics after each change.
proc balance_partition_clocks {clock refresh} {
  global level PARTITION_CLOCK_TOLERANCE PARTITION_CLOCK_CELLS CLOCK_DELAY_CELL PARTITION_CLOCK_CLIMB
  set half [expr {$PARTITION_CLOCK_TOLERANCE / 2.0}]
  set pins {}
  foreach entry [lindex [clock_tree_walk] 1] {
    lassign $entry iterm pin_clock
    if {$pin_clock eq $clock} {
      dict set pins [[$iterm getInst] getName] $iterm
    }
  }
  {*}$refresh
  set means [level_clock_means $clock]
  report_clock_means $means "of $clock as found"
  set own [lindex [dict get $means $level] 1]
  set changed 0

  # Speed up the partitions that are too late for the level's registers
  dict for {name iterm} $pins {
    if {[lindex [dict get $means $name] 1] > $own + $half} {
      dict set means $name [lreplace [dict get $means $name] 1 1 \
        [size_pin_driver $iterm $clock $own $refresh $PARTITION_CLOCK_CLIMB]]
      incr changed
    }
  }

  # Delay the early ones toward the latest level, then size the last cell
  set aim [tcl::mathfunc::max {*}[lmap {name entry} $means {lindex $entry 1}]]
  dict for {name iterm} $pins {
    set mean [lindex [dict get $means $name] 1]
    if {$mean >= $aim - $half} {
      continue
    }
    for {set cell 0} {$cell < $PARTITION_CLOCK_CELLS && $mean < $aim} {incr cell} {
      insert_buffer -buffer_cell $CLOCK_DELAY_CELL -load_pins [get_pins [$iterm getName]] \
        -buffer_name ${name}_clock_delay -net_name ${name}_clock_delay_net
      {*}$refresh
      set mean [lindex [partition_mean $iterm $clock] 1]
    }
    puts [format "partition clocks: %d delay cells bring %s to %.1f ps, aiming at %.1f ps" $cell $name $mean $aim]
    size_pin_driver $iterm $clock $aim $refresh
    incr changed
  }
  return $changed
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
