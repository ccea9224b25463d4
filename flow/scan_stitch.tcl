# Scan chain stitching

source [file join $::env(FLOW_DIR) load.tcl]
open_stage 4_global_place

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Find the clock port behind a clock pin, through buffers and clock gates
proc clock_source {iterm} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master_name]} {
      set iterm [$inst findITerm A]
    } else {
      return ""
    }
  }
  return ""
}

# Make sure an output pin has a net
proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# Remove buffers and ties left driving nothing, back to their source
proc remove_dangling {net} {
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0} {
    set loads 0
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[$iterm isInputSignal]} {
        incr loads
      }
    }
    if {$loads > 0 || $driver eq ""} {
      return
    }
    set master_name [[$driver getMaster] getName]
    if {![regexp {^(BUF|TIE)} $master_name]} {
      return
    }
    set next "NULL"
    set input [$driver findITerm A]
    if {$input ne "NULL"} {
      set next [$input getNet]
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $next
  }
}

# Sort flops into a serpentine over horizontal bands
proc serpentine {flops band} {
  set keyed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set row [expr {int($y / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $flop]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Collect scan flops by clock domain
set domains {}
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SI]
  if {$scan_input eq "NULL"} {
    continue
  }
  set clock [clock_source [$inst findITerm CLK]]
  if {![dict exists $SCAN_CHAINS $clock]} {
    error "[$inst getName] is clocked from '$clock', which has no scan chains"
  }
  dict lappend domains $clock $inst
}

# Stitch each domain into its chains
set band [expr {round(10.0 * $dbu)}]
dict for {clock chain_indices} $SCAN_CHAINS {
  if {![dict exists $domains $clock]} {
    error "no scan flop is clocked by $clock"
  }
  set flops [serpentine [dict get $domains $clock] $band]
  set total [llength $flops]
  set count [llength $chain_indices]

  for {set chain 0} {$chain < $count} {incr chain} {
    set index [lindex $chain_indices $chain]
    set first [expr {$chain * $total / $count}]
    set last [expr {($chain + 1) * $total / $count - 1}]
    set members [lrange $flops $first $last]

    # Keep a synchronizer's first stage away from the end of the chain
    set tail [lindex $members end]
    if {[string match $SYNC_FIRST_STAGE [$tail getName]]} {
      for {set position [expr {[llength $members] - 2}]} {$position >= 0} {incr position -1} {
        if {![string match $SYNC_FIRST_STAGE [[lindex $members $position] getName]]} {
          set members [lreplace $members $position $position $tail]
          lset members end [lindex $flops [expr {$first + $position}]]
          break
        }
      }
    }

    # Connect the scan input port to the first flop
    set scan_in [$block findBTerm "scan_in\[$index\]"]
    set scan_out [$block findBTerm "scan_out\[$index\]"]
    if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
      error "missing scan_in or scan_out bit $index"
    }
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$index\]"]
      $scan_in connect $net
    }

    # Link each flop's QN to the next flop's SI
    foreach flop $members {
      set scan_input [$flop findITerm SI]
      $scan_input disconnect
      $scan_input connect $net
      set net [output_net [$flop findITerm QN] "[$flop getName]_scan"]
    }

    # Drive the scan output port from the last flop
    set old [$scan_out getNet]
    if {$old ne "NULL"} {
      $scan_out disconnect
      remove_dangling $old
    }
    $scan_out connect $net
    puts "chain $index on $clock: [llength $members] flops"
  }
}

# Build a buffer tree on scan_en over its placed loads
# Halve the loads across their longer spread until each group fits one buffer
proc split_clusters {members size} {
  if {[llength $members] <= $size} {
    return [list $members]
  }
  set xs {}
  set ys {}
  foreach member $members {
    lappend xs [lindex $member 1]
    lappend ys [lindex $member 2]
  }
  set x_spread [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set y_spread [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -real -index [expr {$x_spread >= $y_spread ? 1 : 2}] $members]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_clusters [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [split_clusters [lrange $sorted $half end] $size]]
}

proc cluster_pins {pins size} {
  set members {}
  foreach pin $pins {
    lassign [$pin getAvgXY] ok x y
    lappend members [list $pin $x $y]
  }
  return [split_clusters $members $size]
}

proc buffer_cluster {members name source_net {master_name ""}} {
  global SCAN_BUFFER
  if {$master_name eq ""} {
    set master_name $SCAN_BUFFER
  }
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set net [odb::dbNet_create $block "${name}_net"]
  set x_sum 0
  set y_sum 0
  foreach member $members {
    lassign $member pin x y
    $pin disconnect
    $pin connect $net
    set x_sum [expr {$x_sum + $x}]
    set y_sum [expr {$y_sum + $y}]
  }
  set count [llength $members]
  $buffer setLocation [expr {round($x_sum / $count)}] [expr {round($y_sum / $count)}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $source_net
  [$buffer findITerm Y] connect $net
  return [$buffer findITerm A]
}

# Take out buffers that placement put on scan_en, keeping the loads
proc collapse_buffers {net parity loads_name} {
  upvar $loads_name loads
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[regexp {^(BUF|HB|INV|CKINV)} $master_name]} {
      set inverts [string match *INV* $master_name]
      set output_net [[$inst findITerm Y] getNet]
      if {$output_net ne "NULL"} {
        collapse_buffers $output_net [expr {$parity ^ $inverts}] loads
        odb::dbNet_destroy $output_net
      }
      odb::dbInst_destroy $inst
    } elseif {$parity} {
      error "[$inst getName] takes scan_en inverted"
    } else {
      lappend loads $iterm
    }
  }
}

