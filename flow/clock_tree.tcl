# designed clock trees
# an h-tree of trunk buffers takes each clock from its pin to fixed tap points, and every register and
# sram clock pin hangs exactly two cells below its tap: a clock gate and a leaf buffer for a gated
# register, a branch buffer and a leaf buffer for an ungated register or an sram. the gates are cloned
# for each tap region that their registers reach and for each group of leaves that one clone drives.
set ::block [ord::get_db_block]
set ::core [$::block getCoreArea]
set dbu [$::block getDbUnitsPerMicron]

proc tree_setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set ::tree_trunk [tree_setting PBCH_TREE_TRUNK BUFx16f_ASAP7_75t_SL]
set ::tree_tap [tree_setting PBCH_TREE_TAP BUFx16f_ASAP7_75t_SL]
set ::tree_branch [tree_setting PBCH_TREE_BRANCH BUFx4_ASAP7_75t_SL]
set ::tree_leaf [tree_setting PBCH_TREE_LEAF BUFx12f_ASAP7_75t_SL]
set ::tree_gate [tree_setting PBCH_TREE_GATE ICGx4_ASAP7_75t_SL]
set ::leaf_sinks [tree_setting PBCH_TREE_LEAF_SINKS 32]
set ::branch_leaves [tree_setting PBCH_TREE_BRANCH_LEAVES 6]
set ::tap_loads [tree_setting PBCH_TREE_TAP_LOADS 16]
set ::tree_quad_span [tree_setting PBCH_TREE_QUAD_SPAN 4]

foreach name [list $::tree_trunk $::tree_tap $::tree_branch $::tree_leaf $::tree_gate] {
  if {[[ord::get_db] findMaster $name] == "NULL"} {
    utl::error FLW 960 "clock tree: no master $name"
  }
}

# keep-outs
# trunk and tap buffers whose ideal point falls on a macro or its halo move to the nearest free point
set ::macro_boxes {}
set halo [expr {round(2.5 * $dbu)}]
foreach inst [$::block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}

proc tree_free_point {x y} {
  set x [expr {max([$::core xMin] + 1000, min([$::core xMax] - 3000, $x))}]
  set y [expr {max([$::core yMin] + 1000, min([$::core yMax] - 1000, $y))}]
  for {set pass 0} {$pass < 4} {incr pass} {
    set moved 0
    foreach box $::macro_boxes {
      lassign $box x0 y0 x1 y1
      if {$x <= $x0 || $x >= $x1 || $y <= $y0 || $y >= $y1} {
        continue
      }
      set best {}
      foreach candidate [list [list $x0 $y] [list $x1 $y] [list $x $y0] [list $x $y1]] {
        lassign $candidate cx cy
        if {$cx < [$::core xMin] + 1000 || $cx > [$::core xMax] - 3000 || $cy < [$::core yMin] + 1000 \
              || $cy > [$::core yMax] - 1000} {
          continue
        }
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best eq {} || $distance < [lindex $best 0]} {
          set best [list $distance $cx $cy]
        }
      }
      lassign $best distance x y
      set moved 1
    }
    if {!$moved} {
      break
    }
  }
  return [list [expr {round($x)}] [expr {round($y)}]]
}

proc tree_cell {master name x y} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  if {$inst == "NULL"} {
    utl::error FLW 961 "clock tree: cannot create $name"
  }
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $inst
}

# a net takes its driver's name with _net added: Verilog gives cells and nets one name space, so
# a net that bore its driver's name would make the written netlist unreadable
proc tree_net {name} {
  set net [odb::dbNet_create $::block "${name}_net"]
  if {$net == "NULL"} {
    utl::error FLW 962 "clock tree: cannot create net $name"
  }
  $net setSigType CLOCK
  return $net
}

