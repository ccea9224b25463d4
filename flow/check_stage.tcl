# Placement check stage

source [file join $::env(FLOW_DIR) load.tcl]
read_corner_libraries SS
read_db [file join $build_dir 5_scan_stitch.odb]

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set failures {}

# Print one result and note a failure
proc report {ok item detail} {
  global failures
  if {$ok} {
    puts "  pass  $item: $detail"
  } else {
    puts "  FAIL  $item: $detail"
    lappend failures $item
  }
}

proc microns {value} {
  global dbu
  return [format %.3f [expr {$value / double($dbu)}]]
}

# Print the first few lines of a list under a result
proc excerpt {lines {count 5}} {
  foreach line [lrange $lines 0 [expr {$count - 1}]] {
    puts "          $line"
  }
  if {[llength $lines] > $count} {
    puts "          and [expr {[llength $lines] - $count}] more"
  }
}

# Apply a deliberate fault when a test case is given
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
  puts "check_stage: applying [file tail $::env(CHECK_CASE)]"
  source $::env(CHECK_CASE)
}

puts "check_stage: $level, 5_scan_stitch, constraints [file tail $::env(SDC)]"

# Read the constraints while watching every object query
# Each query is traced besides the timer's messages, because a query with
# -quiet finds nothing without a word.
set empty_queries {}
proc note_empty_query {command code result operation} {
  global empty_queries
  if {$code == 0 && [llength $result] == 0} {
    lappend empty_queries $command
  }
}

set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells get_lib_pins get_libs}
foreach query $queries {
  trace add execution $query leave note_empty_query
}
utl::redirectStringBegin
set read_failed [catch {read_sdc $::env(SDC)} read_error]
set messages [utl::redirectStringEnd]
foreach query $queries {
  trace remove execution $query leave note_empty_query
}

