# implementation constraints
# the functional constraints with scan_en left free, so that placement, tree and route repair also see
# the shift paths through the scan inputs. sign-off holds scan_en by case analysis in each mode.
source [file join $::env(PBCH_CONSTRAINTS) func.sdc]
unset_case_analysis [get_ports scan_en]

# scan enable
# it settles within a core period of the mean clock arrival, like the other core-clock inputs
set_input_delay {*}$core_clock -max 500 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]
