# Partition abstract for one corner

source [file join $::env(FLOW_DIR) load.tcl]
set corner $::env(CORNER)
set view [string map {SS slow FF fast TT typical} $corner]

read_corner_libraries $corner
read_db [file join $build_dir 6_detail_place.odb]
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
read_sdc [file join $copy_dir [file tail $::env(SDC)]]

estimate_parasitics -placement
write_timing_model -library_name ${level}_$view -cell_name $level [file join $build_dir abstract_$view.lib]

# Write the layout view once, with the slow corner
if {$corner eq "SS"} {
  write_abstract_lef -bloat_occupied_layers [file join $build_dir $level.lef]
}
