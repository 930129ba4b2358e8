check,check_status,item,item_status,text
lock,n/a,,n/a,
design,pass,keys,pass,0 keys missing from the design's JSON
design,pass,files,pass,0 named files do not exist
design,pass,platform,pass,"platform is asap7, the kit asap7 (a second kit takes its own designs/NAME.json)"
design,pass,macros,pass,"0 macros of the RTL are missing from ""macros"""
design,pass,ports,pass,0 ports are neither scalars nor packed vectors
design,pass,clocks,pass,"0 clocks lack a port that is an input of the top, period_ns or target_ns"
design,pass,resets,pass,"0 resets lack a port that is an input of the top, or active (""low"" or ""high"")"
design,pass,rtl/system_tasks,pass,0 system tasks outside assertions
design,pass,rtl/tool_switches,pass,"0 places where one tool reads other code than another, assertions aside"
design,pass,bench/runs,pass,12 runs (at most 12)
design,pass,bench/parameters,pass,0 overrides of the design's parameters
design,pass,bench/inside,pass,0 places where the bench reaches inside the design
design,pass,bench/dpi,pass,0 calls out of SystemVerilog
design,pass,bench/writes,pass,0 places where the bench writes a file
bench,pass,run/test=workload,pass,BENCH PASS
bench,pass,run/test=lmax,pass,BENCH PASS
bench,pass,run/test=offsets,pass,BENCH PASS
bench,pass,run/test=order,pass,BENCH PASS
bench,pass,run/test=framing,pass,BENCH PASS
bench,pass,"run/test=backpressure,seed=3",pass,BENCH PASS
bench,pass,run/test=ring,pass,BENCH PASS
bench,pass,run/test=core_reset,pass,BENCH PASS
bench,pass,run/test=ring_reset,pass,BENCH PASS
bench,pass,"run/test=min_resets,seed=1",pass,BENCH PASS
bench,pass,"run/test=min_resets,seed=2",pass,BENCH PASS
bench,pass,run/test=second_crc,pass,BENCH PASS
bench,pass,dut,pass,"pbch_top must stand once, as dut; found: pbch_tb.dut"
bench,pass,clock/clk,pass,period_ns is 1.25; the runs applied 1.25 ns
bench,pass,clock/ring_clk,pass,period_ns is 10.0; the runs applied 10.0 ns
bench,pass,reset,pass,"rst_n is low for 0.148 to 2.91% of a run; some run must apply it, for under half its time"
coverage,pass,pragmas,pass,"0 places switch coverage off, where [[coverage.exclude]] would give the reason"
coverage,pass,exclude/pbch_ctrl/if_(ingesting_==_2'b11)_begin,pass,this exclusion matches 1 points
coverage,pass,lines,pass,"100 % (at least 90), 1762 of 1762 covered"
coverage,pass,branches,pass,"100 % (at least 90), 653 of 653 covered"
mutants,pass,all,pass,"100 % (at least 85), 30 of 30 caught (1 others proved equivalent, 2 set aside)"
mutants,pass,control,pass,"85 % (at least 70), 17 of 20 caught (1 others proved equivalent); see /var/cache/tideway-build/rev_c/signoff/mutants/mutants.csv"
gatesim,pass,synth/test=workload,pass,"passes from seed1, seed2, seed3, ones"
gatesim,pass,synth/test=lmax,pass,"passes from seed1, seed2, seed3, ones"
gatesim,pass,synth/test=offsets,pass,"passes from seed1, seed2, seed3, ones"
gatesim,pass,synth/test=order,pass,"passes from seed1, seed2, seed3, ones"
gatesim,pass,synth/test=framing,pass,"passes from seed1, seed2, seed3, ones"
gatesim,pass,"synth/test=backpressure,seed=3",pass,"passes from seed1, seed2, seed3, ones"
gatesim,pass,synth/test=ring,pass,"passes from seed1, seed2, seed3, ones"
gatesim,pass,synth/test=core_reset,pass,"passes from seed1, seed2, seed3, ones"
gatesim,pass,synth/test=ring_reset,pass,"passes from seed1, seed2, seed3, ones"
gatesim,pass,"synth/test=min_resets,seed=1",pass,"passes from seed1, seed2, seed3, ones"
gatesim,pass,"synth/test=min_resets,seed=2",pass,"passes from seed1, seed2, seed3, ones"
gatesim,pass,synth/test=second_crc,pass,"passes from seed1, seed2, seed3, ones"
gatesim,pass,final/test=workload,pass,"passes from seed1, seed2, seed3, ones"
gatesim,pass,final/test=lmax,pass,"passes from seed1, seed2, seed3, ones"
gatesim,pass,final/test=offsets,pass,"passes from seed1, seed2, seed3, ones"
gatesim,pass,final/test=order,pass,"passes from seed1, seed2, seed3, ones"
gatesim,pass,final/test=framing,pass,"passes from seed1, seed2, seed3, ones"
gatesim,pass,"final/test=backpressure,seed=3",pass,"passes from seed1, seed2, seed3, ones"
gatesim,pass,final/test=ring,pass,"passes from seed1, seed2, seed3, ones"
gatesim,pass,final/test=core_reset,pass,"passes from seed1, seed2, seed3, ones"
gatesim,pass,final/test=ring_reset,pass,"passes from seed1, seed2, seed3, ones"
gatesim,pass,"final/test=min_resets,seed=1",pass,"passes from seed1, seed2, seed3, ones"
gatesim,pass,"final/test=min_resets,seed=2",pass,"passes from seed1, seed2, seed3, ones"
gatesim,pass,final/test=second_crc,pass,"passes from seed1, seed2, seed3, ones"
size,pass,mapped,pass,0 cell types with no Liberty and no [[macro]] entry
size,pass,cells,pass,"1.2465e+05 cells (at most 1.5e+05), buffers and ties aside; 100000 planned"
equiv,pass,ports,pass,the same port bits as the synthesised netlist
equiv,pass,outputs,pass,67 of 67 outputs proved equal to the synthesised netlist
equiv,pass,registers,pass,14461 of 14461 registers' next states proved equal to the synthesised netlist
equiv,pass,clocks,pass,14461 of 14461 registers' clocks and edges proved equal to the synthesised netlist
equiv,pass,resets,pass,14461 of 14461 registers' resets and sets proved equal to the synthesised netlist
equiv,pass,macros,pass,1393 of 1393 macro inputs proved equal to the synthesised netlist
rtl,pass,ports,pass,the same port bits as the RTL
rtl,pass,outputs,pass,67 of 67 outputs proved equal to the RTL
rtl,pass,registers,pass,14547 of 14547 registers' next states proved equal to the RTL
rtl,pass,clocks,pass,14547 of 14547 registers' clocks and edges proved equal to the RTL
rtl,pass,resets,pass,14547 of 14547 registers' resets and sets proved equal to the RTL
rtl,pass,macros,pass,1393 of 1393 macro inputs proved equal to the RTL
structure,pass,latch,pass,0 unlisted latches
structure,pass,loop,pass,0 unlisted combinational loops
structure,pass,constant_output,pass,0 unlisted constant outputs
structure,pass,unread_input,pass,0 unlisted unread inputs
structure,pass,undriven,pass,0 unlisted undriven nets and pins
structure,pass,drivers,pass,0 unlisted nets with drivers that can fight
crossings,pass,clocked/func,pass,0 registers whose clock pin can switch and takes no clock of the SDC
crossings,pass,unlisted/func,pass,0 crossings with no [[crossing]] entry
crossings,pass,synchroniser/u_ring.cfg_ack,pass,5 crossings
crossings,pass,reset/rst_n,pass,1 crossings
crossings,pass,reset/ring_rst_n,pass,1 crossings
crossings,pass,qualified/u_ring.snapshot,pass,132 crossings
crossings,pass,qualified/u_ring.shadow,pass,33 crossings
frozen,pass,ports,pass,0 changes
frozen,pass,pins,pass,0 changes
frozen,pass,pin_order,pass,0 changes
frozen,pass,outline,pass,0 changes
frozen,pass,clock_tree,pass,0 changes
frozen,pass,placement,pass,0 changes
frozen,pass,layer/M8,pass,0 changes
frozen,pass,layer/M9,pass,0 changes
frozen,pass,layer/V7,pass,0 changes
frozen,pass,layer/V8,pass,0 changes
frozen,pass,listed,pass,0 frozen.except names that match no change
placement,pass,placed,pass,0 instances are not placed
placement,pass,inside,pass,0 cells lie outside the die
placement,pass,legal,pass,check_placement: clean
placement,pass,taps,pass,"12.42 um (at most 30), from _133296_ at (211.518, 14.31) to a tap; 0 cells are too far"
macros,pass,inside,pass,0 macros are not placed inside the die
macros,pass,on_grid,pass,0 macros lie off the manufacturing grid of 0.001 um
macros,pass,overlap,pass,0 overlaps
macros,pass,supply/fakeram_256x64,pass,0 faults
macros,pass,lef/fakeram_256x64,pass,0 differences from the LEF that the layout was made with
macros,pass,liberty/fakeram_256x64,pass,0 differences from the LEF
macros,pass,model/fakeram_256x64,pass,0 differences from the LEF
macros,pass,supply/fakeram7_128x64,pass,0 faults
macros,pass,lef/fakeram7_128x64,pass,0 differences from the LEF that the layout was made with
macros,pass,liberty/fakeram7_128x64,pass,0 differences from the LEF
macros,pass,model/fakeram7_128x64,pass,0 differences from the LEF
macros,pass,supply/fakeram7_64x256,pass,0 faults
macros,pass,lef/fakeram7_64x256,pass,0 differences from the LEF that the layout was made with
macros,pass,liberty/fakeram7_64x256,pass,0 differences from the LEF
macros,pass,model/fakeram7_64x256,pass,0 differences from the LEF
grid,pass,nets,pass,0 kinds of supply net are missing
grid,pass,pins,pass,0 supply pins are on no net of their kind (global_connect ties cells that were added late)
grid,pass,ports,pass,0 ports have power and ground crossed
grid,pass,fed/VDD,pass,has a way in
grid,pass,connected/VDD,pass,0 pins and shapes are cut off
grid,pass,fed/VSS,pass,has a way in
grid,pass,connected/VSS,pass,0 pins and shapes are cut off
routing,pass,inside,pass,0 signal nets have a wire or pin wholly outside the die
routing,pass,opens,pass,0 of 151859 signal nets open
routing,pass,rules,pass,0 violations
routing,pass,shorts,pass,0 shorts
routing,pass,top_layer,pass,0 nets above M7
routing,pass,top_supply_layer,pass,0 nets above M9
antenna,n/a,,n/a,
power,pass,annotated,pass,"100 % (at least 95), of 529159 pins"
power,pass,total,pass,"56.98 mW on the run test=workload, mode func, corner TT"
power,pass,period/clk,pass,"the workload test=workload runs clk at 1.25 ns, and the mode func signs it off at 1.25 ns"
power,pass,period/ring_clk,pass,"the workload test=workload runs ring_clk at 10 ns, and the mode func signs it off at 10 ns"
ir,pass,drop/VDD,pass,"0.97357 % (at most 3), 6.81 mV at u_llr1.u_macro (188.612, 12.96)"
ir,pass,drop/VSS,pass,"1.3029 % (at most 3), 9.12 mV at clktree_clk_r0_7_m0_leaf0 (11.664, 170.64)"
drc,pass,gds/wires,pass,"0 wires, vias or pins of the database are missing from the GDS"
drc,pass,gds/cells,pass,0 cells differ between the GDS and the database
drc,pass,deck,pass,ran 258 rules; markers in /var/cache/tideway-build/rev_c/signoff/drc/violations.txt
lvs,pass,gds/wires,pass,"0 wires, vias or pins of the database are missing from the GDS"
lvs,pass,gds/cells,pass,0 cells differ between the GDS and the database
lvs,pass,wells,pass,0 n-wells reach no tap (fill every row)
lvs,pass,devices,pass,0 shapes on device layers are drawn over the cells
lvs,pass,ports,pass,0 of 177 ports lack their label on their pin
lvs,pass,shorts,pass,0 shorts
lvs,pass,opens,pass,0 of 151861 nets open
corners,pass,typical,pass,a typical corner is needed for power and clock slew
corners,pass,used,pass,0 corners are in no mode
corners,pass,files/SS,pass,0 files don't suit a slow corner with max RC (*.spef_extractor rules never do)
corners,pass,files/TT,pass,0 files don't suit a typical corner with nom RC (*.spef_extractor rules never do)
corners,pass,files/FF,pass,0 files don't suit a fast corner with min RC (*.spef_extractor rules never do)
corners,pass,span/func,pass,1 slow corners with max RC and 1 fast ones with min RC (one of each at least)
corners,pass,cells/func,pass,cells take 1.94 times as long at slow as at fast (over 1)
corners,pass,wires/func,pass,wire capacitance is 172.3 pF at slow and 172.3 pF at fast
corners,pass,span/shift,pass,1 slow corners with max RC and 1 fast ones with min RC (one of each at least)
corners,pass,cells/shift,pass,cells take 1.94 times as long at slow as at fast (over 1)
corners,pass,wires/shift,pass,wire capacitance is 172.3 pF at slow and 172.3 pF at fast
parasitics,pass,SS,pass,0 of 151859 loaded nets have no or partial parasitics (unrouted or open?)
parasitics,pass,TT,pass,0 of 151859 loaded nets have no or partial parasitics (unrouted or open?)
parasitics,pass,FF,pass,0 of 151859 loaded nets have no or partial parasitics (unrouted or open?)
slack,pass,setup/func/SS,pass,"0.030316 ns (at least 0), u_dec.comp_word[1]$_SDFF_PN0_/QN to u_dec.g_flop_stage[1].llr[0][11]$_DFFE_PP_/D"
slack,pass,output_setup/func/SS,pass,"0.1894 ns (at least 0), u_ctrl.res_data[44]$_SDFFE_PN0P_/QN to res_data[44]"
slack,pass,hold/func/SS,pass,"0.039518 ns (at least 0), u_dec.u_seq.op_stage_hot[4]$_SDFFE_PN0P_/QN to u_dec.beta_low[92]$_DFF_P_/SI"
slack,pass,output_hold/func/SS,pass,"0.090245 ns (at least 0), u_ring.sr[0]$_SDFF_PN0_/QN to ring_so"
slack,pass,pulse_width/func/SS,pass,"0.56312 ns (at least 0), u_dec.g_flop_stage[2].g_from_macro.g_group[0].group[7][7]$_DFFE_PP_/CLK"
slack,pass,min_period/func/SS,pass,"1.093 ns (at least 0), u_dec.u_llr_a.u_macro/clk"
slack,pass,setup/func/TT,pass,"0.20346 ns (at least 0), res_ready to u_ctrl.res_data[17]$_SDFFE_PN0P_/D"
slack,pass,output_setup/func/TT,pass,"0.29507 ns (at least 0), u_ctrl.res_data[44]$_SDFFE_PN0P_/QN to res_data[44]"
slack,pass,hold/func/TT,pass,"0.025255 ns (at least 0), u_dec.u_seq.op_stage_hot[4]$_SDFFE_PN0P_/QN to u_dec.beta_low[92]$_DFF_P_/SI"
slack,pass,output_hold/func/TT,pass,"0.060371 ns (at least 0), u_ring.sr[0]$_SDFF_PN0_/QN to ring_so"
slack,pass,pulse_width/func/TT,pass,"0.57532 ns (at least 0), u_corr.acc[0][268]$_DFF_P_/CLK"
slack,pass,min_period/func/TT,pass,"1.093 ns (at least 0), u_dec.u_llr_a.u_macro/clk"
slack,pass,setup/func/FF,pass,"0.268 ns (at least 0), res_ready to u_ctrl.res_data[17]$_SDFFE_PN0P_/D"
slack,pass,output_setup/func/FF,pass,"0.35701 ns (at least 0), u_ctrl.res_data[44]$_SDFFE_PN0P_/QN to res_data[44]"
slack,pass,hold/func/FF,pass,"0.009051 ns (at least 0), u_rr.lr_sel$_SDFFE_PN0P_/QN to u_llr1.u_macro/ce_in"
slack,pass,output_hold/func/FF,pass,"0.042063 ns (at least 0), u_ring.sr[0]$_SDFF_PN0_/QN to ring_so"
slack,pass,pulse_width/func/FF,pass,"0.58078 ns (at least 0), u_corr.acc[0][268]$_DFF_P_/CLK"
slack,pass,min_period/func/FF,pass,"1.093 ns (at least 0), u_dec.u_llr_a.u_macro/clk"
slack,pass,setup/shift/SS,pass,"1.0244 ns (at least 0), u_ring.snapshot[55]$_DFFE_PP_/QN to u_ring.status_copy[55]$_SDFF_PN0_/D"
slack,pass,output_setup/shift/SS,pass,"5.3474 ns (at least 0), u_ring.sr[0]$_SDFF_PN0_/QN to ring_so"
slack,pass,hold/shift/SS,pass,"0.039518 ns (at least 0), u_dec.u_seq.op_stage_hot[4]$_SDFFE_PN0P_/QN to u_dec.beta_low[92]$_DFF_P_/SI"
slack,pass,output_hold/shift/SS,pass,"0.090245 ns (at least 0), u_ring.sr[0]$_SDFF_PN0_/QN to ring_so"
slack,pass,pulse_width/shift/SS,pass,"4.9381 ns (at least 0), u_dec.g_flop_stage[2].g_from_macro.g_group[0].group[7][7]$_DFFE_PP_/CLK"
slack,pass,min_period/shift/SS,pass,"9.843 ns (at least 0), u_dec.u_llr_a.u_macro/clk"
slack,pass,setup/shift/TT,pass,"1.0972 ns (at least 0), u_ring.snapshot[55]$_DFFE_PP_/QN to u_ring.status_copy[55]$_SDFF_PN0_/D"
slack,pass,output_setup/shift/TT,pass,"5.3848 ns (at least 0), u_ring.sr[0]$_SDFF_PN0_/QN to ring_so"
slack,pass,hold/shift/TT,pass,"0.025255 ns (at least 0), u_dec.u_seq.op_stage_hot[4]$_SDFFE_PN0P_/QN to u_dec.beta_low[92]$_DFF_P_/SI"
slack,pass,output_hold/shift/TT,pass,"0.060371 ns (at least 0), u_ring.sr[0]$_SDFF_PN0_/QN to ring_so"
slack,pass,pulse_width/shift/TT,pass,"4.9504 ns (at least 0), u_corr.acc[0][268]$_DFF_P_/CLK"
slack,pass,min_period/shift/TT,pass,"9.843 ns (at least 0), u_dec.u_llr_a.u_macro/clk"
slack,pass,setup/shift/FF,pass,"1.1389 ns (at least 0), u_ring.snapshot[55]$_DFFE_PP_/QN to u_ring.status_copy[55]$_SDFF_PN0_/D"
slack,pass,output_setup/shift/FF,pass,"5.406 ns (at least 0), u_ring.sr[0]$_SDFF_PN0_/QN to ring_so"
slack,pass,hold/shift/FF,pass,"0.009051 ns (at least 0), u_rr.lr_sel$_SDFFE_PN0P_/QN to u_llr1.u_macro/ce_in"
slack,pass,output_hold/shift/FF,pass,"0.042063 ns (at least 0), u_ring.sr[0]$_SDFF_PN0_/QN to ring_so"
slack,pass,pulse_width/shift/FF,pass,"4.9559 ns (at least 0), u_corr.acc[0][268]$_DFF_P_/CLK"
slack,pass,min_period/shift/FF,pass,"9.843 ns (at least 0), u_dec.u_llr_a.u_macro/clk"
clocks,pass,tree/func,pass,14472 clock pins
clocks,pass,port_skew/func/SS/clk,pass,"0.017684 ns (at most 0.0625), u_chest.prod[1][138]$_DFF_P_/CLK at 0.2429, mean 0.2606; 0 of 192 port registers over"
clocks,pass,port_skew/func/SS/ring_clk,pass,"0.0071404 ns (at most 0.5), u_ring.sr[161]$_SDFF_PN0_/CLK at 0.09883, mean 0.106; 0 of 242 port registers over"
clocks,pass,slew/func/TT,pass,"38.258 ps (at most 60), u_corr.acc[0][268]$_DFF_P_/CLK; 0 of 14461 pins over"
clocks,pass,port_skew/func/TT/clk,pass,"0.013907 ns (at most 0.0625), u_chest.prod[1][138]$_DFF_P_/CLK at 0.1917, mean 0.2056; 0 of 192 port registers over"
clocks,pass,port_skew/func/TT/ring_clk,pass,"0.0059541 ns (at most 0.5), u_ring.sr[161]$_SDFF_PN0_/CLK at 0.07434, mean 0.08029; 0 of 242 port registers over"
clocks,pass,port_skew/func/FF/clk,pass,"0.012069 ns (at most 0.0625), u_chest.prod[1][138]$_DFF_P_/CLK at 0.1653, mean 0.1774; 0 of 192 port registers over"
clocks,pass,port_skew/func/FF/ring_clk,pass,"0.0055474 ns (at most 0.5), u_ring.sr[161]$_SDFF_PN0_/CLK at 0.0615, mean 0.06705; 0 of 242 port registers over"
clocks,pass,tree/shift,pass,14472 clock pins
clocks,pass,port_skew/shift/SS/clk,pass,"0.017684 ns (at most 0.5), u_chest.prod[1][138]$_DFF_P_/CLK at 0.2429, mean 0.2606; 0 of 192 port registers over"
clocks,pass,port_skew/shift/SS/ring_clk,pass,"0.0071404 ns (at most 0.5), u_ring.sr[161]$_SDFF_PN0_/CLK at 0.09883, mean 0.106; 0 of 242 port registers over"
clocks,pass,slew/shift/TT,pass,"38.258 ps (at most 60), u_corr.acc[0][268]$_DFF_P_/CLK; 0 of 14461 pins over"
clocks,pass,port_skew/shift/TT/clk,pass,"0.013907 ns (at most 0.5), u_chest.prod[1][138]$_DFF_P_/CLK at 0.1917, mean 0.2056; 0 of 192 port registers over"
clocks,pass,port_skew/shift/TT/ring_clk,pass,"0.0059541 ns (at most 0.5), u_ring.sr[161]$_SDFF_PN0_/CLK at 0.07434, mean 0.08029; 0 of 242 port registers over"
clocks,pass,port_skew/shift/FF/clk,pass,"0.012069 ns (at most 0.5), u_chest.prod[1][138]$_DFF_P_/CLK at 0.1653, mean 0.1774; 0 of 192 port registers over"
clocks,pass,port_skew/shift/FF/ring_clk,pass,"0.0055474 ns (at most 0.5), u_ring.sr[161]$_SDFF_PN0_/CLK at 0.0615, mean 0.06705; 0 of 242 port registers over"
electrical,pass,slew/func/SS,pass,0 pins over; worst _253828_/B2 0.2691 ns (at most 0.32)
electrical,pass,capacitance/func/SS,pass,0 pins over; worst _207909_/Y 14.63 fF (at most 23.04)
electrical,pass,slew/func/TT,pass,0 pins over; worst _253828_/B2 0.2607 ns (at most 0.32)
electrical,pass,capacitance/func/TT,pass,0 pins over; worst _207909_/Y 15.02 fF (at most 23.04)
electrical,pass,slew/func/FF,pass,0 pins over; worst _253828_/B2 0.2631 ns (at most 0.32)
electrical,pass,capacitance/func/FF,pass,0 pins over; worst _207909_/Y 15.59 fF (at most 23.04)
electrical,pass,slew/shift/SS,pass,0 pins over; worst _253828_/B2 0.2691 ns (at most 0.32)
electrical,pass,capacitance/shift/SS,pass,0 pins over; worst _207909_/Y 14.63 fF (at most 23.04)
electrical,pass,slew/shift/TT,pass,0 pins over; worst _253828_/B2 0.2607 ns (at most 0.32)
electrical,pass,capacitance/shift/TT,pass,0 pins over; worst _207909_/Y 15.02 fF (at most 23.04)
electrical,pass,slew/shift/FF,pass,0 pins over; worst _253828_/B2 0.2631 ns (at most 0.32)
electrical,pass,capacitance/shift/FF,pass,0 pins over; worst _207909_/Y 15.59 fF (at most 23.04)
electrical,pass,port_buffers,pass,0 ports meet logic with no buffer or pad between
sdc,pass,read/func,pass,holds at 3 corners
sdc,pass,no_help/func,pass,holds at 3 corners
sdc,pass,derate/func,pass,holds at 3 corners
sdc,pass,period/func,pass,holds at 3 corners
sdc,pass,uncertainty/func,pass,holds at 3 corners
sdc,pass,input_delay/func,pass,holds at 3 corners
sdc,pass,output_delay/func,pass,holds at 3 corners
sdc,pass,driver/func,pass,holds at 3 corners
sdc,pass,load/func,pass,holds at 3 corners
sdc,pass,read/shift,pass,holds at 3 corners
sdc,pass,no_help/shift,pass,holds at 3 corners
sdc,pass,derate/shift,pass,holds at 3 corners
sdc,pass,period/shift,pass,holds at 3 corners
sdc,pass,uncertainty/shift,pass,holds at 3 corners
sdc,pass,input_delay/shift,pass,holds at 3 corners
sdc,pass,output_delay/shift,pass,holds at 3 corners
sdc,pass,driver/shift,pass,holds at 3 corners
sdc,pass,load/shift,pass,holds at 3 corners
sdc,pass,target/clk,pass,"1.25 ns (at most 1.25), the shortest period of any mode, against the design's target_ns"
sdc,pass,target/ring_clk,pass,"10 ns (at most 10), the shortest period of any mode, against the design's target_ns"
sdc,pass,unmatched,pass,0 tighter limits bind nothing (optional = true where only some variants have it)
constrained,pass,views,pass,0 cells or macros on signal nets have no Liberty view
constrained,pass,input_delay/func,pass,0 inputs have no set_input_delay
constrained,pass,output_delay/func,pass,0 outputs have no set_output_delay
constrained,pass,clock/func,pass,0 register clock pins have no clock
constrained,pass,endpoints/func,pass,0 endpoints are unconstrained
constrained,pass,loops/func,pass,"0 arcs, at which the timer cuts a loop, have no set_disable_timing"
constrained,pass,generated_clocks/func,pass,0 generated clocks don't reach their master
constrained,pass,crossings/func,pass,every path between clocks is timed or bounded
constrained,pass,input_delay/shift,pass,0 inputs have no set_input_delay
constrained,pass,output_delay/shift,pass,0 outputs have no set_output_delay
constrained,pass,clock/shift,pass,0 register clock pins have no clock
constrained,pass,endpoints/shift,pass,0 endpoints are unconstrained
constrained,pass,loops/shift,pass,"0 arcs, at which the timer cuts a loop, have no set_disable_timing"
constrained,pass,generated_clocks/shift,pass,0 generated clocks don't reach their master
constrained,pass,crossings/shift,pass,every path between clocks is timed or bounded
constrained,pass,inputs,pass,0 inputs are cut in every mode (give an asynchronous one a set_max_delay)
constrained,pass,port_hold,pass,"0 ports are timed against a clock for setup, with hold cut (give an asynchronous one a set_max_delay)"
constrained,pass,held,pass,"0 resets or [[inserted]] enables keep one value in every mode (free them, or add the other [[mode]])"
constrained,pass,registers,pass,0 registers are clocked in no mode
exceptions,pass,reasons,pass,"0 of 18 exceptions have no reason (a comment of three words or more right above or after it, or -comment)"
exceptions,pass,paths,pass,0 of 18 exceptions match no path in any mode
exceptions,pass,blanket,pass,none
rebuilt,n/a,,n/a,
levels,n/a,,n/a,
goals,pass,ssb_cycles_to_budget,pass,0.81 (at most 1)
goals,pass,die_area_um2/min,pass,61600 (at least 61600)
goals,pass,die_area_um2/max,pass,61600 (at most 61601)
goals,pass,eco_cells_changed,pass,11 (at most 300)
faults,n/a,,n/a,
record,n/a,,n/a,
verdict,PASS,,,
