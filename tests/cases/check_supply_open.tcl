# Logic cell taken off VDD

set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && ![$inst isDoNotTouch] && [$inst findITerm A] ne "NULL"} {
    puts "disconnecting [$inst getName]/VDD"
    [$inst findITerm VDD] disconnect
    break
  }
}
