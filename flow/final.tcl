# Final views and figures

source [file join $::env(FLOW_DIR) load.tcl]
open_stage_corners 10_eco

set block [ord::get_db_block]
set report_dir [file join $build_dir reports]

# Write the layout and netlist
write_db [file join $build_dir final.odb]
write_def [file join $build_dir final.def]
write_verilog [file join $build_dir final.v]

# Check the wires against the router's rules
drt::check_drc -output_file [file join $report_dir final_drc.rpt]
set drc_report [open [file join $report_dir final_drc.rpt]]
set drc_count [regexp -all -line {^\s*violation type:} [read $drc_report]]
close $drc_report

# Time the extracted wires at both corners
extract_parasitics -for_timing -ext_model_file [file join $platform_dir rcx_patterns.rules]
# Port budgets on the extracted wires, where the level asks for it (eco.tcl)
if {[info exists SDC_AFTER_EXTRACTION] && $SDC_AFTER_EXTRACTION} {
  read_level_sdc
}
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 -scenes slow \
  > [file join $report_dir final_setup_paths.rpt]
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > [file join $report_dir final_hold_paths.rpt]
report_clock_skew -digits 1 > [file join $report_dir final_skew.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > [file join $report_dir final_limits.rpt]
report_stage final

# Count cells, area and wire
set dbu [$block getDbUnitsPerMicron]
set cells 0
set slvt 0
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {![string match FILLER* [$master getName]]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt
    }
  }
}
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / double($dbu * $dbu)}]

set summary [open [file join $report_dir final.rpt] a]
set lines [list \
  [format "%-24s %d" drc_violations $drc_count] \
  [format "%-24s %d" cells $cells] \
  [format "%-24s %.1f" slvt_pct [expr {100.0 * $slvt / $cells}]] \
  [format "%-24s %.0f" cell_area_um2 $cell_area] \
  [format "%-24s %.1f" utilization_pct [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]]
puts $summary [join $lines "\n"]
close $summary
puts [join $lines "\n"]
