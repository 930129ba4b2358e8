# timing eco on the routed database
# the misses left after detailed routing are repaired by threshold-voltage swaps only. the three
# flavours of a cell share footprint and pins, so every wire stands and no cell moves: setup paths
# take faster cells, hold paths slower ones where the setup slack through the cell allows it.
set db [ord::get_db]

# Verilog gives cells and nets one name space: a net that bears a cell's name (the clock trees of
# runs before the tree builder named its nets apart) would make the written netlist unreadable,
# so it takes _net after its name
set eco_block [$db getChip]
set eco_block [$eco_block getBlock]
set eco_renamed 0
foreach net [$eco_block getNets] {
  set name [$net getName]
  if {[$eco_block findInst $name] != "NULL"} {
    set new_name "${name}_net"
    while {[$eco_block findNet $new_name] != "NULL" || [$eco_block findInst $new_name] != "NULL"} {
      append new_name _
    }
    $net rename $new_name
    incr eco_renamed
  }
}
utl::report "eco: $eco_renamed nets renamed apart from the cells of the same name"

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
proc eco_path_cells {min_max {slack_max 0}} {
  # path objects do not survive a property query, so their pins are listed first
  set paths {}
  foreach path_end [find_timing_paths -path_delay $min_max -slack_max $slack_max -group_path_count 5000 -endpoint_path_count 1] {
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

# one cell a failing hold path: of its data-path cells that a slower flavour exists for, the one
# with the most setup slack, if that clears the bar. one cell a path and round keeps several swaps
# from adding up on one setup path.
proc eco_hold_picks {margin bar steps} {
  set paths {}
  foreach path_end [find_timing_paths -path_delay min -slack_max $margin -group_path_count 5000 -endpoint_path_count 1] {
    lappend paths [[$path_end path] pins]
  }
  set picks [dict create]
  foreach pins $paths {
    set best ""
    set best_slack $bar
    foreach pin $pins {
      if {[$pin is_top_level_port]} {
        continue
      }
      set port [$pin liberty_port]
      if {$port != "NULL" && [get_property $port is_clock]} {
        break
      }
      if {![$pin is_driver]} {
        continue
      }
      set master [[[sta::sta_to_db_inst [$pin instance]] getMaster] getName]
      if {![regexp {_ASAP7_75t_(L|R|SL)$} $master -> flavour] || ![dict exists $steps $flavour]} {
        continue
      }
      set slack [get_property $pin slack_max]
      if {$slack > $best_slack} {
        set best [get_full_name [$pin instance]]
        set best_slack $slack
      }
    }
    if {$best ne ""} {
      dict set picks $best 1
    }
  }
  return [list [llength $paths] [dict keys $picks]]
}

# timing names a cell or pin with plain brackets; the database keeps them escaped. eco_swap
# takes either form.
proc eco_db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

proc eco_swap {name steps} {
  set block [[[ord::get_db] getChip] getBlock]
  set inst [$block findInst $name]
  if {$inst == "NULL"} {
    set inst [$block findInst [eco_db_name $name]]
  }
  if {$inst == "NULL"} {
    utl::error FLW 935 "eco: cell $name not found"
  }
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

# setup: faster cells on the paths below the margin (ECO_SETUP_MARGIN, ps). the default of 20 ps
# is the repair margin of the placement and global-route stages, which global-route repair leaves
# unmet on a few endpoints since it takes only the worst of them; the late changes' timing stage
# sets its own (eco/eco.mk)
set setup_margin [expr {[info exists ::env(ECO_SETUP_MARGIN)] ? $::env(ECO_SETUP_MARGIN) : 20}]

# a late change's own cells (names matching ECO_SWAP_FIRST) are swapped ahead of the others,
# because they count as changed already
if {[info exists ::env(ECO_SWAP_FIRST)] && $::env(ECO_SWAP_FIRST) ne ""} {
  for {set round 0} {$round < 6} {incr round} {
    set cells [eco_path_cells max $setup_margin]
    set swapped 0
    foreach name [dict keys $cells] {
      if {[string match $::env(ECO_SWAP_FIRST) $name]} {
        incr swapped [eco_swap $name $faster]
      }
    }
    utl::report "eco: setup round $round of $::env(ECO_SWAP_FIRST), [dict size $cells] cells on failing paths, $swapped faster"
    if {$swapped == 0} {
      break
    }
  }
}

for {set round 0} {$round < 6} {incr round} {
  set cells [eco_path_cells max $setup_margin]
  set swapped 0
  foreach name [dict keys $cells] {
    incr swapped [eco_swap $name $faster]
  }
  utl::report "eco: setup round $round, [dict size $cells] cells on failing paths, $swapped faster"
  if {$swapped == 0} {
    break
  }
}

# slew: a pin within the margin of its limit has its net's driver take the fastest flavour. the
# margin stands in for the difference between this extraction and sign-off's; the limit is
# tightened for this session only (this stage writes no constraints).
set fastest {R SL L SL}
set slew_limit [expr {[info exists ::env(ECO_SLEW_LIMIT)] ? $::env(ECO_SLEW_LIMIT) : 300}]
set_max_transition $slew_limit [current_design]
for {set round 0} {$round < 3} {incr round} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set report [sta::redirect_string_end]
  set drivers [dict create]
  set pins 0
  foreach line [split $report "\n"] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
      continue
    }
    incr pins
    # the report may print a name with its brackets escaped or plain
    set block [[[ord::get_db] getChip] getBlock]
    set plain [string map {\\[ [ \\] ]} $name]
    set net "NULL"
    set iterm [$block findITerm [eco_db_name $plain]]
    if {$iterm != "NULL"} {
      set net [$iterm getNet]
    } else {
      set bterm [$block findBTerm $plain]
      if {$bterm != "NULL"} {
        set net [$bterm getNet]
      }
    }
    if {$net == "NULL"} {
      utl::error FLW 934 "eco: slew violation on $name, whose net is not found"
    }
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal]} {
        dict set drivers [[$driver getInst] getName] 1
      }
    }
  }
  set swapped 0
  foreach name [dict keys $drivers] {
    incr swapped [eco_swap $name $fastest]
  }
  utl::report "eco: slew round $round, $pins pins over $slew_limit ps, [dict size $drivers] drivers, $swapped faster"
  if {$swapped == 0} {
    break
  }
}

