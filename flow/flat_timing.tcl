# Flat timing of the slice

set flow_dir $::env(FLOW_DIR)
set platform_dir $::env(PLATFORM_DIR)
set block_dir $::env(BLOCK_DIR)
set flat_dir $::env(FLAT_DIR)
set top $::env(LEVEL)
set mode $::env(MODE)
set corner $::env(CORNER)
source [file join $flow_dir settings common.tcl]
source [file join $flow_dir settings $top.tcl]
set blocks $HARD_BLOCKS
set_thread_count [expr {[info exists ::env(THREADS)] ? $::env(THREADS) : 4}]

# Collect the memories of every level
set memories $SRAM_MACROS
foreach block $blocks {
  source [file join $flow_dir settings $block.tcl]
  foreach macro $SRAM_MACROS {
    if {$macro ni $memories} {
      lappend memories $macro
    }
  }
}

# Read cell and memory views
# The partitions are linked from their netlists, so their abstracts are not read.
read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt $CELL_VTS {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro $memories {
  read_lef $platform_dir/lef/$macro.lef
}
set lib_dir $platform_dir/lib/NLDM
foreach vt $CELL_VTS {
  set tag [string map {R RVT L LVT SL SLVT} $vt]
  foreach group {AO INVBUF OA SIMPLE} {
    read_liberty [lindex [lsort [glob $lib_dir/asap7sc7p5t_${group}_${tag}_${corner}_nldm_2*.lib*]] 0]
  }
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${tag}_${corner}_nldm_220123.lib
}
foreach macro $memories {
  read_liberty $lib_dir/$macro.lib
}

# Link the top with the partitions as hierarchical instances
foreach level [concat $blocks [list $top]] {
  read_verilog [file join $block_dir $level final.v]
}
link_design -hier $top

# Find each level's parasitics, the sign-off run's when it is newer than the layout
proc level_spef {level} {
  global block_dir flat_dir corner
  set signoff [file join $block_dir signoff $level parasitics $corner.spef]
  set layout [file join $block_dir $level final.odb]
  if {[file exists $signoff] && [file mtime $signoff] > [file mtime $layout]} {
    return $signoff
  }
  set own [file join $flat_dir $level final.spef]
  if {[file exists $own] && [file mtime $own] > [file mtime $layout]} {
    return $own
  }
  error "no parasitics of $level newer than its layout"
}

proc read_top_spef {} {
  global top
  set spef [level_spef $top]
  puts "flat_timing: $top from $spef"
  read_spef $spef
}

# Read the partitions' parasitics into each of their instances.
# Linking gives each further instance of a partition its own module name,
# such as amo_bank_u_bank1.
set instances {}
foreach cell [get_cells *] {
  if {![get_property $cell is_hierarchical]} {
    continue
  }
  set master [get_property $cell ref_name]
  foreach block $blocks {
    if {$master eq $block || [string match ${block}_[get_name $cell] $master]} {
      dict lappend instances $block [get_name $cell]
    }
  }
}
foreach block $blocks {
  if {![dict exists $instances $block]} {
    error "$top holds no instance of $block"
  }
  set spef [level_spef $block]
  foreach instance [dict get $instances $block] {
    puts "flat_timing: $instance from $spef"
    read_spef -path $instance $spef
  }
}
read_top_spef

# Read the top's constraints with the tree built
set ::clock_tree_built 1
read_sdc [file join constraints $top.$mode.sdc]
set_propagated_clock [all_clocks]

# Read the top's parasitics again, since loads set after them are timed wrongly
read_top_spef

# Collect the figures
set checks [expr {$corner eq "SS" ? {max min} : {min}}]
set lines {}
foreach check $checks {
  set side [dict get {max setup min hold} $check]
  lappend lines [format "%-28s %.1f" ${side}_wns_ps [sta::worst_slack -$check]]
  lappend lines [format "%-28s %.1f" ${side}_tns_ps [sta::total_negative_slack -$check]]
  lappend lines [format "%-28s %d" ${side}_violating_endpoints [sta::endpoint_violation_count $check]]
}

# List every violating endpoint, with the worst paths in full
file mkdir $flat_dir
set prefix [file join $flat_dir ${mode}_$corner]
set report [open ${prefix}_violations.rpt w]
puts $report "Flat timing of $top, mode $mode, corner $corner"
close $report
foreach check $checks {
  set side [dict get {max setup min hold} $check]
  set report [open ${prefix}_violations.rpt a]
  puts $report "\n$side violations by endpoint"
  close $report
  report_checks -path_delay $check -slack_max 0 -group_path_count 100000 -endpoint_path_count 1 \
    -format end -digits 1 >> ${prefix}_violations.rpt
  report_checks -path_delay $check -group_path_count 10 -fields {slew cap fanout} -digits 1 \
    >> ${prefix}_violations.rpt
}

# Name the worst path between partitions, from an output pin of one to an
# input pin of another, and the worst path from or to a port of the slice
proc worst_path {check args} {
  with_output_to_variable text {report_checks -path_delay $check {*}$args -digits 1}
  if {![regexp {Startpoint: (\S+)} $text -> start] || ![regexp {Endpoint: (\S+)} $text -> end]
      || ![regexp {(-?[0-9.]+)\s+slack} $text -> slack]} {
    error "flat_timing: no path for report_checks -path_delay $check $args"
  }
  return [list $slack $start $end $text]
}
set partition_cells [get_cells [concat {*}[dict values $instances]]]
set partition_outputs [get_pins -of_objects $partition_cells -filter "direction == output"]
set partition_inputs [get_pins -of_objects $partition_cells -filter "direction == input"]
set paths [open ${prefix}_paths.rpt w]
foreach check $checks {
  set side [dict get {max setup min hold} $check]
  set between [worst_path $check -through $partition_outputs -through $partition_inputs]
  set from_port [worst_path $check -from [all_inputs]]
  set to_port [worst_path $check -to [all_outputs]]
  set port [expr {[lindex $from_port 0] <= [lindex $to_port 0] ? $from_port : $to_port}]
  foreach {name path} [list between_partitions $between port $port] {
    lassign $path slack start end text
    lappend lines [format "%-28s %.1f from %s to %s" ${side}_${name}_ps $slack $start $end]
    puts $paths "Worst $side path, $name\n$text"
  }
}
close $paths

# Measure skew and insertion over every level's registers at the slow corner
if {$corner eq "SS"} {
  source scripts/clock_latency.tcl
  set latency_lines [latency_figures [register_latencies] $top [concat {*}[dict values $instances]]]
  set report [open ${prefix}_clocks.rpt w]
  puts $report [join $latency_lines "\n"]
  close $report
  report_clock_skew -digits 1 >> ${prefix}_clocks.rpt

  # Hold each level's mean arrival within the tolerance of the slice's
  set tolerance [expr {[info exists PARTITION_CLOCK_TOLERANCE] ? $PARTITION_CLOCK_TOLERANCE : 20}]
  set means {}
  foreach line $latency_lines {
    lassign $line clock group count low mean high skew
    dict set means $clock $group $mean
  }
  dict for {clock groups} $means {
    if {[dict size $groups] < 3} {
      continue
    }
    set slice_mean [dict get $groups all]
    set widest 0.0
    set apart {}
    dict for {group mean} $groups {
      set offset [expr {$mean - $slice_mean}]
      if {$group eq "all"} {
        continue
      }
      if {abs($offset) > abs($widest)} {
        set widest $offset
      }
      if {abs($offset) > $tolerance} {
        lappend apart [format "%s %+.1f" $group $offset]
      }
    }
    lappend lines [format "%-28s %.1f" ${clock}_level_offset_ps $widest]
    lappend lines [format "%-28s %d" ${clock}_levels_apart [llength $apart]]
    if {[llength $apart] > 0} {
      lappend lines "FAIL $clock levels over $tolerance ps from the slice's mean: [join $apart {, }]"
    }
  }
}

set summary [open ${prefix}_summary.rpt w]
puts $summary [join $lines "\n"]
close $summary
puts "flat_timing: $top $mode $corner"
puts [join $lines "\n"]
