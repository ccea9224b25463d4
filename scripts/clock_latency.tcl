# Clock latency at registers

# Return {clock {pin latency}} for the rising-edge registers of every clock,
# midway between early and late arrival, at the given scene where a session
# has several. Macros and clock gates are left out.
proc register_latencies {{scene ""}} {
  set options [expr {$scene eq "" ? {} : [list -scene $scene]}]
  set found {}
  foreach clock [all_clocks] {
    set clock_name [get_name $clock]
    set head "($clock_name ^) r "
    set rise [lindex [$clock waveform] 0]
    foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
      set cell [$pin instance]
      if {[get_property $cell is_macro]} {
        continue
      }
      with_output_to_variable text [list report_arrival {*}$options -digits 3 $pin]
      set at [string first $head $text]
      if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
        dict set found $clock_name [get_full_name $pin] [expr {($early + $late) / 2.0 - $rise}]
      }
    }
  }
  return $found
}

# Print and return the spread of latencies by clock and by group of pins.
# A group is the first hierarchy level of a pin, or the level name for pins
# at the top.
proc latency_figures {latencies top_name {groups {}}} {
  set lines {}
  dict for {clock pins} $latencies {
    set by_group {}
    dict for {pin latency} $pins {
      set group $top_name
      foreach prefix $groups {
        if {[string match $prefix/* $pin]} {
          set group $prefix
        }
      }
      dict lappend by_group $group $latency
      dict lappend by_group all $latency
    }
    dict for {group values} $by_group {
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      lappend lines [format "%-10s %-10s %6d %9.1f %9.1f %9.1f %9.1f" $clock $group [llength $values] \
        $low $mean $high [expr {$high - $low}]]
    }
  }
  set header [format "%-10s %-10s %6s %9s %9s %9s %9s" clock registers count min_ps mean_ps max_ps skew_ps]
  puts $header
  puts [join $lines "\n"]
  return [concat [list $header] $lines]
}
