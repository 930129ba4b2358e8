proc fail {message} {
  puts "closure_slack: FAIL $message"
  exit 1
}

proc setting {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

set root [file dirname [file dirname [file normalize [info script]]]]
set odb_file [setting CHECK_ODB ""]
set spef_file [setting CHECK_SPEF ""]
set sdc_file [setting CHECK_SDC [file join $root constraints func.sdc]]
if {$odb_file eq "" || ![file exists $odb_file]} {
  fail "database '$odb_file' (CHECK_ODB) is missing"
}
if {$spef_file eq "" || ![file exists $spef_file]} {
  fail "slow corner parasitics '$spef_file' (CHECK_SPEF) are missing"
}
if {![file exists $sdc_file]} {
  fail "constraints '$sdc_file' (CHECK_SDC) are missing"
}
set rst_file [setting CHECK_RST ""]
set platform [file join [setting FLOW_HOME /opt/orfs/flow] platforms asap7]
set lib_dir [file join $platform lib NLDM]

# leaf-loop stages as endpoint pin patterns
# the bracket keeps u_dec.penalty_add, the control flop of the metric add, out of the penalty sum
set leaf_groups [setting CHECK_LEAF_GROUPS {
  "candidate update" {u_dec.cand_metric[*/D u_dec.metric[*/D}
  "penalty sum" {u_dec.penalty[*/D}
  "pruning compare" {u_dec.u_sort.beats_q[*/D}
}]

read_db $odb_file
set block [ord::get_db_block]
if {$block eq "NULL"} {
  fail "$odb_file holds no block"
}

# flavours and macros in use
set flavours {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> tag] && $tag ni $flavours} {
    lappend flavours $tag
  }
  if {[$master isBlock]} {
    dict set macros [$inst getName] $name
  }
}
if {$flavours eq {}} {
  fail "$odb_file uses no ASAP7 standard cells"
}
set macro_masters [lsort -unique [dict values $macros]]

# slow corner libraries
# the file list is the platform's WC_NLDM_LIB_FILES_T. standard cells are read ahead of the macros,
# whose views are in ns, so that the time unit stays at 1 ps.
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

# leaf-loop endpoints
set groups {}
set unmatched {}
foreach {label patterns} $leaf_groups {
  set pins {}
  foreach pattern $patterns {
    foreach pin [get_pins -quiet $pattern] {
      dict set pins [get_full_name $pin] $pin
    }
  }
  if {[dict size $pins] == 0} {
    lappend unmatched "$label ([join $patterns {, }])"
  }
  dict set groups $label [list $patterns [dict values $pins]]
}
if {$unmatched ne {}} {
  fail "no endpoint matches [join $unmatched {; }]"
}
if {[dict size $macros] == 0} {
  fail "$odb_file holds no SRAM macro"
}

# parasitics
# a loaded net without parasitics would be timed as an ideal wire. the tree's dummy loads drive
# nothing, so a driver counts only when its net has loads.
read_spef $spef_file
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation]} {
  fail "parasitic annotation report not understood"
}
set bare 0
set in_list 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {[regexp {^Found} $name]} {
    set in_list [regexp {^Found \d+ unannotated drivers} $name]
    continue
  }
  if {!$in_list || $name eq ""} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    incr bare
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]] > 0} {
    incr bare
  }
}
if {$bare > 0} {
  fail "$bare loaded nets have no parasitics in [file tail $spef_file]"
}

# constraints as signed off, clocks propagated
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

puts "closure_slack: [file tail $odb_file], [file tail $spef_file], [file tail $sdc_file], slow corner (SS),\
  flavours $flavours, macros $macro_masters"
puts "worst setup slack of the design [ps [sta::worst_slack_cmd max]] ps"

proc worst_ends {args} {
  set ends {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 {*}$args] {
    set endpoint [get_full_name [get_property $path_end endpoint]]
    if {![dict exists $ends $endpoint] || [$path_end slack] < [[dict get $ends $endpoint] slack]} {
      dict set ends $endpoint $path_end
    }
  }
  set worst ""
  dict for {endpoint path_end} $ends {
    if {$worst eq "" || [$path_end slack] < [$worst slack]} {
      set worst $path_end
    }
  }
  return [list [dict size $ends] $worst]
}

# leaf loop
set leaf_rows {}
puts "\nleaf loop, setup at SS"
puts [format "  %-18s %9s %9s  %s" stage endpoints "slack ps" "endpoint / startpoint"]
dict for {label entry} $groups {
  lassign $entry patterns pins
  lassign [worst_ends -to $pins] timed worst
  if {$worst eq ""} {
    fail "$label: none of [llength $pins] endpoints is timed"
  }
  set endpoint [get_full_name [get_property $worst endpoint]]
  set startpoint [get_full_name [get_property $worst startpoint]]
  set count [llength $pins]
  if {$timed != $count} {
    set count "$timed of [llength $pins]"
  }
  puts [format "  %-18s %9s %9s  %s" $label $count [ps [$worst slack]] $endpoint]
  puts [format "  %-18s %9s %9s  from %s" "" "" "" $startpoint]
  lappend leaf_rows [list $label [join $patterns " "] $count [ps [$worst slack]] $endpoint $startpoint]
}

