# Edge pin placement

# Order ports by field name, then by bit, with the given prefix taken off,
# so that a bank and the ordering partition list their record fields alike.
proc ports_in_order {pattern} {
  set block [ord::get_db_block]
  set prefix [string trimright $pattern *]
  set keys {}
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![string match $pattern $name] || [$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    set field [string range $name [string length $prefix] end]
    set bit 0
    regexp {^(.*)\[(\d+)\]$} $field -> field bit
    lappend keys [list $field $bit $name]
  }
  set ordered {}
  foreach key [lsort -command compare_port_keys $keys] {
    lappend ordered [lindex $key 2]
  }
  return $ordered
}

proc compare_port_keys {a b} {
  set by_field [string compare [lindex $a 0] [lindex $b 0]]
  if {$by_field != 0} {
    return $by_field
  }
  return [expr {[lindex $a 1] - [lindex $b 1]}]
}

# Track positions of a layer across one edge span
proc edge_tracks {layer_name side span} {
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set dbu [$block getDbUnitsPerMicron]
  if {$side in {left right}} {
    set coords [$grid getGridY]
  } else {
    set coords [$grid getGridX]
  }
  set low [expr {round([lindex $span 0] * $dbu)}]
  set high [expr {round([lindex $span 1] * $dbu)}]
  set tracks {}
  foreach coord $coords {
    if {$coord >= $low && $coord <= $high} {
      lappend tracks $coord
    }
  }
  return $tracks
}

# Place a group of ports in order along one edge, alternating over the layers
proc place_pin_group {pattern side span layers {least_step 2}} {
  set ports [ports_in_order $pattern]
  if {[llength $ports] == 0} {
    error "no port matches $pattern"
  }
  place_pin_list $ports $side $span $layers $least_step
  puts "placed [llength $ports] pins of $pattern on the $side edge"
}

# Place the given ports in this order along one edge, alternating over the layers
proc place_pin_list {ports side span layers {least_step 2}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set count [llength $ports]
  set layer_count [llength $layers]

  # share the ports out over the layers, then spread each share evenly
  set positions {}
  for {set index 0} {$index < $layer_count} {incr index} {
    set layer [lindex $layers $index]
    set share [expr {($count - $index + $layer_count - 1) / $layer_count}]
    if {$share == 0} {
      continue
    }
    set tracks [edge_tracks $layer $side $span]
    set step [expr {[llength $tracks] / double($share)}]
    if {$step < $least_step} {
      error "[llength $tracks] $layer tracks on $side $span are too few for $share pins of [lindex $ports 0] and others"
    }
    for {set slot 0} {$slot < $share} {incr slot} {
      dict set positions $layer $slot [lindex $tracks [expr {int(($slot + 0.5) * $step)}]]
    }
  }

  for {set number 0} {$number < $count} {incr number} {
    set layer [lindex $layers [expr {$number % $layer_count}]]
    set coord [expr {[dict get $positions $layer [expr {$number / $layer_count}]] / double($dbu)}]
    switch $side {
      left   { set location [list [expr {[$die xMin] / double($dbu)}] $coord] }
      right  { set location [list [expr {[$die xMax] / double($dbu)}] $coord] }
      bottom { set location [list $coord [expr {[$die yMin] / double($dbu)}]] }
      top    { set location [list $coord [expr {[$die yMax] / double($dbu)}]] }
    }
    place_pin -pin_name [lindex $ports $number] -layer $layer -location $location -force_to_die_boundary
  }
}

# Ports of the pattern whose nets reach a pin of the instance, with the mean
# x of those pins in um
proc ports_to_instance {pattern inst} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set ports {}
  set xs {}
  foreach port [ports_in_order $pattern] {
    set net [[[ord::get_db_block] findBTerm $port] getNet]
    if {$net eq "NULL"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst} {
        lassign [$iterm getAvgXY] ok x y
        lappend ports $port
        lappend xs [expr {$x / double($dbu)}]
        break
      }
    }
  }
  set mean [expr {[llength $xs] ? [tcl::mathop::+ 0.0 {*}$xs] / [llength $xs] : 0.0}]
  return [list $ports $mean]
}

# Place several groups side by side along one span, each with a share of
# the span in proportion to its number of ports
proc place_pin_row {patterns side span layers} {
  set counts {}
  set total 0
  foreach pattern $patterns {
    set count [llength [ports_in_order $pattern]]
    lappend counts $count
    incr total $count
  }
  lassign $span start end
  set length [expr {$end - $start}]
  foreach pattern $patterns count $counts {
    set stop [expr {$start + $length * $count / double($total)}]
    place_pin_group $pattern $side [list $start $stop] $layers
    set start $stop
  }
}
