create_clock -name clk -period 1000 [get_ports clk]
create_clock -name ring_clk -period 4000 [get_ports ring_clk]
set_clock_groups -asynchronous -group clk -group ring_clk

set_input_delay 200 -clock clk [get_ports {din[*] rst_n}]
set_output_delay 200 -clock clk [get_ports {dout[*]}]
set_input_delay 800 -clock ring_clk [get_ports ring_si]
set_output_delay 800 -clock ring_clk [get_ports ring_so]