proc tree_connect {inst input output} {
  set pin [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
  set out [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
  [$inst findITerm $pin] connect $input
  if {$output ne ""} {
    [$inst findITerm $out] connect $output
  }
}

proc iterm_point {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centroid {items} {
  set sx 0.0
  set sy 0.0
  foreach item $items {
    set sx [expr {$sx + [lindex $item 1]}]
    set sy [expr {$sy + [lindex $item 2]}]
  }
  set count [llength $items]
  return [list [expr {$sx / $count}] [expr {$sy / $count}]]
}

# items are {payload x y}. groups of at most limit items, split at the median of the wider side,
# with sizes kept as even as the limit allows
proc bisect {items limit} {
  set count [llength $items]
  if {$count == 0} {
    return {}
  }
  if {$count <= $limit} {
    return [list $items]
  }
  set xs [lsort -real [lmap item $items {lindex $item 1}]]
  set ys [lsort -real [lmap item $items {lindex $item 2}]]
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 1 : 2}]
  set sorted [lsort -real -index $axis $items]
  set groups [expr {($count + $limit - 1) / $limit}]
  set split [expr {round(double($count) * ($groups / 2) / $groups)}]
  return [concat [bisect [lrange $sorted 0 $split-1] $limit] [bisect [lrange $sorted $split end] $limit]]
}

# leaves of one branch: each group of sink pins gets a leaf buffer at its centroid
proc tree_leaves {prefix sinks} {
  set leaves {}
  set index 0
  foreach group [bisect $sinks $::leaf_sinks] {
    lassign [centroid $group] x y
    set name "${prefix}_leaf$index"
    set buffer [tree_cell $::tree_leaf $name $x $y]
    set net [tree_net $name]
    [$buffer findITerm Y] connect $net
    foreach sink $group {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $net
    }
    lappend leaves [list $buffer $x $y]
    incr index
  }
  return $leaves
}

# h-tree over the tap grid: a node is a range of columns and rows, split across its wider side, or
# into quadrants once both sides are within PBCH_TREE_QUAD_SPAN. the default of 4 splits the boxes of
# 4 x 4 and 2 x 2 regions four ways, which saves two buffer levels where the wires are short; a span
# of 1 keeps every split binary, as the trunk of the earlier builds (full-a1e, full-a2) was built.
proc tree_node {clock path c0 c1 r0 r1 parent_net} {
  set width [expr {double([$::core dx]) / $::tree_columns}]
  set height [expr {double([$::core dy]) / $::tree_rows}]
  set x [expr {[$::core xMin] + ($c0 + $c1) / 2.0 * $width}]
  set y [expr {[$::core yMin] + ($r0 + $r1) / 2.0 * $height}]
  set has_sinks 0
  for {set c $c0} {$c < $c1} {incr c} {
    for {set r $r0} {$r < $r1} {incr r} {
      if {[dict exists $::region_sinks "$c,$r"]} {
        set has_sinks 1
      }
    }
  }
  if {!$has_sinks} {
    return
  }
  if {$::tree_columns == 1 && $::tree_rows == 1} {
    lassign [centroid [lmap sink [dict get $::region_sinks "0,0"] {lrange $sink 1 3}]] x y
  }
  lassign [tree_free_point $x $y] x y
  set name "clktree_${clock}_$path"
  set tap [expr {$c1 - $c0 == 1 && $r1 - $r0 == 1}]
  set buffer [tree_cell [expr {$tap ? $::tree_tap : $::tree_trunk}] $name $x $y]
  set net [tree_net $name]
  tree_connect $buffer $parent_net $net
  lappend ::trunk_nets $net
  if {$tap} {
    dict set ::tap_cells $name 1
    dict set ::tap_nets "$c0,$r0" [list $net $x $y]
    return
  }
  if {$c1 - $c0 > 1 && $r1 - $r0 > 1 && $c1 - $c0 <= $::tree_quad_span && $r1 - $r0 <= $::tree_quad_span} {
    set column [expr {($c0 + $c1) / 2}]
    set row [expr {($r0 + $r1) / 2}]
    tree_node $clock ${path}0 $c0 $column $r0 $row $net
    tree_node $clock ${path}1 $column $c1 $r0 $row $net
    tree_node $clock ${path}2 $c0 $column $row $r1 $net
    tree_node $clock ${path}3 $column $c1 $row $r1 $net
  } elseif {($c1 - $c0) * $width >= ($r1 - $r0) * $height && $c1 - $c0 > 1 || $r1 - $r0 == 1} {
    set middle [expr {($c0 + $c1) / 2}]
    tree_node $clock ${path}0 $c0 $middle $r0 $r1 $net
    tree_node $clock ${path}1 $middle $c1 $r0 $r1 $net
  } else {
    set middle [expr {($r0 + $r1) / 2}]
    tree_node $clock ${path}0 $c0 $c1 $r0 $middle $net
    tree_node $clock ${path}1 $c0 $c1 $middle $r1 $net
  }
}

proc tree_region {x y} {
  set column [expr {min($::tree_columns - 1, int(($x - [$::core xMin]) * $::tree_columns / [$::core dx]))}]
  set row [expr {min($::tree_rows - 1, int(($y - [$::core yMin]) * $::tree_rows / [$::core dy]))}]
  return "$column,$row"
}

proc build_clock_tree {clock columns rows} {
  set ::tree_columns $columns
  set ::tree_rows $rows
  set ::region_sinks [dict create]
  set ::tap_nets [dict create]
  set port [$::block findBTerm $clock]
  if {$port == "NULL"} {
    utl::error FLW 963 "clock tree: no port $clock"
  }
  set root_net [$port getNet]

  # sinks by tap region: ungated registers and srams, and the registers of each gate
  set gates {}
  set counts [dict create registers 0 srams 0 gated 0]
  foreach iterm [$root_net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set kind ""
    if {[$master isBlock]} {
      set kind sram
    } elseif {[string match ICG* [$master getName]]} {
      lappend gates $inst
      continue
    } elseif {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK"} {
      set kind register
    } else {
      utl::error FLW 964 "clock tree: [$inst getName]/[[$iterm getMTerm] getName] on $clock is not a clock pin"
    }
    lassign [iterm_point $iterm] x y
    set region [tree_region $x $y]
    dict lappend ::region_sinks $region [list $kind $iterm $x $y]
    dict incr counts [expr {$kind eq "sram" ? "srams" : "registers"}]
  }
  foreach gate $gates {
    set gclk [[$gate findITerm GCLK] getNet]
    set registers 0
    if {$gclk != "NULL"} {
      foreach iterm [$gclk getITerms] {
        if {[$iterm isOutputSignal]} {
          continue
        }
        set inst [$iterm getInst]
        if {![[$inst getMaster] isSequential] || [[$iterm getMTerm] getName] ne "CLK"
            || [string match ICG* [[$inst getMaster] getName]]} {
          utl::error FLW 965 "clock tree: [$inst getName] behind [$gate getName] is not a register clock pin"
        }
        lassign [iterm_point $iterm] x y
        set region [tree_region $x $y]
        dict lappend ::region_sinks $region [list gated $iterm $x $y $gate]
        incr registers
        dict incr counts gated
      }
    }
    if {$registers == 0} {
      utl::warn FLW 966 "clock tree: [$gate getName] clocks no register"
    }
  }

  # trunk from the pin to the taps
  set ::trunk_nets {}
  set pin_box [[lindex [$port getBPins] 0] getBBox]
  lassign [tree_free_point [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] \
    [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]] x y
  set root [tree_cell $::tree_trunk "clktree_${clock}_pin" $x $y]
  set root_out [tree_net "clktree_${clock}_pin"]
  [$root findITerm A] connect $root_net
  [$root findITerm Y] connect $root_out
  lappend ::trunk_nets $root_out
  tree_node $clock t 0 $columns 0 $rows $root_out

  # below each tap
  set branches 0
  set clones 0
  set leaves 0
  foreach region [lsort [dict keys $::region_sinks]] {
    lassign [dict get $::tap_nets $region] tap_net tap_x tap_y
    set tag [string map {, _} $region]
    set ungated {}
    set srams {}
    set by_gate [dict create]
    foreach sink [dict get $::region_sinks $region] {
      lassign $sink kind iterm x y gate
      switch $kind {
        register {lappend ungated [list $iterm $x $y]}
        sram {lappend srams [list $iterm $x $y]}
        gated {dict lappend by_gate [$gate getName] [list $iterm $x $y]}
      }
    }

    # ungated registers and srams: branch buffers over leaf buffers
    set leaf_items [tree_leaves "clktree_${clock}_r${tag}" $ungated]
    set index 0
    foreach sram $srams {
      set leaf_items [concat $leaf_items [tree_leaves "clktree_${clock}_r${tag}_m$index" [list $sram]]]
      incr index
    }
    set index 0
    foreach group [bisect $leaf_items $::branch_leaves] {
      lassign [centroid $group] x y
      set name "clktree_${clock}_r${tag}_branch$index"
      set buffer [tree_cell $::tree_branch $name $x $y]
      set net [tree_net $name]
      tree_connect $buffer $tap_net $net
      foreach leaf $group {
        [[lindex $leaf 0] findITerm A] connect $net
      }
      incr index
      incr branches
      incr leaves [llength $group]
    }

    # gated registers: a gate clone at the centroid of its registers in this region
    foreach gate_name [lsort [dict keys $by_gate]] {
      set gate [$::block findInst $gate_name]
      set sinks [dict get $by_gate $gate_name]
      set groups [bisect $sinks [expr {$::leaf_sinks * $::branch_leaves}]]
      set index 0
      foreach group $groups {
        lassign [centroid $group] x y
        if {![dict exists $::gate_used $gate_name]} {
          dict set ::gate_used $gate_name 1
          set clone $gate
          $clone setLocation [expr {round($x)}] [expr {round($y)}]
          $clone setPlacementStatus PLACED
          set net [[$gate findITerm GCLK] getNet]
          [$gate findITerm CLK] disconnect
          [$gate findITerm CLK] connect $tap_net
        } else {
          set clone [tree_cell [[$gate getMaster] getName] "${gate_name}_r${tag}_$index" $x $y]
          set net [tree_net "[$clone getName]_gclk"]
          foreach pin {ENA SE} {
            set source [[$gate findITerm $pin] getNet]
            if {$source != "NULL"} {
              [$clone findITerm $pin] connect $source
            }
          }
          tree_connect $clone $tap_net $net
          incr clones
        }
        incr ::gate_count
        foreach leaf [tree_leaves "clktree_${clock}_g$::gate_count" $group] {
          [[lindex $leaf 0] findITerm A] connect $net
          incr leaves
        }
        incr index
      }
    }

    # a tap point whose region holds more first cells than one buffer drives within the slew cap
    # gets more tap buffers side by side on the same parent, so that the depth stays the same
    set firsts {}
    foreach iterm [$tap_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set tap_buffer [$iterm getInst]
      } else {
        lassign [iterm_point $iterm] x y
        lappend firsts [list $iterm $x $y]
      }
    }
    set groups [bisect $firsts $::tap_loads]
    set parent_net [[$tap_buffer findITerm A] getNet]
    set index 0
    foreach group [lrange $groups 1 end] {
      incr index
      set name "[$tap_buffer getName]_$index"
      set extra [tree_cell [[$tap_buffer getMaster] getName] $name $tap_x $tap_y]
      set net [tree_net $name]
      tree_connect $extra $parent_net $net
      foreach first $group {
        set iterm [lindex $first 0]
        $iterm disconnect
        $iterm connect $net
      }
      dict set ::tap_cells $name 1
      lappend ::trunk_nets $net
    }
  }

  # gates without registers hang on the nearest tap
  foreach iterm [$root_net getITerms] {
    if {[$iterm getInst] == $root} {
      continue
    }
    lassign [iterm_point $iterm] x y
    set best {}
    dict for {region tap} $::tap_nets {
      lassign $tap net tx ty
      set distance [expr {abs($tx - $x) + abs($ty - $y)}]
      if {$best eq {} || $distance < [lindex $best 0]} {
        set best [list $distance $net]
      }
    }
    $iterm disconnect
    $iterm connect [lindex $best 1]
  }

  # every gate on the tree in the tree's flavour
  set gate_master [[ord::get_db] findMaster $::tree_gate]
  foreach inst [$::block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set clock_net [[$inst findITerm CLK] getNet]
      if {$clock_net != "NULL" && [string match "clktree_${clock}_*" [$clock_net getName]]} {
        $inst swapMaster $gate_master
      }
    }
  }
  utl::report [format "clock tree %s: %d registers, %d srams, %d gated registers behind %d gates" \
    $clock [dict get $counts registers] [dict get $counts srams] [dict get $counts gated] [llength $gates]]
  utl::report [format "clock tree %s: %d trunk and tap buffers, %d taps, %d branch buffers, %d gate clones, %d leaf buffers" \
    $clock [llength $::trunk_nets] [dict size $::tap_nets] $branches $clones $leaves]
  return $::trunk_nets
}

