# Spare cell groups

# Find the lanes that take spare groups: the strip under the partitions,
# the band over them and the row channels between partitions of a column
proc spare_lanes {block names halo} {
  set core [$block getCoreArea]
  set boxes {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  if {[llength $boxes] == 0} {
    error "spares: the level has no partitions to find the lanes by"
  }
  set lowest [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
  set highest [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]

  set lanes {}
  foreach name $names {
    switch -- $name {
      strip {
        lappend lanes [list strip [$core xMin] [$core yMin] [$core xMax] [expr {$lowest - $halo}]]
      }
      band {
        lappend lanes [list band [$core xMin] [expr {$highest + $halo}] [$core xMax] [$core yMax]]
      }
      channels {
        foreach lower $boxes {
          lassign $lower x1 y1 x2 y2
          foreach upper $boxes {
            lassign $upper u1 v1 u2 v2
            if {$u1 != $x1 || $u2 != $x2 || $v1 <= $y2} {
              continue
            }
            lappend lanes [list channel $x1 [expr {$y2 + $halo}] $x2 [expr {$v1 - $halo}]]
          }
        }
      }
      default {
        error "spares: unknown lane '$name' in SPARE_LANES (strip, band or channels)"
      }
    }
  }
  return $lanes
}

# Find the free spot nearest to x in a row for a cell of this width. A gap
# of one site is never left against a fixed cell, because the legaliser
# cannot close it when both neighbours are fixed.
proc spare_free_x {row x width busy reach} {
  set site [[$row getSite] getWidth]
  set box [$row getBBox]
  set start [expr {[$box xMin] + round(double($x - [$box xMin]) / $site) * $site}]
  set steps [expr {int($reach / $site)}]
  for {set step 0} {$step <= $steps} {incr step} {
    foreach candidate [list [expr {$start + $step * $site}] [expr {$start - $step * $site}]] {
      set end [expr {$candidate + $width}]
      if {$candidate < [$box xMin] || $end > [$box xMax]} {
        continue
      }
      if {$candidate - [$box xMin] == $site || [$box xMax] - $end == $site} {
        continue
      }
      set clear 1
      foreach span $busy {
        lassign $span left right
        if {$candidate < $right && $end > $left} {
          set clear 0
          break
        }
        if {$candidate - $right == $site || $left - $end == $site} {
          set clear 0
          break
        }
      }
      if {$clear} {
        return $candidate
      }
    }
  }
  return ""
}

proc place_spares {} {
  foreach name {SPARE_GROUP SPARE_TIE SPARE_PITCH SPARE_LANES MACRO_HALO DONT_USE_CELLS} {
    if {![info exists ::$name]} {
      error "spares: $name is not set; the level's settings need SPARE_GROUP, SPARE_TIE, SPARE_PITCH and SPARE_LANES"
    }
  }
  set db [ord::get_db]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]

  # Check the masters
  set makeup {}
  foreach {kind master_name count} [concat $::SPARE_GROUP [list tielo $::SPARE_TIE 1]] {
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: no cell $master_name in the libraries"
    }
    foreach pattern $::DONT_USE_CELLS {
      if {[string match $pattern $master_name]} {
        error "spares: $master_name is barred by DONT_USE_CELLS ($pattern)"
      }
    }
    if {$kind ne "tielo"} {
      lappend makeup $kind $master $count
    }
  }
  set tie_master [$db findMaster $::SPARE_TIE]
  set tie_output ""
  foreach mterm [$tie_master getMTerms] {
    if {[$mterm getIoType] eq "OUTPUT"} {
      set tie_output [$mterm getName]
    }
  }

  # Collect the rows and the spans that fixed cells and hard blockages hold
  set rows [$block getRows]
  set busy {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] || ![$inst isFixed]} {
      continue
    }
    set box [$inst getBBox]
    dict lappend busy [$box yMin] [list [$box xMin] [$box xMax]]
  }
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    foreach row $rows {
      set row_box [$row getBBox]
      if {[$row_box yMin] < [$box yMax] && [$row_box yMax] > [$box yMin]} {
        dict lappend busy [$row_box yMin] [list [$box xMin] [$box xMax]]
      }
    }
  }

  # Plan the sites, evenly along each lane at no more than the pitch
  set pitch [expr {round($::SPARE_PITCH * $dbu)}]
  set halo [expr {round($::MACRO_HALO * $dbu)}]
  set sites {}
  foreach lane [spare_lanes $block $::SPARE_LANES $halo] {
    lassign $lane name x1 y1 x2 y2
    set span [expr {$x2 - $x1}]
    set count [expr {max(1, int(ceil(double($span) / $pitch)))}]
    for {set index 0} {$index < $count} {incr index} {
      lappend sites [list $name [expr {$x1 + round(($index + 0.5) * $span / $count)}] [expr {($y1 + $y2) / 2}] $y1 $y2]
    }
  }

  # Create, tie and place each group in the row nearest its site
  set reach [expr {20 * $dbu}]
  set table {}
  set group 0
  foreach site $sites {
    lassign $site lane x y low high
    set tie_net [odb::dbNet_create $block "spare_${group}_low"]
    $tie_net setSigType SIGNAL
    set cells {}
    foreach {kind master count} $makeup {
      for {set index 0} {$index < $count} {incr index} {
        lappend cells [list "spare_${group}_${kind}_$index" $master $kind]
      }
    }
    # Put the tie cell in the middle of its group
    set middle [expr {[llength $cells] / 2}]
    set cells [linsert $cells $middle [list "spare_${group}_tielo" $tie_master tielo]]
    set width 0
    foreach cell $cells {
      incr width [[lindex $cell 1] getWidth]
    }

    set candidates {}
    foreach row $rows {
      set box [$row getBBox]
      if {[$box yMin] >= $low && [$box yMax] <= $high && [$box xMin] <= $x && [$box xMax] >= $x} {
        lappend candidates [list [expr {abs(([$box yMin] + [$box yMax]) / 2 - $y)}] $row]
      }
    }
    if {[llength $candidates] == 0} {
      error "spares: no row at the site of group $group ($lane, [expr {$x / double($dbu)}] um)"
    }
    set candidates [lmap entry [lsort -integer -index 0 $candidates] {lindex $entry 1}]

    set cursor [expr {$x - $width / 2}]
    set x_sum 0.0
    set y_sum 0.0
    foreach cell $cells {
      lassign $cell name master kind
      set inst [odb::dbInst_create $block $master $name]
      set spot ""
      foreach row $candidates {
        set row_y [[$row getBBox] yMin]
        set taken [expr {[dict exists $busy $row_y] ? [dict get $busy $row_y] : {}}]
        set spot [spare_free_x $row $cursor [$master getWidth] $taken $reach]
        if {$spot ne ""} {
          break
        }
      }
      if {$spot eq ""} {
        error "spares: no room for $name within [expr {$reach / $dbu}] um of its site"
      }
      $inst setOrient [$row getOrient]
      $inst setLocation $spot $row_y
      $inst setPlacementStatus FIRM
      dict lappend busy $row_y [list $spot [expr {$spot + [$master getWidth]}]]
      set cursor [expr {$spot + [$master getWidth]}]

      # Tie every input of the group low, the flops' clocks too
      if {$kind eq "tielo"} {
        [$inst findITerm $tie_output] connect $tie_net
      } else {
        foreach iterm [$inst getITerms] {
          set mterm [$iterm getMTerm]
          if {[$mterm getIoType] eq "INPUT" && [$mterm getSigType] ni {POWER GROUND}} {
            $iterm connect $tie_net
          }
        }
      }

      # Hold everything but the flops from repair. The flops stay free,
      # because a flop marked dont_touch can stop the clock tree builder.
      if {[$master findMTerm CLK] eq "NULL"} {
        $inst setDoNotTouch 1
      }

      # Join the region that the spot lies in, so that its fence holds
      set box [$inst getBBox]
      set centre_x [expr {([$box xMin] + [$box xMax]) / 2}]
      set centre_y [expr {([$box yMin] + [$box yMax]) / 2}]
      foreach region [$block getRegions] {
        foreach boundary [$region getBoundaries] {
          if {$centre_x >= [$boundary xMin] && $centre_x <= [$boundary xMax]
              && $centre_y >= [$boundary yMin] && $centre_y <= [$boundary yMax]} {
            $region addInst $inst
          }
        }
      }
      set x_sum [expr {$x_sum + $centre_x}]
      set y_sum [expr {$y_sum + $centre_y}]
    }
    $tie_net setDoNotTouch 1

    set count [llength $cells]
    lappend table [list $group $lane [expr {$x / double($dbu)}] [expr {$y / double($dbu)}] \
      [expr {$x_sum / $count / $dbu}] [expr {$y_sum / $count / $dbu}] $count]
    incr group
  }
  global_connect

  # Report the groups
  puts [format "%-6s %-8s %9s %9s %9s %9s %6s" group lane plan_x plan_y centre_x centre_y cells]
  set total 0
  foreach entry $table {
    puts [format "%-6d %-8s %9.2f %9.2f %9.2f %9.2f %6d" {*}$entry]
    incr total [lindex $entry end]
  }
  puts "spares: $group groups of [expr {$total / max(1, $group)}] cells, $total spare cells in all, at a pitch of at most $::SPARE_PITCH um"
  return $group
}
