# functional eco on a routed database
# the edits come from scripts/eco_patch_diff.py, which compares the database's netlist with the
# revision's synthesized one and proves the patched logic equal to it.
proc eco_setting {name {default ""}} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  if {$default eq "required"} {
    utl::error FLW 970 "eco_patch: $name is not set"
  }
  return $default
}

set eco_odb [eco_setting ECO_ODB required]
set eco_netlist [eco_setting ECO_NETLIST]
set eco_out [eco_setting ECO_OUT required]
set eco_work [eco_setting ECO_WORK "[file rootname $eco_out]_eco"]
set eco_prefix [eco_setting ECO_PREFIX eco_]
set eco_scripts [file dirname [file normalize [info script]]]
set eco_platform [eco_setting ECO_PLATFORM_DIR [file join [eco_setting FLOW_HOME /opt/orfs/flow] platforms asap7]]
set eco_python [eco_setting ECO_PYTHON python3]
file mkdir $eco_work
set eco_started [clock milliseconds]

read_db $eco_odb
set block [ord::get_db_block]
set db [ord::get_db]

# edit list
set eco_edits [eco_setting ECO_EDITS]
if {$eco_edits eq ""} {
  if {$eco_netlist eq ""} {
    utl::error FLW 971 "eco_patch: neither ECO_NETLIST nor ECO_EDITS is set"
  }
  set eco_edits [file join $eco_work edits.txt]
  write_verilog [file join $eco_work base.v]
  set command [list $eco_python [file join $eco_scripts eco_patch_diff.py] \
    --db [file join $eco_work base.v] --revision $eco_netlist --platform $eco_platform \
    --prefix $eco_prefix --edits $eco_edits --summary [file join $eco_work diff.json] \
    --renames [file join $eco_work registers.txt]]
  if {[eco_setting ECO_SCOPE] ne ""} {
    lappend command --scope [eco_setting ECO_SCOPE]
  }
  if {[eco_setting ECO_SCAN_CHAINS] ne ""} {
    lappend command --chains [eco_setting ECO_SCAN_CHAINS] \
      --chains-out [eco_setting ECO_SCAN_CHAINS_OUT [file join $eco_work scan_chains.json]]
  }
  if {[catch {exec {*}$command >@ stdout 2>@ stderr}]} {
    utl::error FLW 972 "eco_patch: the patched netlist does not match the revision, or the diff failed"
  }
}

# the database escapes brackets in cell and net names, bus bits of ports excepted
proc eco_db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc eco_inst {name} {
  set inst [[ord::get_db_block] findInst [eco_db_name $name]]
  if {$inst == "NULL"} {
    set inst [[ord::get_db_block] findInst $name]
  }
  if {$inst == "NULL"} {
    utl::error FLW 973 "eco_patch: cell $name not found"
  }
  return $inst
}

proc eco_net {name} {
  set net [[ord::get_db_block] findNet [eco_db_name $name]]
  if {$net == "NULL"} {
    set net [[ord::get_db_block] findNet $name]
  }
  if {$net == "NULL"} {
    utl::error FLW 974 "eco_patch: net $name not found"
  }
  return $net
}

# with ECO_GLOBAL_ROUTE=1 the global router follows the edits incrementally, so that every net
# that loses its wires has a fresh global route for flow/eco_route.tcl. the layers and shares are
# the flow's (flow/config.mk, flow/route_pre.tcl).
set eco_global_route [eco_setting ECO_GLOBAL_ROUTE 0]
if {$eco_global_route} {
  set_routing_layers -signal [eco_setting MIN_ROUTING_LAYER M2]-[eco_setting MAX_ROUTING_LAYER M7]
  set_routing_layers -clock [eco_setting MIN_CLK_ROUTING_LAYER M5]-[eco_setting MAX_ROUTING_LAYER M7]
  set_global_routing_layer_adjustment M2 0.50
  set_global_routing_layer_adjustment M3 0.35
  set_global_routing_layer_adjustment M4-M7 0.15
  global_route -start_incremental
}

