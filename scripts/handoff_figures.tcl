set handoff_step handoff_figures
source [file join [file dirname [info script]] handoff_common.tcl]

set odb_file [handoff_file HANDOFF_ODB]
set sdc_file [handoff_file HANDOFF_SDC]
set spef [handoff_setting HANDOFF_SPEF]
set corner [handoff_setting HANDOFF_CORNER]
set rows_dir [handoff_setting HANDOFF_ROWS]
set revision [handoff_setting HANDOFF_REVISION A]
set run [handoff_setting HANDOFF_RUN]
if {$spef eq "" || $rows_dir eq "" || $run eq "" || [llength $corner] != 1} {
  handoff_fail "HANDOFF_SPEF, HANDOFF_ROWS, HANDOFF_RUN and one HANDOFF_CORNER must be set"
}
file mkdir $rows_dir

proc row {cells} {
  set lines [list "   * - [lindex $cells 0]"]
  foreach cell [lrange $cells 1 end] {
    lappend lines "     - $cell"
  }
  return [join $lines \n]
}

proc grouped {value} {
  regsub -all {(\d)(?=(\d{3})+(\.\d*)?$)} $value {\1,} value
  return $value
}

read_db $odb_file
set block [ord::get_db_block]

# threshold flavours
# fillers, decaps, taps and endcaps are left out, and so are the macros
if {[handoff_setting HANDOFF_VT 0]} {
  set counts [dict create L 0 R 0 SL 0 other 0]
  set areas [dict create L 0.0 R 0.0 SL 0.0 other 0.0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock] || $type in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* $type]} {
      continue
    }
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
      set flavour other
    }
    dict incr counts $flavour
    dict set areas $flavour [expr {[dict get $areas $flavour] + double([$master getWidth]) * [$master getHeight]}]
  }
  set total [tcl::mathop::+ {*}[dict values $counts]]
  set total_area [tcl::mathop::+ {*}[dict values $areas]]
  if {$total == 0} {
    handoff_fail "$odb_file has no standard cells"
  }
  set dbu [$block getDbUnitsPerMicron]
  set rows {}
  foreach {flavour label} {L LVT R RVT SL SLVT other other} {
    set count [dict get $counts $flavour]
    if {$flavour eq "other" && $count == 0} {
      continue
    }
    set area [dict get $areas $flavour]
    lappend rows [row [list $revision $run $label [grouped $count] [format %.2f [expr {100.0 * $count / $total}]] \
      [grouped [format %.1f [expr {$area / $dbu / $dbu}]]] [format %.2f [expr {100.0 * $area / $total_area}]]]]
  }
  lappend rows [row [list $revision $run all [grouped $total] 100.00 [grouped [format %.1f [expr {$total_area / $dbu / $dbu}]]] 100.00]]
  set handle [open [file join $rows_dir vt.rst] w]
  puts $handle [join $rows \n]
  close $handle
  puts [join $rows \n]
}

handoff_read_libraries $corner
handoff_read_parasitics $spef $corner

# insertion
# nominal delays: the derates of the mode are taken off, and the clocks are propagated
read_sdc $sdc_file
unset_timing_derate
set_propagated_clock [all_clocks]
sta::find_timing

# clock gates drive the tree rather than end it, so a register whose output carries a clock
# is no sink
proc drives_clock {instance} {
  foreach pin [get_pins -of_objects $instance] {
    if {[get_property $pin direction] eq "output" && [get_property $pin is_clock]} {
      return 1
    }
  }
  return 0
}

set sinks {}
foreach pin [all_registers -clock_pins] {
  if {![drives_clock [get_cells -of_objects $pin]]} {
    dict set sinks [get_full_name $pin] $pin
  }
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [[$inst getMaster] getName] 1
  }
}
set sram_pins 0
foreach master [dict keys $macros] {
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $master" *]] {
    set port [$pin liberty_port]
    if {$port ne "NULL" && [get_property $pin direction] eq "input" && [get_property $port is_clock]} {
      dict set sinks [get_full_name $pin] $pin
      incr sram_pins
    }
  }
}

proc active_edge {vertex} {
  set edges [$vertex out_edge_iterator]
  set edge_name rise
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
      set edge_name [[lindex [$edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  return $edge_name
}

# the early and the late arrival of the active edge at each sink. earliest and latest are taken
# over the early and the late arrivals, the mean over the midpoints of the two.
proc insertion {vertex edge side} {
  set path [sta::vertex_worst_arrival_path_rf $vertex $edge $side]
  if {$path eq "NULL"} {
    return ""
  }
  return [expr {([$path arrival] - [[$path start_path] arrival]) * 1e12}]
}

set early {}
set late {}
set middle {}
dict for {name pin} $sinks {
  set clocks [get_property $pin clocks]
  if {[llength $clocks] != 1} {
    handoff_fail "$name is reached by [llength $clocks] clocks"
  }
  set clock [get_property [lindex $clocks 0] name]
  set vertex [lindex [$pin vertices] 0]
  set edge [active_edge $vertex]
  set first [insertion $vertex $edge min]
  set last [insertion $vertex $edge max]
  if {$first eq "" || $last eq ""} {
    handoff_fail "no clock arrival at $name"
  }
  dict lappend early $clock $first
  dict lappend late $clock $last
  dict lappend middle $clock [expr {($first + $last) / 2}]
}

set rows {}
foreach clock [lsort [dict keys $middle]] {
  set values [dict get $middle $clock]
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  set earliest [tcl::mathfunc::min {*}[dict get $early $clock]]
  set latest [tcl::mathfunc::max {*}[dict get $late $clock]]
  lappend rows [row [list $revision $run "``$clock``" [string toupper $corner] [grouped [llength $values]] \
    [format %.1f $earliest] [format %.1f $mean] [format %.1f $latest]]]
}
set handle [open [file join $rows_dir insertion_$corner.rst] w]
puts $handle [join $rows \n]
close $handle
puts [join $rows \n]
puts "$handoff_step: PASS $corner, [dict size $sinks] clock pins ($sram_pins on SRAMs), run $run"
