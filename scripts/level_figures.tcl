# Figures of a routed level

source [file join $::env(FLOW_DIR) load.tcl]
source scripts/clock_latency.tcl

# Take limits from the environment where given
proc limit {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}
set max_slvt_pct [limit MAX_SLVT_PCT 35]
set min_utilization_pct [limit MIN_UTILIZATION_PCT [lindex $UTILIZATION_RANGE 0]]
set max_utilization_pct [limit MAX_UTILIZATION_PCT [lindex $UTILIZATION_RANGE 1]]
set max_offset_pct [limit MAX_CLOCK_OFFSET_PCT 5]

read_corner_libraries SS
read_db [file join $build_dir final.odb]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0
set lines {}

proc figure {ok name value detail} {
  global failures lines
  set verdict [expr {$ok ? "pass" : "FAIL"}]
  if {!$ok} {
    incr failures
  }
  set line [format "  %-4s %-22s %10s  %s" $verdict $name $value $detail]
  lappend lines $line
  puts $line
}

puts "level_figures: $level"

# Count logic cells by threshold voltage, without fill and taps
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * double([$master getHeight]) / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[string match FILLER* $name]} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[string match TAPCELL* $name]} {
    continue
  }
  incr cells
  if {[string match *_ASAP7_75t_SL $name]} {
    incr slvt
  }
}
set slvt_pct [expr {100.0 * $slvt / $cells}]
figure [expr {$slvt_pct <= $max_slvt_pct}] slvt_pct [format %.1f $slvt_pct] \
  "$slvt of $cells cells, at most $max_slvt_pct%"

# Utilization of the core by cells, taps and macros
set core [$block getCoreArea]
set core_area [expr {[$core dx] * double([$core dy]) / ($dbu * $dbu)}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
figure [expr {$utilization >= $min_utilization_pct && $utilization <= $max_utilization_pct}] utilization_pct \
  [format %.1f $utilization] [format "cells %.0f and macros %.0f of core %.0f um2, %s to %s%%" \
    $cell_area $macro_area $core_area $min_utilization_pct $max_utilization_pct]

# Time the routed clock trees with the level's parasitics
set spef [file join $::env(BLOCK_DIR) signoff $level parasitics SS.spef]
if {[file exists $spef] && [file mtime $spef] > [file mtime [file join $build_dir final.odb]]} {
  read_spef $spef
} else {
  set spef "extracted here"
  extract_parasitics -for_timing -ext_model_file [file join $platform_dir rcx_patterns.rules]
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
puts "level_figures: parasitics $spef"

# Hold each register within a share of the period of its clock's mean arrival
set latencies [register_latencies]
latency_figures $latencies $level
dict for {clock pins} $latencies {
  set values [dict values $pins]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set offset [expr {max($high - $mean, $mean - $low)}]
  set period [get_property [get_clocks $clock] period]
  set bound [expr {$max_offset_pct * $period / 100.0}]
  figure [expr {$offset <= $bound}] ${clock}_skew_ps [format %.1f [expr {$high - $low}]] \
    [format "insertion %.1f to %.1f ps, mean %.1f, farthest %.1f ps from it, at most %.1f" \
      $low $high $mean $offset $bound]
}

set report [open [file join $build_dir reports figures.rpt] w]
puts $report [join $lines "\n"]
close $report
if {$failures > 0} {
  puts "level_figures: $level, $failures figures out of their limits"
  exit 1
}
puts "level_figures: $level, every figure within its limits"