set warnings [lsearch -all -inline -regexp [split $messages "\n"] {^\[?(WARNING|ERROR)|^(Warning|Error):}]
report [expr {!$read_failed}] "constraints read" [expr {$read_failed ? $read_error : "without error"}]
report [expr {[llength $empty_queries] == 0}] "object queries" "[llength $empty_queries] match nothing"
excerpt $empty_queries
report [expr {[llength $warnings] == 0}] "timer messages" "[llength $warnings] warnings or errors while reading"
excerpt $warnings

# Check the constraints for unconstrained endpoints and other gaps
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints
set unconstrained [string trim [utl::redirectStringEnd]]
set count 0
regexp {(\d+) unconstrained endpoint} $unconstrained -> count
report [expr {$unconstrained eq ""}] "unconstrained endpoints" $count
excerpt [lmap line [lrange [split $unconstrained "\n"] 1 end] {string trim $line}]

utl::redirectStringBegin
check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock -loops -generated_clocks
set found [string trim [utl::redirectStringEnd]]

# Leave out the spare cells, whose flops are clocked by a tie cell. A kind of
# gap whose every item is a spare goes with them.
set gaps {}
set kind {}
set items {}
foreach line [concat [split $found "\n"] Warning:] {
  if {[string match Warning:* $line]} {
    if {$kind ne "" && ([llength $items] > 0 || ![regexp {^Warning: There (is|are) \d+} $kind])} {
      lappend gaps $kind {*}$items
    }
    set kind $line
    set items {}
  } elseif {![string match *spare_* $line]} {
    lappend items $line
  }
}
set gaps [string trim [join $gaps "\n"]]
set headlines [lsearch -all -inline -glob [split $gaps "\n"] Warning:*]
report [expr {$gaps eq ""}] "constraint gaps" "[llength $headlines] kinds of gap"
excerpt [lmap line [split $gaps "\n"] {string trim $line}] 8

# Find the tracks of a layer across its preferred direction
# The kit's manufacturing grid is one database unit, so a macro that was moved
# off its grid shows as pins between the tracks.
proc tracks_of {layer} {
  global track_sets
  set name [$layer getName]
  if {![info exists track_sets($name)]} {
    set track_sets($name) {}
    set grid [[ord::get_db_block] findTrackGrid $layer]
    if {$grid ne "NULL"} {
      set positions [expr {[$layer getDirection] eq "HORIZONTAL" ? [$grid getGridY] : [$grid getGridX]}]
      foreach position $positions {
        dict set track_sets($name) $position 1
      }
    }
  }
  return $track_sets($name)
}

# Check that each macro is placed inside the die and on the grids
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

set die [$block getDieArea]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
foreach macro $macros {
  set name [$macro getName]
  set status [$macro getPlacementStatus]
  if {![$macro isPlaced]} {
    report 0 "macro $name" "$status, not placed"
    continue
  }
  set box [$macro getBBox]
  set problems {}
  if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] ||
      [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    lappend problems "outside the die"
  }
  foreach edge [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {
    if {$edge % $grid != 0} {
      lappend problems "off the [microns $grid] um manufacturing grid"
      break
    }
  }
  set off_track {}
  foreach iterm [$macro getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    set shapes [[lindex [$mterm getMPins] 0] getGeometry]
    set layer [[lindex $shapes 0] getTechLayer]
    set pin_box [$iterm getBBox]
    set span [expr {[$layer getDirection] eq "HORIZONTAL" ?
      [$pin_box yMin] + [$pin_box yMax] : [$pin_box xMin] + [$pin_box xMax]}]
    if {$span % 2 != 0 || ![dict exists [tracks_of $layer] [expr {$span / 2}]]} {
      lappend off_track [$mterm getName]
    }
  }
  if {[llength $off_track] > 0} {
    lappend problems "[llength $off_track] pins off their tracks ([lrange $off_track 0 2])"
  }
  report [expr {[llength $problems] == 0}] "macro $name" \
    "$status [$macro getOrient] at ([microns [$box xMin]], [microns [$box yMin]]) um[expr {[llength $problems] ? ", [join $problems {, }]" : ""}]"
}

# Find macros that overlap, abutment allowed
set overlaps {}
for {set i 0} {$i < [llength $macros]} {incr i} {
  set first [lindex $macros $i]
  if {![$first isPlaced]} {
    continue
  }
  set a [$first getBBox]
  foreach second [lrange $macros [expr {$i + 1}] end] {
    if {![$second isPlaced]} {
      continue
    }
    set b [$second getBBox]
    if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend overlaps "[$first getName] and [$second getName]"
    }
  }
}
report [expr {[llength $overlaps] == 0}] "macro overlaps" "[llength $overlaps] among [llength $macros] macros"
excerpt $overlaps

# Check that every supply pin is on VDD or VSS
set supply_pins 0
set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    incr supply_pins
    set net [$iterm getNet]
    set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
    if {$net eq "NULL" || [$net getName] ne $wanted} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName] on [expr {$net eq "NULL" ? "no net" : [$net getName]}]"
    }
  }
}
report [expr {[llength $open_pins] == 0}] "supply pins" "[llength $open_pins] of $supply_pins off VDD or VSS"
excerpt $open_pins

# Check the grid alone, because the cells are not on their rows before legalization
foreach net {VDD VSS} {
  set grid_failed [catch {check_power_grid -net $net -floorplanning} grid_error]
  report [expr {!$grid_failed}] "power grid $net" [expr {$grid_failed ? "shapes cut off ($grid_error)" : "connected"}]
}

if {[llength $failures] > 0} {
  puts "check_stage: $level FAILED on [join $failures {, }]"
  exit 1
}

# Write the checked netlist without the taps, which have no timing view
if {[info exists ::env(CHECK_NETLIST)]} {
  write_verilog -remove_cells [list $TAP_CELL] $::env(CHECK_NETLIST)
}
puts "check_stage: $level passed"
