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

# Leaves of a buffer tree with a far group of loads
#
# A tree parted by load count can give one leaf buffer two groups of loads
# far apart: on layout top 28 a scan enable leaf drove a ring register
# beside it and 13 strip registers 196 um south, through 1,450 um of wire,
# with 951 ps of slew at sign-off (the flow's own timing read 281 ps there).
# So the wire's length decides, not the flow's slew. On each leaf net named
# by the pattern (one that drives no buffer), the loads are sorted along x
# and along y, and where the widest gap exceeds the reach, the group farther
# from the leaf buffer gets a copy of it among its loads. The copy takes its
# input from the nearest pin of another net of the tree, so that no new long
# wire arises. Returns the number of copies.
proc tree_leaf_gap {loads axis} {
  set sorted [lsort -real -index $axis $loads]
  set cut 1
  set widest -1
  for {set index 1} {$index < [llength $sorted]} {incr index} {
    set gap [expr {[lindex $sorted $index $axis] - [lindex $sorted [expr {$index - 1}] $axis]}]
    if {$gap > $widest} {
      set widest $gap
      set cut $index
    }
  }
  return [list $widest [lrange $sorted 0 [expr {$cut - 1}]] [lrange $sorted $cut end]]
}

proc group_centre {members} {
  set x 0.0
  set y 0.0
  foreach member $members {
    set x [expr {$x + [lindex $member 1]}]
    set y [expr {$y + [lindex $member 2]}]
  }
  return [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
}

# Names of the nets that a net's repeaters drive, down to the leaves
proc tree_nets_below {net} {
  set below {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set next {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {![regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
          continue
        }
        set out [[$inst findITerm Y] getNet]
        if {$out ne "NULL" && [$out getName] ni $below} {
          lappend below [$out getName]
          lappend next $out
        }
      }
    }
    set nets $next
  }
  return $below
}

proc split_far_tree_leaves {pattern reach {branches 0}} {
  set block [ord::get_db_block]
  set reach [expr {$reach * [$block getDbUnitsPerMicron]}]
  set tree_nets {}
  foreach net [$block getNets] {
    if {[string match $pattern [$net getName]]} {
      lappend tree_nets $net
    }
  }
  set count 0
  foreach net $tree_nets {
    set driver ""
    set loads {}
    set leaf 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        lassign [$iterm getAvgXY] ok x y
        lappend loads [list $iterm $x $y]
        if {[regexp {^(BUF|HB|INV)} [[[$iterm getInst] getMaster] getName]]} {
          set leaf 0
        }
      }
    }
    if {$driver eq "" || (!$leaf && !$branches) || [llength $loads] < 2} {
      continue
    }
    set by_x [tree_leaf_gap $loads 1]
    set by_y [tree_leaf_gap $loads 2]
    lassign [expr {[lindex $by_x 0] >= [lindex $by_y 0] ? $by_x : $by_y}] gap low high
    if {$gap <= $reach} {
      continue
    }
    lassign [$driver getLocation] driver_x driver_y
    set far $high
    foreach group [list $low $high] {
      lassign [group_centre $group] gx gy
      lassign [group_centre $far] fx fy
      if {abs($gx - $driver_x) + abs($gy - $driver_y) > abs($fx - $driver_x) + abs($fy - $driver_y)} {
        set far $group
      }
    }
    lassign [group_centre $far] cx cy
    # The nearest pin of another net of the tree feeds the copy; a net
    # below this one would close a loop through it
    set below [tree_nets_below $net]
    set source ""
    set nearest 0
    foreach other $tree_nets {
      if {$other eq $net || [$other getName] in $below} {
        continue
      }
      foreach iterm [$other getITerms] {
        lassign [$iterm getAvgXY] ok x y
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$source eq "" || $distance < $nearest} {
          set source $other
          set nearest $distance
          set source_xy [list $x $y]
        }
      }
    }
    if {$source eq ""} {
      puts "tree leaves: [$net getName] has no other net of the tree above or beside it to feed a copy"
      continue
    }
    # The copy comes in by insert_buffer, so that the incremental router
    # routes its new net
    set name "[$net getName]_far"
    set held [list $net $source]
    foreach member $far {
      lappend held [[lindex $member 0] getInst]
    }
    set held [lmap object $held {expr {[$object isDoNotTouch] ? $object : [continue]}}]
    foreach object $held {
      $object setDoNotTouch 0
    }
    # A copy whose feed lies further than the reach stands at the feed, and
    # drives the long wire itself: fed 251 um away, a branch copy among its
    # loads left them 3.6 ps over the slew limit (the budgets' trials)
    if {$nearest > $reach} {
      lassign $source_xy cx cy
    }
    set dbu [$block getDbUnitsPerMicron]
    set buffer [insert_buffer -buffer_cell [[$driver getMaster] getName] \
      -load_pins [get_pins [lmap member $far {[lindex $member 0] getName}]] \
      -location [list [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}]] \
      -buffer_name $name -net_name ${name}_net]
    set copy [$block findInst [get_full_name $buffer]]
    set copy_net [[$copy findITerm Y] getNet]
    [$copy findITerm A] disconnect
    [$copy findITerm A] connect $source
    foreach object [concat $held [list $copy $copy_net]] {
      $object setDoNotTouch 1
    }
    puts [format "tree leaves: %d of the %d loads of %s lie %.1f um apart from the rest and get %s, fed from %s %.1f um away" \
      [llength $far] [llength $loads] [$net getName] [expr {$gap / double($dbu)}] [$copy getName] [$source getName] \
      [expr {$nearest / double($dbu)}]]
    incr count
  }
  return $count
}

# Check the wires of a tree's nets after routing. A net whose wire is longer
# than four times the half-perimeter of its pins plus 100 um has been routed
# round a detour, as a copied leaf's net was in trials with other
# constraints (1,453 um for a group of 72 by 4 um): the stage then stops.
proc check_tree_wires {pattern} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set long {}
  foreach net [$block getNets] {
    if {![string match $pattern [$net getName]] || [$net getWire] eq "NULL"} {
      continue
    }
    set box [$net getTermBBox]
    set span [expr {([$box dx] + [$box dy]) / double($dbu)}]
    set length [expr {[[$net getWire] getLength] / double($dbu)}]
    if {$length > 4 * $span + 100} {
      lappend long [format "%s %.1f um of wire for %.1f um of pins" [$net getName] $length $span]
    }
  }
  if {[llength $long] > 0} {
    error "tree nets routed round a detour: [join $long {; }]"
  }
  puts "tree wires: no net of $pattern is routed round a detour"
}
