# die outline
# the outline was fixed at RTL freeze (2:1 at 46% starting utilization of the frozen netlist) and is
# no longer recomputed from the netlist. the starting utilization on it is reported.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

set ::env(DIE_AREA) $::env(PBCH_DIE_AREA)
set ::env(CORE_AREA) $::env(PBCH_CORE_AREA)
unset -nocomplain ::env(CORE_UTILIZATION)

lassign $::env(CORE_AREA) x0 y0 x1 y1
set core_used [expr {($x1 - $x0) * ($y1 - $y0)}]
utl::report "outline: cells [format %.1f $cell_area] um2, macros [format %.1f $macro_area] um2"
utl::report "outline: die $::env(DIE_AREA), core $::env(CORE_AREA)"
utl::report "outline: starting utilization [format %.2f [expr {100.0 * ($cell_area + $macro_area) / $core_used}]]%"
