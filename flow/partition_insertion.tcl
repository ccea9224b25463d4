# Mean clock insertion of a routed partition

source [file join $::env(FLOW_DIR) load.tcl]
read_corner_libraries SS
read_db [file join $build_dir final.odb]
source $platform_dir/setRC.tcl

# Time the partition as its views were written: extracted wires, and the
# constraints without driving cells, so that the clock port takes each slew
# given below
set ::clock_tree_built 1
read_sdc [file join $build_dir abstract_sdc $level.func.sdc]
set_propagated_clock [all_clocks]
extract_parasitics -for_timing -ext_model_file [file join $platform_dir rcx_patterns.rules]

# Print the registers' mean clock arrival for each slew at the clock port
source scripts/clock_latency.tcl
set clock_port $::env(CLOCK_PORT)
foreach clock [all_clocks] {
  if {[get_full_name [get_property $clock sources]] eq $clock_port} {
    set clock_name [get_name $clock]
  }
}
foreach slew $::env(CLOCK_SLEWS) {
  set_input_transition $slew [get_ports $clock_port]
  set latencies [dict values [dict get [register_latencies] $clock_name]]
  puts [format "partition_insertion: %s %d registers, %s ps slew, mean %.2f ps" $level [llength $latencies] $slew \
    [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]]
}
