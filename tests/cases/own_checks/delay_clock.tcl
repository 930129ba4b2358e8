# a chain of buffers is put in front of one clock sink, placed on top
# of the sink. overlaps do not matter to timing with placement parasitics.
read_db $::env(SOURCE_ODB)
set db [ord::get_db]
set block [ord::get_db_block]
set stages [expr {[info exists ::env(DELAY_STAGES)] ? $::env(DELAY_STAGES) : 4}]
set buffer_name [expr {[info exists ::env(DELAY_CELL)] ? $::env(DELAY_CELL) : "BUFx2_ASAP7_75t_R"}]

set sink [$block findInst $::env(DELAY_INST)]
if {$sink eq "NULL"} {
  puts "delay_clock: no instance $::env(DELAY_INST)"
  exit 1
}
set sink_term [$sink findITerm $::env(DELAY_PIN)]
set master [$db findMaster $buffer_name]
if {$master eq "NULL"} {
  read_lef [file join $::env(FLOW_HOME) platforms asap7 lef asap7sc7p5t_28_R_1x_220121a.lef]
  set master [$db findMaster $buffer_name]
}
lassign [$sink getLocation] x y

set net [$sink_term getNet]
for {set stage 0} {$stage < $stages} {incr stage} {
  set buffer [odb::dbInst_create $block $master clock_delay_$stage]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set net [odb::dbNet_create $block clock_delay_net_$stage]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
}
$sink_term disconnect
$sink_term connect $net
puts "delay_clock: $stages buffers ahead of [$sink getName]/$::env(DELAY_PIN)"
write_db $::env(BROKEN_ODB)
