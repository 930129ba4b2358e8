# setup repair at placement (POST_RESIZE_TCL)
# the placed netlist is timed with ideal clocks and placement parasitics. the decoder's longest
# paths, from a path pointer through the crossbar into the result word, read about 100 ps short
# after repair_design alone. repair_timing here takes them within the placed target before the
# tree; the tree stage repairs again against the built tree. hold waits for the tree.
estimate_parasitics -placement
report_worst_slack -max
report_tns
repair_timing_helper -setup
report_worst_slack -max
report_tns
