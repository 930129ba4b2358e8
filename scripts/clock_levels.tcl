# Arrival at SS by level of the designed clock tree (flow/clock_tree.tcl), read from a routed
# database and its extracted parasitics: for each level the number of cells, the earliest, mean
# and latest arrival at their outputs, and the mean cell and wire delay into them. It is the
# routed counterpart of the insertion budget of the specification's clocking section.
# Run with: openroad -exit scripts/clock_levels.tcl
# (LEVELS_ODB, LEVELS_SPEF and LEVELS_SDC are required; LEVELS_CLOCK defaults to clk)
proc fail {message} {
  puts "clock_levels: FAIL $message"
  exit 1
}
foreach name {LEVELS_ODB LEVELS_SPEF LEVELS_SDC} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    fail "$name is not set or its file is missing"
  }
}
set clock [expr {[info exists ::env(LEVELS_CLOCK)] ? $::env(LEVELS_CLOCK) : "clk"}]
set platform [file join [expr {[info exists ::env(FLOW_HOME)] ? $::env(FLOW_HOME) : "/opt/orfs/flow"}] platforms asap7]

read_db $::env(LEVELS_ODB)
set block [ord::get_db_block]
set flavours {}
set macros {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> tag] && $tag ni $flavours} {
    lappend flavours $tag
  }
  if {[[$inst getMaster] isBlock] && $name ni $macros} {
    lappend macros $name
  }
}
source [file join [file dirname [info script]] platform_libs.tcl]
set libs [platform_libs $platform [platform_list $platform WC_NLDM_LIB_FILES_T] $flavours $macros]
foreach lib $libs {
  if {![file exists $lib]} {
    fail "library $lib is missing"
  }
  read_liberty $lib
}
read_sdc $::env(LEVELS_SDC)
unset_timing_derate
set_propagated_clock [all_clocks]
read_spef $::env(LEVELS_SPEF)
sta::find_timing

# the database's cell names carry their brackets escaped already, as get_pins wants them
proc pin_of {inst pin} {
  return [get_pins -quiet "$inst/$pin"]
}

proc arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL"} {
    return ""
  }
  return [expr {([$path arrival] - [[$path start_path] arrival]) * 1e12}]
}

# level of a tree cell from its name: the pin buffer, the trunk by its depth of splits, the taps
# (trunk cells that drive no trunk cell), then the clock gates, branch buffers and leaves
set prefix "clktree_${clock}_"
set trunk {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[regexp "^${prefix}(pin|t\[0-3\]*)(_\\d+)?\$" $name -> path]} {
    dict set trunk $name $path
  }
}
if {[dict size $trunk] == 0} {
  fail "no cell named ${prefix}pin or ${prefix}t* in the database"
}
set parents {}
dict for {name path} $trunk {
  if {$path ne "pin" && $path ne "t"} {
    lappend parents [string range $path 0 end-1]
  } elseif {$path eq "t"} {
    lappend parents pin
  }
}
set levels [dict create]
dict for {name path} $trunk {
  if {$path eq "pin"} {
    set level "0 pin buffer"
  } elseif {$path ni $parents} {
    set level "9 tap"
  } else {
    set level [format "%d trunk, depth %d" [expr {[string length $path]}] [expr {[string length $path] - 1}]]
  }
  dict lappend levels $level $name
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    set net [[$inst findITerm CLK] getNet]
    if {$net != "NULL" && [string match "${prefix}*" [$net getName]]} {
      dict lappend levels "10 clock gate" $name
    }
  } elseif {[string match "${prefix}*_branch*" $name]} {
    dict lappend levels "10 branch buffer" $name
  } elseif {[string match "${prefix}*_leaf*" $name]} {
    dict lappend levels "11 leaf" $name
  }
}

# sinks: register and SRAM clock pins that the leaves drive
set sink_pins {}
foreach name [dict get $levels "11 leaf"] {
  set inst [$block findInst $name]
  set net [[$inst findITerm Y] getNet]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] || [$iterm getIoType] eq "INPUT"} {
      lappend sink_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
    }
  }
}

puts [format "%-22s %6s %9s %9s %9s %9s %9s" level cells earliest mean latest "cell" "wire"]
set order [lsort -dictionary [dict keys $levels]]
foreach level $order {
  set names [dict get $levels $level]
  set arrivals {}
  set cell_delays {}
  set wire_delays {}
  foreach name $names {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    set in_pin [expr {[string match ICG* $master] ? "CLK" : "A"}]
    set out_pin [expr {[string match ICG* $master] ? "GCLK" : "Y"}]
    set out [pin_of $name $out_pin]
    set in [pin_of $name $in_pin]
    if {$out eq "" || $in eq ""} {
      fail "pins of $name not found"
    }
    set a_out [arrival $out]
    set a_in [arrival $in]
    if {$a_out eq "" || $a_in eq ""} {
      fail "no clock arrival at $name"
    }
    lappend arrivals $a_out
    lappend cell_delays [expr {$a_out - $a_in}]
    set driver [[[$inst findITerm $in_pin] getNet] getFirstOutput]
    if {$driver != "NULL"} {
      set drv [pin_of [[$driver getInst] getName] [[$driver getMTerm] getName]]
      if {$drv ne ""} {
        lappend wire_delays [expr {$a_in - [arrival $drv]}]
      }
    }
  }
  set sorted [lsort -real $arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  set cell_mean [expr {[tcl::mathop::+ {*}$cell_delays] / [llength $cell_delays]}]
  set wire_mean [expr {[llength $wire_delays] ? [tcl::mathop::+ {*}$wire_delays] / [llength $wire_delays] : 0.0}]
  puts [format "%-22s %6d %9.1f %9.1f %9.1f %9.1f %9.1f" [lrange $level 1 end] [llength $names] \
    [lindex $sorted 0] $mean [lindex $sorted end] $cell_mean $wire_mean]
}
set arrivals {}
foreach name $sink_pins {
  set pin [pin_of {*}$name]
  if {$pin eq ""} {
    fail "sink pin $name not found"
  }
  set value [arrival $pin]
  if {$value ne ""} {
    lappend arrivals $value
  }
}
if {[llength $arrivals] == 0} {
  fail "no arrival at any sink"
}
set sorted [lsort -real $arrivals]
puts [format "%-22s %6d %9.1f %9.1f %9.1f" "sink pins" [llength $arrivals] [lindex $sorted 0] \
  [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [lindex $sorted end]]
