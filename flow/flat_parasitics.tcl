# Parasitics of one level for flat timing

source [file join $::env(FLOW_DIR) load.tcl]
read_db [file join $build_dir final.odb]

# Extract the routed wires. A layout whose wires still short or open stops
# the extraction, unless the make include gives the tool's option that keeps
# the result; the log then says so, and flat timing on it is approximate.
set options [expr {[info exists ::env(EXTRACT_FAULT_OPTIONS)] ? $::env(EXTRACT_FAULT_OPTIONS) : ""}]
if {[catch {extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]} message]} {
  if {$options eq ""} {
    error $message
  }
  puts "flat_parasitics: WARNING the extraction found faults ($message); extracted again with $options"
  extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules] {*}$options
}
file mkdir [file dirname $::env(SPEF)]
write_spef $::env(SPEF)
puts "flat_parasitics: wrote $::env(SPEF)"