# ss to tt delay ratio of common cells
proc liberty_text {file} {
  set handle [open $file rb]
  if {[string match *.gz $file]} {
    zlib push gunzip $handle
  }
  set text [read $handle]
  close $handle
  return $text
}

proc interval {index value} {
  set last [expr {[llength $index] - 2}]
  for {set i 0} {$i < $last} {incr i} {
    if {$value <= [lindex $index $i+1]} {
      break
    }
  }
  return $i
}

# bilinear in the table, extrapolated from the end intervals as the timer does
proc table_value {index1 index2 rows x y} {
  set i [interval $index1 $x]
  set j [interval $index2 $y]
  set u [expr {($x - [lindex $index1 $i]) / double([lindex $index1 $i+1] - [lindex $index1 $i])}]
  set v [expr {($y - [lindex $index2 $j]) / double([lindex $index2 $j+1] - [lindex $index2 $j])}]
  return [expr {(1 - $u) * (1 - $v) * [lindex $rows $i $j] + (1 - $u) * $v * [lindex $rows $i $j+1]
    + $u * (1 - $v) * [lindex $rows $i+1 $j] + $u * $v * [lindex $rows $i+1 $j+1]}]
}

proc numbers {text} {
  return [split [string map {" " ""} $text] ,]
}

proc cell_delays {text cell slew load} {
  set start [string first "cell ($cell)" $text]
  if {$start < 0} {
    return {}
  }
  set end [string first "\n  cell (" $text [expr {$start + 1}]]
  if {$end < 0} {
    set end end
  }
  set delays {}
  set table {cell_(?:rise|fall) \([^)]*\) \{\s*index_1 \("([^"]*)"\);\s*index_2 \("([^"]*)"\);\s*values \(([^)]*)\)}
  foreach {-> index1 index2 values} [regexp -all -inline $table [string range $text $start $end]] {
    set rows {}
    foreach {-> row} [regexp -all -inline {"([^"]*)"} $values] {
      lappend rows [numbers $row]
    }
    lappend delays [table_value [numbers $index1] [numbers $index2] $rows $slew $load]
  }
  return $delays
}

set ratio_slew [setting CHECK_RATIO_SLEW 20]
set ratio_load [setting CHECK_RATIO_LOAD 2.88]
set common_cells {INVx1 INVx2 BUFx2 BUFx4 NAND2xp5 NAND3xp33 NOR2xp33 NOR3xp33 AND2x2 OR2x2 XOR2xp5 XNOR2xp5}
set ratios {}
set by_flavour {}
foreach tag $flavours {
  set text {SS "" TT ""}
  foreach file $template {
    if {![regexp {_(INVBUF|SIMPLE)_} $file]} {
      continue
    }
    set slow [string map [list {$(LIB_DIR)} $lib_dir PLACEHOLDER $tag] $file]
    set typical [string map {_SS_ _TT_} $slow]
    if {![file exists $typical]} {
      fail "typical library $typical is missing"
    }
    dict append text SS [liberty_text $slow]
    dict append text TT [liberty_text $typical]
  }
  set flavour_ratios {}
  foreach cell $common_cells {
    set name ${cell}_ASAP7_75t_$tag
    set slow [cell_delays [dict get $text SS] $name $ratio_slew $ratio_load]
    set typical [cell_delays [dict get $text TT] $name $ratio_slew $ratio_load]
    if {[llength $slow] == 0 || [llength $slow] != [llength $typical]} {
      fail "no matching SS and TT delay tables for $name"
    }
    foreach a $slow b $typical {
      lappend flavour_ratios [expr {$a / $b}]
    }
  }
  dict set by_flavour $tag [expr {[tcl::mathop::+ {*}$flavour_ratios] / [llength $flavour_ratios]}]
  lappend ratios {*}$flavour_ratios
}
set ratio [expr {[tcl::mathop::+ {*}$ratios] / [llength $ratios]}]
set ratio_note [format "SS/TT delay ratio %.3f: mean of %d rise and fall delays (%s in flavours %s) at %s ps input slew and %s fF load, INVBUF and SIMPLE libraries" \
  $ratio [llength $ratios] [join $common_cells ", "] $flavours $ratio_slew $ratio_load]
puts "\n$ratio_note"
dict for {tag value} $by_flavour {
  puts [format "  %-3s %.3f" $tag $value]
}