set ::gate_used [dict create]
set ::tap_cells [dict create]
set ::gate_count 0
set clk_trunk [build_clock_tree clk [tree_setting PBCH_TREE_COLUMNS 16] [tree_setting PBCH_TREE_ROWS 8]]
set ring_trunk [build_clock_tree ring_clk 1 1]

# trunk routing
# the trunk and tap nets run at double spacing. a double width is not used, because the width
# tables of M2 to M7 allow no width between the minimum and five times it: on run full-a1 the
# first pass of detailed routing found 6,777 rect-only markers on the wide trunk wires.
create_ndr -name clock_trunk -spacing *2
foreach net [concat $clk_trunk $ring_trunk] {
  assign_ndr -ndr clock_trunk -net [$net getName]
  if {[$net getNonDefaultRule] == "NULL"} {
    utl::error FLW 968 "clock tree: [$net getName] has no trunk rule"
  }
}
utl::report "clock tree: [expr {[llength $clk_trunk] + [llength $ring_trunk]}] trunk and tap nets on the trunk rule"

# balance by sizing
# loads differ from tap to tap and from gate to gate, so each level is sized to one delay at the slow
# corner from the kit's linear delay models (scripts/clock_cells.py), leaves first, then gates and branch
# buffers, then taps. a size whose output slew would pass tree_slew is not used.
set ::tree_models [exec python3 [file join $::env(PBCH_FLOW) .. scripts clock_cells.py] --tcl]
set ::tree_slew [tree_setting PBCH_TREE_SLEW 40]

