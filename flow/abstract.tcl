# Partition abstract for one corner

source [file join $::env(FLOW_DIR) load.tcl]
set corner $::env(CORNER)
set view [string map {SS slow FF fast TT typical} $corner]

set stage $::env(ABSTRACT_STAGE)
read_corner_libraries $corner
read_db [file join $build_dir $stage.odb]
source $platform_dir/setRC.tcl

# Read the constraints without driving cells.
# The model would otherwise count the clock port's driver into every arc.
# Every file beside the constraints is copied, since they source each other.
set copy_dir [file join $build_dir abstract_sdc]
file mkdir $copy_dir
foreach source_file [glob [file join [file dirname $::env(SDC)] *.sdc]] {
  set source [open $source_file]
  set copy [open [file join $copy_dir [file tail $source_file]] w]
  foreach line [split [read $source] "\n"] {
    if {![string match *set_driving_cell* $line]} {
      puts $copy $line
    }
  }
  close $source
  close $copy
}
set routed [expr {$stage ne "6_detail_place"}]
set ::clock_tree_built $routed
read_sdc [file join $copy_dir [file tail $::env(SDC)]]

# Time the extracted wires of a routed design, else the placement estimate
if {$routed} {
  extract_parasitics -for_timing -ext_model_file [file join $platform_dir rcx_patterns.rules]
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name ${level}_$view -cell_name $level [file join $build_dir abstract_$view.lib]

# Write the layout view once, with the slow corner
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers [file join $build_dir $level.lef]
}
