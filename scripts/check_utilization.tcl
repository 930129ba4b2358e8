proc fail {message} {
  puts "check_utilization: FAIL $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc microns2 {value} {
  return [expr {double($value) / $::dbu / $::dbu}]
}

# cell areas by kind
# fillers and decaps are CORE_SPACER masters on this kit, taps and endcaps
# are CORE_WELLTAP or ENDCAP.
proc cell_areas {block} {
  set areas [dict create logic 0.0 tap 0.0 filler 0.0 decap 0.0 macro 0.0]
  set counts [dict create logic 0 tap 0 filler 0 decap 0 macro 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock]} {
      set kind macro
    } elseif {$type eq "CORE_SPACER"} {
      set kind [expr {[string match DECAP* [$master getName]] ? "decap" : "filler"}]
    } elseif {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
      set kind tap
    } elseif {[string match CORE* $type]} {
      set kind logic
    } else {
      fail "[$inst getName] has master [$master getName] of type $type"
    }
    dict set areas $kind [expr {[dict get $areas $kind] + double([$master getWidth]) * [$master getHeight]}]
    dict incr counts $kind
  }
  dict for {kind area} $areas {
    dict set areas $kind [microns2 $area]
  }
  return [list $areas $counts]
}

set mode [setting CHECK_UTIL_MODE final]
if {$mode ni {start final}} {
  fail "CHECK_UTIL_MODE is $mode, not start or final"
}
set odb_file [setting CHECK_ODB ""]
if {$odb_file eq "" || ![file exists $odb_file]} {
  fail "database '$odb_file' (CHECK_ODB) is missing"
}

read_db $odb_file
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$odb_file holds no block"
}
set dbu [$block getDbUnitsPerMicron]

# outline
set die [$block getDieArea]
set core [$block getCoreArea]
set die_area [microns2 [expr {double([$die dx]) * [$die dy]}]]
set core_area [microns2 [expr {double([$core dx]) * [$core dy]}]]
if {$core_area <= 0.0} {
  fail "$odb_file has no core area"
}
puts [format "die  %.3f x %.3f um, %.1f um2" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] $die_area]
puts [format "core %.3f x %.3f um, %.1f um2" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}] $core_area]

# macro footprint inside the core
# keep-outs and halos stay in the free area. a macro that is not placed yet
# counts with its whole outline.
set footprint 0.0
set macro_count 0
set unplaced 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  incr macro_count
  if {![$inst isPlaced]} {
    incr unplaced
    set footprint [expr {$footprint + [microns2 [expr {double([$master getWidth]) * [$master getHeight]}]]}]
    continue
  }
  set box [$inst getBBox]
  set width [expr {min([$box xMax], [$core xMax]) - max([$box xMin], [$core xMin])}]
  set height [expr {min([$box yMax], [$core yMax]) - max([$box yMin], [$core yMin])}]
  if {$width > 0 && $height > 0} {
    set footprint [expr {$footprint + [microns2 [expr {double($width) * $height}]]}]
  }
}
set free_area [expr {$core_area - $footprint}]
puts [format "macros %d (%d not placed), footprint in the core %.1f um2, free core area %.1f um2" \
  $macro_count $unplaced $footprint $free_area]
if {$free_area <= 0.0} {
  fail "the macros cover the whole core"
}

lassign [cell_areas $block] areas counts
puts [format "cells: logic %d (%.1f um2), taps and endcaps %d (%.1f um2), fillers %d, decaps %d" \
  [dict get $counts logic] [dict get $areas logic] [dict get $counts tap] [dict get $areas tap] \
  [dict get $counts filler] [dict get $counts decap]]

# starting utilization
# the outline is sized from the synthesized cell and macro area over the
# whole core, so that is the figure held to the target. the cell-only
# figure over the free core area is printed beside it.
if {$mode eq "start"} {
  set synth_file [setting CHECK_SYNTH_ODB $odb_file]
  if {![file exists $synth_file]} {
    fail "synthesized database $synth_file (CHECK_SYNTH_ODB) is missing"
  }
  if {$synth_file eq $odb_file} {
    set synth_areas $areas
  } else {
    set synth_db [odb::dbDatabase_create]
    odb::read_db $synth_db $synth_file
    lassign [cell_areas [[$synth_db getChip] getBlock]] synth_areas synth_counts
  }
  set cells [dict get $synth_areas logic]
  set macros [dict get $synth_areas macro]
  if {$cells <= 0.0} {
    fail "$synth_file has no standard cells"
  }
  set target [setting CHECK_UTIL_TARGET 46]
  set tolerance [setting CHECK_UTIL_TOLERANCE 1]
  set outline [expr {100.0 * ($cells + $macros) / $core_area}]
  set free [expr {100.0 * $cells / $free_area}]
  puts [format "synthesized cells %.1f um2, macros %.1f um2 (%s)" $cells $macros [file tail $synth_file]]
  set verdict [expr {abs($outline - $target) <= $tolerance ? "PASS" : "FAIL"}]
  puts [format "check_utilization: %s start %.2f%% (synthesized cells and macros over core, target %s +- %s), cells over core less macros %.2f%%" \
    $verdict $outline $target $tolerance $free]
  exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

# final utilization
# taps count as standard cells, fillers and decaps do not.
set cells [expr {[dict get $areas logic] + [dict get $areas tap]}]
if {$cells <= 0.0} {
  fail "$odb_file has no standard cells"
}
set ceiling [setting CHECK_UTIL_MAX 70]
set final [expr {100.0 * $cells / $free_area}]
set verdict [expr {$final <= $ceiling ? "PASS" : "FAIL"}]
puts [format "check_utilization: %s final %.2f%% (cells with taps, without fillers and decaps, over core less macros, ceiling %s%%), %.1f of %.1f um2" \
  $verdict $final $ceiling $cells $free_area]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
