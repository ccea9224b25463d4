# Bank memory turned away from its partner

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram_256x128" && [$inst getOrient] eq "MY"} {
    puts "turning [$inst getName] from MY to R0"
    $inst setPlacementStatus PLACED
    $inst setOrient R0
    break
  }
}
