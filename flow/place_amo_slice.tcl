# Ring register columns

# Follow a net through buffers and inverters to the pins it reaches
proc reached_pins {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        set found [concat $found [reached_pins $output]]
      }
    } else {
      lappend found $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found $bterm
  }
  return $found
}

# Find the two stages of each ring bit from the ports
set ring_bits 0
foreach bterm [$block getBTerms] {
  if {[string match {ring_in\[*} [$bterm getName]]} {
    incr ring_bits
  }
}
set first_stage {}
set second_stage {}
for {set bit 0} {$bit < $ring_bits} {incr bit} {
  set port [$block findBTerm "ring_in\[$bit\]"]
  set flop ""
  foreach pin [reached_pins [$port getNet]] {
    if {[string match *ITerm* $pin] && [[$pin getMTerm] getName] eq "D"} {
      set flop [$pin getInst]
    }
  }
  if {$flop eq ""} {
    error "ring_in\[$bit\] reaches no register"
  }
  set next ""
  foreach pin [reached_pins [[$flop findITerm QN] getNet]] {
    if {[string match *ITerm* $pin] && [[$pin getMTerm] getName] eq "D"} {
      set next [$pin getInst]
    }
  }
  if {$next eq ""} {
    error "ring bit $bit has no second register"
  }
  lappend first_stage $flop
  lappend second_stage $next
}

# Collect the rows of the north band with the sites their taps hold
set band_bottom [expr {round(($SOUTH_STRIP + $ORDER_HEIGHT + $MACRO_HALO) * $dbu)}]
set rows {}
foreach row [$block getRows] {
  set origin [$row getOrigin]
  if {[lindex $origin 1] >= $band_bottom} {
    lappend rows $row
  }
}
set rows [lsort -command {apply {{a b} {expr {[lindex [$a getOrigin] 1] - [lindex [$b getOrigin] 1]}}}} $rows]
set taken {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP" || [string match *TAPCELL* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
  }
}

# Place a register on the free sites of a row nearest to x
proc place_in_row {inst row x} {
  upvar taken taken
  set site_width [[$row getSite] getWidth]
  lassign [$row getOrigin] row_x row_y
  set width [[$inst getMaster] getWidth]
  set row_end [expr {[[$row getBBox] xMax] - $width}]
  set start [expr {$row_x + round(double($x - $row_x) / $site_width) * $site_width}]
  set busy {}
  if {[dict exists $taken $row_y]} {
    set busy [dict get $taken $row_y]
  }
  for {set step 0} {$step < 400} {incr step} {
    foreach candidate [list [expr {$start + $step * $site_width}] [expr {$start - $step * $site_width}]] {
      if {$candidate < $row_x || $candidate > $row_end} {
        continue
      }
      set clear 1
      foreach span $busy {
        if {$candidate < [lindex $span 1] && $candidate + $width > [lindex $span 0]} {
          set clear 0
          break
        }
      }
      if {$clear} {
        $inst setOrient [$row getOrient]
        $inst setLocation $candidate $row_y
        $inst setPlacementStatus FIRM
        dict lappend taken $row_y [list $candidate [expr {$candidate + $width}]]
        return
      }
    }
  }
  error "no room for [$inst getName] in row [$row getName]"
}

# Stand each stage in a column, every register in the row level with its bit
set die_width [[$block getDieArea] dx]
foreach stage [list $first_stage $second_stage] fraction $RING_FRACTIONS {
  set x [expr {round($die_width * $fraction)}]
  for {set bit 0} {$bit < $ring_bits} {incr bit} {
    set flop [lindex $stage $bit]
    set pin_y [lindex [[$block findBTerm "ring_in\[$bit\]"] getFirstPinLocation] 2]
    set nearest [lindex $rows 0]
    foreach row $rows {
      if {abs([lindex [$row getOrigin] 1] - $pin_y) < abs([lindex [$nearest getOrigin] 1] - $pin_y)} {
        set nearest $row
      }
    }
    place_in_row $flop $nearest $x
  }
  puts "placed [llength $stage] ring registers at [expr {$x / double($dbu)}] um"
}

# Place the issue multiplexer under the reissue pins
# Each issue bit reaches the west and the east banks at pins mirrored about the
# die's middle, so its multiplexer can stand anywhere between the columns at no
# cost in wire, and under the ordering partition's reissue pins it costs
# nothing on the way in either. Left free, the placer drew it west towards the
# request ports, and the bus to the east banks doubled back along the south
# strip. The hold register and its load logic, which also read the reissue
# pins, and the select copies go with it. The region keeps other cells out, so
# anything that talks to the multiplexer across its edge costs strip tracks.
proc is_register {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL"}]
}

proc input_drivers {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {![$iterm isInputSignal] || $net eq "NULL"} {
      continue
    }
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        lappend found [$pin getInst]
      }
    }
  }
  return $found
}

