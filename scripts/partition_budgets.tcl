# Partition budgets at the routed top

source [file join $::env(FLOW_DIR) load.tcl]
set corner SS
set mode func
set clock_name core_clk

# Read a level's parasitics, sign-off's or the flow's own for flat timing,
# whichever is newer than its layout first
proc read_parasitics {name} {
  global corner
  set blocks $::env(BLOCK_DIR)
  set layout [file join $blocks $name final.odb]
  foreach spef [list [file join $blocks signoff $name parasitics $corner.spef] [file join $blocks flat $name final.spef]] {
    if {[file exists $spef] && [file mtime $spef] > [file mtime $layout]} {
      read_spef $spef
      return $spef
    }
  }
  puts "partition_budgets: $name FAIL no parasitics newer than its layout"
  exit 1
}

# Measure one partition's insertion for the top's run below
# The constraints that the timing views were written from set no driving
# cell, so the clock pin takes each slew that the top gives it, as the views
# do. With the partition's own driving cell the mean came out 9 to 24 ps
# later than the registers' mean in flat timing.
if {[info exists ::env(BUDGET_SLEWS)]} {
  read_corner_libraries $corner
  read_db [file join $build_dir final.odb]
  set parasitics [read_parasitics $level]
  set sdc [file join $build_dir abstract_sdc $level.$mode.sdc]
  set ::clock_tree_built 1
  read_sdc $sdc
  set_propagated_clock [all_clocks]
  puts "partition_budgets: $level parasitics $parasitics"

  set source [open $sdc]
  set text [read $source]
  close $source
  if {![regexp -line "^set_clock_uncertainty -setup (\\S+) \\\[get_clocks $clock_name\\\]" $text -> uncertainty]} {
    puts "partition_budgets: $level FAIL no setup uncertainty of $clock_name in $sdc"
    exit 1
  }
  puts [format "partition_budgets: %s cycle %.1f %s" $level [get_property [get_clocks $clock_name] period] $uncertainty]

  foreach slew $::env(BUDGET_SLEWS) {
    set_input_transition $slew [get_ports $clock_name]
    puts [format "partition_budgets: %s insertion %s %.3f" $level $slew [mean_clock_arrival $clock_name]]
  }
  exit 0
}

set failures 0
proc fail {message} {
  global failures
  incr failures
  puts "partition_budgets: FAIL $message"
}

# Read the routed top with the partitions' views
puts "partition_budgets: $level, mode $mode, corner $corner"
read_corner_libraries $corner
read_db [file join $build_dir final.odb]
set parasitics [read_parasitics $level]
set ::clock_tree_built 1
read_sdc [file join constraints $level.$mode.sdc]
set_propagated_clock [all_clocks]
# Read the parasitics again, since loads set after them are timed wrongly
read_parasitics $level
puts "partition_budgets: parasitics $parasitics"

# Read the budgets
set budget_file [expr {[info exists ::env(BUDGETS)] ? $::env(BUDGETS) : "constraints/partition_budgets.sdc"}]
set budgets [interp create]
$budgets eval [list source $budget_file]
puts "partition_budgets: budgets from $budget_file"

# Port groups of each partition, as its constraints name them
set groups {
  amo_bank {
    issue     input  issue_*                 issue_arrival
    record    output rec_*                   record_required
    sweep     output sweep_busy              sweep_required
    reset     input  core_rst_n              reset_arrival
    scan_in   input  scan_in*                scan_arrival
    scan_out  output scan_out*               scan_required
  }
  amo_order {
    record    input  rec*_*                  record_arrival
    response  output rsp_*                   response_required
    reissue   output reissue_*               reissue_required
    event     output {park_event wake_event} event_required
    reset     input  core_rst_n              reset_arrival
    scan_in   input  scan_in*                scan_arrival
    scan_out  output scan_out*               scan_required
  }
}
# The clock, and scan_en under case analysis, have no budget
set unbudgeted {core_clk scan_en}
# reissue_valid and reissue_bank feed only assertions in u_request, so
# synthesis leaves them without a load at the top
set unloaded {amo_order {reissue_valid reissue_bank*}}

set instances {u_bank0 amo_bank u_bank1 amo_bank u_bank2 amo_bank u_bank3 amo_bank u_order amo_order}

