utl::set_metrics_stage "cts__{}"
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables cts
load_design 3_place.odb 3_place.sdc

# clock wire estimate
# the platform estimates clock wires at 51 ohm/um, but the trunks run on M5 to M7 (19 ohm/um on M5)
set_wire_rc -clock -layer M5
set_dont_use $::env(DONT_USE_CELLS)

if {[catch {source [file join $::env(PBCH_FLOW) clock_tree.tcl]} message]} {
  puts $::errorInfo
  exit 1
}

# clock nets get no wire estimate while their clocks are ideal
set_propagated_clock [all_clocks]
estimate_parasitics -placement
tree_balance clk
tree_balance ring_clk
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/4_1_tree.odb
if {[info exists ::env(PBCH_CTS_TREE_ONLY)] && $::env(PBCH_CTS_TREE_ONLY)} {
  exit
}

source [file join $::env(PBCH_FLOW) cts_post.tcl]

orfs_write_db $::env(RESULTS_DIR)/4_1_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
