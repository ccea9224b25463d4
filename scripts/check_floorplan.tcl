# Floorplan and scan check

set flow_dir $::env(FLOW_DIR)
set level $::env(LEVEL)
source [file join $flow_dir settings common.tcl]
source [file join $flow_dir settings $level.tcl]

set stage [expr {[info exists ::env(CHECK_STAGE)] ? $::env(CHECK_STAGE) : "6_detail_place"}]
read_db [file join $::env(BUILD_DIR) $stage.odb]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set failures 0

# Apply a deliberate fault when a test case is given
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  puts "check_floorplan: applying [file tail $::env(CHECK_CASE)]"
  source $::env(CHECK_CASE)
}

proc report {ok item detail} {
  global failures level
  if {$ok} {
    puts "  pass  $item: $detail"
  } else {
    puts "  FAIL  $item: $detail"
    incr failures
  }
}

proc microns {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

proc is_macro {inst} {
  return [[$inst getMaster] isBlock]
}

puts "check_floorplan: $level, $stage"

# Outline and utilization
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set utilization [expr {100.0 * ($cell_area + $macro_area) / ([$core dx] * double([$core dy]))}]
lassign $UTILIZATION_RANGE low high
report [expr {$utilization >= $low && $utilization <= $high}] utilization \
  [format "%.1f%% (target %s to %s%%)" $utilization $low $high]
report [expr {abs([$die dx] - $DIE_WIDTH * $dbu) < 1 && abs([$die dy] - $DIE_HEIGHT * $dbu) < 1}] outline \
  "[microns [$die dx]] x [microns [$die dy]] um, settings $DIE_WIDTH x $DIE_HEIGHT"
if {[llength $HARD_BLOCKS] > 0} {
  report [expr {[$die dx] == 2 * [$die dy]}] aspect "width over height [format %.4f [expr {double([$die dx]) / [$die dy]}]], 2:1 wanted with the long side south"
}

# Keep-outs around memories and in channels
set halo [expr {round($MACRO_HALO * $dbu)}]
set macros {}
foreach inst [$block getInsts] {
  if {[is_macro $inst]} {
    lappend macros $inst
  }
}
set intruders 0
set first ""
foreach inst [$block getInsts] {
  if {[is_macro $inst] || [[$inst getMaster] getName] eq $TAP_CELL} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    set margin [expr {[[$macro getMaster] getName] in $SRAM_MACROS ? $halo - 1 : -1}]
    if {[$box xMax] > [$keep xMin] - $margin && [$box xMin] < [$keep xMax] + $margin &&
        [$box yMax] > [$keep yMin] - $margin && [$box yMin] < [$keep yMax] + $margin} {
      incr intruders
      set first "[$inst getName] at [$macro getName]"
    }
  }
  foreach blockage [$block getBlockages] {
    set keep [$blockage getBBox]
    if {![$blockage isSoft] && [$box xMax] > [$keep xMin] && [$box xMin] < [$keep xMax] &&
        [$box yMax] > [$keep yMin] && [$box yMin] < [$keep yMax]} {
      incr intruders
      set first "[$inst getName] in a channel"
    }
  }
}
report [expr {$intruders == 0}] keep-outs "$intruders cells inside halos ($MACRO_HALO um) or channels $first"

# Pin sides and layers
foreach {pattern side} $PIN_SIDES {
  set wrong {}
  set count 0
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]] || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    incr count
    set edge ""
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        if {[$box xMin] <= [$die xMin]} { set edge left }
        if {[$box xMax] >= [$die xMax]} { set edge right }
        if {[$box yMin] <= [$die yMin]} { set edge bottom }
        if {[$box yMax] >= [$die yMax]} { set edge top }
        set layer [[$box getTechLayer] getName]
        if {[$box getTechLayer] ne "NULL" && [string index $layer 0] eq "M" &&
            ([string range $layer 1 end] > [string range $MAX_ROUTING_LAYER 1 end] ||
             [string range $layer 1 end] < [string range $MIN_ROUTING_LAYER 1 end])} {
          set edge "$layer"
        }
      }
    }
    if {$edge ne $side} {
      lappend wrong "[$bterm getName] ($edge)"
    }
  }
  report [expr {$count > 0 && [llength $wrong] == 0}] "pins $pattern" \
    "$count on the $side edge, [llength $wrong] elsewhere [lrange $wrong 0 2]"
}

# Routing layers against the locked limits
set limits [file join [file dirname $flow_dir] signoff $level.limits.toml]
set text [read [open $limits]]
regexp {top_layer\s*=\s*"(\w+)"} $text -> limit_layer
regexp {top_supply_layer\s*=\s*"(\w+)"} $text -> limit_supply
report [expr {$MAX_ROUTING_LAYER eq $limit_layer}] "signal layers" \
  "$MIN_ROUTING_LAYER to $MAX_ROUTING_LAYER, limit $limit_layer"
