# Parasitics of one level for flat timing

source [file join $::env(FLOW_DIR) load.tcl]
read_db [file join $build_dir final.odb]

# Extract the routed wires
extract_parasitics -ext_model_file [file join $platform_dir rcx_patterns.rules]
file mkdir [file dirname $::env(SPEF)]
write_spef $::env(SPEF)
puts "flat_parasitics: wrote $::env(SPEF)"
