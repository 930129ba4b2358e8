# implementation constraints
# the functional constraints with scan_en left free, so that placement, tree and route repair also see
# the shift paths through the scan inputs. sign-off holds scan_en by case analysis in each mode.
source [file join $::env(PBCH_CONSTRAINTS) func.sdc]
unset_case_analysis [get_ports scan_en]

# scan enable
# scan_en is static in both modes and changes only between them, with the clocks stopped, so its
# paths get the shift period as a bound. the bound keeps them constrained, and their hold and slew
# repaired, without sizing a tree of 14,500 loads for one core cycle.
set_input_delay {*}$core_clock -max 500 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]
set_max_delay 10000 -from [get_ports scan_en]

# leaf loop
# the candidate update, the penalty sum and the pruning compare keep 80 ps of setup slack for the
# saturation change that is planned on them. implementation only: sign-off times them at the period.
set leaf_loop [get_pins -quiet {u_dec.cand_metric*/D u_dec.metric*/D u_dec.penalty[*/D u_dec.u_sort.beats_q*/D}]
if {[llength $leaf_loop] > 0} {
  set_max_delay [expr {1250 - 35 - 80}] -to $leaf_loop
}
