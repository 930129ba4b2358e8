# timing eco on the routed database
# the misses left after detailed routing are repaired by threshold-voltage swaps only. the three
# flavours of a cell share footprint and pins, so every wire stands and no cell moves: setup paths
# take faster cells, hold paths slower ones where the setup slack through the cell allows it.
set db [ord::get_db]
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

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