set supply_top 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      set layer [$box getTechLayer]
      if {$layer ne "NULL" && [$layer getRoutingLevel] > $supply_top} {
        set supply_top [$layer getRoutingLevel]
      }
    }
  }
}
report [expr {"M$supply_top" eq $limit_supply && $POWER_PIN_LAYER eq $limit_supply}] "supply layers" \
  "grid up to M$supply_top, pins on $POWER_PIN_LAYER, limit $limit_supply"

# Memory orientation: every pin edge faces a partner's or open core
proc pin_side {inst} {
  set box [$inst getBBox]
  set x_sum 0
  set count 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    lassign [$iterm getAvgXY] ok x y
    if {$ok} {
      set x_sum [expr {$x_sum + $x}]
      incr count
    }
  }
  set middle [expr {([$box xMin] + [$box xMax]) / 2.0}]
  return [expr {$x_sum / double(max($count, 1)) < $middle ? "west" : "east"}]
}

if {[llength $SRAM_MACROS] > 0} {
  set channel [expr {round($MACRO_CHANNEL * $dbu)}]
  set singles 0
  foreach macro $macros {
    set name [[$macro getMaster] getName]
    if {$name ni $SRAM_MACROS} {
      continue
    }
    set orientation [$macro getOrient]
    set side [pin_side $macro]
    set box [$macro getBBox]
    set front [expr {$side eq "west" ? [$box xMin] - $channel : [$box xMax]}]
    set partner ""
    set blocked ""
    if {$front < [$core xMin] || $front + $channel > [$core xMax]} {
      set blocked "the core edge"
    }
    foreach other $macros {
      if {$other eq $macro} {
        continue
      }
      set other_box [$other getBBox]
      if {[$other_box yMax] <= [$box yMin] || [$other_box yMin] >= [$box yMax]} {
        continue
      }
      if {[$other_box xMax] >= $front && [$other_box xMin] <= $front + $channel} {
        set facing [expr {$side eq "west" ? [$other_box xMax] == $front + 0 && [pin_side $other] eq "east"
                                          : [$other_box xMin] == $front + $channel && [pin_side $other] eq "west"}]
        if {$facing} {
          set partner [$other getName]
        } else {
          set blocked [$other getName]
        }
      }
    }
    if {$partner eq ""} {
      incr singles
    }
    set ok [expr {$orientation in {R0 MY} && $blocked eq ""}]
    report $ok "memory [$macro getName]" \
      "$orientation, pins $side, [expr {$partner ne "" ? "faces $partner" : $blocked ne "" ? "blocked by $blocked" : "faces open core"}]"
  }
  report [expr {$singles <= $MACRO_SINGLES}] "memory pairs" "$singles memories without a facing partner, at most $MACRO_SINGLES"
}

# Partitions: mirroring, result pins toward the ordering partition, request pins south
if {[llength $HARD_BLOCKS] > 0} {
  set order [$block findInst u_order]
  set order_box [$order getBBox]
  foreach index {0 1 2 3} orientation {R0 R0 MY MY} {
    set bank [$block findInst u_bank$index]
    set box [$bank getBBox]
    set rec_x 0.0
    set rec_count 0
    set issue_bad 0
    foreach iterm [$bank getITerms] {
      set pin [[$iterm getMTerm] getName]
      lassign [$iterm getAvgXY] ok x y
      if {[string match rec_* $pin]} {
        set rec_x [expr {$rec_x + $x}]
        incr rec_count
      } elseif {[string match issue_* $pin] && abs($y - [$box yMin]) > $dbu} {
        incr issue_bad
      }
    }
    set rec_x [expr {$rec_x / max($rec_count, 1)}]
    set gap [expr {min(abs($rec_x - [$order_box xMin]), abs($rec_x - [$order_box xMax])) / $dbu}]
    report [expr {[$bank getOrient] eq $orientation && $gap <= $CHANNEL + 0.5 && $issue_bad == 0}] "partition u_bank$index" \
      "[$bank getOrient] (wanted $orientation), result pins [format %.1f $gap] um from u_order, $issue_bad request pins off the south edge"
  }
  foreach {first second} {u_bank0 u_order u_bank1 u_order u_order u_bank2 u_order u_bank3 u_bank0 u_bank1 u_bank2 u_bank3} {
    set a [[$block findInst $first] getBBox]
    set b [[$block findInst $second] getBBox]
    set gap [expr {max([$b xMin] - [$a xMax], [$a yMin] - [$b yMax]) / double($dbu)}]
    report [expr {$gap > 0 && $gap <= 12.0}] "channel $first $second" "[format %.3f $gap] um, at most 12 um"
  }
}

# Scan chains: follow each from its input port to its output port
proc clock_of {inst} {
  set iterm [$inst findITerm CLK]
  for {set depth 0} {$depth < 32} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set iterm $input
  }
  return ""
}

