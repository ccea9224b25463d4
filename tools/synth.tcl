# Synthesis of one level

# Take the options as key and value pairs
foreach {key value} $argv {
    dict lappend option [string trimleft $key -] $value
}
set top [dict get $option top]
set out [dict get $option out]
file mkdir $out
puts "synth: $top into $out"

# Read the kit's slow-corner cells
# The first library sets the time unit, so the kit's ps libraries come first and
# the SRAMs' ns views last.
set cell_dir [file join [dict get $option platform] lib NLDM]
foreach vt {RVT LVT SLVT} {
    foreach family {SEQ INVBUF SIMPLE AO OA} {
        read_liberty [glob [file join $cell_dir asap7sc7p5t_${family}_${vt}_SS_nldm_*.lib*]]
    }
}
if {[dict exists $option lib]} {
    foreach view [dict get $option lib] {
        read_liberty $view
    }
}
if {[dict exists $option macro]} {
    foreach macro [dict get $option macro] {
        read_liberty [file join $cell_dir $macro.lib]
    }
}

# Keep to cells that the flow can scan and place
# Every flop must have a scan twin, so the Q-output and falling-edge kinds,
# the set/reset flop and the latches are barred. Scan flops come in by the
# flow, and clock gates only where the RTL places them.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQ* DFFASRHQN* DHL* DLL*}

# Keep every register under its RTL name and polarity
# The checks against the RTL pair registers by name, and a register that synthesis
# drops as constant or equal to another leaves them nothing to pair.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity
set_reset_inputs [dict get $option reset]
set_thread_count [dict get $option threads]

# Read the RTL
set files {}
foreach line [split [string trim [read [open [dict get $option files]]]] \n] {
    lappend files [string trim $line]
}
set boxes {}
if {[dict exists $option blackbox]} {
    foreach box [dict get $option blackbox] {
        lappend boxes -blackbox $box
    }
}
read_rtl -top $top {*}$boxes {*}$files

# Read the constraints
read_sdc -read_dir [dict get $option sdc_dir] [dict get $option sdc]

# Keep the clock gates that the RTL places
set gates [get_cells -quiet -hierarchical *u_icg]
puts "synth: [llength $gates] clock gates kept"
if {[llength $gates]} {
    set_dont_touch $gates
}

# Build
synthesize -effort high -stages [file join $out stages]

# Write the netlist and reports
set netlist [dict get $option netlist]
file mkdir [file dirname $netlist]
write_netlist $netlist
write_register_record [file join $out synth_registers.tsv]
report_results > [file join $out synth_results.rpt]
report_estimate > [file join $out synth_estimate.rpt]
report_cell_usage > [file join $out synth_cells.rpt]
report_checks -path_count 10 > [file join $out synth_paths.rpt]

# Count cells by kind and threshold
set count [dict create cells 0 flops 0 gates 0 macros 0 RVT 0 LVT 0 SLVT 0]
set cell_area 0.0
set macro_area 0.0
foreach cell [get_cells *] {
    set master [get_property $cell ref_name]
    set area [get_property $cell area]
    if {$area eq ""} {
        set area 0.0
    }
    dict incr count cells
    if {![string match *_ASAP7_75t_* $master]} {
        dict incr count macros
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    set cell_area [expr {$cell_area + $area}]
    if {[string match DFF* $master]} {
        dict incr count flops
    } elseif {[string match ICG* $master]} {
        dict incr count gates
    }
    switch -glob $master {
        *_75t_R  { dict incr count RVT }
        *_75t_L  { dict incr count LVT }
        *_75t_SL { dict incr count SLVT }
    }
}

# Write the counts
set standard [expr {max(1, [dict get $count cells] - [dict get $count macros])}]
set slvt_share [expr {100.0 * [dict get $count SLVT] / $standard}]
set summary [open [file join $out synth_counts.txt] w]
puts $summary [format "%-16s %s" level $top]
foreach key {cells flops gates macros RVT LVT SLVT} {
    puts $summary [format "%-16s %d" $key [dict get $count $key]]
}
puts $summary [format "%-16s %.1f" slvt_pct $slvt_share]
puts $summary [format "%-16s %.1f" cell_area_um2 $cell_area]
puts $summary [format "%-16s %.1f" macro_area_um2 $macro_area]
close $summary
puts [format "synth: %d cells, %d flops, SLVT %.1f%%, cell area %.0f um2" \
    [dict get $count cells] [dict get $count flops] $slvt_share $cell_area]
