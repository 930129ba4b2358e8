set odb_file $::env(RESULTS_DIR)/3_place.odb
if {[info exists ::env(CHECK_ODB)]} {
  set odb_file $::env(CHECK_ODB)
}
set synth_file $::env(RESULTS_DIR)/1_synth.odb
set failures 0
set checks 0

proc check {condition message} {
  global failures checks
  incr checks
  if {[uplevel 1 [list expr $condition]]} {
    puts "ok    $message"
  } else {
    puts "FAIL  $message"
    incr failures
  }
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

foreach file [list $odb_file $synth_file] {
  if {![file exists $file]} {
    puts "FAIL  $file is missing"
    exit 1
  }
}

# synthesized area
set synth_db [odb::dbDatabase_create]
odb::read_db $synth_db $synth_file
set synth_block [[$synth_db getChip] getBlock]
set synth_area 0.0
foreach inst [$synth_block getInsts] {
  set master [$inst getMaster]
  set synth_area [expr {$synth_area + double([$master getWidth]) * [$master getHeight]}]
}

read_db $odb_file
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set synth_area [expr {$synth_area / $dbu / $dbu}]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]

# outline and utilization
# the core must hold the synthesized area at CORE_UTILIZATION within half a
# point. scan flops, ties, taps and port buffers may add up to 12 points by
# the end of placement.
set target $::env(CORE_UTILIZATION)
set start [expr {100.0 * $synth_area / $core_area}]
check {abs($start - $target) <= 0.5} "starting utilization [format %.2f $start]% against $target%"
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set placed [expr {100.0 * $placed_area / $core_area}]
check {$placed >= $target && $placed <= $target + 12.0} "placed utilization [format %.2f $placed]%"
set aspect [expr {double([$die dx]) / [$die dy]}]
check {abs($aspect - 2.0) < 0.01} "die [format {%.2f x %.2f} [microns [$die dx]] [microns [$die dy]]] um is 2:1"

# macros
set expected {
  u_tone_b0_dmrs.u_macro   {fakeram_256x64 north west}
  u_tone_b0_data0.u_macro  {fakeram_256x64 north west}
  u_tone_b0_data1.u_macro  {fakeram_256x64 north west}
  u_tone_b1_dmrs.u_macro   {fakeram_256x64 south west}
  u_tone_b1_data0.u_macro  {fakeram_256x64 south west}
  u_tone_b1_data1.u_macro  {fakeram_256x64 south west}
  u_llr0.u_macro           {fakeram7_128x64 north east}
  u_llr1.u_macro           {fakeram7_128x64 south east}
  u_dec.u_llr_a.u_macro    {fakeram7_64x256 north east}
  u_dec.u_llr_b.u_macro    {fakeram7_64x256 south east}
  u_dec.u_psum.u_macro     {fakeram7_64x256 north west}
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set macros [string map {\\ {}} [$inst getName]] $inst
  }
}
check {[dict size $macros] == [dict size $expected]} "[dict size $macros] macros"

