create_clock -name clk -period 1250 [get_ports {clk}]
set_max_delay\
    -to [list [get_pins {u_dec.metric[0]$_DFF_P_/D}]\
           [get_pins {u_ring.cfg[1]$_DFF_P_/D}]] 1135.0000
