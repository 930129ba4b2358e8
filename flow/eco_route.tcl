# detailed route of the nets without wires, every other wire kept as it is
# detailed_route has no incremental mode: on the routed database its passes cover every tile of
# the die and every net in it (run eco4 stopped at 20% of its first pass with 43.5 GB). the nets
# without wires are therefore routed by scripts/eco_route_scratch.py, in sessions of their own on
# copies cut down to windows around their global routes, where every other net's wires are fixed
# shapes. their wires are written back here, and every other net must come out with exactly the
# wires it had (scripts/eco_route_compare.py). the only exception is a kept net whose wire lies
# on a new cell's pin, or blocks the router's access to it: it is routed again too and named in
# the log. the nets must have their global routes (global_route -end_incremental).

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set eco_route_dir [file join $::env(RESULTS_DIR) eco_route]
set eco_route_scripts [file normalize [file join [file dirname [info script]] .. scripts]]
file delete -force $eco_route_dir
file mkdir $eco_route_dir

# nets to route
set eco_route_nets {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] != "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} {
    continue
  }
  lappend eco_route_nets [$net getName]
}
if {[llength $eco_route_nets] == 0} {
  utl::report "eco_route: no net without wires"
  return
}
set handle [open [file join $eco_route_dir nets.txt] w]
puts $handle [join $eco_route_nets "\n"]
close $handle
write_db [file join $eco_route_dir before.odb]

# routing sessions, one thread each. a session takes 0.5 to 3.5 GB, so their number is held to
# 4 unless ECO_ROUTE_THREADS says otherwise (run eco-route: 11.9 GB at 4).
set eco_route_threads [expr {[info exists ::env(ECO_ROUTE_THREADS)] ? $::env(ECO_ROUTE_THREADS) : min(4, $::env(NUM_CORES))}]
set eco_route_margin [expr {[info exists ::env(ECO_ROUTE_MARGIN)] ? $::env(ECO_ROUTE_MARGIN) : 6}]
set eco_route_iters [expr {[info exists ::env(ECO_ROUTE_ITERS)] ? $::env(ECO_ROUTE_ITERS) : 10}]
utl::report "eco_route: [llength $eco_route_nets] nets to route, $eco_route_threads threads"
exec env ECO_ROUTE_IN=[file join $eco_route_dir before.odb] \
  ECO_ROUTE_NETS=[file join $eco_route_dir nets.txt] \
  ECO_ROUTE_WIRES=[file join $eco_route_dir wires.txt] \
  ECO_ROUTE_DRC=$::env(REPORTS_DIR)/5_3_eco_drc.rpt \
  ECO_ROUTE_DIR=$eco_route_dir \
  ECO_ROUTE_THREADS=$eco_route_threads ECO_ROUTE_MARGIN=$eco_route_margin \
  ECO_ROUTE_ITERS=$eco_route_iters OPENROAD_EXE=$::env(OPENROAD_EXE) \
  $::env(OPENROAD_EXE) -python -exit [file join $eco_route_scripts eco_route_scratch.py] \
  >@ stdout 2>@ stderr

# kept nets that stood on a new cell's pin, or left one of them without access, were routed
# again as well
set handle [open [file join $eco_route_dir cleared.txt]]
set eco_route_cleared [split [string trim [read $handle]] "\n"]
close $handle
foreach name $eco_route_cleared {
  set wire [[$block findNet $name] getWire]
  if {$wire != "NULL"} {
    odb::dbWire_destroy $wire
  }
}
# the report reads braces as a format, so the names go without the list's quoting
utl::report "eco_route: [llength $eco_route_cleared] kept nets routed again: [join $eco_route_cleared]"

# the routed wires, one encoder call a line
proc eco_route_rule {block tech name layer} {
  if {$name eq "-"} {
    return ""
  }
  set rule [$block findNonDefaultRule $name]
  if {$rule == "NULL"} {
    set rule [$tech findNonDefaultRule $name]
  }
  if {$rule == "NULL"} {
    utl::error FLW 941 "eco_route: non-default rule $name not found"
  }
  return [$rule getLayerRule $layer]
}

