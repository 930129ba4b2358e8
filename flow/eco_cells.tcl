# eco with new cells on the routed database, after the flavour swaps of flow/eco.tcl
# what swaps cannot mend takes new cells: hold buffers on the scan inputs whose hold buffers are
# already the slowest flavour, buffers where a pin's slew runs within the margin of the Liberty
# limit, and a clock buffer ahead of a clock pin that its leaf buffer drives from far away. the
# cells that stand are held in place while the new ones are legalized, only the nets whose pins
# changed lose their wires, and flow/eco_route.tcl routes those nets alone and keeps every other
# wire.
# the parasitics read by flow/eco.tcl time every net that is not touched; rsz estimates the new
# and changed nets from their placement.

set block [[[ord::get_db] getChip] getBlock]

# the flow's settings for this stage: cells barred from use, routing layers and adjustments
if {[info exists ::env(DONT_USE_CELLS)] && $::env(DONT_USE_CELLS) ne ""} {
  set_dont_use $::env(DONT_USE_CELLS)
}
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.15

# pins of every net before the changes, to find afterwards the nets that must be routed again
proc eco_net_pins {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}
set pins_before [eco_net_pins $block]
set insts_before [dict create]
foreach inst [$block getInsts] {
  dict set insts_before [$inst getName] [$inst getPlacementStatus]
}

global_route -start_incremental

# 1. slew: repair to the Liberty limit less a margin, without changing any cell's footprint
set slew_margin [expr {[info exists ::env(ECO_SLEW_MARGIN)] ? $::env(ECO_SLEW_MARGIN) : 15}]
utl::report "eco: slew repair with a margin of $slew_margin%"
repair_design -slew_margin $slew_margin -cap_margin 10 -match_cell_footprint

# 2. clock pins far from their leaf buffer: a buffer halfway, of the tree's own kind, drives them
# alone. the threshold is at the slow corner, where slews are longest.
set clock_slew_limit [expr {[info exists ::env(ECO_CLOCK_SLEW)] ? $::env(ECO_CLOCK_SLEW) : 70.0}]
set clock_buffer $::env(PBCH_CLOCK_BUFFER)
set far {}
foreach pin [all_registers -clock_pins] {
  if {[get_property $pin slew_max] > $clock_slew_limit} {
    lappend far $pin
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "CLOCK" && [[$iterm getMTerm] getName] ne "clk"} {
      continue
    }
    set pin [get_pins -quiet "[$inst getName]/[[$iterm getMTerm] getName]"]
    if {$pin ne "" && [get_property $pin slew_max] > $clock_slew_limit} {
      lappend far $pin
    }
  }
}
set count 0
foreach pin $far {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set driver [$net getFirstOutput]
  if {$driver == "NULL"} {
    utl::error FLW 933 "eco: clock pin [get_full_name $pin] has no driver"
  }
  set dxy [$driver getAvgXY]
  set lxy [$iterm getAvgXY]
  set units [$block getDbUnitsPerMicron]
  set x [expr {([lindex $dxy 1] + [lindex $lxy 1]) / 2.0 / $units}]
  set y [expr {([lindex $dxy 2] + [lindex $lxy 2]) / 2.0 / $units}]
  utl::report "eco: clock pin [get_full_name $pin] slew [format %.1f [get_property $pin slew_max]] ps, buffer at [format {%.2f %.2f} $x $y] um"
  insert_buffer -buffer_cell $clock_buffer -load_pins [list [get_full_name $pin]] \
    -location [list $x $y] -buffer_name eco_clkbuf_$count -net_name eco_clknet_$count
  incr count
}
utl::report "eco: $count clock pins given a buffer of their own"

# 3. hold on what is left, with the margin by which the flow's extraction runs ahead of
# sign-off's; setup stays met
set hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 6}]
utl::report "eco: hold repair with a margin of $hold_margin ps"
repair_timing -hold -hold_margin $hold_margin -match_cell_footprint

# legalize the new cells with every cell that stood before held in place
set held 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $insts_before $name] && [dict get $insts_before $name] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    incr held
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $insts_before $name] && [dict get $insts_before $name] eq "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# nets whose pins changed, new nets and nets of cells that moved lose their wires
set pins_after [eco_net_pins $block]
set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [dict get $pins_after $name]} {
    set wire [$net getWire]
    if {$wire != "NULL"} {
      odb::dbWire_destroy $wire
    }
    incr changed
  }
}
set added 0
foreach inst [$block getInsts] {
  if {![dict exists $insts_before [$inst getName]]} {
    incr added
  }
}
utl::report "eco: $added new cells, $changed nets to route again"

global_route -end_incremental
source [file join [file dirname [info script]] eco_route.tcl]
check_antennas -report_file $::env(REPORTS_DIR)/5_3_eco_antennas.log

# supply via stacks within the layout rules (flow/pdn_vias.tcl)
source [file join [file dirname [info script]] pdn_vias.tcl]