# Find each instance's clock pin arrival and slew, midway between early and late
set rise [lindex [[lindex [get_clocks $clock_name] 0] waveform] 0]
set placed {}
dict for {instance partition} $instances {
  set cell [get_cells -quiet $instance]
  if {$cell eq ""} {
    fail "$level has no instance $instance"
    continue
  }
  if {[get_property $cell ref_name] ne $partition} {
    fail "$instance is a [get_property $cell ref_name], not a $partition"
    continue
  }
  set pin [get_pins $instance/$clock_name]
  set times {}
  foreach property {arrival_min_rise arrival_max_rise slew_min_rise slew_max_rise} {
    lappend times [get_property $pin $property]
  }
  lassign $times early late slew_early slew_late
  if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
    fail "$instance/$clock_name has no clock arrival"
    continue
  }
  set slew [format %.3f [expr {($slew_early + $slew_late) / 2}]]
  dict set placed $instance [dict create partition $partition pin [expr {($early + $late) / 2 - $rise}] slew $slew]
  puts [format "partition_budgets: %s clock pin at %.1f ps, slew %.1f ps" $instance [dict get $placed $instance pin] $slew]
}

# Measure each partition's insertion at its instances' slews, one session a partition
set saved [list $::env(LEVEL) $::env(BUILD_DIR)]
set insertion {}
set cycle {}
foreach partition [lsort -unique [dict values $instances]] {
  set slews [lsort -unique [lmap {instance place} $placed {
    if {[dict get $place partition] ne $partition} continue
    dict get $place slew
  }]]
  if {![llength $slews]} continue
  puts "partition_budgets: measuring the insertion of $partition"
  set ::env(LEVEL) $partition
  set ::env(BUILD_DIR) [file join $::env(BLOCK_DIR) $partition]
  set ::env(BUDGET_SLEWS) $slews
  set status [catch {exec [info nameofexecutable] -no_init -no_splash -exit [info script] 2>@1} output]
  unset ::env(BUDGET_SLEWS)
  lassign $saved ::env(LEVEL) ::env(BUILD_DIR)
  foreach line [split $output "\n"] {
    if {![string match "partition_budgets: *" $line]} continue
    if {[regexp {^partition_budgets: (\S+) insertion (\S+) (\S+)$} $line -> name slew value]} {
      dict set insertion $name $slew $value
      puts [format "partition_budgets: %s insertion %.1f ps at slew %.1f ps" $name $value $slew]
    } elseif {[regexp {^partition_budgets: (\S+) cycle (\S+) (\S+)$} $line -> name period uncertainty]} {
      dict set cycle $name [expr {$period - $uncertainty}]
      puts "partition_budgets: $name cycle $period ps less $uncertainty ps of setup uncertainty"
    } elseif {[regexp {^partition_budgets: \S+ parasitics } $line]} {
      puts $line
    } elseif {[regexp {^partition_budgets: (\S+) FAIL (.*)$} $line -> name message]} {
      fail "$name: $message"
    } else {
      fail "unparsed line from the $partition session: $line"
    }
  }
  if {$status} {
    fail "the $partition session stopped: [lindex [split [string trim $output] "\n"] end]"
  }
}

