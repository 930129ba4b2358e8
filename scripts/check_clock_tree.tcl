proc fail {message} {
  puts "check_clock_tree: FAIL $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

foreach name {CHECK_ODB CHECK_SDC} {
  if {[setting $name ""] eq "" || ![file exists $::env($name)]} {
    fail "$name '[setting $name ""]' is missing"
  }
}
set odb_file $::env(CHECK_ODB)
set spef_file [setting CHECK_SPEF ""]
if {$spef_file ne "" && ![file exists $spef_file]} {
  fail "parasitics $spef_file (CHECK_SPEF) are missing"
}
set clocks [setting CHECK_CLOCKS "clk ring_clk"]
set insertion_max [setting CHECK_INSERTION_MAX 350]
set skew_max [setting CHECK_SKEW_MAX 80]
set platform [file join [setting FLOW_HOME /opt/orfs/flow] platforms asap7]
set lib_dir [file join $platform lib NLDM]

read_db $odb_file
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$odb_file holds no block"
}

# a net that bears a cell's name cannot be told apart from it in the written netlist and
# parasitics: read_spef then takes the net's nodes for the cell's pins and leaves its wires out
set clashes {}
foreach net [$block getNets] {
  if {[$block findInst [$net getName]] != "NULL"} {
    lappend clashes [$net getName]
  }
}
if {[llength $clashes] > 0} {
  fail "[llength $clashes] nets share their name with a cell, so parasitics cannot be read for them: [lrange $clashes 0 4]"
}

# flavours and macros in use
set flavours {}
set macro_masters {}
set timed_masters {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> tag] && $tag ni $flavours} {
    lappend flavours $tag
  }
  if {[$master isBlock] && $name ni $macro_masters} {
    lappend macro_masters $name
  }
  if {[$master getType] ni {CORE_SPACER CORE_WELLTAP} && ![string match ENDCAP* [$master getType]]} {
    dict set timed_masters $name 1
  }
}
if {$flavours eq {}} {
  fail "$odb_file uses no ASAP7 standard cells"
}

# slow corner libraries
source [file join [file dirname [info script]] platform_libs.tcl]
set template [platform_list $platform WC_NLDM_LIB_FILES_T]
if {[llength $template] == 0} {
  fail "no WC_NLDM_LIB_FILES_T in $platform/config.mk"
}
set libs [platform_libs $platform $template $flavours $macro_masters]
foreach lib $libs {
  if {![file exists $lib]} {
    fail "library $lib is missing"
  }
}
if {[file exists [file join $platform liberty_suppressions.tcl]]} {
  source [file join $platform liberty_suppressions.tcl]
}
foreach lib $libs {
  read_liberty $lib
}
if {abs([sta::unit_scale time] - 1e-12) > 1e-15} {
  fail "time unit is [sta::unit_scale time] s, not 1 ps"
}
foreach name [dict keys $timed_masters] {
  if {[llength [get_lib_cells -quiet */$name]] == 0} {
    fail "no slow corner Liberty for $name"
  }
}
puts "slow corner: [llength $libs] libraries, flavours $flavours, macros $macro_masters"

# constraints
# derates are removed to measure the tree itself, and clocks are propagated
# whatever the SDC says.
read_sdc $::env(CHECK_SDC)
unset_timing_derate
set_propagated_clock [all_clocks]

