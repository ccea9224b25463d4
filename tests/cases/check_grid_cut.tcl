# VSS straps on M5 removed, which cuts the rails off the M6 pins

set block [ord::get_db_block]
set removed 0
foreach swire [[$block findNet VSS] getSWires] {
  foreach box [$swire getWires] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getName] eq "M5"} {
      odb::dbSBox_destroy $box
      incr removed
    }
  }
}
puts "removed $removed VSS shapes on M5"
