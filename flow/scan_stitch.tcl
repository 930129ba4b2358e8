# scan stitching by location
# chains 0 to 14 take the flops of clk, split into vertical strips of equal
# count, left to right in the order of their scan_in pins on the bottom edge.
# each strip runs up its left half and down its right half, so that both ends
# sit near the pins. chain 15 takes the flops of ring_clk, in nearest-neighbour
# order from its scan_in pin. SDFH has only QN, so every stage inverts.
set block [ord::get_db_block]
set clock_chains 15
set ring_chain 15

proc stitch_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# clock root of each flop, through clock gates and buffers
proc stitch_clock_root {net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [stitch_driver $net]
    if {$driver == "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match HB* $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
    if {$net == "NULL"} {
      return ""
    }
  }
  return ""
}

set flops(clk) {}
set flops(ring_clk) {}
set root_cache [dict create]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  set net_name [$clock_net getName]
  if {![dict exists $root_cache $net_name]} {
    dict set root_cache $net_name [stitch_clock_root $clock_net]
  }
  set root [dict get $root_cache $net_name]
  if {![info exists flops($root)]} {
    utl::error FLW 911 "scan flop [$inst getName] is clocked from '$root', not from clk or ring_clk"
  }
  lassign [$inst getLocation] x y
  lappend flops($root) [list [$inst getName] $x $y]
}
utl::report "scan stitch: [llength $flops(clk)] flops on clk, [llength $flops(ring_clk)] on ring_clk"

proc stitch_pin_x {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm == "NULL"} {
    utl::error FLW 912 "no port $name"
  }
  set bbox [$bterm getBBox]
  return [list [expr {([$bbox xMin] + [$bbox xMax]) / 2}] [expr {([$bbox yMin] + [$bbox yMax]) / 2}]]
}

# clk chains in strips
set chain_order {}
for {set chain 0} {$chain < $clock_chains} {incr chain} {
  lappend chain_order [list $chain [lindex [stitch_pin_x $block "scan_in\[$chain\]"] 0]]
}
set chain_order [lsort -integer -index 1 $chain_order]

set by_x [lsort -integer -index 1 $flops(clk)]
set total [llength $by_x]
set chains [dict create]
for {set strip 0} {$strip < $clock_chains} {incr strip} {
  set first [expr {$strip * $total / $clock_chains}]
  set last [expr {($strip + 1) * $total / $clock_chains - 1}]
  set members [lrange $by_x $first $last]
  set half [expr {[llength $members] / 2}]
  set up [lsort -integer -index 2 [lrange $members 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $members $half end]]
  set order {}
  foreach entry [concat $up $down] {
    lappend order [lindex $entry 0]
  }
  dict set chains [lindex $chain_order $strip 0] $order
}

