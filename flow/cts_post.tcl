# timing repair on the built tree
# port budgets follow the tree's mean arrival, so the constraints are read again once it exists
set ::clock_tree_built 1
source [file join $::env(PBCH_CONSTRAINTS) flow.sdc]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
