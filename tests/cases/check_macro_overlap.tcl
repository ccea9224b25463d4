# Line-data memory pushed into its partner's channel and over it

set block [ord::get_db_block]
set memory [$block findInst {g_quarter\[1\].u_data.u_macro}]
lassign [$memory getLocation] x y
puts "moving [$memory getName] left by 12 um"
$memory setPlacementStatus PLACED
$memory setLocation [expr {$x - 12000}] $y