# hold: a slower cell on every path within the hold margin, where setup keeps the bar through it.
# this stage times with the routed parasitics, which read setup within a picosecond of sign-off
# (run eco3), so the bar need only cover that.
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 3}]
set setup_bar [expr {[info exists ::env(ECO_SETUP_BAR)] ? $::env(ECO_SETUP_BAR) : 20}]
set held_slow [dict create]
for {set round 0} {$round < 8} {incr round} {
  lassign [eco_hold_picks $hold_margin $setup_bar $slower] paths picks
  set swapped 0
  foreach name $picks {
    incr swapped [eco_swap $name $slower]
    dict set held_slow $name 1
  }
  utl::report "eco: hold round $round, $paths paths within $hold_margin ps, $swapped cells slower"
  if {$swapped == 0} {
    break
  }
}

# setup again, where the hold swaps added up: faster cells, but none that hold took slower
for {set round 0} {$round < 4} {incr round} {
  set cells [eco_path_cells max $setup_margin]
  set swapped 0
  foreach name [dict keys $cells] {
    if {![dict exists $held_slow $name]} {
      incr swapped [eco_swap $name $faster]
    }
  }
  utl::report "eco: setup recovery round $round, [dict size $cells] cells on failing paths, $swapped faster"
  if {$swapped == 0} {
    break
  }
}

# slew left over the Liberty limit itself
set_max_transition 320 [current_design]
sta::redirect_string_begin
report_check_types -max_slew -violators
set report [sta::redirect_string_end]
utl::report "eco: [regexp -all -line {\(VIOLATED\)$} $report] pins over their slew limit after the eco"

utl::report "eco: after"
report_worst_slack -max
report_worst_slack -min
report_tns

write_db [file join $::env(RESULTS_DIR) 5_3_eco_swapped.odb]
# a late change's timing stage (scripts/eco_timing_run.tcl) takes the swaps alone: its grid and
# clock tree are revision A's and stay as they are
if {[info exists ::env(PBCH_ECO_SWAPS_ONLY)] && $::env(PBCH_ECO_SWAPS_ONLY)} {
  return
}
# what the swaps could not mend takes new cells and a detailed route over the whole design
# (flow/eco_cells.tcl), when PBCH_ECO_NEW_CELLS is 1. without it, the supply via stacks are
# shortened here (flow/pdn_vias.tcl).
if {[info exists ::env(PBCH_ECO_NEW_CELLS)] && $::env(PBCH_ECO_NEW_CELLS)} {
  source [file join [file dirname [info script]] eco_cells.tcl]
} else {
  source [file join [file dirname [info script]] pdn_vias.tcl]
}
