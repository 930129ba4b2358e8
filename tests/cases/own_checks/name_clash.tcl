# a clock net is renamed after the cell that drives it, as the clock tree builder of runs before
# full-a1's eco stage named them
read_db $::env(SOURCE_ODB)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {[string match "*clkbuf*" [$inst getName]] || [string match "clkload*" [$inst getName]]} {
    continue
  }
  set output ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set output $iterm
    }
  }
  if {$output ne ""} {
    set net [$output getNet]
    puts "name_clash: net [$net getName] renamed [$inst getName]"
    $net rename [$inst getName]
    write_db $::env(BROKEN_ODB)
    exit 0
  }
}
puts "name_clash: no cell drives a clock net"
exit 1