# positions before the edit, to count moves
set eco_before [dict create]
foreach inst [$block getInsts] {
  dict set eco_before [$inst getName] [$inst getLocation]
}

# edits
set eco_new {}
set eco_removed {}
set eco_anchor [dict create]
set eco_touched [dict create]
set handle [open $eco_edits]
while {[gets $handle line] >= 0} {
  if {[string trim $line] eq ""} {
    continue
  }
  set fields [lrange $line 1 end]
  switch [lindex $line 0] {
    net {
      odb::dbNet_create $block [eco_db_name [lindex $fields 0]]
    }
    inst {
      lassign $fields name master_name
      set master [$db findMaster $master_name]
      if {$master == "NULL"} {
        utl::error FLW 975 "eco_patch: master $master_name not in the database's libraries"
      }
      set inst [odb::dbInst_create $block $master [eco_db_name $name]]
      lappend eco_new $inst
    }
    connect {
      lassign $fields name pin net_name
      set iterm [[eco_inst $name] findITerm $pin]
      if {$iterm == "NULL"} {
        utl::error FLW 976 "eco_patch: $name has no pin $pin"
      }
      set old [$iterm getNet]
      if {$old != "NULL"} {
        dict set eco_touched [$old getName] 1
        $iterm disconnect
      }
      set net [eco_net $net_name]
      $iterm connect $net
      dict set eco_touched [$net getName] 1
    }
    remove {
      set inst [eco_inst [lindex $fields 0]]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net != "NULL" && [$net getSigType] ni {POWER GROUND}} {
          dict set eco_touched [$net getName] 1
        }
      }
      lappend eco_removed [$inst getName]
      odb::dbInst_destroy $inst
    }
    near {
      dict set eco_anchor [eco_db_name [lindex $fields 0]] [eco_inst [lindex $fields 1]]
    }
    default {
      utl::error FLW 977 "eco_patch: edit '[lindex $line 0]' not understood"
    }
  }
}
close $handle

# nets: empty ones go, the others lose their wires and are routed again
set eco_nets_deleted 0
set eco_nets_unrouted 0
set eco_unrouted_pins 0
set eco_unrouted_list {}
foreach name [dict keys $eco_touched] {
  set net [$block findNet $name]
  if {$net == "NULL"} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] == 0} {
    odb::dbNet_destroy $net
    incr eco_nets_deleted
    continue
  }
  if {[$net getWire] != "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr eco_nets_unrouted
  incr eco_unrouted_pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  lappend eco_unrouted_list $name
}
set handle [open [file join $eco_work unrouted_nets.txt] w]
puts $handle [join [lsort $eco_unrouted_list] "\n"]
close $handle

# supply pins of the new cells, by the stored global rules
global_connect