set channel 10.0
set halo 1.9
dict for {name plan} $expected {
  lassign $plan master edge side
  if {![dict exists $macros $name]} {
    check 0 "$name is present"
    continue
  }
  set inst [dict get $macros $name]
  set box [$inst getBBox]
  check {[[$inst getMaster] getName] == $master} "$name is $master"
  check {[$inst isPlaced] && [$inst getPlacementStatus] != "PLACED"} "$name is fixed ([$inst getPlacementStatus])"
  if {$edge == "north"} {
    check {[$box yMax] == [$core yMax]} "$name is flush with the north core edge"
  } else {
    check {[$box yMin] == [$core yMin]} "$name is flush with the south core edge"
  }

  set pin_box [[$inst findITerm clk] getBBox]
  set pin_side [expr {[$pin_box xMin] - [$box xMin] < [$box xMax] - [$pin_box xMax] ? "west" : "east"}]
  check {$pin_side == $side} "$name has its pins to the $side ([$inst getOrient], pins $pin_side)"

  # the channel in front of the pins must be open logic area
  set front_lx [expr {$side == "west" ? [$box xMin] - round($channel * $dbu) : [$box xMax]}]
  set front_ux [expr {$front_lx + round($channel * $dbu)}]
  set open [expr {$front_lx >= [$core xMin] && $front_ux <= [$core xMax]}]
  dict for {other other_inst} $macros {
    if {$other == $name} {
      continue
    }
    set other_box [$other_inst getBBox]
    if {[$other_box xMax] > $front_lx && [$other_box xMin] < $front_ux
        && [$other_box yMax] > [$box yMin] && [$other_box yMin] < [$box yMax]} {
      set open 0
    }
  }
  check $open "$name has $channel um of open core in front of its pins"

  # keep-out
  set want_lx [expr {max([$box xMin] - round($halo * $dbu), [$core xMin])}]
  set want_ly [expr {max([$box yMin] - round($halo * $dbu), [$core yMin])}]
  set want_ux [expr {min([$box xMax] + round($halo * $dbu), [$core xMax])}]
  set want_uy [expr {min([$box yMax] + round($halo * $dbu), [$core yMax])}]
  set covered 0
  foreach blockage [$block getBlockages] {
    set blockage_box [$blockage getBBox]
    set density [$blockage getMaxDensity]
    if {![$blockage isSoft] && ($density == 0.0 || $density >= 100.0)
        && [$blockage_box xMin] <= $want_lx && [$blockage_box yMin] <= $want_ly
        && [$blockage_box xMax] >= $want_ux && [$blockage_box yMax] >= $want_uy} {
      set covered 1
    }
  }
  check $covered "$name has a hard keep-out of at least $halo um"
}

# tone macro spacing
foreach edge {b0 b1} {
  set centres {}
  foreach unit {dmrs data0 data1} {
    if {[dict exists $macros u_tone_${edge}_$unit.u_macro]} {
      set box [[dict get $macros u_tone_${edge}_$unit.u_macro] getBBox]
      lappend centres [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
    }
  }
  set centres [lsort -real $centres]
  for {set i 1} {$i < [llength $centres]} {incr i} {
    set pitch [expr {[lindex $centres $i] - [lindex $centres [expr {$i - 1}]]}]
    check {abs($pitch - 45.0) <= 3.0} "tone bank $edge centres [format %.1f $pitch] um apart"
  }
}

# soft and partial blockages
set soft 0
set partial 0
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    incr soft
  }
  if {[$blockage getMaxDensity] > 0.0 && [$blockage getMaxDensity] < 100.0} {
    set partial_box [$blockage getBBox]
    incr partial
  }
}
check {$soft > 0} "$soft soft blockages at channel mouths"
check {$partial > 0} "$partial partial blockages"
if {$partial > 0 && [dict exists $macros u_dec.u_llr_a.u_macro] && [dict exists $macros u_dec.u_llr_b.u_macro]} {
  set north_box [[dict get $macros u_dec.u_llr_a.u_macro] getBBox]
  set south_box [[dict get $macros u_dec.u_llr_b.u_macro] getBBox]
  check {[$partial_box yMin] >= [$south_box yMax] && [$partial_box yMax] <= [$north_box yMin]
    && [$partial_box xMax] > [$north_box xMin]} "lower density region lies between the path-LLR macros"
}

# rows beside macros
set short 0
foreach row [$block getRows] {
  if {[microns [[$row getBBox] dx]] < 3.0} {
    incr short
  }
}
check {$short == 0} "$short rows shorter than 3 um"

