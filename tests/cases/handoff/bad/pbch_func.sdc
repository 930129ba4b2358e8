# func.sdc resolved on the final database of pbch_top
create_clock -name clk -period 1250 [get_ports clk]
set_case_analysis 0 [get_ports scan_en]
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set_input_delay {*}$core_clock -max 500 [get_ports {scan_in[*]}]
set_input_delay {*}$core_clock -min 0 [get_ports {scan_in[*]}]
