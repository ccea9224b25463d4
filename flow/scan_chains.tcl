# Scan chain report

source [file join $::env(FLOW_DIR) load.tcl]
set stage [expr {[info exists ::env(CHAIN_STAGE)] ? $::env(CHAIN_STAGE) : "5_scan_stitch"}]
read_db [file join $build_dir $stage.odb]
set block [ord::get_db_block]

# Tell whether a net carries the scan enable, through buffers from its port
proc is_scan_enable {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq "scan_en"} {
        return 1
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# Find the flops whose D pin a scan mux's output reaches, through buffers
# and inverters
proc mux_flops {net parity depth} {
  set found {}
  if {$depth > 8 || $net eq "NULL"} {
    return $found
  }
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} {
      continue
    }
    set inst [$load getInst]
    set master [[$inst getMaster] getName]
    if {[[$load getMTerm] getName] eq "D"} {
      lappend found [list flop $inst $parity]
    } elseif {[regexp {^(BUF|HB|INV)} $master]} {
      set inverts [string match INV* $master]
      lappend found {*}[mux_flops [[$inst findITerm Y] getNet] [expr {$parity ^ $inverts}] [expr {$depth + 1}]]
    }
  }
  return $found
}

# Find the next chain element behind a net, through buffers and inverters.
# Functional loads of a flop's output are passed over, so exactly one scan
# input, partition scan pin or scan output port must be reached. A flop
# without a scan input joins through an AO22 that the scan enable selects,
# and buffers after it, into its D pin, as a spare flop does.
proc chain_successors {net parity depth} {
  set found {}
  if {$depth > 64 || $net eq "NULL"} {
    return $found
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [list port [$bterm getName] $parity]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      if {[string match scan_in* $pin]} {
        lappend found [list block $iterm $parity]
      }
    } elseif {$pin eq "SI"} {
      lappend found [list flop $inst $parity]
    } elseif {[string match AO22* [$master getName]] && [regexp {^([AB])([12])$} $pin -> pair side]} {
      set select [$inst findITerm $pair[expr {3 - $side}]]
      if {![is_scan_enable [$select getNet]]} {
        continue
      }
      lappend found {*}[mux_flops [[$inst findITerm Y] getNet] $parity 0]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} [$master getName]]} {
      set inverts [string match *INV* [$master getName]]
      lappend found {*}[chain_successors [[$inst findITerm Y] getNet] [expr {$parity ^ $inverts}] [incr depth]]
    }
  }
  return $found
}

# Trace each chain from its scan input port
set report_file [file join $build_dir reports scan_chains.txt]
set report [open $report_file w]
puts $report "# level $level, stage $stage"
puts $report "# chain INDEX CLOCK PORT_IN PORT_OUT FLOPS, then one element a line with the"
puts $report "# inversions between the previous element's output and its input"
set failures 0

# Take every scan input port, those that lead into partitions too
set clock_of {}
dict for {clock chain_indices} $SCAN_CHAINS {
  foreach index $chain_indices {
    dict set clock_of $index $clock
  }
}
set indices {}
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[([0-9]+)\]$} [$bterm getName] -> index]} {
    lappend indices $index
  }
}

foreach index [lsort -integer $indices] {
  set clock [expr {[dict exists $clock_of $index] ? [dict get $clock_of $index] : "partition"}]
  set port_in "scan_in\[$index\]"
  set port_out "scan_out\[$index\]"
  set net [[$block findBTerm $port_in] getNet]
  set elements {}
  set flops 0
  while {1} {
    set next [chain_successors $net 0 0]
    if {[llength $next] != 1} {
      puts "chain $index: [llength $next] successors after [llength $elements] elements"
      incr failures
      break
    }
    lassign [lindex $next 0] kind object parity
    if {$kind eq "port"} {
      if {$object ne $port_out} {
        puts "chain $index ends on $object"
        incr failures
      }
      lappend elements "port $object $parity"
      break
    } elseif {$kind eq "flop"} {
      lappend elements "flop [$object getName] QN $parity"
      incr flops
      set net [[$object findITerm QN] getNet]
    } else {
      set inst [$object getInst]
      set pin_in [[$object getMTerm] getName]
      set pin_out [string map {scan_in scan_out} $pin_in]
      lappend elements "block [$inst getName] [[$inst getMaster] getName] $pin_in $pin_out $parity"
      set net [[$inst findITerm $pin_out] getNet]
    }
  }
  puts $report "chain $index $clock $port_in $port_out $flops"
  puts $report [join $elements "\n"]
  puts "chain $index on $clock: $flops flops, [expr {[llength $elements] - $flops - 1}] partition segments"
}
close $report

if {$failures > 0} {
  error "$failures scan chains could not be traced"
}
puts "scan_chains: wrote $report_file"
