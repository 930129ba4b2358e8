# timing eco on the routed database
# the misses left after detailed routing are repaired by threshold-voltage swaps only. the three
# flavours of a cell share footprint and pins, so every wire stands and no cell moves: setup paths
# take faster cells, hold paths slower ones where the setup slack through the cell allows it.
set db [ord::get_db]
set_propagated_clock [all_clocks]
# extraction runs in a session of its own: extract_parasitics drops the router's patches from the
# database it works on, and this stage writes that database on. it reads a copy as routed.
set eco_odb [file join $::env(RESULTS_DIR) 5_3_eco_routed.odb]
set eco_spef [file join $::env(RESULTS_DIR) 5_3_eco.spef]
set eco_rcx [file join $::env(RESULTS_DIR) 5_3_eco_rcx.tcl]
write_db $eco_odb
set handle [open $eco_rcx w]
puts $handle "read_db {$eco_odb}"
puts $handle "define_process_corner -ext_model_index 0 X"
puts $handle "extract_parasitics -ext_model_file {$::env(RCX_RULES)}"
puts $handle "write_spef {$eco_spef}"
close $handle
file delete -force $eco_spef
exec $::env(OPENROAD_EXE) -exit -no_splash -threads $::env(NUM_CORES) $eco_rcx >@ stdout 2>@ stderr
if {![file exists $eco_spef]} {
  utl::error FLW 930 "eco: extraction wrote no parasitics"
}
file delete -force $eco_odb
# timing sees the wires once they are read back, for each corner
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $eco_spef
}
# a net without parasitics would be timed as an ideal wire: stop rather than swap on that. the
# tree builder's dummy loads drive nothing, so a driver counts only when its net has loads.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> listed]} {
  utl::error FLW 931 "eco: parasitic annotation report not understood"
}
set missing {}
set in_list 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {[regexp {^Found \d+ unannotated drivers} $name]} {
    set in_list 1
    continue
  }
  if {[regexp {^Found} $name]} {
    set in_list 0
    continue
  }
  if {!$in_list || $name eq ""} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    # a port or a name that does not parse: counted, never passed over
    lappend missing $name
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    continue
  }
  if {[llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    lappend missing $name
  }
}
utl::report "eco: $listed drivers without parasitics, [llength $missing] of them with loads"
if {[llength $missing] > 0} {
  utl::error FLW 932 "eco: drivers with loads but no parasitics: [lrange $missing 0 9]"
}

utl::report "eco: before"
report_worst_slack -max
report_worst_slack -min
report_tns

set faster {R L L SL}
set slower {SL L L R}

# data-path cells of the failing paths, from the launching register to the endpoint. names are
# collected before any swap, since a swap replaces the cell's pins.
proc eco_path_cells {min_max} {
  # path objects do not survive a property query, so their pins are listed first
  set paths {}
  foreach path_end [find_timing_paths -path_delay $min_max -slack_max 0 -group_path_count 5000 -endpoint_path_count 1] {
    lappend paths [[$path_end path] pins]
  }
  set names [dict create]
  foreach pins $paths {
    foreach pin $pins {
      if {[$pin is_top_level_port]} {
        continue
      }
      set port [$pin liberty_port]
      if {$port != "NULL" && [get_property $port is_clock]} {
        break
      }
      if {[$pin is_driver]} {
        set name [get_full_name [$pin instance]]
        if {![dict exists $names $name]} {
          dict set names $name [get_property $pin slack_max]
        }
      }
    }
  }
  return $names
}

proc eco_swap {name steps} {
  set cell [get_cells $name]
  set inst [sta::sta_to_db_inst $cell]
  set master [[$inst getMaster] getName]
  if {![regexp {^(.*)_ASAP7_75t_(L|R|SL)$} $master -> base flavour] || ![dict exists $steps $flavour]} {
    return 0
  }
  set target [[ord::get_db] findMaster ${base}_ASAP7_75t_[dict get $steps $flavour]]
  if {$target == "NULL"} {
    return 0
  }
  $inst swapMaster $target
  return 1
}

# setup: faster cells on the failing paths
for {set round 0} {$round < 6} {incr round} {
  set cells [eco_path_cells max]
  set swapped 0
  foreach name [dict keys $cells] {
    incr swapped [eco_swap $name $faster]
  }
  utl::report "eco: setup round $round, [dict size $cells] cells on failing paths, $swapped faster"
  if {$swapped == 0} {
    break
  }
}

# hold: slower cells where setup keeps 60 ps through them
for {set round 0} {$round < 6} {incr round} {
  set cells [eco_path_cells min]
  set swapped 0
  dict for {name setup_slack} $cells {
    if {$setup_slack > 60.0} {
      incr swapped [eco_swap $name $slower]
    }
  }
  utl::report "eco: hold round $round, [dict size $cells] cells on failing paths, $swapped slower"
  if {$swapped == 0} {
    break
  }
}

utl::report "eco: after"
report_worst_slack -max
report_worst_slack -min
report_tns
