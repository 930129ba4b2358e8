name,figure,value
pbch,bench_idle_latency_cycles,3564
pbch,bench_pe_per_path,4
pbch,bench_result_interval_cycles,2994
pbch,bench_ssb_cycles,3564
pbch,cell_area_um2,19771.8
pbch,core_area_um2,58408.6
pbch,die_area_um2,61600.5
pbch,excepted_endpoints,684
pbch,exceptions,18
pbch,hold_slack_ns,0.009051
pbch,max_delays_ns,1.25
pbch,period_ns,1.25
pbch,power_mw,56.9752
pbch,setup_slack_ns,0.030323
pbch,ssb_cycles_to_budget,0.81
pbch,synth_cells,137093
pbch,timed_endpoints,62114
pbch,wire_length_um,1.02599e+06
pbch_eco2,bench_idle_latency_cycles,3564
pbch_eco2,bench_pe_per_path,4
pbch_eco2,bench_result_interval_cycles,2994
pbch_eco2,bench_ssb_cycles,3564
pbch_eco2,cell_area_um2,19773.5
pbch_eco2,core_area_um2,58408.6
pbch_eco2,die_area_um2,61600.5
pbch_eco2,eco_cells_changed,11
pbch_eco2,excepted_endpoints,688
pbch_eco2,exceptions,18
pbch_eco2,hold_slack_ns,0.009051
pbch_eco2,max_delays_ns,1.25
pbch_eco2,period_ns,1.25
pbch_eco2,power_mw,56.9765
pbch_eco2,setup_slack_ns,0.030316
pbch_eco2,ssb_cycles_to_budget,0.81
pbch_eco2,synth_cells,136470
pbch_eco2,timed_endpoints,62126
pbch_eco2,wire_length_um,1.0266e+06
pbch_eco1,bench_idle_latency_cycles,3564
pbch_eco1,bench_pe_per_path,4
pbch_eco1,bench_result_interval_cycles,2994
pbch_eco1,bench_ssb_cycles,3564
pbch_eco1,cell_area_um2,19803.1
pbch_eco1,core_area_um2,58408.6
pbch_eco1,die_area_um2,61600.5
pbch_eco1,eco_cells_changed,324
pbch_eco1,excepted_endpoints,684
pbch_eco1,exceptions,18
pbch_eco1,hold_slack_ns,0.009051
pbch_eco1,max_delays_ns,1.25
pbch_eco1,period_ns,1.25
pbch_eco1,power_mw,56.9822
pbch_eco1,setup_slack_ns,0.030333
pbch_eco1,ssb_cycles_to_budget,0.81
pbch_eco1,synth_cells,137122
pbch_eco1,timed_endpoints,62114
pbch_eco1,wire_length_um,1.02801e+06