# parasitics
source [file join $platform setRC.tcl]
set clock_layer [setting CHECK_CLOCK_LAYER ""]
if {$clock_layer ne ""} {
  set_wire_rc -clock -layer $clock_layer
}
if {$spef_file ne ""} {
  read_spef $spef_file
  set parasitics "spef [file tail $spef_file]"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "global routing estimate"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
sta::find_timing

# clock sinks
# clock gates and dividers drive the tree rather than end it, so a
# register whose output carries a clock is no sink.
proc drives_clock {instance} {
  foreach pin [get_pins -of_objects $instance] {
    if {[get_property $pin direction] eq "output" && [get_property $pin is_clock]} {
      return 1
    }
  }
  return 0
}

set sinks {}
foreach pin [all_registers -clock_pins] {
  if {![drives_clock [get_cells -of_objects $pin]]} {
    dict set sinks [get_full_name $pin] [list $pin register]
  }
}
foreach master $macro_masters {
  foreach instance [get_cells -quiet -filter "ref_name == $master" *] {
    foreach pin [get_pins -of_objects $instance] {
      set port [$pin liberty_port]
      if {$port eq "NULL"} {
        fail "[get_full_name $pin] has no Liberty port"
      }
      if {[get_property $pin direction] eq "input" && [get_property $port is_clock]} {
        dict set sinks [get_full_name $pin] [list $pin macro]
      }
    }
  }
}

# active edge at a sink, from its clock-to-output arcs
proc active_edge {vertex} {
  set edges [$vertex out_edge_iterator]
  set edge_name rise
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
      set edge_name [[lindex [$edge timing_arcs] 0] from_edge_name]
      break
    }
  }
  $edges finish
  return $edge_name
}

# insertion delay from the clock port to every sink
set latencies {}
set unclocked 0
dict for {name entry} $sinks {
  lassign $entry pin kind
  set names {}
  foreach clock [get_property $pin clocks] {
    lappend names [get_property $clock name]
  }
  if {$names eq {}} {
    incr unclocked
    continue
  }
  set vertex [lindex [$pin vertices] 0]
  set edge [active_edge $vertex]
  set path [sta::vertex_worst_arrival_path_rf $vertex $edge max]
  if {$path eq "NULL"} {
    fail "no clock arrival at $name"
  }
  set source [$path start_path]
  set insertion [expr {([$path arrival] - [$source arrival]) * 1e12}]
  foreach clock_name $names {
    dict lappend latencies $clock_name [list $insertion $name $kind $edge [get_full_name [$source pin]]]
  }
}

# figures per clock
set summary {}
set verdict PASS
foreach clock_name $clocks {
  if {[llength [get_clocks -quiet $clock_name]] == 0} {
    fail "clock $clock_name is not defined by [file tail $::env(CHECK_SDC)]"
  }
  if {![dict exists $latencies $clock_name]} {
    fail "clock $clock_name reaches no register or macro clock pin"
  }
  set sorted [lsort -real -index 0 [dict get $latencies $clock_name]]
  set count [llength $sorted]
  set macros [llength [lsearch -all -index 2 $sorted macro]]
  set earliest [lindex $sorted 0 0]
  set latest [lindex $sorted end 0]
  set skew [expr {$latest - $earliest}]
  puts [format "%s: %d sinks (%d macro), insertion %.1f to %.1f ps, skew %.1f ps, from %s" \
    $clock_name $count $macros $earliest $latest $skew [lsort -unique [lsearch -all -inline -index 4 -subindices $sorted *]]]
  puts "  latest"
  foreach sink [lrange [lreverse $sorted] 0 4] {
    puts [format "    %8.1f ps  %s (%s, %s)" {*}[lrange $sink 0 3]]
  }
  puts "  earliest"
  foreach sink [lrange $sorted 0 4] {
    puts [format "    %8.1f ps  %s (%s, %s)" {*}[lrange $sink 0 3]]
  }
  if {$latest > $insertion_max || $skew > $skew_max} {
    set verdict FAIL
  }
  lappend summary [format "%s insertion %.1f ps skew %.1f ps over %d sinks" $clock_name $latest $skew $count]
}
if {$unclocked > 0} {
  puts "$unclocked register clock pins carry no clock"
}

puts "check_clock_tree: $verdict [join $summary {, }] (limits $insertion_max ps and $skew_max ps, slow corner, $parasitics)"
exit [expr {$verdict eq "PASS" ? 0 : 1}]
