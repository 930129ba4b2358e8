# timing eco on the routed database
# the misses left after detailed routing are repaired against extracted parasitics. unchanged cells
# stay where they are, and only the nets whose pins changed or moved are routed again.
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)

utl::report "eco: before"
report_worst_slack -max
report_worst_slack -min
report_tns

if {[sta::worst_slack_cmd max] >= 0.0 && [sta::worst_slack_cmd min] >= 0.0} {
  utl::report "eco: nothing to repair"
  return
}

# state before the repair
proc net_signature {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend pins "[$inst getName]/[[$iterm getMTerm] getName]/[[$inst getMaster] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [join [lsort $pins] " "]
}

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
set signatures [dict create]
foreach net [$block getNets] {
  if {![$net isSpecial]} {
    dict set signatures [$net getName] [net_signature $net]
  }
}

global_route -start_incremental
repair_timing_helper

# only new and resized cells are legalized
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] == [[$inst getMaster] getName]
      && [$inst getPlacementStatus] == "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# wires of touched nets
set touched 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] == "NULL"} {
    continue
  }
  set name [$net getName]
  if {![dict exists $signatures $name] || [dict get $signatures $name] != [net_signature $net]} {
    odb::dbWire_destroy [$net getWire]
    incr touched
  }
}
global_route -end_incremental
utl::report "eco: $touched nets routed again"

detailed_route -output_drc $::env(REPORTS_DIR)/5_3_eco_drc.rpt -verbose 1
global_connect

extract_parasitics -ext_model_file $::env(RCX_RULES)
utl::report "eco: after"
report_worst_slack -max
report_worst_slack -min
report_tns
