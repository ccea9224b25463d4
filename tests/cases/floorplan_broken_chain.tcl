# Scan chain cut at one flop

set block [ord::get_db_block]
set cut 0
foreach inst [$block getInsts] {
  set scan_input [$inst findITerm SI]
  if {$scan_input ne "NULL" && [incr cut] == 100} {
    puts "cutting the chain at [$inst getName]"
    $scan_input disconnect
    break
  }
}