proc tree_arrival {pin_name} {
  set vertex [lindex [[get_pins $pin_name] vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    sta::find_timing
    set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  }
  if {$path eq "NULL"} {
    utl::error FLW 967 "clock tree: no arrival at $pin_name"
  }
  return [expr {[$path arrival] * 1e12}]
}

proc tree_pins {inst} {
  return [expr {[string match ICG* [[$inst getMaster] getName]] ? {CLK GCLK} : {A Y}}]
}

proc tree_delay {master load} {
  lassign [dict get $::tree_models $master] intercept slope
  return [expr {$intercept + $slope * $load}]
}

# arrival, load and parent of each tree cell, read once before any swap, since a swap drops the wire
# estimate of the nets that it touches
proc tree_measure {insts} {
  foreach inst $insts {
    lassign [tree_pins $inst] input output
    set name [$inst getName]
    set net [[$inst findITerm $output] getNet]
    if {$net == "NULL"} {
      continue
    }
    set late 0.0
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        set late [expr {max($late, [tree_arrival "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"])}]
      }
    }
    set parent ""
    foreach iterm [[[$inst findITerm $input] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set parent [[$iterm getInst] getName]
      }
    }
    set out [tree_arrival "$name/$output"]
    set load [expr {[[get_nets [$net getName]] capacitance [sta::cmd_scene] max] * 1e15}]
    dict set ::tree_state $name [dict create input [tree_arrival "$name/$input"] wire [expr {$late - $out}] \
      load $load parent $parent master [[$inst getMaster] getName] shift 0.0]
  }
}

