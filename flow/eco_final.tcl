# Final views of a metal-only ECO

source [file join $::env(FLOW_DIR) load.tcl]
open_stage_corners $::env(ECO_STAGE)

set block [ord::get_db_block]
set report_dir [file join $build_dir reports]
file mkdir $report_dir

# Write the layout and netlist
write_db [file join $build_dir final.odb]
write_def [file join $build_dir final.def]
write_verilog [file join $build_dir final.v]

# Check the wires against the router's rules
drt::check_drc -output_file [file join $report_dir final_drc.rpt]
set stream [open [file join $report_dir final_drc.rpt]]
set drc_count [regexp -all -line {^\s*violation type:} [read $stream]]
close $stream

# Time the extracted wires at both corners
extract_parasitics -for_timing -ext_model_file [file join $platform_dir rcx_patterns.rules]
if {[info exists SDC_AFTER_EXTRACTION] && $SDC_AFTER_EXTRACTION} {
  read_level_sdc
}
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 -scenes slow \
  > [file join $report_dir final_setup_paths.rpt]
report_checks -path_delay min -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > [file join $report_dir final_hold_paths.rpt]
report_check_types -max_slew -max_capacitance -max_fanout -violators \
  > [file join $report_dir final_limits.rpt]
report_stage final

# Report the spares in use on their paths
set spare_pins {}
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && ![string match *_tielo [$inst getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend spare_pins [$inst getName]/[[$iterm getMTerm] getName]
      }
    }
  }
}
if {[llength $spare_pins] > 0} {
  report_checks -through [get_pins $spare_pins] -path_delay max -group_path_count 40 -digits 1 -scenes slow \
    > [file join $report_dir eco_setup_paths.rpt]
  report_checks -through [get_pins $spare_pins] -path_delay min -group_path_count 40 -digits 1 \
    > [file join $report_dir eco_hold_paths.rpt]
}
puts "eco_final: [llength $spare_pins] spare outputs in use, $drc_count router violations"
