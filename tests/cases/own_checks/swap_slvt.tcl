# every second standard cell with an SLVT twin is swapped to it, so the
# copy is far above any sensible SLVT ceiling
read_db $::env(SOURCE_ODB)
set db [ord::get_db]
set block [ord::get_db_block]

if {[$db findMaster INVx2_ASAP7_75t_SL] eq "NULL"} {
  read_lef [file join $::env(FLOW_HOME) platforms asap7 lef asap7sc7p5t_28_SL_1x_220121a.lef]
}

set swapped 0
set candidates 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP}} {
    continue
  }
  if {![regexp {^(.*_ASAP7_75t_)(L|R)$} [$master getName] -> stem]} {
    continue
  }
  set twin [$db findMaster ${stem}SL]
  if {$twin eq "NULL"} {
    continue
  }
  incr candidates
  if {$candidates % 2 == 0 && [$inst swapMaster $twin]} {
    incr swapped
  }
}
puts "swap_slvt: $swapped of $candidates cells swapped to SLVT"
write_db $::env(BROKEN_ODB)