# macro reads
# a read path starts at the macro's output pin. its clock-to-output delay is taken from the path
# itself, so the derate in force shows beside the slack.
proc read_delay {path_end} {
  set startpoint [get_property $path_end startpoint]
  set instance [get_full_name [$startpoint instance]]
  sta::redirect_string_begin
  report_checks -path_delay max -through $startpoint -to [get_property $path_end endpoint] -format json
  set text [sta::redirect_string_end]
  set arrivals {}
  foreach {-> pin time} [regexp -all -inline {"pin": "([^"]*)",[^\}]*?"arrival": ([-0-9.eE+]+)} $text] {
    dict set arrivals $pin $time
  }
  set output [get_full_name $startpoint]
  set clock_pin ""
  foreach pin [dict keys $arrivals] {
    if {[string first "$instance/" $pin] == 0 && $pin ne $output} {
      set clock_pin $pin
    }
  }
  if {$clock_pin eq "" || ![dict exists $arrivals $output]} {
    fail "no read arc of $instance on its worst path"
  }
  return [expr {[dict get $arrivals $output] - [dict get $arrivals $clock_pin]}]
}

proc macro_reads {macros} {
  set found {}
  dict for {name master} $macros {
    set clock_pins {}
    foreach pin [get_pins -of_objects [get_cells $name]] {
      set port [$pin liberty_port]
      if {$port ne "NULL" && [get_property $pin direction] eq "input" && [get_property $port is_clock]} {
        lappend clock_pins $pin
      }
    }
    if {$clock_pins eq {}} {
      fail "macro $name has no clock pin"
    }
    lassign [worst_ends -from $clock_pins] count worst
    if {$worst eq ""} {
      fail "no timed path starts at macro $name"
    }
    # a later search frees the path ends, so read_delay comes last
    set slack [$worst slack]
    set endpoint [get_full_name [get_property $worst endpoint]]
    dict set found $name [list $count $slack [read_delay $worst] $endpoint]
  }
  return $found
}

set timed [macro_reads $macros]
set macro_cells [get_lib_cells [lmap master $macro_masters { string cat */$master }]]
set_timing_derate -late -cell_delay $ratio $macro_cells
set scaled [macro_reads $macros]

puts [format "\nmacro reads, setup at SS; scaled: macro cell delay derate %.3f in place of the SDC's" $ratio]
puts [format "  %-28s %-16s %9s %9s %9s %9s %9s  %s" macro master endpoints "slack ps" "read ps" "scaled" "read ps" "worst endpoint (timed / scaled)"]
set macro_rows {}
set read_delays {}
set scaled_delays {}
dict for {name master} $macros {
  lassign [dict get $timed $name] count slack delay endpoint
  lassign [dict get $scaled $name] -> scaled_slack scaled_delay scaled_endpoint
  puts [format "  %-28s %-16s %9d %9s %9s %9s %9s  %s" $name $master $count [ps $slack] [ps $delay] \
    [ps $scaled_slack] [ps $scaled_delay] $endpoint]
  if {$scaled_endpoint ne $endpoint} {
    puts [format "  %-28s %-16s %9s %9s %9s %9s %9s  %s" "" "" "" "" "" "" "" $scaled_endpoint]
  }
  lappend macro_rows [list $name $master $count [ps $slack] [ps $scaled_slack]]
  lappend read_delays [ps $delay]
  lappend scaled_delays [ps $scaled_delay]
}

# run record rows
proc list_table {title headers rows} {
  set lines [list ".. list-table:: $title" "   :header-rows: 1" ""]
  foreach row [linsert $rows 0 $headers] {
    set first 1
    foreach cell $row {
      lappend lines "   [expr {$first ? {*} : { }}] - $cell"
      set first 0
    }
  }
  return [join $lines \n]
}

proc literal {text} {
  return "``$text``"
}

set source "[file tail $odb_file], [file tail $spef_file], [file tail $sdc_file]"
set rst [list_table "Leaf-loop setup slack at SS ($source)" \
  {Stage Endpoints {Worst slack (ps)} Endpoint Startpoint} \
  [lmap row $leaf_rows {
    lassign $row label patterns count slack endpoint startpoint
    list "$label ([literal $patterns])" $count $slack [literal $endpoint] [literal $startpoint]
  }]]
append rst \n\n [list_table "Macro-read setup slack at SS ($source)" \
  [list Macro Master Endpoints {Worst slack as timed (ps)} [format "Worst slack, read scaled by %.3f (ps)" $ratio]] \
  [lmap row $macro_rows {
    lassign $row name master count slack scaled_slack
    list [literal $name] [literal $master] $count $slack $scaled_slack
  }]]
proc span {values} {
  set values [lsort -real -unique $values]
  if {[llength $values] == 1} {
    return "[lindex $values 0] ps"
  }
  return "[lindex $values 0] to [lindex $values end] ps"
}

append rst \n\n "The scaled read replaces the SDC's late cell delay derate on the macros by the $ratio_note.\
  The read delay (clock to output) on the worst path of each macro is [span $read_delays] as timed\
  and [span $scaled_delays] scaled."
puts "\n$rst\n"
if {$rst_file ne ""} {
  set handle [open $rst_file w]
  puts $handle $rst
  close $handle
}

puts "closure_slack: done, [dict size $groups] leaf-loop groups and [dict size $macros] macros"