# Read the late times of every edge at a pin from the timer's report
proc late_times {command pin} {
  global clock_name
  with_output_to_variable text {$command -digits 3 $pin}
  set times {}
  foreach line [split [string trim $text] "\n"] {
    if {![regexp {^\((\S+) [\^v]\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> clock rise_early rise_late fall_early fall_late]} {
      fail "unparsed line of $command at [get_full_name $pin]: $line"
      continue
    }
    if {$clock ne $clock_name} {
      fail "[get_full_name $pin] is timed from $clock"
      continue
    }
    foreach time [list $rise_late $fall_late] {
      if {[string is double -strict $time]} {
        lappend times $time
      }
    }
  }
  return $times
}

# Compare each group's worst pin with its budget
set margins {}
dict for {instance place} $placed {
  set partition [dict get $place partition]
  if {![dict exists $insertion $partition [dict get $place slew]] || ![dict exists $cycle $partition]} {
    fail "no insertion of $partition for $instance"
    continue
  }
  set mean [expr {[dict get $place pin] + [dict get $insertion $partition [dict get $place slew]]}]
  set allowed [dict get $cycle $partition]
  puts [format "partition_budgets: %s registers' mean clock arrival %.1f ps (pin %.1f, insertion %.1f)" $instance $mean \
    [dict get $place pin] [expr {$mean - [dict get $place pin]}]]
  set covered {}
  foreach {group direction patterns variable} [dict get $groups $partition] {
    if {![$budgets eval [list info exists $variable]]} {
      fail "$budget_file sets no $variable"
      continue
    }
    set budget [$budgets eval [list set $variable]]
    if {![string is double -strict $budget]} {
      fail "$variable in $budget_file is no number: $budget"
      continue
    }
    set pins {}
    foreach pattern $patterns {
      foreach pin [get_pins -quiet $instance/$pattern] {
        if {[get_property $pin direction] eq $direction} {
          lappend pins $pin
        }
      }
    }
    if {![llength $pins]} {
      fail "$instance $group: no $direction pin matches $patterns"
      continue
    }

    # Take the latest arrival at an input, and at an output the time from
    # the pin to the capture, both from the registers' mean clock arrival
    set worst ""
    set worst_pin ""
    set over 0
    foreach pin $pins {
      set port [regsub {^[^/]+/} [get_full_name $pin] {}]
      lappend covered $port
      if {$direction eq "input"} {
        set values [lmap time [late_times report_arrival $pin] { expr {$time - $mean} }]
      } else {
        set values [lmap time [late_times report_required $pin] { expr {$allowed + $mean - $time} }]
      }
      if {![llength $values]} {
        set listed 0
        if {$direction eq "output" && [dict exists $unloaded $partition]} {
          foreach name [dict get $unloaded $partition] {
            set listed [expr {$listed || [string match $name $port]}]
          }
        }
        set net [get_nets -of_objects $pin]
        if {$listed && [llength [get_pins -of_objects $net]] == 1 && ![llength [get_ports -quiet -of_objects $net]]} {
          puts "partition_budgets: $instance/$port drives no load at the top"
        } else {
          fail "[get_full_name $pin] has no timed path"
        }
        continue
      }
      set value [tcl::mathfunc::max {*}$values]
      if {$value > $budget} {
        incr over
      }
      if {$worst eq "" || $value > $worst} {
        set worst $value
        set worst_pin $pin
      }
    }
    if {$worst eq ""} {
      fail "$instance $group: no pin has a timed path"
      continue
    }

    set margin [expr {$budget - $worst}]
    dict set margins $partition $group $instance $margin
    set what [expr {$direction eq "input" ? "arrival" : "needs"}]
    puts [format "partition_budgets: %-8s %-9s %3d pins, %s %.1f ps at %s, budget %s ps, margin %.1f ps" \
      $instance $group [llength $pins] $what $worst [get_full_name $worst_pin] $budget $margin]
    if {$margin < 0} {
      fail [format "%s %s misses its budget by %.1f ps at %s, %d of %d pins over" $instance $group [expr {-$margin}] \
        [get_full_name $worst_pin] $over [llength $pins]]
      if {$direction eq "input"} {
        report_checks -to $worst_pin -path_delay max -fields {slew cap fanout} -digits 1
      } else {
        report_checks -through $worst_pin -path_delay max -fields {slew cap fanout} -digits 1
      }
    }
  }

  # Check that every pin has a budget
  foreach pin [get_pins $instance/*] {
    set port [regsub {^[^/]+/} [get_full_name $pin] {}]
    if {$port ni $covered && [regsub {\[\d+\]$} $port {}] ni $unbudgeted} {
      fail "[get_full_name $pin] is in no port group"
    }
  }
}

# Print the margins by partition and group
set names [dict keys $placed]
puts "partition_budgets: margin in ps, budget less the top's worst"
puts [format "  %-9s %-9s %s" partition group [join [lmap name $names { format %8s $name }] ""]]
dict for {partition by_group} $margins {
  dict for {group by_instance} $by_group {
    set cells [lmap name $names {
      if {[dict exists $by_instance $name]} {
        format %8.1f [dict get $by_instance $name]
      } else {
        format %8s ""
      }
    }]
    puts [string trimright [format "  %-9s %-9s %s" $partition $group [join $cells ""]]]
  }
}

if {$failures} {
  puts "partition_budgets: FAIL, $failures findings"
  exit 1
}
puts "partition_budgets: PASS, every budget kept at every position"
