# Writes the test case of the eco route: new cells on a routed database, of the kinds that
# flow/eco_cells.tcl adds, legalized with every other cell held, the changed nets without wires
# and with new global routes. The wires of every other net are left as they are.
# Run with: openroad -exit -threads N scripts/eco_route_case.tcl
# (reads ECO_CASE_IN, writes ECO_CASE_OUT; ECO_CASE_HOLD and ECO_CASE_SPLIT give the numbers of
# hold buffers on scan inputs and of buffers that split scan enable nets)
foreach name {ECO_CASE_IN ECO_CASE_OUT} {
  if {![info exists ::env($name)]} {
    puts stderr "eco_route_case: $name is required"
    exit 1
  }
}
set hold_count [expr {[info exists ::env(ECO_CASE_HOLD)] ? $::env(ECO_CASE_HOLD) : 28}]
set split_count [expr {[info exists ::env(ECO_CASE_SPLIT)] ? $::env(ECO_CASE_SPLIT) : 12}]

read_db $::env(ECO_CASE_IN)
set platform_lib /opt/orfs/flow/platforms/asap7/lib/NLDM
if {[info exists ::env(PLATFORM_DIR)]} {
  set platform_lib $::env(PLATFORM_DIR)/lib/NLDM
}
foreach file [glob $platform_lib/asap7sc7p5t_*_{R,L,SL}VT_SS_nldm_2*] {
  read_liberty $file
}
foreach master {fakeram_256x64 fakeram7_128x64 fakeram7_64x256} {
  read_liberty $platform_lib/$master.lib
}
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set_routing_layers -signal M2-M7
set_routing_layers -clock M5-M7
set_global_routing_layer_adjustment M2 0.50
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.15

proc pin_names {block} {
  set pins [dict create]
  foreach net [$block getNets] {
    if {[$net isSpecial]} {
      continue
    }
    set names {}
    foreach iterm [$net getITerms] {
      lappend names [$iterm getName]
    }
    foreach bterm [$net getBTerms] {
      lappend names [$bterm getName]
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}
set pins_before [pin_names $block]
set insts_before [dict create]
foreach inst [$block getInsts] {
  dict set insts_before [$inst getName] [$inst getPlacementStatus]
}

# scan inputs and scan enable nets, in a fixed order
set scan_inputs {}
set enables [dict create]
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net == "NULL"} {
      continue
    }
    switch [[$iterm getMTerm] getName] {
      SI {lappend scan_inputs [$iterm getName]}
      SE {dict lappend enables [$net getName] $iterm}
    }
  }
}
set scan_inputs [lsort $scan_inputs]

global_route -start_incremental

# hold buffers on scan inputs spread over the list, each halfway between its driver and the flop
set step [expr {max(1, [llength $scan_inputs] / $hold_count)}]
for {set index 0} {$index < $hold_count} {incr index} {
  set name [lindex $scan_inputs [expr {$index * $step}]]
  set iterm [$block findITerm $name]
  set driver [[$iterm getNet] getFirstOutput]
  lassign [$iterm getAvgXY] found lx ly
  if {$driver != "NULL"} {
    lassign [$driver getAvgXY] found dx dy
  } else {
    set dx $lx
    set dy $ly
  }
  set x [expr {($dx + $lx) / 2.0 / $units}]
  set y [expr {($dy + $ly) / 2.0 / $units}]
  regsub -all {\\} $name {} sta_name
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins [list $sta_name] \
    -location [list $x $y] -buffer_name eco_case_hold_$index -net_name eco_case_hold_net_$index
}

# the scan enable nets with the most loads: the half of the loads farthest from the driver gets
# a buffer of its own at their centre
set sizes {}
dict for {net iterms} $enables {
  lappend sizes [list $net [llength $iterms]]
}
set sizes [lsort -integer -decreasing -index 1 [lsort -index 0 $sizes]]
for {set index 0} {$index < $split_count} {incr index} {
  set net [$block findNet [lindex $sizes $index 0]]
  set driver [$net getFirstOutput]
  lassign [$driver getAvgXY] found dx dy
  set loads {}
  foreach iterm [dict get $enables [$net getName]] {
    lassign [$iterm getAvgXY] found lx ly
    lappend loads [list [$iterm getName] [expr {abs($lx - $dx) + abs($ly - $dy)}] $lx $ly]
  }
  set loads [lsort -real -decreasing -index 1 $loads]
  set far [lrange $loads 0 [expr {[llength $loads] / 2 - 1}]]
  set sx 0.0
  set sy 0.0
  set pins {}
  foreach load $far {
    regsub -all {\\} [lindex $load 0] {} sta_name
    lappend pins $sta_name
    set sx [expr {$sx + [lindex $load 2]}]
    set sy [expr {$sy + [lindex $load 3]}]
  }
  set x [expr {$sx / [llength $far] / $units}]
  set y [expr {$sy / [llength $far] / $units}]
  insert_buffer -buffer_cell BUFx4f_ASAP7_75t_R -load_pins $pins \
    -location [list $x $y] -buffer_name eco_case_split_$index -net_name eco_case_split_net_$index
}

# legalize the new cells with every cell that stood before held in place
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $insts_before $name] && [dict get $insts_before $name] eq "PLACED"} {
    $inst setPlacementStatus FIRM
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

# nets whose pins changed and new nets lose their wires
set pins_after [pin_names $block]
set changed {}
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
    lappend changed $name
  }
}
global_route -end_incremental
set added [expr {[llength [$block getInsts]] - [dict size $insts_before]}]
puts "eco_route_case: $added new cells, [llength $changed] nets without wires"
write_db $::env(ECO_CASE_OUT)
