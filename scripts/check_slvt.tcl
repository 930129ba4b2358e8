proc fail {message} {
  puts "check_slvt: FAIL $message"
  exit 1
}

set odb_file [expr {[info exists ::env(CHECK_ODB)] ? $::env(CHECK_ODB) : ""}]
if {$odb_file eq "" || ![file exists $odb_file]} {
  fail "database '$odb_file' (CHECK_ODB) is missing"
}
set ceiling [expr {[info exists ::env(CHECK_SLVT_MAX)] ? $::env(CHECK_SLVT_MAX) : 32}]

read_db $odb_file
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$odb_file holds no block"
}

# cells by threshold flavour
# fillers and decaps (CORE_SPACER), taps and endcaps are left out, and so
# are the macros.
set counts [dict create L 0 R 0 SL 0 SRAM 0 other 0]
set areas [dict create L 0.0 R 0.0 SL 0.0 SRAM 0.0 other 0.0]
set left_out 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock] || $type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} {
    incr left_out
    continue
  }
  if {![regexp {_ASAP7_75t_(L|R|SL|SRAM)$} [$master getName] -> flavour]} {
    set flavour other
  }
  dict incr counts $flavour
  dict set areas $flavour [expr {[dict get $areas $flavour] + double([$master getWidth]) * [$master getHeight]}]
}

set total 0
set total_area 0.0
dict for {flavour count} $counts {
  incr total $count
  set total_area [expr {$total_area + [dict get $areas $flavour]}]
}
if {$total == 0} {
  fail "$odb_file has no standard cells"
}
set dbu [$block getDbUnitsPerMicron]
dict for {flavour count} $counts {
  puts [format "%-5s %7d cells %6.2f%%  %10.1f um2 %6.2f%%" $flavour $count [expr {100.0 * $count / $total}] \
    [expr {[dict get $areas $flavour] / $dbu / $dbu}] [expr {100.0 * [dict get $areas $flavour] / $total_area}]]
}

set share [expr {100.0 * [dict get $counts SL] / $total}]
set area_share [expr {100.0 * [dict get $areas SL] / $total_area}]
set verdict [expr {$share <= $ceiling ? "PASS" : "FAIL"}]
puts [format "check_slvt: %s SLVT %.2f%% of %d cells (ceiling %s%%), %.2f%% of their area, %d fillers, decaps, taps and macros left out" \
  $verdict $share $total $ceiling $area_share $left_out]
exit [expr {$verdict eq "PASS" ? 0 : 1}]