# each cell of a level takes the size that brings its latest load closest to the level's common arrival
proc tree_size_level {insts candidates} {
  set options {}
  foreach inst $insts {
    set state [dict get $::tree_state [$inst getName]]
    set parent [dict get $state parent]
    set start [dict get $state input]
    if {$parent ne "" && [dict exists $::tree_state $parent]} {
      set start [expr {$start + [dict get $::tree_state $parent shift]}]
    }
    set load [dict get $state load]
    set choices {}
    set family [string range [[$inst getMaster] getName] 0 2]
    foreach name $candidates {
      if {[string range $name 0 2] ne $family} {
        continue
      }
      lassign [dict get $::tree_models $name] intercept slope cap slew_intercept slew_slope
      if {$slew_intercept + $slew_slope * $load > $::tree_slew} {
        continue
      }
      lappend choices [list $name [expr {$start + [tree_delay $name $load] + [dict get $state wire]}]]
    }
    if {$choices eq {}} {
      incr ::tree_over_slew
      set name [lindex [lsearch -all -inline $candidates ${family}*] end]
      set choices [list [list $name [expr {$start + [tree_delay $name $load] + [dict get $state wire]}]]]
    }
    lappend options [list $inst $start $choices]
  }
  set fastest [lsort -real [lmap option $options {lindex [lsort -real -index 1 [lindex $option 2]] 0 1}]]
  set target [lindex $fastest [expr {int(0.9 * ([llength $fastest] - 1))}]]
  foreach option $options {
    lassign $option inst start choices
    set best [lindex [lsort -real -index 1 [lmap entry $choices {
      list [lindex $entry 0] [expr {abs([lindex $entry 1] - $target)}]
    }]] 0 0]
    set name [$inst getName]
    set load [dict get $::tree_state $name load]
    set before [expr {[dict get $::tree_state $name input] + [tree_delay [dict get $::tree_state $name master] $load]}]
    dict set ::tree_state $name shift [expr {$start + [tree_delay $best $load] - $before}]
    $inst swapMaster [[ord::get_db] findMaster $best]
  }
  return $target
}