set order [$block findInst u_order]
set issue_mux {}
foreach index {0 1 2 3} {
  foreach iterm [[$block findInst u_bank$index] getITerms] {
    set net [$iterm getNet]
    if {![string match issue_* [[$iterm getMTerm] getName]] || $net eq "NULL"} {
      continue
    }
    foreach pin [$net getITerms] {
      set inst [$pin getInst]
      if {[$pin isOutputSignal] && ![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]
          && ![is_register $inst]} {
        dict set issue_mux [$inst getName] $inst
      }
    }
  }
}
set members $issue_mux
set holds 0
set selects 0
foreach inst [dict values $issue_mux] {
  foreach driver [input_drivers $inst] {
    set register $driver
    if {[regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      set register [lindex [input_drivers $driver] 0]
    }
    if {$register eq "" || [dict exists $members [$register getName]]} {
      continue
    }
    if {[regexp {^u_request\.pick_} [$register getName]]} {
      incr selects
    } elseif {[regexp {^u_request\.hold\\?\[} [$register getName]]} {
      incr holds
      foreach cell [input_drivers $register] {
        if {![is_register $cell] && [$cell getName] ne "u_order"} {
          dict set members [$cell getName] $cell
        }
      }
    } else {
      continue
    }
    dict set members [$register getName] $register
    dict set members [$driver getName] $driver
  }
}

set reissue_x {}
foreach iterm [$order getITerms] {
  if {[string match reissue_* [[$iterm getMTerm] getName]]} {
    lassign [$iterm getAvgXY] ok x y
    lappend reissue_x $x
  }
}
set margin [expr {round($ISSUE_MUX_MARGIN * $dbu)}]
set left [expr {[tcl::mathfunc::min {*}$reissue_x] - $margin}]
set right [expr {[tcl::mathfunc::max {*}$reissue_x] + $margin}]
set strip_top [expr {[[$order getBBox] yMin] - round($MACRO_HALO * $dbu)}]
set region [odb::dbRegion_create $block issue_mux]
odb::dbBox_create $region $left [[$block getCoreArea] yMin] $right $strip_top
foreach inst [dict values $members] {
  $region addInst $inst
}
# About 700 issue nets leave the region westwards across its west edge, and
# the request data from the ports west of it comes in the same way; detailed
# routing leaves most of its violations just west of that edge. Two sites of
# padding on the region's cells, and a lane of 8 um kept free of cells west
# of the edge, each made global routing fail there (runs, Top to GDS).
puts [format "kept %d multiplexer cells, %d hold registers, %d select registers and their load logic (%d cells) in x = %.1f to %.1f um" \
  [dict size $issue_mux] $holds $selects [dict size $members] [expr {$left / double($dbu)}] [expr {$right / double($dbu)}]]

# Buffer each port that a partition's pin meets with no cell between: the
# rsp_* outputs of u_order, and the partitions' scan ports. Sign-off wants a
# buffer at every port, and the wire from the partition's pin to that buffer
# is then left to repair, where the wire between two pins is kept as drawn.
# The net at the port is held, so that buffer_ports adds no second buffer.
set port_master [[ord::get_db] findMaster $PORT_BUFFER]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]] != 1} {
    continue
  }
  set iterms [$net getITerms]
  set blocks_only [expr {[llength $iterms] > 0}]
  foreach iterm $iterms {
    if {![[[$iterm getInst] getMaster] isBlock]} {
      set blocks_only 0
    }
  }
  if {!$blocks_only} {
    continue
  }
  set name "port_buffer_top_$port_buffers"
  set buffer [odb::dbInst_create $block $port_master $name]
  set inner [odb::dbNet_create $block "${name}_net"]
  if {[$bterm getIoType] eq "OUTPUT"} {
    $bterm disconnect
    $bterm connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
    $inner setDoNotTouch 1
    # The net at the port takes the port's name, so that netlist and
    # parasitics name it alike; the partition's wire takes the new name
    set port_name [$net getName]
    $net rename "${name}_in"
    $inner rename $port_name
  } else {
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
    $net setDoNotTouch 1
  }
  set pin_box [$bterm getBBox]
  $buffer setLocation [$pin_box xMin] [$pin_box yMin]
  $buffer setPlacementStatus PLACED
  incr port_buffers
}
puts "buffered $port_buffers ports that partition pins meet"

# The buffers of the south ports (rsp_* from u_order) stay in a band along
# the south edge, under their ports. Left free, the placer put them 18 to
# 26 um up the strip, beside the west edge of the issue multiplexer's region,
# where the issue bus leaves it westwards, and detailed routing left 785
# violations there (top 9).
set south_buffers {}
set south_x {}
set core [$block getCoreArea]
foreach inst [$block getInsts] {
  if {![string match port_buffer_top_* [$inst getName]]} {
    continue
  }
  set port_net [[$inst findITerm Y] getNet]
  foreach bterm [$port_net getBTerms] {
    set pin_box [$bterm getBBox]
    if {[$pin_box yMin] <= [$core yMin]} {
      lappend south_buffers $inst
      lappend south_x [$pin_box xMin] [$pin_box xMax]
    }
  }
}
if {[llength $south_buffers] > 0} {
  set band_margin [expr {round($PORT_BUFFER_MARGIN * $dbu)}]
  set band [odb::dbRegion_create $block south_port_buffers]
  odb::dbBox_create $band [expr {[tcl::mathfunc::min {*}$south_x] - $band_margin}] [$core yMin] \
    [expr {[tcl::mathfunc::max {*}$south_x] + $band_margin}] [expr {[$core yMin] + round($PORT_BUFFER_BAND * $dbu)}]
  foreach inst $south_buffers {
    $band addInst $inst
  }
  puts "kept [llength $south_buffers] port buffers in a band of $PORT_BUFFER_BAND um along the south edge"
}
