# Line-data memory pushed past the west edge

set block [ord::get_db_block]
set memory [$block findInst {g_quarter\[0\].u_data.u_macro}]
lassign [$memory getLocation] x y
puts "moving [$memory getName] left by 2.16 um"
$memory setPlacementStatus PLACED
$memory setLocation [expr {$x - 2160}] $y