# new cells at the centroid of their connections. nets of more than 40 pins (clock, scan enable)
# say nothing about the place and are left out; a register with an anchor sits by its neighbour.
proc eco_centre {inst new_set} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set others [$net getITerms]
    if {[llength $others] + [llength [$net getBTerms]] > 40} {
      continue
    }
    foreach other $others {
      set other_inst [$other getInst]
      if {$other_inst == $inst} {
        continue
      }
      if {[dict exists $new_set [$other_inst getName]] && ![dict get $new_set [$other_inst getName]]} {
        continue
      }
      set box [$other_inst getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
    foreach bterm [$net getBTerms] {
      set box [$bterm getBBox]
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
      incr count
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

set eco_placed [dict create]
foreach inst $eco_new {
  dict set eco_placed [$inst getName] 0
}
set core [$block getCoreArea]
for {set round 0} {$round < 4} {incr round} {
  foreach inst $eco_new {
    set name [$inst getName]
    if {[dict exists $eco_anchor $name]} {
      set anchor [[dict get $eco_anchor $name] getBBox]
      set centre [list [expr {([$anchor xMin] + [$anchor xMax]) / 2}] [expr {([$anchor yMin] + [$anchor yMax]) / 2}]]
    } else {
      set centre [eco_centre $inst $eco_placed]
    }
    if {$centre eq ""} {
      continue
    }
    lassign $centre x y
    set width [[$inst getMaster] getWidth]
    set height [[$inst getMaster] getHeight]
    set x [expr {max([$core xMin], min([$core xMax] - $width, $x - $width / 2))}]
    set y [expr {max([$core yMin], min([$core yMax] - $height, $y - $height / 2))}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    dict set eco_placed $name 1
  }
}
set eco_unplaced 0
dict for {name done} $eco_placed {
  incr eco_unplaced [expr {!$done}]
}
if {$eco_unplaced > 0} {
  utl::error FLW 978 "eco_patch: $eco_unplaced new cells have no placed connection"
}
set eco_targets [dict create]
foreach inst $eco_new {
  dict set eco_targets [$inst getName] [$inst getLocation]
}

# fill around each new cell comes out, so that the legalizer finds room there
set eco_units [$block getDbUnitsPerMicron]
set eco_bucket [expr {20 * $eco_units}]
set eco_windows [dict create]
foreach inst $eco_new {
  lassign [$inst getLocation] x y
  for {set i -1} {$i <= 1} {incr i} {
    for {set j -1} {$j <= 1} {incr j} {
      dict set eco_windows [expr {$x / $eco_bucket + $i}],[expr {$y / $eco_bucket + $j}] 1
    }
  }
}
set eco_fill {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_SPACER"} {
    continue
  }
  lassign [$inst getLocation] x y
  if {[dict exists $eco_windows [expr {$x / $eco_bucket}],[expr {$y / $eco_bucket}]]} {
    lappend eco_fill [list [$inst getName] [$inst getMaster] $x $y [$inst getOrient] [$inst getPlacementStatus]]
    odb::dbInst_destroy $inst
  }
}

# legalize the new cells alone
set eco_status [dict create]
foreach inst [$block getInsts] {
  if {![dict exists $eco_placed [$inst getName]]} {
    set status [$inst getPlacementStatus]
    if {$status eq "PLACED"} {
      dict set eco_status [$inst getName] $status
      $inst setPlacementStatus LOCKED
    }
  }
}
detailed_placement
dict for {name status} $eco_status {
  [$block findInst $name] setPlacementStatus $status
}

set eco_displacement 0
set eco_displacement_sum 0
foreach inst $eco_new {
  lassign [dict get $eco_targets [$inst getName]] x0 y0
  lassign [$inst getLocation] x1 y1
  set moved [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set eco_displacement [expr {max($eco_displacement, $moved)}]
  incr eco_displacement_sum $moved
}

# the fill taken out stands again where no new cell went, and what a new cell leaves of it is filled
set eco_fill_removed 0
set eco_fill_added 0
set eco_fill_masters {}
foreach entry $eco_fill {
  if {[lsearch -exact $eco_fill_masters [lindex $entry 1]] < 0} {
    lappend eco_fill_masters [lindex $entry 1]
  }
}
set eco_fill_masters [lsort -command {apply {{a b} {expr {[$b getWidth] - [$a getWidth]}}}} $eco_fill_masters]
set eco_rows [dict create]
foreach inst $eco_new {
  set box [$inst getBBox]
  dict lappend eco_rows [$box yMin] [list [$box xMin] [$box xMax]]
}
set gaps {}
foreach entry $eco_fill {
  lassign $entry name master x y orient status
  set x_end [expr {$x + [$master getWidth]}]
  set spans {}
  if {[dict exists $eco_rows $y]} {
    foreach span [dict get $eco_rows $y] {
      if {[lindex $span 0] < $x_end && $x < [lindex $span 1]} {
        lappend spans $span
      }
    }
  }
  if {[llength $spans] == 0} {
    set fill [odb::dbInst_create $block $master $name]
    $fill setOrient $orient
    $fill setLocation $x $y
    $fill setPlacementStatus $status
    continue
  }
  incr eco_fill_removed
  set free [list [list $x $x_end]]
  foreach span $spans {
    lassign $span c d
    set next {}
    foreach piece $free {
      lassign $piece a b
      if {$d <= $a || $c >= $b} {
        lappend next $piece
        continue
      }
      if {$c > $a} {
        lappend next [list $a $c]
      }
      if {$d < $b} {
        lappend next [list $d $b]
      }
    }
    set free $next
  }
  foreach piece $free {
    lappend gaps [list {*}$piece $y $orient]
  }
}
foreach gap $gaps {
  lassign $gap x x_end y orient
  while {$x < $x_end} {
    set placed 0
    foreach master $eco_fill_masters {
      if {$x + [$master getWidth] <= $x_end} {
        set fill [odb::dbInst_create $block $master "${eco_prefix}fill_$eco_fill_added"]
        $fill setOrient $orient
        $fill setLocation $x $y
        $fill setPlacementStatus PLACED
        incr eco_fill_added
        set x [expr {$x + [$master getWidth]}]
        set placed 1
        break
      }
    }
    if {!$placed} {
      utl::error FLW 981 "eco_patch: a gap of [expr {$x_end - $x}] units in the fill at y $y is narrower than any filler"
    }
  }
}
global_connect
check_placement

# moves and sizes of the cells that were there before
set eco_moved 0
set eco_resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $eco_before $name] && [dict get $eco_before $name] ne [$inst getLocation]} {
    incr eco_moved
  }
}

# supply pins of every new cell
set eco_floating 0
foreach inst $eco_new {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] == "NULL"} {
      incr eco_floating
    }
  }
}
if {$eco_floating > 0} {
  utl::error FLW 979 "eco_patch: $eco_floating supply pins of new cells are not connected"
}

