# Functional change on spare cells

source [file join $::env(FLOW_DIR) load.tcl]
read_db $::env(ECO_BASE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set report_dir [file join $build_dir reports]
file mkdir $report_dir

proc location {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "spare_patch: no instance $name"
  }
  return $inst
}

proc find_iterm {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "spare_patch: [$inst getName] has no pin $pin"
  }
  return $iterm
}

# Read the patch
set lines {}
set stream [open $::env(ECO_PATCH)]
while {[gets $stream line] >= 0} {
  set line [string trim $line]
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lappend lines $line
}
close $stream
puts "spare_patch: [llength $lines] lines in $::env(ECO_PATCH)"

# List the free spares by kind
# A spare is free while every input is on its group's tie net.
set free {}
foreach inst [$block getInsts] {
  if {![regexp {^spare_([0-9]+)_} [$inst getName] -> group]} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[string match TIE* $master]} {
    continue
  }
  set tie "spare_${group}_low"
  set tied 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ([$iterm getNet] eq "NULL" || [[$iterm getNet] getName] ne $tie)} {
      set tied 0
    }
  }
  if {$tied} {
    dict lappend free [lindex [split $master _] 0] $inst
  }
}
dict for {kind insts} $free {
  puts "spare_patch: [llength $insts] free $kind"
}

# Nets whose pins change, by kind
set touched {}
proc touch {net how} {
  global touched
  if {![dict exists $touched $net]} {
    dict set touched $net {}
  }
  if {[lsearch [dict get $touched $net] $how] < 0} {
    dict lappend touched $net $how
  }
}

# Lift dont_touch for the change alone, since the spares and port buffers
# carry it against repair
proc connect_pin {iterm net} {
  set inst [$iterm getInst]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch [$old getName] lose
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_held
  }
  set net_held [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $net_held
  $inst setDoNotTouch $held
  touch [$net getName] [expr {[string match rev2_* [$net getName]] ? "new" : "gain"}]
}

proc net_named {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    if {![string match rev2_* $name]} {
      error "spare_patch: no net $name in the base"
    }
    set net [odb::dbNet_create $block $name]
    $net setSigType SIGNAL
  }
  return $net
}

# Find the net of a pattern whose driver lies nearest to a point
proc nearest_net {pattern point} {
  set best ""
  set best_distance 0
  foreach net [[ord::get_db_block] getNets] {
    if {![string match $pattern [$net getName]]} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set gap [distance [location [$iterm getInst]] $point]
        if {$best eq "" || $gap < $best_distance} {
          set best $net
          set best_distance $gap
        }
      }
    }
  }
  if {$best eq ""} {
    error "spare_patch: no net matches $pattern"
  }
  return $best
}

proc tie_net {point} {
  set best ""
  set best_distance 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^spare_([0-9]+)_tielo$} [$inst getName] -> group]} {
      set gap [distance [location $inst] $point]
      if {$best eq "" || $gap < $best_distance} {
        set best "spare_${group}_low"
        set best_distance $gap
      }
    }
  }
  return [[ord::get_db_block] findNet $best]
}

# Read the gates
set gates {}
foreach line $lines {
  if {[lindex $line 0] ne "gate"} {
    continue
  }
  lassign $line - kind name
  set pins {}
  foreach assignment [lrange $line 3 end] {
    lassign [split $assignment =] pin net
    lappend pins $pin $net
  }
  if {![dict exists $free $kind]} {
    error "spare_patch: no free $kind for $name"
  }
  dict set gates $name [list $kind $pins]
}

# Collect the fixed pins of each net that a gate takes: the pins of an
# existing net, and the existing pins moved onto a new one
set fixed_pins {}
dict for {name gate} $gates {
  foreach {pin net_name} [lindex $gate 1] {
    if {[string index $net_name 0] eq "@" || [dict exists $fixed_pins $net_name]} {
      continue
    }
    set points {}
    set net [$block findNet $net_name]
    if {$net ne "NULL"} {
      foreach iterm [$net getITerms] {
        lappend points [location [$iterm getInst]]
      }
    }
    foreach line $lines {
      if {[lindex $line 0] eq "move" && [lindex $line 3] eq $net_name} {
        lappend points [location [find_inst [lindex $line 1]]]
      }
    }
    dict set fixed_pins $net_name $points
  }
}

# Pins of the leaf nets that @hclk and @scan_en stand for, and the
# registers of the scan chains, which @chain stands for
proc pattern_pins {pattern} {
  set points {}
  foreach net [[ord::get_db_block] getNets] {
    if {[string match $pattern [$net getName]]} {
      foreach iterm [$net getITerms] {
        lappend points [location [$iterm getInst]]
      }
    }
  }
  return $points
}
dict set fixed_pins @hclk [pattern_pins clknet_leaf_*_hclk]
dict set fixed_pins @scan_en [pattern_pins scan_en_leaf_*]
dict set fixed_pins @chain [dict get $fixed_pins @hclk]
dict set fixed_pins @tie {}

