# bad input for the floorplan check: one scan flop of chain 3 loses the link to its successor
read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]
set net [[$block findBTerm {scan_in[3]}] getNet]
set cut 0
foreach iterm [$net getITerms] {
  if {[[$iterm getMTerm] getName] == "SI"} {
    $iterm disconnect
    set cut 1
    break
  }
}
if {!$cut} {
  puts "floorplan_broken_chain: scan_in[3] drives no scan input directly"
  exit 1
}
write_db $::env(BROKEN_ODB)