set all_scan {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL"} {
    dict set all_scan [$inst getName] 0
  }
}
# Follow a net through buffers and inverters to the pins that it feeds
proc fed_pins {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        set found [concat $found [fed_pins $output]]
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

# Find the pin that drives a net, back through buffers and inverters
proc driver_pin {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
      return $driver
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

set lengths {}
dict for {clock indices} $SCAN_CHAINS {
  foreach index $indices {
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set length 0
    set clocks {}
    set last ""
    set problem ""
    while {$problem eq "" && $net ne "NULL"} {
      set next ""
      set done 0
      foreach pin [fed_pins $net] {
        if {[string match *BTerm* $pin]} {
          if {[$pin getName] eq "scan_out\[$index\]"} {
            set done 1
          }
        } elseif {[[$pin getMTerm] getName] eq "SI"} {
          set next [$pin getInst]
        }
      }
      if {$done} {
        break
      }
      if {$next eq ""} {
        set problem "breaks after [expr {$last eq "" ? "scan_in" : [$last getName]}]"
        break
      }
      if {[dict get $all_scan [$next getName]] != 0} {
        set problem "[$next getName] is on two chains"
        break
      }
      dict set all_scan [$next getName] 1
      dict set clocks [clock_of $next] 1
      incr length
      set last $next
      set net [[$next findITerm QN] getNet]
      if {$net eq "NULL"} {
        set problem "[$next getName] has no QN net"
      }
    }
    if {$problem eq "" && [dict keys $clocks] ne [list $clock]} {
      set problem "mixes clocks [dict keys $clocks]"
    }
    if {$problem eq "" && $last ne "" && [string match $SYNC_FIRST_STAGE [$last getName]]} {
      set problem "ends on synchronizer stage [$last getName]"
    }
    dict lappend lengths $clock $length
    report [expr {$problem eq "" && $length > 0}] "chain $index" "$length flops on $clock [expr {$problem ne "" ? "but $problem" : ""}]"
  }
}
set unchained 0
dict for {name seen} $all_scan {
  if {!$seen} {
    incr unchained
  }
}
report [expr {$unchained == 0}] "scan coverage" "[dict size $all_scan] scan flops, $unchained on no chain"
dict for {clock counts} $lengths {
  if {[llength $counts] > 1} {
    set shortest [tcl::mathfunc::min {*}$counts]
    set longest [tcl::mathfunc::max {*}$counts]
    report [expr {$longest - $shortest <= max(2, $longest / 10)}] "chain balance on $clock" "$shortest to $longest flops"
  }
}

# Partition chains pass through the top
if {[llength $HARD_BLOCKS] > 0} {
  set own [concat {*}[dict values $SCAN_CHAINS]]
  set missing {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_(in|out)\[(\d+)\]$} [$bterm getName] -> direction bit] || $bit in $own} {
      continue
    }
    set reached 0
    set net [$bterm getNet]
    if {$net ne "NULL" && $direction eq "in"} {
      foreach pin [fed_pins $net] {
        if {[string match *ITerm* $pin] && [is_macro [$pin getInst]] && [string match scan_in* [[$pin getMTerm] getName]]} {
          set reached 1
        }
      }
    }
    if {$net ne "NULL" && $direction eq "out"} {
      set driver [driver_pin $net]
      if {$driver ne "" && [is_macro [$driver getInst]] && [string match scan_out* [[$driver getMTerm] getName]]} {
        set reached 1
      }
    }
    if {!$reached} {
      lappend missing [$bterm getName]
    }
  }
  report [expr {[llength $missing] == 0}] "partition chains" "[llength $missing] top scan ports miss their partition pin [lrange $missing 0 3]"
}

# Scan enable: buffers only, no inversion, bounded fanout
set pending [list [list [[$block findBTerm scan_en] getNet] 0]]
set reached 0
set worst_fanout 0
set inverted 0
while {[llength $pending] > 0} {
  lassign [lindex $pending 0] net parity
  set pending [lrange $pending 1 end]
  set fanout 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    incr fanout
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master_name]} {
      lappend pending [list [[$inst findITerm Y] getNet] [expr {$parity ^ [string match *INV* $master_name]}]]
    } else {
      incr reached
      if {$parity} {
        incr inverted
      }
    }
  }
  set worst_fanout [expr {max($worst_fanout, $fanout)}]
}
set scan_enables 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SE] ne "NULL" || ([is_macro $inst] && [$inst findITerm scan_en] ne "NULL")} {
    incr scan_enables
  }
}
report [expr {$reached >= $scan_enables && $inverted == 0 && $worst_fanout <= 2 * $SCAN_FANOUT}] "scan enable" \
  "reaches $reached of $scan_enables enable pins, $inverted inverted, largest fanout $worst_fanout"

if {$failures > 0} {
  puts "check_floorplan: $level FAILED ($failures)"
  exit 1
}
puts "check_floorplan: $level passed"
