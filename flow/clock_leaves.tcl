# Clock leaves whose far registers lost their slew
#
# Repair and legalization after the tree can move a few registers far from
# their leaf buffer: on a rebuilt bank, four of the 21 registers of one leaf
# stood 23 um from the other 17, and the leaf's clock pins saw 200 ps of slew
# at the slow corner, against sign-off's 60 ps at the typical corner. On a
# leaf with a register clock pin over the limit, the registers farther than
# the reach from the leaf buffer get a copy of the leaf buffer among them,
# driven from the leaf's own input. Macros' clock pins have buffers of
# their own and are left out.

# Nets that drive a register clock pin over the limit at the slow corner
proc slow_clock_nets {limit} {
  set block [ord::get_db_block]
  set found {}
  foreach pin [all_registers -clock_pins] {
    set inst [$block findInst [get_full_name [$pin instance]]]
    if {$inst eq "NULL" || [[$inst getMaster] isBlock]} {
      continue
    }
    if {[get_property $pin slew_max] > $limit} {
      dict set found [get_full_name [get_nets -of_objects $pin]] 1
    }
  }
  return [dict keys $found]
}

proc split_slow_clock_leaves {limit reach} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set count 0
  foreach net_name [slow_clock_nets $limit] {
    set net [$block findNet $net_name]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|CKBUF)} [[[$driver getInst] getMaster] getName]]} {
      puts "clock leaves: $net_name has no leaf buffer to copy"
      continue
    }
    lassign [$driver getAvgXY] ok driver_x driver_y
    set far {}
    set x 0
    set y 0
    foreach iterm [$net getITerms] {
      if {$iterm eq $driver} {
        continue
      }
      lassign [$iterm getAvgXY] ok pin_x pin_y
      if {abs($pin_x - $driver_x) + abs($pin_y - $driver_y) > $reach * $dbu} {
        lappend far [get_pins [$iterm getName]]
        set x [expr {$x + $pin_x}]
        set y [expr {$y + $pin_y}]
      }
    }
    if {[llength $far] == 0} {
      puts "clock leaves: $net_name is slow with every register within $reach um"
      continue
    }
    set x [expr {$x / double([llength $far]) / $dbu}]
    set y [expr {$y / double([llength $far]) / $dbu}]
    set leaf [$driver getInst]
    set parent [[$leaf findITerm A] getNet]
    set copy [insert_buffer -buffer_cell [[$leaf getMaster] getName] -load_pins $far \
      -location [list $x $y] -buffer_name clock_leaf_split -net_name clock_leaf_split_net]
    # The copy hangs beside the leaf, from the leaf's own input, so that its
    # registers keep the leaf's depth in the tree. It joins the leaf's
    # placement region, which the legalizer would otherwise keep it out of.
    set copy [$block findInst [get_full_name $copy]]
    [$copy findITerm A] disconnect
    [$copy findITerm A] connect $parent
    if {[$leaf getRegion] ne "NULL"} {
      [$leaf getRegion] addInst $copy
    }
    puts [format "clock leaves: %d registers of %s farther than %g um get a copy of %s at (%.1f, %.1f)" \
      [llength $far] $net_name $reach [$leaf getName] $x $y]
    incr count
  }
  return $count
}