# ring_clk chain, nearest neighbour
lassign [stitch_pin_x $block "scan_in\[$ring_chain\]"] at_x at_y
set left $flops(ring_clk)
set order {}
while {[llength $left] > 0} {
  set best 0
  set best_distance -1
  set index 0
  foreach entry $left {
    set distance [expr {abs([lindex $entry 1] - $at_x) + abs([lindex $entry 2] - $at_y)}]
    if {$best_distance < 0 || $distance < $best_distance} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  set entry [lindex $left $best]
  lappend order [lindex $entry 0]
  set at_x [lindex $entry 1]
  set at_y [lindex $entry 2]
  set left [lreplace $left $best $best]
}
dict set chains $ring_chain $order

# no chain ends on a synchronizer's first stage
dict for {chain order} $chains {
  if {[llength $order] < 2} {
    utl::error FLW 913 "scan chain $chain has [llength $order] flops"
  }
  set last [lindex $order end]
  if {[string match *_sync.stage1* $last]} {
    set order [linsert [lrange $order 0 end-1] end-1 $last]
    dict set chains $chain $order
  }
}

# scan enable: the net that already reaches the clock gates' SE pins
set scan_en_net [[$block findBTerm scan_en] getNet]
foreach iterm [$scan_en_net getITerms] {
  set inst [$iterm getInst]
  if {[string match BUF* [[$inst getMaster] getName]] && [$iterm isInputSignal]} {
    set scan_en_net [[$inst findITerm Y] getNet]
  }
}

# ties left by the scan plan
set tie_insts {}
foreach inst [$block getInsts] {
  if {[string match scan_tie_* [$inst getName]]} {
    lappend tie_insts $inst
  }
}

# scan_out ports lose their constant drivers
proc stitch_free_output {block name} {
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net != "NULL"} {
    $bterm disconnect
    # the constant driver, and a port buffer, go once nothing else loads them
    while {$net != "NULL" && [llength [$net getBTerms]] == 0} {
      set loads 0
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads > 0} {
        break
      }
      set driver [stitch_driver $net]
      set next NULL
      if {$driver != "NULL"} {
        set inst [$driver getInst]
        foreach input [$inst getITerms] {
          if {[$input isInputSignal] && [$input getNet] != "NULL"} {
            set next [$input getNet]
          }
        }
        odb::dbInst_destroy $inst
      }
      odb::dbNet_destroy $net
      set net $next
    }
  }
  set out_net [odb::dbNet_create $block "scan_out_net_[string map {[ _ ] {}} $name]"]
  $bterm connect $out_net
  return $out_net
}

set chain_file [open $::env(RESULTS_DIR)/scan_chains.json w]
puts $chain_file "{\"chains\": \["
set first_chain 1
foreach chain [lsort -integer [dict keys $chains]] {
  set order [dict get $chains $chain]
  set in_net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  if {$in_net == "NULL"} {
    set in_net [odb::dbNet_create $block "scan_in_net_$chain"]
    [$block findBTerm "scan_in\[$chain\]"] connect $in_net
  }
  set previous $in_net
  foreach name $order {
    set inst [$block findInst $name]
    foreach term {SI SE} {
      set iterm [$inst findITerm $term]
      if {[$iterm getNet] != "NULL"} {
        $iterm disconnect
      }
    }
    [$inst findITerm SI] connect $previous
    [$inst findITerm SE] connect $scan_en_net
    set previous [[$inst findITerm QN] getNet]
  }
  set out_net [stitch_free_output $block "scan_out\[$chain\]"]
  set last_inst [$block findInst [lindex $order end]]
  set qn [$last_inst findITerm QN]
  # the last flop keeps its functional loads; a buffer drives the port
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] "scan_out_buffer_$chain"]
  [$buffer findITerm A] connect [$qn getNet]
  [$buffer findITerm Y] connect $out_net
  lassign [$last_inst getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  set clock [expr {$chain == $ring_chain ? "ring_clk" : "clk"}]
  if {!$first_chain} {
    puts $chain_file ","
  }
  set first_chain 0
  puts -nonewline $chain_file "  {\"index\": $chain, \"clock\": \"$clock\", \"scan_in\": \"scan_in\[$chain\]\", \"scan_out\": \"scan_out\[$chain\]\", \"length\": [llength $order], \"flops\": \["
  # names as the netlist spells them, without the database's escapes
  puts -nonewline $chain_file [join [lmap name $order {format "\"%s\"" [string map {\\\[ \[ \\\] \]} $name]}] ", "]
  puts -nonewline $chain_file "\]}"
  utl::report "scan chain $chain: $clock, [llength $order] flops, first [lindex $order 0], last [lindex $order end]"
}
puts $chain_file "\n\]}"
close $chain_file

foreach inst $tie_insts {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] != "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach net $nets {
    if {[llength [$net getITerms]] == 0} {
      odb::dbNet_destroy $net
    }
  }
}
utl::report "scan stitch: [dict size $chains] chains, [llength $tie_insts] scan ties removed"
