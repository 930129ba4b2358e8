# die outline
# the core takes the synthesized cell and macro area at CORE_UTILIZATION:
#   core_area = (cell_area + macro_area) / utilization
# a 2:1 die (width 2H, height H) with margin m on every side gives
#   (2H - 2m)(H - 2m) = core_area,  H = (3m + sqrt(m^2 + 2 core_area)) / 2
# the core height H - 2m is rounded down to 2.16 um, a multiple of both the
# row height and the M4 track pitch, so that macros flush with the core
# edges keep their pins on track. the core width then restores core_area,
# and the die height is set back to half the die width, which leaves a
# north margin between m and 3m.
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

set utilization [expr {$::env(CORE_UTILIZATION) / 100.0}]
set margin $::env(CORE_MARGIN)
set grid 2.16
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set height [expr {(3.0 * $margin + sqrt($margin * $margin + 2.0 * $core_area)) / 2.0}]
set core_height [expr {floor(($height - 2.0 * $margin) / $grid) * $grid}]
set core_width [expr {round($core_area / $core_height / 0.054) * 0.054}]
set width [expr {$core_width + 2.0 * $margin}]
set height [expr {$width / 2.0}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
  [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
unset ::env(CORE_UTILIZATION)

set core_used [expr {$core_width * $core_height}]
utl::report "outline: cells [format %.1f $cell_area] um2, macros [format %.1f $macro_area] um2"
utl::report "outline: die $::env(DIE_AREA), core $::env(CORE_AREA)"
utl::report "outline: starting utilization [format %.2f [expr {100.0 * ($cell_area + $macro_area) / $core_used}]]%"

# implementation constraints
source [file join $::env(PBCH_CONSTRAINTS) flow.sdc]
