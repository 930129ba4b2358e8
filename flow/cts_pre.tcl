# clock wire estimate
# the platform estimates clock wires at 51 ohm/um, but the tree is routed from M4 up and its trunks
# on M5 (19 ohm/um)
set_wire_rc -clock -layer M5

# srams off the tree
# the tree builder gives macros a tree of their own, clocked well ahead of the registers. their clock
# pins are taken off here and hung on leaf nets of the register tree once it is built (cts_post.tcl).
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set iterm [$inst findITerm clk]
  set net [$iterm getNet]
  if {$net == "NULL"} {
    utl::error FLW 921 "[$inst getName] has no clock net"
  }
  lappend ::sram_clock_pins [list [$inst getName] [$net getName]]
  $iterm disconnect
}
utl::report "cts: [llength $::sram_clock_pins] sram clock pins taken off the tree"