proc tree_balance {clock} {
  set taps {}
  set firsts {}
  set leaves {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set clock_net [[$inst findITerm CLK] getNet]
      if {$clock_net != "NULL" && [string match "clktree_${clock}_t*" [$clock_net getName]]} {
        lappend firsts $inst
      }
    } elseif {[string match "clktree_${clock}_*_leaf*" $name]} {
      lappend leaves $inst
    } elseif {[string match "clktree_${clock}_*_branch*" $name]} {
      lappend firsts $inst
    } elseif {[string match "clktree_${clock}_t*" $name] && [dict exists $::tap_cells $name]} {
      lappend taps $inst
    }
  }
  set ::tree_state [dict create]
  set ::tree_over_slew 0
  tree_measure [concat $taps $firsts $leaves]
  set buffers [lmap size {4 6f 8 10 12f 16f 24} {format BUFx%s_ASAP7_75t_SL $size}]
  set gates [lmap size {2 3 4 5} {format ICGx%s_ASAP7_75t_SL $size}]
  set target [tree_size_level $taps $buffers]
  utl::report [format "clock tree %s: %d taps sized to %.1f ps at their latest load" $clock [llength $taps] $target]
  set target [tree_size_level $firsts [concat $gates [lmap size {2 3} {format BUFx%s_ASAP7_75t_SL $size}] $buffers]]
  utl::report [format "clock tree %s: %d gates and branch buffers sized to %.1f ps at their latest load" $clock [llength $firsts] $target]
  set target [tree_size_level $leaves $buffers]
  utl::report [format "clock tree %s: %d leaf buffers sized to %.1f ps at their latest sink" $clock [llength $leaves] $target]
  if {$::tree_over_slew > 0} {
    utl::warn FLW 969 "clock tree $clock: $::tree_over_slew cells meet the slew cap with no size, and take the largest"
  }
}