set encoder [odb::new_dbWireEncoder]
set handle [open [file join $eco_route_dir wires.txt]]
set written 0
while {[gets $handle line] >= 0} {
  set fields [lrange $line 1 end]
  switch [lindex $line 0] {
    net {
      set net [$block findNet [lindex $fields 0]]
      if {$net == "NULL" || [$net getWire] != "NULL"} {
        utl::error FLW 942 "eco_route: net [lindex $fields 0] not found or already wired"
      }
      $encoder begin [odb::dbWire_create $net]
    }
    path - junction - short - virtual {
      lassign $fields layer_name wire_type junction rule_name extension
      set layer [$tech findLayer $layer_name]
      set rule [eco_route_rule $block $tech $rule_name $layer]
      switch [lindex $line 0] {
        path {
          if {$rule eq ""} {
            $encoder newPath $layer $wire_type
          } else {
            $encoder newPath $layer $wire_type $rule
          }
        }
        junction {
          if {$extension eq "-"} {
            if {$rule eq ""} {
              $encoder newPath $junction $wire_type
            } else {
              $encoder newPath $junction $wire_type $rule
            }
          } elseif {$rule eq ""} {
            $encoder newPathExt $junction $extension $wire_type
          } else {
            $encoder newPathExt $junction $extension $wire_type $rule
          }
        }
        short {
          if {$rule eq ""} {
            $encoder newPathShort $junction $layer $wire_type
          } else {
            $encoder newPathShort $junction $layer $wire_type $rule
          }
        }
        virtual {
          if {$rule eq ""} {
            $encoder newPathVirtualWire $junction $layer $wire_type
          } else {
            $encoder newPathVirtualWire $junction $layer $wire_type $rule
          }
        }
      }
    }
    point {
      $encoder addPoint {*}$fields
    }
    techvia {
      $encoder addTechVia [$tech findVia [lindex $fields 0]]
    }
    via {
      set via [$block findVia [lindex $fields 0]]
      if {$via == "NULL"} {
        # a via the router made in its session, drawn box by box
        set via [odb::dbVia_create $block [lindex $fields 0]]
        foreach {layer_name x1 y1 x2 y2} [lrange $fields 1 end] {
          odb::dbBox_create $via [$tech findLayer $layer_name] $x1 $y1 $x2 $y2
        }
      }
      $encoder addVia $via
    }
    rect {
      $encoder addRect {*}$fields
    }
    iterm {
      $encoder addITerm [[$block findInst [lindex $fields 0]] findITerm [lindex $fields 1]]
    }
    bterm {
      $encoder addBTerm [$block findBTerm [lindex $fields 0]]
    }
    end {
      $encoder end
      incr written
    }
    default {
      utl::error FLW 943 "eco_route: line not understood: [string map {\{ "" \} ""} $line]"
    }
  }
}
close $handle
odb::delete_dbWireEncoder $encoder
set eco_route_count [expr {[llength $eco_route_nets] + [llength $eco_route_cleared]}]
if {$written != $eco_route_count} {
  utl::error FLW 944 "eco_route: $written wires written back for $eco_route_count nets"
}

# every other net must have kept its wires exactly
write_db [file join $eco_route_dir after.odb]
exec env ECO_COMPARE_BEFORE=[file join $eco_route_dir before.odb] \
  ECO_COMPARE_AFTER=[file join $eco_route_dir after.odb] \
  ECO_COMPARE_NETS=[file join $eco_route_dir routed.txt] \
  $::env(OPENROAD_EXE) -python -exit [file join $eco_route_scripts eco_route_compare.py] \
  >@ stdout 2>@ stderr
file delete [file join $eco_route_dir before.odb] [file join $eco_route_dir after.odb]
utl::report "eco_route: $written nets routed, every other wire kept"
