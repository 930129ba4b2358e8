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
