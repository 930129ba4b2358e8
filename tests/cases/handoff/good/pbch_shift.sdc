# shift.sdc resolved on the final database of pbch_top
create_clock -name clk -period 10000 [get_ports clk]
set_case_analysis 1 [get_ports scan_en]
set_propagated_clock [all_clocks]
set core_clock [list -clock clk -reference_pin [get_pins {chain0/CLK}]]
set_input_delay {*}$core_clock -max 500 [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_in[*]}]
