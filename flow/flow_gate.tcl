source $::env(SCRIPTS_DIR)/load.tcl

set odb_file $::env(RESULTS_DIR)/3_place.odb
set sdc_file $::env(RESULTS_DIR)/3_place.sdc
if {[info exists ::env(GATE_ODB)]} {
  set odb_file $::env(GATE_ODB)
}
if {[info exists ::env(GATE_SDC)]} {
  set sdc_file $::env(GATE_SDC)
}
foreach file [list $odb_file $sdc_file] {
  if {![file exists $file]} {
    puts "FAIL  $file is missing"
    exit 1
  }
}

set failures 0
proc verdict {condition message} {
  global failures
  if {[uplevel 1 [list expr $condition]]} {
    puts "ok    $message"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}

source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $odb_file
read_sdc $sdc_file
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]

# legal rows
# global placement leaves the cells off their sites, and check_placement and check_power_grid
# judge cells on rows, so the gate legalizes its copy in memory as detailed placement does.
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement

# constraints
sta::redirect_string_begin
check_setup -verbose
set setup_report [string trim [sta::redirect_string_end]]
verdict {$setup_report == ""} "check_setup is clean"
if {$setup_report != ""} {
  puts [join [lrange [split $setup_report "\n"] 0 40] "\n"]
}

# macros
set tech [[ord::get_db] getTech]
set grid [$tech getManufacturingGrid]
set core [$block getCoreArea]
set m4 [$tech findLayer M4]
set m4_tracks {}
foreach y [[$block findTrackGrid $m4] getGridY] {
  dict set m4_tracks $y 1
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
verdict {[llength $macros] > 0} "[llength $macros] macros"
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getOrigin] x y
  verdict {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} "$name is fixed"
  verdict {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin] && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]} \
    "$name lies inside the core"
  verdict {$x % $grid == 0 && $y % $grid == 0} "$name is on the manufacturing grid"

  set off_track 0
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} || [$iterm getNet] == "NULL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    if {![dict exists $m4_tracks [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]]} {
      incr off_track
    }
  }
  verdict {$off_track == 0} "$name has $off_track signal pins off the M4 tracks"

  foreach other $macros {
    if {[$other getId] <= [$inst getId]} {
      continue
    }
    set other_box [$other getBBox]
    set overlap [expr {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
      && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]}]
    verdict {!$overlap} "$name does not overlap [$other getName]"
  }
}
if {[catch {check_placement -verbose} message]} {
  verdict 0 "check_placement: $message"
} else {
  verdict 1 "check_placement is clean"
}

# supplies
foreach net_name {VDD VSS} {
  set net [$block findNet $net_name]
  if {$net == "NULL"} {
    verdict 0 "$net_name exists"
    continue
  }
  sta::redirect_string_begin
  set broken [catch {check_power_grid -net $net_name} message]
  set grid_report [sta::redirect_string_end]
  if {$broken} {
    puts $grid_report
  }
  verdict {!$broken} "check_power_grid $net_name"
}
set open_pins {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [$iterm getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set want [expr {$type == "POWER" ? "VDD" : "VSS"}]
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getName] != $want} {
      lappend open_pins "[$inst getName]/[[$iterm getMTerm] getName]"
    }
  }
}
verdict {[llength $open_pins] == 0} "[llength $open_pins] supply pins off VDD or VSS [lrange $open_pins 0 9]"

puts "flow_gate: $failures failed"
if {$failures > 0} {
  exit 1
}