set scan_enable [[$block findBTerm scan_en] getNet]
set loads {}
collapse_buffers $scan_enable 0 loads
foreach iterm $loads {
  $iterm disconnect
  $iterm connect $scan_enable
}
# A partition's scan_en pin at the top gets a buffer of its own, since the
# pin stands at the partition's edge, away from the rows, and its view allows
# less slew than a flop's pin.
set leaf_inputs {}
set cell_loads {}
set number 0
foreach iterm $loads {
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lassign [$iterm getAvgXY] ok x y
    lappend leaf_inputs [buffer_cluster [list [list $iterm $x $y]] "scan_en_block_$number" \
      $scan_enable $SCAN_BRANCH_BUFFER]
    incr number
  } else {
    lappend cell_loads $iterm
  }
}
set number 0
foreach cluster [cluster_pins $cell_loads $SCAN_FANOUT] {
  lappend leaf_inputs [buffer_cluster $cluster "scan_en_leaf_$number" $scan_enable]
  incr number
}
set branch_inputs $leaf_inputs
if {[llength $leaf_inputs] > $SCAN_FANOUT} {
  set branch_inputs {}
  set number 0
  foreach cluster [cluster_pins $leaf_inputs $SCAN_FANOUT] {
    lappend branch_inputs [buffer_cluster $cluster "scan_en_branch_$number" $scan_enable $SCAN_BRANCH_BUFFER]
    incr number
  }
}
# Over a wide die the root would drive every branch across it: a level of
# trunk buffers then parts the branches into a few groups.
set root_fanout [expr {[info exists SCAN_ROOT_FANOUT] ? $SCAN_ROOT_FANOUT : $SCAN_FANOUT}]
if {[llength $branch_inputs] > $root_fanout} {
  set number 0
  foreach cluster [cluster_pins $branch_inputs [expr {int(ceil([llength $branch_inputs] / double($root_fanout)))}]] {
    buffer_cluster $cluster "scan_en_trunk_$number" $scan_enable $SCAN_BRANCH_BUFFER
    incr number
  }
}

# Drive the upper level from one root buffer, so that the port has one load
set upper_inputs {}
foreach iterm [$scan_enable getITerms] {
  if {[$iterm isInputSignal]} {
    lappend upper_inputs $iterm
  }
}
if {[llength $upper_inputs] > 1} {
  set cluster [lindex [cluster_pins $upper_inputs [llength $upper_inputs]] 0]
  buffer_cluster $cluster scan_en_root $scan_enable $SCAN_ROOT_BUFFER
}

# Keep the tree out of later repair, which sees scan_en held constant
$scan_enable setDoNotTouch 1
foreach inst [$block getInsts] {
  if {[string match scan_en_* [$inst getName]]} {
    $inst setDoNotTouch 1
    [[$inst findITerm Y] getNet] setDoNotTouch 1
  }
}
puts "scan_en drives [llength $loads] pins through [llength $leaf_inputs] leaf buffers"

# Put a buffer between each scan port and its chain, since the ports were
# joined to the flops after the ports were buffered
proc buffer_port {bterm name} {
  global SCAN_BUFFER
  set block [ord::get_db_block]
  set net [$bterm getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $SCAN_BUFFER] $name]
  set inner [odb::dbNet_create $block "${name}_net"]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  } else {
    $bterm disconnect
    $bterm connect $inner
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $inner
  }
  lassign [$bterm getFirstPinLocation] ok x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

set ports 0
dict for {clock chain_indices} $SCAN_CHAINS {
  foreach index $chain_indices {
    buffer_port [$block findBTerm "scan_in\[$index\]"] scan_in_buffer_$index
    buffer_port [$block findBTerm "scan_out\[$index\]"] scan_out_buffer_$index
    incr ports 2
  }
}
puts "buffered $ports scan ports"

global_connect
save_stage 5_scan_stitch