if {$eco_global_route} {
  global_route -end_incremental
  set eco_no_guide {}
  foreach name $eco_unrouted_list {
    set net [$block findNet $name]
    if {$net != "NULL" && [llength [$net getGuides]] == 0} {
      lappend eco_no_guide $name
    }
  }
  if {[llength $eco_no_guide] > 0} {
    utl::error FLW 983 "eco_patch: [llength $eco_no_guide] nets to route have no global route: [lrange $eco_no_guide 0 9]"
  }
}

write_db $eco_out
set eco_verilog [eco_setting ECO_VERILOG]
if {$eco_verilog eq "" && [eco_setting ECO_EQUIV 0]} {
  set eco_verilog [file join $eco_work patched.v]
}
if {$eco_verilog ne ""} {
  write_verilog $eco_verilog
}

set eco_seconds [expr {([clock milliseconds] - $eco_started) / 1000.0}]
set lines [list \
  "cells added: [llength $eco_new]" \
  "cells removed: [llength $eco_removed]" \
  "cells resized: $eco_resized" \
  "cells moved: $eco_moved" \
  "nets deleted: $eco_nets_deleted" \
  "nets to route: $eco_nets_unrouted ($eco_unrouted_pins pins)" \
  "fill removed under new cells: $eco_fill_removed, added in the gaps: $eco_fill_added" \
  "largest legalization move: [format %.3f [expr {$eco_displacement / double([$block getDbUnitsPerMicron])}]] um" \
  "seconds: [format %.1f $eco_seconds]"]
set handle [open [file join $eco_work report.txt] w]
foreach line $lines {
  utl::report "eco_patch: $line"
  puts $handle $line
}
close $handle

# equivalence of the patched netlist with the revision's
if {[eco_setting ECO_EQUIV 0]} {
  set command [list $eco_python [file join $eco_scripts eco_patch_equiv.py] --gold $eco_netlist \
    --gate $eco_verilog --out [file join $eco_work equiv] --platform $eco_platform]
  if {[file exists [file join $eco_work registers.txt]]} {
    lappend command --rename [file join $eco_work registers.txt]
  }
  if {[catch {exec {*}$command >@ stdout 2>@ stderr}]} {
    utl::error FLW 980 "eco_patch: the patched netlist is not equivalent to the revision's"
  }
}