# Estimate the wire of a choice of spares. A new net counts its bounding
# box, and an existing net the way from each new pin to its nearest pin.
# Wire beyond a reach counts ten times over: at the slow corner a one-fold
# drive over more than about 55 um of wire breaks the 320 ps slew limit.
set long_reach [expr {40 * $dbu}]
proc long_wire {length} {
  global long_reach
  return [expr {$length + 10 * max(0, $length - $long_reach)}]
}

proc patch_wire {choice} {
  global gates fixed_pins spare_location
  set nets {}
  dict for {name gate} $gates {
    foreach {pin net_name} [lindex $gate 1] {
      if {$net_name ne "@tie"} {
        dict lappend nets $net_name [dict get $spare_location [dict get $choice $name]]
      }
    }
  }
  set total 0
  dict for {net_name points} $nets {
    set fixed [dict get $fixed_pins $net_name]
    if {[string match rev2_* $net_name]} {
      set all [concat $points $fixed]
      set xs [lmap point $all {lindex $point 0}]
      set ys [lmap point $all {lindex $point 1}]
      set total [expr {$total + [long_wire [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
        + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]}]
    } else {
      foreach point $points {
        set key "$net_name $point"
        if {![info exists ::nearest_pin($key)]} {
          set ::nearest_pin($key) [tcl::mathfunc::min {*}[lmap other $fixed {distance $point $other}]]
        }
        set total [expr {$total + [long_wire $::nearest_pin($key)]}]
      }
    }
  }
  return $total
}

# Start from the spares nearest the change, one kind after another
set spare_location {}
dict for {kind insts} $free {
  foreach inst $insts {
    dict set spare_location $inst [location $inst]
  }
}
set centre_points {}
dict for {net_name points} $fixed_pins {
  if {![string match rev2_* $net_name] || [llength $points] > 0} {
    lappend centre_points {*}[lrange $points 0 3]
  }
}
set centre [list [expr {[tcl::mathop::+ {*}[lmap point $centre_points {lindex $point 0}]] / [llength $centre_points]}] \
  [expr {[tcl::mathop::+ {*}[lmap point $centre_points {lindex $point 1}]] / [llength $centre_points]}]]
set choice {}
set taken {}
dict for {name gate} $gates {
  set kind [lindex $gate 0]
  set candidates [lsort -command [list apply {{centre a b} {
    global spare_location
    expr {[distance [dict get $spare_location $a] $centre] - [distance [dict get $spare_location $b] $centre]}
  }} $centre] [dict get $free $kind]]
  foreach inst $candidates {
    if {[lsearch -exact $taken $inst] < 0} {
      dict set choice $name $inst
      lappend taken $inst
      break
    }
  }
  if {![dict exists $choice $name]} {
    error "spare_patch: no free [lindex $gate 0] left for $name"
  }
}

# Put the gates that the patch places by hand on their spares
set held_gates {}
foreach line $lines {
  if {[lindex $line 0] ne "place"} {
    continue
  }
  lassign $line - name spare
  set inst [find_inst $spare]
  dict for {other other_inst} $choice {
    if {$other_inst eq $inst} {
      dict set choice $other [dict get $choice $name]
    }
  }
  dict set choice $name $inst
  lappend held_gates $name
  puts "spare_patch: $name placed on $spare by hand"
}
set taken [dict values $choice]

# Improve the choice by annealing: move a gate to another free spare of its
# kind in the change's lane, or swap two gates of one kind. The seed is
# fixed, so that the choice repeats.
set lane [expr {30 * $dbu}]
set candidates {}
dict for {name gate} $gates {
  set kind [lindex $gate 0]
  dict set candidates $name [lmap inst [dict get $free $kind] {
    expr {abs([lindex [dict get $spare_location $inst] 1] - [lindex $centre 1]) <= $lane ? $inst : [continue]}
  }]
}
set movable [lmap name [dict keys $gates] {expr {[lsearch -exact $held_gates $name] < 0 ? $name : [continue]}}]
set wire [patch_wire $choice]
puts [format "spare_patch: %.1f um of weighted wire on the nearest spares" [expr {double($wire) / $dbu}]]
set best $choice
set best_wire $wire
expr {srand(7)}
set temperature [expr {200.0 * $dbu}]
for {set step 0} {$step < 20000} {incr step} {
  set name [lindex $movable [expr {int(rand() * [llength $movable])}]]
  set options [dict get $candidates $name]
  set inst [lindex $options [expr {int(rand() * [llength $options])}]]
  set trial [dict replace $choice $name $inst]
  set blocked 0
  dict for {other other_inst} $choice {
    if {$other_inst eq $inst && $other ne $name} {
      if {[lsearch -exact $held_gates $other] >= 0} {
        set blocked 1
      }
      set trial [dict replace $trial $other [dict get $choice $name]]
    }
  }
  if {!$blocked} {
    set trial_wire [patch_wire $trial]
    if {$trial_wire <= $wire || rand() < exp(double($wire - $trial_wire) / $temperature)} {
      set choice $trial
      set wire $trial_wire
      if {$wire < $best_wire} {
        set best $choice
        set best_wire $wire
      }
    }
  }
  set temperature [expr {$temperature * 0.9995}]
}
set choice $best
set wire $best_wire
puts [format "spare_patch: %.1f um of weighted wire after improvement" [expr {double($wire) / $dbu}]]

set used {}
dict for {name gate} $gates {
  set inst [dict get $choice $name]
  lappend used [list $name [lindex $gate 0] [$inst getName] [dict get $spare_location $inst]]
  dict set gates $name [list $inst [lindex $gate 1]]
  puts [format "spare_patch: %-16s %-9s on %s" $name [lindex $gate 0] [$inst getName]]
}

# Wire the gates
dict for {name gate} $gates {
  lassign $gate inst pins
  set here [location $inst]
  foreach {pin net_name} $pins {
    set iterm [find_iterm $inst $pin]
    switch -- $net_name {
      @tie {
        set net [tie_net $here]
      }
      @scan_en {
        set net [nearest_net scan_en_leaf_* $here]
      }
      @hclk {
        set net [nearest_net clknet_leaf_*_hclk $here]
      }
      @chain {
        continue
      }
      default {
        set net [net_named $net_name]
      }
    }
    connect_pin $iterm $net
  }
}

# Move existing pins
foreach line $lines {
  if {[lindex $line 0] ne "move"} {
    continue
  }
  lassign $line - inst_name pin net_name
  set inst [find_inst $inst_name]
  set net [expr {$net_name eq "@tie" ? [tie_net [location $inst]] : [net_named $net_name]}]
  connect_pin [find_iterm $inst $pin] $net
  puts "spare_patch: $inst_name/$pin now on [$net getName]"
}

# Join the scan chain between the two registers nearest the flop
# The chain is read from the base's trace, and the flop's mux takes the net
# that fed the later register's scan input.
foreach line $lines {
  if {[lindex $line 0] ne "chain"} {
    continue
  }
  lassign $line - index flop_name chosen
  lassign [dict get $gates $flop_name] flop
  set chain {}
  set in_chain 0
  set stream [open $::env(ECO_CHAINS)]
  while {[gets $stream row] >= 0} {
    set fields [split [string trim $row]]
    if {[lindex $fields 0] eq "chain"} {
      set in_chain [expr {[lindex $fields 1] == $index}]
    } elseif {$in_chain && [lindex $fields 0] eq "flop"} {
      lappend chain [string map {\\ {}} [lindex $fields 1]]
    }
  }
  close $stream
  if {[llength $chain] < 2} {
    error "spare_patch: chain $index has no registers in $::env(ECO_CHAINS)"
  }
  set best $chosen
  set best_distance 0
  if {$best eq ""} {
    foreach name [lrange $chain 1 end] {
      set gap [distance [location [find_inst $name]] [location $flop]]
      if {$best eq "" || $gap < $best_distance} {
        set best $name
        set best_distance $gap
      }
    }
  } elseif {[lsearch -exact [lrange $chain 1 end] $best] < 0} {
    error "spare_patch: $best is not a register of chain $index after its first"
  }
  set later [find_iterm [find_inst $best] SI]
  set chain_net [$later getNet]
  set mux_pin ""
  dict for {name gate} $gates {
    lassign $gate inst pins
    foreach {pin net_name} $pins {
      if {$net_name eq "@chain"} {
        set mux_pin [find_iterm $inst $pin]
      }
    }
  }
  if {$mux_pin eq ""} {
    error "spare_patch: no gate takes @chain"
  }
  connect_pin $mux_pin $chain_net
  connect_pin $later [[find_iterm $flop QN] getNet]
  puts "spare_patch: [$flop getName] joins chain $index ahead of $best, from [$chain_net getName]"
}

# Give registers the RTL's names, by which the equivalence check pairs them
foreach line $lines {
  if {[lindex $line 0] ne "name"} {
    continue
  }
  lassign $line - gate_name register
  lassign [dict get $gates $gate_name] inst
  set spare [$inst getName]
  if {![$inst rename $register]} {
    error "spare_patch: $spare cannot take the name $register"
  }
  puts "spare_patch: $spare is now $register"
}

# Write the changed design and the nets to route
save_stage 11_spare_patch
set nets_file [file join $build_dir spare_patch_nets.txt]
set stream [open $nets_file w]
# A new net is routed whole, and an existing one that gains or loses a pin
# keeps its wiring and gets a branch
dict for {net hows} $touched {
  set kind [expr {[lsearch $hows new] >= 0 ? "new" : "branch"}]
  puts $stream "$kind $net"
}
close $stream
set stream [open [file join $report_dir spare_patch.txt] w]
puts $stream "# gate kind spare x_um y_um"
foreach entry $used {
  lassign $entry name kind spare point
  puts $stream [format "%s %s %s %.3f %.3f" $name $kind $spare \
    [expr {double([lindex $point 0]) / $dbu}] [expr {double([lindex $point 1]) / $dbu}]]
}
close $stream
puts "spare_patch: [llength $used] spares used, [dict size $touched] nets touched, listed in $nets_file"
