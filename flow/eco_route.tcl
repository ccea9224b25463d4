# Metal-only ECO route

source [file join $::env(FLOW_DIR) load.tcl]

set scripts_dir [file join [file dirname $flow_dir] scripts]
set work_dir $::env(ECO_WORK)
file mkdir $work_dir
set step [expr {[info exists ::env(ECO_STEP)] ? $::env(ECO_STEP) : "route"}]
set top_layer [expr {[info exists ::env(ECO_TOP_LAYER)] ? $::env(ECO_TOP_LAYER) : "M5"}]

# Check the spliced design, on its own and with the full rules
if {$step eq "check"} {
  read_def $::env(ECO_DEF_OUT)
  drt::check_drc -output_file [file join $work_dir eco_check_drc.rpt]
  if {[info exists ::env(ECO_DB_OUT)]} {
    write_db $::env(ECO_DB_OUT)
  }
  exit
}

set lef_args [list --lef $platform_dir/lef/asap7_tech_1x_201209.lef]
foreach vt $CELL_VTS {
  lappend lef_args --lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach block $HARD_BLOCKS {
  lappend lef_args --lef [file join $::env(BLOCK_DIR) $block $block.lef]
}

proc run_python {args} {
  puts "eco: eco_def.py [lindex $args 1]"
  exec python3 {*}$args >@ stdout 2>@ stderr
}

# Hold every untouched net as special wiring, and close the layers over the
# ECO's top layer around the change. The routing range stays as it was,
# because the router routes a net that has wire over its top layer anew.
regexp {\d+} $top_layer top_level
regexp {\d+} $MAX_ROUTING_LAYER max_level
set close_args {}
for {set level [expr {$top_level + 1}]} {$level <= $max_level} {incr level} {
  lappend close_args --close M$level
}
set scratch [file join $work_dir eco_scratch.def]
set routed [file join $work_dir eco_routed.def]
set start [clock seconds]
run_python [file join $scripts_dir eco_def.py] scratch $::env(ECO_DEF_IN) $scratch \
  --nets $::env(ECO_NETS) --lost [file join $work_dir eco_lost_pins.txt] {*}$close_args {*}$lef_args
read_def $scratch
puts "eco: scratch read after [expr {[clock seconds] - $start}] s"

# Route the touched nets
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
global_route -verbose
detailed_route -droute_end_iter $ROUTE_END_ITERATION -output_drc [file join $work_dir eco_route_drc.rpt] -verbose 1
puts "eco: routed after [expr {[clock seconds] - $start}] s"

# Count the violations of the touched nets. The held nets meet the
# blockages in places, which only the scratch design has, so only marks
# that name a touched net count.
set touched {}
set nets_file [open $::env(ECO_NETS)]
foreach line [split [read $nets_file] "\n"] {
  if {[llength $line] == 2} {
    lappend touched [lindex $line 1]
  }
}
close $nets_file
proc touched_violations {drc_report} {
  global touched
  drt::check_drc -output_file $drc_report
  set report [open $drc_report]
  set marks 0
  set touched_marks 0
  foreach line [split [read $report] "\n"] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} {
      continue
    }
    incr marks
    foreach source $sources {
      if {[string match net:* $source] && [lsearch -exact $touched [string range $source 4 end]] >= 0} {
        incr touched_marks
        break
      }
    }
  }
  close $report
  puts "eco: $touched_marks violations on touched nets, [expr {$marks - $touched_marks}] between held nets and blockages"
  return $touched_marks
}

# Route again from the wires where touched nets still break a rule, since a
# further call of the router goes on from its last state
set drc_report [file join $work_dir eco_scratch_drc.rpt]
set touched_marks [touched_violations $drc_report]
for {set round 1} {$touched_marks > 0 && $round <= 3} {incr round} {
  detailed_route -droute_end_iter $ROUTE_END_ITERATION -output_drc [file join $work_dir eco_route_drc_$round.rpt] -verbose 1
  set touched_marks [touched_violations $drc_report]
}
if {$touched_marks > 0} {
  error "eco: $touched_marks violations on touched nets, see $drc_report"
}
write_def $routed

# Splice the routed nets into the edited design and compare
run_python [file join $scripts_dir eco_def.py] splice $::env(ECO_DEF_IN) $routed $::env(ECO_DEF_OUT) \
  --nets $::env(ECO_NETS)
set reference [expr {[info exists ::env(ECO_DEF_BASE)] ? $::env(ECO_DEF_BASE) : $::env(ECO_DEF_IN)}]
run_python [file join $scripts_dir eco_def.py] compare $reference $::env(ECO_DEF_OUT) \
  --nets $::env(ECO_NETS) {*}$lef_args
puts "eco: done after [expr {[clock seconds] - $start}] s"