# pins
set sides {
  {^(clk|rst_n|ring_.*)$} north
  {^tone_} west
  {^(res_data|res_valid|res_ready)} east
  {^scan_} south
}
set wrong {}
set pin_count 0
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] == "POWER" || [$bterm getSigType] == "GROUND"} {
    continue
  }
  set name [$bterm getName]
  set placed_pins 0
  foreach bpin [$bterm getBPins] {
    if {[$bpin getPlacementStatus] ni {NONE UNPLACED}} {
      incr placed_pins
    }
  }
  if {$placed_pins == 0} {
    lappend unplaced $name
  }
  set side none
  foreach {pattern edge} $sides {
    if {[regexp $pattern $name]} {
      set side $edge
      break
    }
  }
  foreach bpin [$bterm getBPins] {
    foreach pin_box [$bpin getBoxes] {
      incr pin_count
      set layer [[$pin_box getTechLayer] getName]
      set distances [list \
        west [expr {[$pin_box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$pin_box xMax]}] \
        south [expr {[$pin_box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$pin_box yMax]}]]
      set at none
      set nearest [expr {0.2 * $dbu}]
      foreach {edge distance} $distances {
        if {$distance <= $nearest} {
          set at $edge
          set nearest $distance
        }
      }
      if {$at != $side || [lsearch {M4 M5} $layer] < 0} {
        lappend wrong "$name ($at $layer)"
      }
      if {$name == "clk"} {
        set offset [expr {abs(([$pin_box xMin] + [$pin_box xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0)}]
        check {[microns $offset] < 1.0} "clk is at the centre of the north edge"
      }
    }
  }
}
check {[llength $unplaced] == 0} "[llength $unplaced] ports without a placed pin [lrange $unplaced 0 9]"
check {$pin_count > 0 && [llength $wrong] == 0} "$pin_count pins on their sides on M4 or M5 [lrange $wrong 0 9]"

# scan
# every sequential cell is a scan flop, except clock gates.
set scan 0
set plain {}
set floating 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^SDF} $master_name]} {
    incr scan
    foreach term {SE SI} {
      if {[[$inst findITerm $term] getNet] == "NULL"} {
        incr floating
      }
    }
  } elseif {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    lappend plain "[$inst getName] ($master_name)"
  }
}
check {$scan > 0} "$scan scan flops"
check {[llength $plain] == 0} "[llength $plain] sequential cells without scan [lrange $plain 0 4]"
check {$floating == 0} "$floating scan inputs left open"

# chains
# each chain runs from scan_in[k] to scan_out[k] through scan inputs only, across any buffers that
# repair put on its links. chains 0 to 14 hold the clk flops in near-equal shares, 15 the ring_clk ones.
proc chain_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] == "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set term [[$iterm getMTerm] getName]
      if {[regexp {^SDF} $master] && $term == "SI"} {
        lappend found [list flop $inst]
      } elseif {[regexp {^(BUF|HB)} $master]} {
        set out [[$inst findITerm Y] getNet]
        if {$out != "NULL"} {
          lappend nets $out
        }
      }
    }
  }
  return $found
}

set lengths {}
set broken {}
for {set chain 0} {$chain < 16} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  set net [expr {$port == "NULL" ? "NULL" : [$port getNet]}]
  set length 0
  set end ""
  while {$net != "NULL" && $length <= 20000} {
    set loads [chain_loads $net]
    if {[llength $loads] != 1} {
      set end "[llength $loads] scan loads after $length flops"
      break
    }
    lassign [lindex $loads 0] kind object
    if {$kind == "port"} {
      set end $object
      break
    }
    incr length
    set net [[$object findITerm QN] getNet]
  }
  lappend lengths $length
  if {$end != "scan_out\[$chain\]" && $end != "scan_out[$chain]"} {
    lappend broken "chain $chain ends at '$end'"
  }
}
check {[llength $broken] == 0} "16 chains from scan_in to scan_out [lrange $broken 0 3]"
set core_lengths [lrange $lengths 0 14]
set shortest [tcl::mathfunc::min {*}$core_lengths]
set longest [tcl::mathfunc::max {*}$core_lengths]
check {$shortest > 0 && $longest - $shortest <= 1} "chains 0 to 14 balanced: $shortest to $longest flops"
check {[lindex $lengths 15] > 0} "chain 15 holds [lindex $lengths 15] flops"

# routing layers
set tech [[ord::get_db] getTech]
set allowed {M1 M2 M3 M4 M5 M6 M7}
foreach name {MIN_ROUTING_LAYER MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER} {
  set value [expr {[info exists ::env($name)] ? $::env($name) : "unset"}]
  check {[lsearch $allowed $value] >= 0} "$name = $value is within M1 to M7"
}
check {[info exists ::env(MAX_ROUTING_LAYER)] && $::env(MAX_ROUTING_LAYER) == "M7"} "signal routing tops out at M7"

puts "check_floorplan: [expr {$checks - $failures}] passed, $failures failed"
if {$failures > 0} {
  exit 1
}
