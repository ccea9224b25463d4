# Metadata memory left unplaced

set block [ord::get_db_block]
set memory [$block findInst u_meta.u_macro]
puts "unplacing [$memory getName]"
$memory setPlacementStatus UNPLACED
