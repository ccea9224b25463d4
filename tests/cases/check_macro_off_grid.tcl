# Metadata memory moved up by a fraction of a track

set block [ord::get_db_block]
set memory [$block findInst u_meta.u_macro]
lassign [$memory getLocation] x y
puts "moving [$memory getName] up by 0.010 um"
$memory setPlacementStatus PLACED
$memory setLocation $x [expr {$y + 10}]
