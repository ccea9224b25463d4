# Slow-corner timing at placement

source [file join $::env(FLOW_DIR) load.tcl]
open_stage 6_detail_place
estimate_parasitics -placement

set block [ord::get_db_block]
set report_dir [file join $build_dir reports]

# Write the worst paths
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > [file join $report_dir timing_paths.rpt]
report_checks -path_delay max -unconstrained -group_path_count 1 -digits 1 \
  > [file join $report_dir timing_unconstrained.rpt]

# Count cells, registers and SLVT
set cells 0
set registers 0
set slvt 0
set macros 0
set cell_area 0.0
set macro_area 0.0
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  incr cells
  set cell_area [expr {$cell_area + $area}]
  if {[$inst findITerm SI] ne "NULL"} {
    incr registers
  }
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

# Summarize
set worst [sta::worst_slack -max]
set lines [list \
  "level               $level" \
  "corner              SS with the derates of the constraints, ideal clocks, placement parasitics" \
  [format "worst_setup_ps      %.1f" $worst] \
  [format "tns_ps              %.1f" [sta::total_negative_slack -max]] \
  "failing_endpoints   [sta::endpoint_violation_count max]" \
  [format "utilization_pct     %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]] \
  [format "core_um2            %.0f" $core_area] \
  [format "cell_area_um2       %.0f" $cell_area] \
  "cells               $cells" \
  "scan_flops          $registers" \
  "macros              $macros" \
  [format "slvt_pct            %.1f" [expr {$cells ? 100.0 * $slvt / $cells : 0}]] \
  [format "goal_ps             %d (%s)" $SETUP_GOAL_PS [expr {$worst >= $SETUP_GOAL_PS ? "met" : "missed"}]]]
set summary [open [file join $report_dir timing.rpt] w]
puts $summary [join $lines "\n"]
close $summary
puts [join $lines "\n"]
