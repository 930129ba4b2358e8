# scan flop swap
# every DFFHQNx<n> becomes SDFHx<n> under the same name. both have only QN and
# the same next state for SE = 0, so the function is unchanged. SE and SI are
# tied low in groups until the chains are stitched.
set block [ord::get_db_block]
set db [ord::get_db]
set tie_master_name [lindex $::env(TIELO_CELL_AND_PORT) 0]
set tie_port [lindex $::env(TIELO_CELL_AND_PORT) 1]
set tie_master [$db findMaster $tie_master_name]
set group_size 16

set plain {}
set stray {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^DFFHQNx[123]_ASAP7_75t_(L|R|SL)$} $master_name]} {
    lappend plain [$inst getName]
  } elseif {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    lappend stray "[$inst getName] ($master_name)"
  }
}
if {[llength $stray] > 0} {
  foreach line [lrange $stray 0 19] {
    utl::warn FLW 901 "no scan twin: $line"
  }
  utl::error FLW 902 "[llength $stray] sequential cells have no scan twin"
}

set swapped 0
set tie_net NULL
foreach name [lsort $plain] {
  set inst [$block findInst $name]
  set master_name [[$inst getMaster] getName]
  regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavour
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$scan_master == "NULL"} {
    utl::error FLW 903 "SDFHx${drive}_ASAP7_75t_$flavour is not loaded"
  }

  set nets {}
  foreach term {D CLK QN} {
    dict set nets $term [[$inst findITerm $term] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {term net} $nets {
    if {$net != "NULL"} {
      [$scan_inst findITerm $term] connect $net
    }
  }

  if {$swapped % $group_size == 0} {
    set index [expr {$swapped / $group_size}]
    set tie_inst [odb::dbInst_create $block $tie_master scan_tie_$index]
    set tie_net [odb::dbNet_create $block scan_tie_net_$index]
    [$tie_inst findITerm $tie_port] connect $tie_net
  }
  [$scan_inst findITerm SE] connect $tie_net
  [$scan_inst findITerm SI] connect $tie_net
  incr swapped
}

utl::report "scan plan: [llength $plain] flops swapped to SDFH, [expr {($swapped + $group_size - 1) / $group_size}] tie cells"
