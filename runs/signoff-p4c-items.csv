check,check_status,item,item_status,text
lock,pass,files,pass,0 of 1 locked files are missing or changed
lock,pass,limits,pass,0 locked limits files of this name are not included
design,pass,keys,pass,0 keys missing from the design's JSON
design,pass,files,pass,0 named files do not exist
design,pass,platform,pass,"platform is asap7, the kit asap7 (a second kit takes its own designs/NAME.json)"
design,pass,macros,pass,"0 macros of the RTL are missing from ""macros"""
design,pass,ports,pass,0 ports are neither scalars nor packed vectors
design,pass,clocks,pass,"0 clocks lack a port that is an input of the top, period_ns or target_ns"
design,pass,resets,pass,"0 resets lack a port that is an input of the top, or active (""low"" or ""high"")"
design,pass,rtl/system_tasks,pass,0 system tasks outside assertions
design,pass,rtl/tool_switches,pass,"0 places where one tool reads other code than another, assertions aside"
design,pass,bench/runs,pass,11 runs (at most 12)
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
bench,pass,dut,pass,"pbch_top must stand once, as dut; found: pbch_tb.dut"
bench,pass,clock/clk,pass,period_ns is 1.25; the runs applied 1.25 ns
bench,pass,clock/ring_clk,pass,period_ns is 10.0; the runs applied 10.0 ns
bench,pass,reset,pass,"rst_n is low for 0.148 to 1.12% of a run; some run must apply it, for under half its time"
coverage,pass,pragmas,pass,"0 places switch coverage off, where [[coverage.exclude]] would give the reason"
coverage,pass,exclude/pbch_ctrl/if_(ingesting_==_2'b11)_begin,pass,this exclusion matches 1 points
coverage,pass,"exclude/pbch_polar_dec/{4'd5,_6'd0}:_begin",pass,this exclusion matches 1 points
coverage,pass,exclude/pbch_polar_dec/wb_write_word_=_op_stage_==_4'd6_?_3'd1_:_3'd3;,pass,this exclusion matches 2 points
coverage,pass,"exclude/pbch_polar_dec/{4'd7,_6'd1},_{4'd8,_6'd1}:_begin",pass,this exclusion matches 1 points
coverage,pass,"exclude/pbch_polar_dec/{4'd7,_6'd2},_{4'd8,_6'd2}:_begin",pass,this exclusion matches 1 points
coverage,pass,"exclude/pbch_polar_dec/{4'd7,_6'd3}:_begin",pass,this exclusion matches 1 points
coverage,pass,"exclude/pbch_polar_dec/{4'd7,_6'd4}:_begin",pass,this exclusion matches 1 points
coverage,pass,"exclude/pbch_polar_dec/{4'd7,_6'd5}:_begin",pass,this exclusion matches 1 points
coverage,pass,"exclude/pbch_polar_dec/{4'd8,_6'd3}:_begin",pass,this exclusion matches 1 points
coverage,pass,"exclude/pbch_polar_dec/{4'd8,_6'd4}:_begin",pass,this exclusion matches 1 points
coverage,pass,"exclude/pbch_polar_dec/{4'd8,_6'd5}:_begin",pass,this exclusion matches 1 points
coverage,pass,"exclude/pbch_polar_dec/{4'd8,_6'd6}:_begin",pass,this exclusion matches 1 points
coverage,pass,"exclude/pbch_polar_dec/{4'd8,_6'd7}:_begin",pass,this exclusion matches 1 points
coverage,pass,"exclude/pbch_polar_dec/{4'd8,_6'd8}:_begin",pass,this exclusion matches 1 points
coverage,pass,"exclude/pbch_polar_dec/{4'd8,_6'd9}:_begin",pass,this exclusion matches 1 points
coverage,pass,"exclude/pbch_polar_dec/{4'd8,_6'd10}:_begin",pass,this exclusion matches 1 points
coverage,pass,"exclude/pbch_polar_dec/{4'd8,_6'd11}:_begin",pass,this exclusion matches 1 points
coverage,pass,"exclude/pbch_polar_dec/{4'd8,_6'd12}:_begin",pass,this exclusion matches 1 points
coverage,pass,"exclude/pbch_polar_dec/{4'd8,_6'd13}:_begin",pass,this exclusion matches 1 points
coverage,pass,"exclude/pbch_polar_dec/{4'd8,_6'd14}:_begin",pass,this exclusion matches 1 points
coverage,pass,exclude/pbch_polar_dec/SRC_V6:_source_=_hold[32*l_+:_32];,pass,this exclusion matches 1 points
coverage,pass,exclude/pbch_polar_dec/SRC_V7_LOW:_source_=_result_low[32*l_+:_32];,pass,this exclusion matches 1 points
coverage,pass,exclude/pbch_polar_dec/SRC_V7_HIGH:_source_=_result_high[32*l_+:_32];,pass,this exclusion matches 1 points
coverage,pass,exclude/pbch_polar_dec/if_(path_wb[l])_begin,pass,this exclusion matches 2 points
coverage,pass,exclude/pbch_polar_dec/hold[32*l_+:_32]_<=_path_wb[l]_?,pass,this exclusion matches 2 points
coverage,pass,lines,pass,"100 % (at least 90), 1765 of 1765 covered"
coverage,pass,branches,pass,"100 % (at least 90), 653 of 653 covered"
mutants,pass,all,pass,"96.667 % (at least 85), 29 of 30 caught (1 others proved equivalent, 2 set aside); see /var/cache/tideway-build/signoff_full/mutants/mutants.csv"
mutants,pass,control,pass,"90 % (at least 70), 18 of 20 caught (1 others proved equivalent, 1 set aside); see /var/cache/tideway-build/signoff_full/mutants/mutants.csv"
gatesim,fail,synth/test=workload,fail,"fails from seed3, ones: BENCH FAIL, after: [1.563 ns] ERROR result offered with no SSB in flight: c86a3646c819ad23 (seq 3 det 0 fe 0 crc 1 second 0 hyp 0 raw 110 index 40 hf 1 sfn 712 mib d90335 score 1315); see /var/cache/tideway-build/signoff_full/gatesim/synth/run.test=workload.seed3.log"
gatesim,fail,synth/test=lmax,fail,"fails from seed3, ones: BENCH FAIL, after: [1.563 ns] ERROR result offered with no SSB in flight: c86a3646c819ad23 (seq 3 det 0 fe 0 crc 1 second 0 hyp 0 raw 110 index 40 hf 1 sfn 712 mib d90335 score 1315); see /var/cache/tideway-build/signoff_full/gatesim/synth/run.test=lmax.seed3.log"
gatesim,fail,synth/test=offsets,fail,"fails from seed3, ones: BENCH FAIL, after: [1.563 ns] ERROR result offered with no SSB in flight: c86a3646c819ad23 (seq 3 det 0 fe 0 crc 1 second 0 hyp 0 raw 110 index 40 hf 1 sfn 712 mib d90335 score 1315); see /var/cache/tideway-build/signoff_full/gatesim/synth/run.test=offsets.seed3.log"
gatesim,fail,synth/test=order,fail,"fails from seed3, ones: BENCH FAIL, after: [1.563 ns] ERROR result offered with no SSB in flight: c86a3646c819ad23 (seq 3 det 0 fe 0 crc 1 second 0 hyp 0 raw 110 index 40 hf 1 sfn 712 mib d90335 score 1315); see /var/cache/tideway-build/signoff_full/gatesim/synth/run.test=order.seed3.log"
gatesim,fail,synth/test=framing,fail,"fails from seed3, ones: BENCH FAIL, after: [1.563 ns] ERROR result offered with no SSB in flight: c86a3646c819ad23 (seq 3 det 0 fe 0 crc 1 second 0 hyp 0 raw 110 index 40 hf 1 sfn 712 mib d90335 score 1315); see /var/cache/tideway-build/signoff_full/gatesim/synth/run.test=framing.seed3.log"
gatesim,fail,"synth/test=backpressure,seed=3",fail,"fails from seed3, ones: BENCH FAIL, after: [1.563 ns] ERROR result offered with no SSB in flight: c86a3646c819ad23 (seq 3 det 0 fe 0 crc 1 second 0 hyp 0 raw 110 index 40 hf 1 sfn 712 mib d90335 score 1315); see /var/cache/tideway-build/signoff_full/gatesim/synth/run.test=backpressure,seed=3.seed3.l"
gatesim,fail,synth/test=ring,fail,"fails from seed3, ones: BENCH FAIL, after: [1.563 ns] ERROR result offered with no SSB in flight: c86a3646c819ad23 (seq 3 det 0 fe 0 crc 1 second 0 hyp 0 raw 110 index 40 hf 1 sfn 712 mib d90335 score 1315); see /var/cache/tideway-build/signoff_full/gatesim/synth/run.test=ring.seed3.log"
gatesim,fail,synth/test=core_reset,fail,"fails from seed3, ones: BENCH FAIL, after: [1.563 ns] ERROR result offered with no SSB in flight: c86a3646c819ad23 (seq 3 det 0 fe 0 crc 1 second 0 hyp 0 raw 110 index 40 hf 1 sfn 712 mib d90335 score 1315); see /var/cache/tideway-build/signoff_full/gatesim/synth/run.test=core_reset.seed3.log"
gatesim,fail,synth/test=ring_reset,fail,"fails from seed3, ones: BENCH FAIL, after: [1.563 ns] ERROR result offered with no SSB in flight: c86a3646c819ad23 (seq 3 det 0 fe 0 crc 1 second 0 hyp 0 raw 110 index 40 hf 1 sfn 712 mib d90335 score 1315); see /var/cache/tideway-build/signoff_full/gatesim/synth/run.test=ring_reset.seed3.log"
gatesim,fail,"synth/test=min_resets,seed=1",fail,"fails from seed3, ones: BENCH FAIL, after: [1.563 ns] ERROR result offered with no SSB in flight: c86a3646c819ad23 (seq 3 det 0 fe 0 crc 1 second 0 hyp 0 raw 110 index 40 hf 1 sfn 712 mib d90335 score 1315); see /var/cache/tideway-build/signoff_full/gatesim/synth/run.test=min_resets,seed=1.seed3.log"
gatesim,fail,"synth/test=min_resets,seed=2",fail,"fails from seed3, ones: BENCH FAIL, after: [1.563 ns] ERROR result offered with no SSB in flight: c86a3646c819ad23 (seq 3 det 0 fe 0 crc 1 second 0 hyp 0 raw 110 index 40 hf 1 sfn 712 mib d90335 score 1315); see /var/cache/tideway-build/signoff_full/gatesim/synth/run.test=min_resets,seed=2.seed3.log"
gatesim,fail,final/test=workload,fail,"fails from ones: BENCH FAIL, after: [1.563 ns] ERROR result offered with no SSB in flight: ffffffffffffffff (seq 3 det 1 fe 1 crc 1 second 1 hyp 7 raw 111 index 63 hf 1 sfn 1023 mib ffffff score 2047); see /var/cache/tideway-build/signoff_full/gatesim/final/run.test=workload.ones.log"
gatesim,fail,final/test=lmax,fail,"fails from ones: BENCH FAIL, after: [1.563 ns] ERROR result offered with no SSB in flight: ffffffffffffffff (seq 3 det 1 fe 1 crc 1 second 1 hyp 7 raw 111 index 63 hf 1 sfn 1023 mib ffffff score 2047); see /var/cache/tideway-build/signoff_full/gatesim/final/run.test=lmax.ones.log"
gatesim,fail,final/test=offsets,fail,"fails from ones: BENCH FAIL, after: [1.563 ns] ERROR result offered with no SSB in flight: ffffffffffffffff (seq 3 det 1 fe 1 crc 1 second 1 hyp 7 raw 111 index 63 hf 1 sfn 1023 mib ffffff score 2047); see /var/cache/tideway-build/signoff_full/gatesim/final/run.test=offsets.ones.log"
gatesim,fail,final/test=order,fail,"fails from ones: BENCH FAIL, after: [1.563 ns] ERROR result offered with no SSB in flight: ffffffffffffffff (seq 3 det 1 fe 1 crc 1 second 1 hyp 7 raw 111 index 63 hf 1 sfn 1023 mib ffffff score 2047); see /var/cache/tideway-build/signoff_full/gatesim/final/run.test=order.ones.log"
gatesim,fail,final/test=framing,fail,"fails from ones: BENCH FAIL, after: [1.563 ns] ERROR result offered with no SSB in flight: ffffffffffffffff (seq 3 det 1 fe 1 crc 1 second 1 hyp 7 raw 111 index 63 hf 1 sfn 1023 mib ffffff score 2047); see /var/cache/tideway-build/signoff_full/gatesim/final/run.test=framing.ones.log"
gatesim,fail,"final/test=backpressure,seed=3",fail,"fails from ones: BENCH FAIL, after: [1.563 ns] ERROR result offered with no SSB in flight: ffffffffffffffff (seq 3 det 1 fe 1 crc 1 second 1 hyp 7 raw 111 index 63 hf 1 sfn 1023 mib ffffff score 2047); see /var/cache/tideway-build/signoff_full/gatesim/final/run.test=backpressure,seed=3.ones.log"
gatesim,fail,final/test=ring,fail,"fails from ones: BENCH FAIL, after: [1.563 ns] ERROR result offered with no SSB in flight: ffffffffffffffff (seq 3 det 1 fe 1 crc 1 second 1 hyp 7 raw 111 index 63 hf 1 sfn 1023 mib ffffff score 2047); see /var/cache/tideway-build/signoff_full/gatesim/final/run.test=ring.ones.log"
gatesim,fail,final/test=core_reset,fail,"fails from ones: BENCH FAIL, after: [1.563 ns] ERROR result offered with no SSB in flight: ffffffffffffffff (seq 3 det 1 fe 1 crc 1 second 1 hyp 7 raw 111 index 63 hf 1 sfn 1023 mib ffffff score 2047); see /var/cache/tideway-build/signoff_full/gatesim/final/run.test=core_reset.ones.log"
gatesim,fail,final/test=ring_reset,fail,"fails from ones: BENCH FAIL, after: [1.563 ns] ERROR result offered with no SSB in flight: ffffffffffffffff (seq 3 det 1 fe 1 crc 1 second 1 hyp 7 raw 111 index 63 hf 1 sfn 1023 mib ffffff score 2047); see /var/cache/tideway-build/signoff_full/gatesim/final/run.test=ring_reset.ones.log"
gatesim,fail,"final/test=min_resets,seed=1",fail,"fails from ones: BENCH FAIL, after: [1.563 ns] ERROR result offered with no SSB in flight: ffffffffffffffff (seq 3 det 1 fe 1 crc 1 second 1 hyp 7 raw 111 index 63 hf 1 sfn 1023 mib ffffff score 2047); see /var/cache/tideway-build/signoff_full/gatesim/final/run.test=min_resets,seed=1.ones.log"
gatesim,fail,"final/test=min_resets,seed=2",fail,"fails from ones: BENCH FAIL, after: [1.563 ns] ERROR result offered with no SSB in flight: ffffffffffffffff (seq 3 det 1 fe 1 crc 1 second 1 hyp 7 raw 111 index 63 hf 1 sfn 1023 mib ffffff score 2047); see /var/cache/tideway-build/signoff_full/gatesim/final/run.test=min_resets,seed=2.ones.log"
size,pass,mapped,pass,0 cell types with no Liberty and no [[macro]] entry
size,pass,cells,pass,"1.2705e+05 cells (at most 1.5e+05), buffers and ties aside; 100000 planned"
equiv,pass,ports,pass,the same port bits as the synthesised netlist
equiv,pass,outputs,pass,67 of 67 outputs proved equal to the synthesised netlist
equiv,pass,registers,pass,14458 of 14458 registers' next states proved equal to the synthesised netlist
equiv,pass,clocks,pass,14458 of 14458 registers' clocks and edges proved equal to the synthesised netlist
equiv,pass,resets,pass,14458 of 14458 registers' resets and sets proved equal to the synthesised netlist
equiv,pass,macros,pass,1393 of 1393 macro inputs proved equal to the synthesised netlist
rtl,pass,ports,pass,the same port bits as the RTL
rtl,pass,outputs,pass,67 of 67 outputs proved equal to the RTL
rtl,pass,registers,pass,14648 of 14648 registers' next states proved equal to the RTL
rtl,pass,clocks,pass,14648 of 14648 registers' clocks and edges proved equal to the RTL
rtl,pass,resets,pass,14648 of 14648 registers' resets and sets proved equal to the RTL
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
crossings,pass,qualified/u_ring.snapshot,pass,131 crossings
crossings,pass,qualified/u_ring.shadow,pass,33 crossings
frozen,n/a,,n/a,
placement,pass,placed,pass,0 instances are not placed
placement,pass,inside,pass,0 cells lie outside the die
placement,pass,legal,pass,check_placement: clean
placement,pass,taps,pass,"12.42 um (at most 30), from _135797_ at (236.304, 162.54) to a tap; 0 cells are too far"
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
routing,fail,inside,pass,0 signal nets have a wire or pin wholly outside the die
routing,fail,opens,pass,0 of 157523 signal nets open
routing,fail,rules/Corner_Spacing/M2,fail,"1667 in /var/cache/tideway-build/signoff_full/routing/violations.txt: _000056_ and net21379 at 144.243 154.269 um, _000058_ and net21363 at 141.327 152.649 um, _000075_ and net27178 at 49.455 168.579 um and 1664 more"
routing,fail,rules/Corner_Spacing/M3,fail,"11118 in /var/cache/tideway-build/signoff_full/routing/violations.txt: _000028_ and _041230_ at 139.419 149.715 um, _000040_ and net22236 at 135.999 141.543 um, _000056_ and net21379 at 144.243 154.269 um and 11115 more"
routing,fail,rules/Corner_Spacing/M4,fail,"1784 in /var/cache/tideway-build/signoff_full/routing/violations.txt: VSS and _003000_ at 229.189 29.130 um, VSS and _110387_ at 272.389 108.516 um, VSS and net24596 at 153.606 9.156 um and 1781 more"
routing,fail,rules/Corner_Spacing/M5,fail,"107 in /var/cache/tideway-build/signoff_full/routing/violations.txt: _000265_ and net28846 at 192.036 109.232 um, _000271_ and net28825 at 202.740 112.880 um, _000290_ and _000382_ at 197.844 106.852 um and 104 more"
routing,fail,rules/Corner_Spacing/M6,fail,"4 in /var/cache/tideway-build/signoff_full/routing/violations.txt: dmrs_data[0] at 15.924 137.136 um, net22637 at 248.388 127.536 um, net22674 at 246.132 98.864 um and 1 more"
routing,fail,rules/Corner_Spacing/M7,fail,1 in /var/cache/tideway-build/signoff_full/routing/violations.txt: net22601 at 319.280 115.056 um
routing,fail,rules/Lef58EolKeepOut/M2,fail,"3 in /var/cache/tideway-build/signoff_full/routing/violations.txt: _131058_ at 218.295 16.578 um, _131058_ at 218.295 16.587 um, _131058_ at 218.295 16.596 um"
routing,fail,rules/Lef58EolKeepOut/M3,fail,"21 in /var/cache/tideway-build/signoff_full/routing/violations.txt: _127713_ at 211.824 74.655 um, _127713_ at 211.833 74.655 um, _127713_ at 211.842 74.655 um and 18 more"
routing,fail,rules/Lef58EolKeepOut/M4,fail,"6 in /var/cache/tideway-build/signoff_full/routing/violations.txt: _033712_ at 166.452 62.784 um, _033712_ at 166.452 62.796 um, _033712_ at 166.452 62.808 um and 3 more"
routing,fail,rules/Lef58SpacingEndOfLine/M3,fail,"5 in /var/cache/tideway-build/signoff_full/routing/violations.txt: _127713_ at 211.833 74.655 um, net25941 at 190.341 49.005 um, net27455 at 219.033 33.075 um and 2 more"
routing,fail,rules/Lef58SpacingEndOfLine/M4,fail,"2 in /var/cache/tideway-build/signoff_full/routing/violations.txt: _033712_ at 166.452 62.796 um, u_dec.a_rdata[13] at 252.477 119.196 um"
routing,fail,rules/Metal_Spacing/M2,fail,1 in /var/cache/tideway-build/signoff_full/routing/violations.txt: _131058_ at 218.295 16.587 um
routing,fail,rules/Metal_Spacing/M3,fail,"7 in /var/cache/tideway-build/signoff_full/routing/violations.txt: _127713_ at 211.833 74.655 um, net25476 at 165.141 33.075 um, net25941 at 190.341 49.005 um and 4 more"
routing,fail,rules/Metal_Spacing/M4,fail,1 in /var/cache/tideway-build/signoff_full/routing/violations.txt: _033712_ at 166.452 62.796 um
routing,fail,rules/Min_Area/M2,fail,"37123 in /var/cache/tideway-build/signoff_full/routing/violations.txt: _000005_ at 93.573 133.695 um, _000008_ at 160.137 105.255 um, _000009_ at 164.997 140.751 um and 37120 more"
routing,fail,rules/Min_Area/M3,fail,"2313 in /var/cache/tideway-build/signoff_full/routing/violations.txt: _000096_ at 25.317 89.052 um, _000121_ at 11.277 90.300 um, _000146_ at 18.621 89.484 um and 2310 more"
routing,fail,rules/Min_Area/M4,fail,"1509 in /var/cache/tideway-build/signoff_full/routing/violations.txt: _000226_ at 168.117 111.708 um, _000227_ at 165.162 103.692 um, _000228_ at 164.331 107.244 um and 1506 more"
routing,fail,rules/Min_Area/M5,fail,"395 in /var/cache/tideway-build/signoff_full/routing/violations.txt: _007162_ at 92.364 67.080 um, _007952_ at 93.948 139.156 um, _013561_ at 11.868 145.608 um and 392 more"
routing,fail,rules/Min_Area/M6,fail,"51 in /var/cache/tideway-build/signoff_full/routing/violations.txt: _053714_ at 302.548 30.352 um, _053962_ at 298.324 31.312 um, _109815_ at 298.000 145.936 um and 48 more"
routing,fail,shorts,pass,0 shorts
routing,fail,top_layer,pass,0 nets above M7
routing,fail,top_supply_layer,pass,0 nets above M9
antenna,n/a,,n/a,
power,pass,annotated,pass,"100 % (at least 95), of 545260 pins"
power,pass,total,pass,"56.76 mW on the run test=workload, mode func, corner TT"
power,pass,period/clk,pass,"the workload test=workload runs clk at 1.25 ns, and the mode func signs it off at 1.25 ns"
power,pass,period/ring_clk,pass,"the workload test=workload runs ring_clk at 10 ns, and the mode func signs it off at 10 ns"
ir,pass,drop/VDD,pass,"0.83043 % (at most 3), 5.81 mV at u_llr1.u_macro (188.612, 12.96)"
ir,pass,drop/VSS,pass,"1.2341 % (at most 3), 8.64 mV at clkbuf_sram_u_tone_b0_dmrs_u_macro (11.61, 170.64)"
drc,fail,gds/wires,fail,"13 wires, vias or pins of the database are missing from the GDS: on M2 at 218.316 13.077 um, on M2 at 142.494 22.023 um, on M2 at 46.734 30.123 um, on M2 at 152.754 40.383 um, on M2 at 142.494 42.777 um and 8 more"
drc,fail,gds/cells,pass,0 cells differ between the GDS and the database
drc,fail,deck,pass,ran 258 rules; markers in /var/cache/tideway-build/signoff_full/drc/violations.txt
drc,fail,rule/M2.S.6,fail,"567 of 'Min. corner-to-corner spacing between two M2 : 20nm' at (189.53, 111.61) in pbch_top, (188.74, 110.33) in pbch_top, (186.36, 112.22) in pbch_top and 564 more; stock blocks have none"
drc,fail,rule/M3.S.6,fail,"3166 of 'Min. corner-to-corner spacing between two M3 : 20nm' at (185.82, 112.26) in pbch_top, (186.83, 111.88) in pbch_top, (188.60, 110.06) in pbch_top and 3163 more; stock blocks have none"
drc,fail,rule/M6.W.2,fail,"496 of 'Max. vertical width of M6 : 640nm' at (186.06, 112.16) in pbch_top, (191.46, 112.16) in pbch_top, (186.25, 114.16) in pbch_top and 493 more; stock blocks have none"
drc,fail,rule/V1.M2.EN.2,fail,"38062 of 'enclosure of V1 by M2 on one side : 5nm' at (193.98, 115.71) in pbch_top, (194.48, 116.72) in pbch_top, (193.51, 116.18) in pbch_top and 38059 more; stock blocks have none"
drc,fail,rule/V1.S.3,fail,"18 of 'Min. corner-to-corner spacing between two V1 instances—both without a 5 nm M2 end-cap : 30nm' at (193.92, 112.96) in pbch_top, (193.49, 114.38) in pbch_top, (192.95, 123.02) in pbch_top and 15 more; stock blocks have none"
drc,fail,rule/V7.M7.EN.1,fail,"82 of 'Min. enclosure of V7 by M7 on at least two opposite sides : 11nm' at (326.65, 48.58) in pbch_top, (326.65, 39.34) in pbch_top, (191.46, 68.18) in pbch_top and 79 more; stock blocks have none"
lvs,fail,gds/wires,fail,"13 wires, vias or pins of the database are missing from the GDS: on M2 at 218.316 13.077 um, on M2 at 142.494 22.023 um, on M2 at 46.734 30.123 um, on M2 at 152.754 40.383 um, on M2 at 142.494 42.777 um and 8 more"
lvs,fail,gds/cells,pass,0 cells differ between the GDS and the database
lvs,fail,wells,pass,0 n-wells reach no tap (fill every row)
lvs,fail,devices,pass,0 shapes on device layers are drawn over the cells
lvs,fail,ports,pass,0 of 177 ports lack their label on their pin
lvs,fail,shorts,pass,0 shorts
lvs,fail,opens,pass,0 of 157525 nets open
corners,pass,typical,pass,a typical corner is needed for power and clock slew
corners,pass,used,pass,0 corners are in no mode
corners,pass,files/SS,pass,0 files don't suit a slow corner with max RC (*.spef_extractor rules never do)
corners,pass,files/TT,pass,0 files don't suit a typical corner with nom RC (*.spef_extractor rules never do)
corners,pass,files/FF,pass,0 files don't suit a fast corner with min RC (*.spef_extractor rules never do)
corners,pass,span/func,pass,1 slow corners with max RC and 1 fast ones with min RC (one of each at least)
corners,pass,cells/func,pass,cells take 1.94 times as long at slow as at fast (over 1)
corners,pass,wires/func,pass,wire capacitance is 192.6 pF at slow and 192.6 pF at fast
corners,pass,span/shift,pass,1 slow corners with max RC and 1 fast ones with min RC (one of each at least)
corners,pass,cells/shift,pass,cells take 1.94 times as long at slow as at fast (over 1)
corners,pass,wires/shift,pass,wire capacitance is 192.6 pF at slow and 192.6 pF at fast
parasitics,pass,SS,pass,0 of 157523 loaded nets have no or partial parasitics (unrouted or open?)
parasitics,pass,TT,pass,0 of 157523 loaded nets have no or partial parasitics (unrouted or open?)
parasitics,pass,FF,pass,0 of 157523 loaded nets have no or partial parasitics (unrouted or open?)
slack,fail,setup/func/SS,fail,"-0.065445 ns (at least 0), u_dec.g_betal[1].bits[0][1]$_SDFF_PP0_/QN to u_dec.metric[1][35]$_DFFE_PP_/D; 113 of 30436 endpoints miss, by 1.561 ns in all"
slack,fail,output_setup/func/SS,pass,"0.17661 ns (at least 0), u_ctrl.res_data[42]$_SDFFE_PN0P_/QN to res_data[31]"
slack,fail,hold/func/SS,pass,"0.013206 ns (at least 0), scan_in[4] to u_rr.u_array.g_group[20].group_q[28]$_DFF_P_/SI"
slack,fail,output_hold/func/SS,pass,"0.095481 ns (at least 0), u_ring.sr[0]$_SDFF_PN0_/QN to ring_so"
slack,fail,pulse_width/func/SS,pass,"0.50083 ns (at least 0), u_ingest.tw_bank$_DFF_P_/CLK"
slack,fail,min_period/func/SS,pass,"1.093 ns (at least 0), u_dec.u_llr_a.u_macro/clk"
slack,fail,setup/func/TT,pass,"0.17078 ns (at least 0), res_ready to u_ctrl.out_bank$_SDFFE_PN0P_/D"
slack,fail,output_setup/func/TT,pass,"0.27614 ns (at least 0), u_ctrl.res_data[42]$_SDFFE_PN0P_/QN to res_data[31]"
slack,fail,hold/func/TT,pass,"0.002883 ns (at least 0), u_ctrl.g_tag[1].best_score_q[18]$_DFF_P_/QN to u_ctrl.last_best_score[16]$_SDFF_PP0_/SI"
slack,fail,output_hold/func/TT,pass,"0.064244 ns (at least 0), u_ring.sr[0]$_SDFF_PN0_/QN to ring_so"
slack,fail,pulse_width/func/TT,pass,"0.51701 ns (at least 0), u_ingest.tw_bank$_DFF_P_/CLK"
slack,fail,min_period/func/TT,pass,"1.093 ns (at least 0), u_dec.u_llr_a.u_macro/clk"
slack,fail,setup/func/FF,pass,"0.2444 ns (at least 0), res_ready to u_ctrl.out_bank$_SDFFE_PN0P_/D"
slack,fail,output_setup/func/FF,pass,"0.3325 ns (at least 0), u_ctrl.res_data[52]$_SDFFE_PN0P_/QN to res_data[52]"
slack,fail,hold/func/FF,fail,"-0.009637 ns (at least 0), u_ctrl.g_tag[1].best_score_q[18]$_DFF_P_/QN to u_ctrl.last_best_score[16]$_SDFF_PP0_/SI; 65 of 30434 endpoints miss, by 0.1875 ns in all"
slack,fail,output_hold/func/FF,pass,"0.045192 ns (at least 0), u_ring.sr[0]$_SDFF_PN0_/QN to ring_so"
slack,fail,pulse_width/func/FF,pass,"0.52486 ns (at least 0), u_ingest.tw_bank$_DFF_P_/CLK"
slack,fail,min_period/func/FF,pass,"1.093 ns (at least 0), u_dec.u_llr_a.u_macro/clk"
slack,fail,setup/shift/SS,pass,"1.0712 ns (at least 0), u_ring.shadow[9]$_SDFFE_PN0P_/QN to u_ring.cfg[32]$_SDFFE_PN0P_/D"
slack,fail,output_setup/shift/SS,pass,"5.341 ns (at least 0), u_ring.sr[0]$_SDFF_PN0_/QN to ring_so"
slack,fail,hold/shift/SS,pass,"0.013206 ns (at least 0), scan_in[4] to u_rr.u_array.g_group[20].group_q[28]$_DFF_P_/SI"
slack,fail,output_hold/shift/SS,pass,"0.095481 ns (at least 0), u_ring.sr[0]$_SDFF_PN0_/QN to ring_so"
slack,fail,pulse_width/shift/SS,pass,"4.8761 ns (at least 0), u_ingest.tw_bank$_DFF_P_/CLK"
slack,fail,min_period/shift/SS,pass,"9.843 ns (at least 0), u_dec.u_llr_a.u_macro/clk"
slack,fail,setup/shift/TT,pass,"1.13 ns (at least 0), u_ring.shadow[9]$_SDFFE_PN0P_/QN to u_ring.cfg[32]$_SDFFE_PN0P_/D"
slack,fail,output_setup/shift/TT,pass,"5.3803 ns (at least 0), u_ring.sr[0]$_SDFF_PN0_/QN to ring_so"
slack,fail,hold/shift/TT,pass,"0.002883 ns (at least 0), u_ctrl.g_tag[1].best_score_q[18]$_DFF_P_/QN to u_ctrl.last_best_score[16]$_SDFF_PP0_/SI"
slack,fail,output_hold/shift/TT,pass,"0.064244 ns (at least 0), u_ring.sr[0]$_SDFF_PN0_/QN to ring_so"
slack,fail,pulse_width/shift/TT,pass,"4.8922 ns (at least 0), u_ingest.tw_bank$_DFF_P_/CLK"
slack,fail,min_period/shift/TT,pass,"9.843 ns (at least 0), u_dec.u_llr_a.u_macro/clk"
slack,fail,setup/shift/FF,pass,"1.1615 ns (at least 0), u_ring.shadow[9]$_SDFFE_PN0P_/QN to u_ring.cfg[32]$_SDFFE_PN0P_/D"
slack,fail,output_setup/shift/FF,pass,"5.4021 ns (at least 0), u_ring.sr[0]$_SDFF_PN0_/QN to ring_so"
slack,fail,hold/shift/FF,fail,"-0.009637 ns (at least 0), u_ctrl.g_tag[1].best_score_q[18]$_DFF_P_/QN to u_ctrl.last_best_score[16]$_SDFF_PP0_/SI; 65 of 30434 endpoints miss, by 0.1875 ns in all"
slack,fail,output_hold/shift/FF,pass,"0.045192 ns (at least 0), u_ring.sr[0]$_SDFF_PN0_/QN to ring_so"
slack,fail,pulse_width/shift/FF,pass,"4.9 ns (at least 0), u_ingest.tw_bank$_DFF_P_/CLK"
slack,fail,min_period/shift/FF,pass,"9.843 ns (at least 0), u_dec.u_llr_a.u_macro/clk"
clocks,fail,tree/func,pass,14469 clock pins
clocks,fail,port_skew/func/SS/clk,pass,"0.044873 ns (at most 0.0625), u_chest.dmrs_raw[26]$_DFF_P_/CLK at 0.3627, mean 0.4075; 0 of 192 port registers over"
clocks,fail,port_skew/func/SS/ring_clk,pass,"0.011211 ns (at most 0.5), u_ring.shadow[22]$_SDFFE_PN0P_/CLK at 0.1897, mean 0.1785; 0 of 243 port registers over"
clocks,fail,slew/func/TT,fail,"90.025 ps (at most 60), u_ingest.tw_bank$_DFF_P_/CLK; 1 of 14458 pins over"
clocks,fail,port_skew/func/TT/clk,pass,"0.031393 ns (at most 0.0625), u_chest.dmrs_raw[26]$_DFF_P_/CLK at 0.2725, mean 0.3039; 0 of 192 port registers over"
clocks,fail,port_skew/func/TT/ring_clk,pass,"0.0085814 ns (at most 0.5), u_ring.shadow[22]$_SDFFE_PN0P_/CLK at 0.1395, mean 0.1309; 0 of 243 port registers over"
clocks,fail,port_skew/func/FF/clk,pass,"0.024259 ns (at most 0.0625), u_chest.dmrs_raw[26]$_DFF_P_/CLK at 0.2223, mean 0.2465; 0 of 192 port registers over"
clocks,fail,port_skew/func/FF/ring_clk,pass,"0.0069634 ns (at most 0.5), u_ring.shadow[22]$_SDFFE_PN0P_/CLK at 0.1116, mean 0.1046; 0 of 243 port registers over"
clocks,fail,tree/shift,pass,14469 clock pins
clocks,fail,port_skew/shift/SS/clk,pass,"0.044873 ns (at most 0.5), u_chest.dmrs_raw[26]$_DFF_P_/CLK at 0.3627, mean 0.4075; 0 of 192 port registers over"
clocks,fail,port_skew/shift/SS/ring_clk,pass,"0.011211 ns (at most 0.5), u_ring.shadow[22]$_SDFFE_PN0P_/CLK at 0.1897, mean 0.1785; 0 of 243 port registers over"
clocks,fail,slew/shift/TT,fail,"90.025 ps (at most 60), u_ingest.tw_bank$_DFF_P_/CLK; 1 of 14458 pins over"
clocks,fail,port_skew/shift/TT/clk,pass,"0.031393 ns (at most 0.5), u_chest.dmrs_raw[26]$_DFF_P_/CLK at 0.2725, mean 0.3039; 0 of 192 port registers over"
clocks,fail,port_skew/shift/TT/ring_clk,pass,"0.0085814 ns (at most 0.5), u_ring.shadow[22]$_SDFFE_PN0P_/CLK at 0.1395, mean 0.1309; 0 of 243 port registers over"
clocks,fail,port_skew/shift/FF/clk,pass,"0.024259 ns (at most 0.5), u_chest.dmrs_raw[26]$_DFF_P_/CLK at 0.2223, mean 0.2465; 0 of 192 port registers over"
clocks,fail,port_skew/shift/FF/ring_clk,pass,"0.0069634 ns (at most 0.5), u_ring.shadow[22]$_SDFFE_PN0P_/CLK at 0.1116, mean 0.1046; 0 of 243 port registers over"
electrical,fail,slew/func/SS,fail,"45 pins over; worst scan_out_buffer_8/Y 0.3836 ns (at most 0.32), place27501/A 0.3446 ns (at most 0.32)"
electrical,fail,capacitance/func/SS,pass,0 pins over; worst _253043_/Y 16.26 fF (at most 23.04)
electrical,fail,slew/func/TT,fail,"10 pins over; worst u_dec.result_high[18]$_DFF_P_/SE 0.331 ns (at most 0.32), u_dec.result_low[18]$_DFF_P_/SE 0.3307 ns (at most 0.32)"
electrical,fail,capacitance/func/TT,pass,0 pins over; worst _253043_/Y 16.31 fF (at most 23.04)
electrical,fail,slew/func/FF,fail,"39 pins over; worst u_dec.result_high[18]$_DFF_P_/SE 0.3453 ns (at most 0.32), u_dec.result_low[18]$_DFF_P_/SE 0.3451 ns (at most 0.32)"
electrical,fail,capacitance/func/FF,pass,0 pins over; worst _253043_/Y 16.37 fF (at most 23.04)
electrical,fail,slew/shift/SS,fail,"45 pins over; worst scan_out_buffer_8/Y 0.3836 ns (at most 0.32), place27501/A 0.3446 ns (at most 0.32)"
electrical,fail,capacitance/shift/SS,pass,0 pins over; worst _253043_/Y 16.26 fF (at most 23.04)
electrical,fail,slew/shift/TT,fail,"10 pins over; worst u_dec.result_high[18]$_DFF_P_/SE 0.331 ns (at most 0.32), u_dec.result_low[18]$_DFF_P_/SE 0.3307 ns (at most 0.32)"
electrical,fail,capacitance/shift/TT,pass,0 pins over; worst _253043_/Y 16.31 fF (at most 23.04)
electrical,fail,slew/shift/FF,fail,"39 pins over; worst u_dec.result_high[18]$_DFF_P_/SE 0.3453 ns (at most 0.32), u_dec.result_low[18]$_DFF_P_/SE 0.3451 ns (at most 0.32)"
electrical,fail,capacitance/shift/FF,pass,0 pins over; worst _253043_/Y 16.37 fF (at most 23.04)
electrical,fail,port_buffers,pass,0 ports meet logic with no buffer or pad between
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
faults,n/a,,n/a,
record,error,run,error,"runs/signoff.csv has no row for pbch: run once with --record, and commit it"
verdict,FAIL,,,
