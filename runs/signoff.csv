name,figure,value
pbch,bench_idle_latency_cycles,3564
pbch,bench_pe_per_path,4
pbch,bench_result_interval_cycles,2994
pbch,bench_ssb_cycles,3564
pbch,cell_area_um2,20315.6
pbch,core_area_um2,58408.6
pbch,die_area_um2,61600.5
pbch,excepted_endpoints,684
pbch,exceptions,18
pbch,hold_slack_ns,-8.9e-05
pbch,max_delays_ns,1.25
pbch,period_ns,1.25
pbch,power_mw,56.7752
pbch,setup_slack_ns,0.000588
pbch,ssb_cycles_to_budget,0.81
pbch,synth_cells,139287
pbch,timed_endpoints,61038
pbch,wire_length_um,1.11334e+06
