# timing repair on the built tree
# port budgets follow the tree's mean arrival, so the constraints are read again once it exists
set ::clock_tree_built 1
source [file join $::env(PBCH_CONSTRAINTS) flow.sdc]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# enable and test-enable nets
# the gate clones add their ENA and SE pins to the nets of their originals, and scan_en reached
# about 500 more pins, so those nets are repaired for slew and load before timing repair
repair_design_helper
detailed_placement
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
