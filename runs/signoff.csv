name,figure,value
trg_tile,bench_decisions_per_cycle,1
trg_tile,bench_peak_end_ns,45641.5
trg_tile,bench_peak_start_ns,45394.5
trg_tile,bench_probe_bits_per_cycle,1024
trg_tile,bench_trigger_latency_cycles,8
trg_tile,cell_area_um2,4118.88
trg_tile,core_area_um2,7050.96
trg_tile,die_area_um2,7233.5
trg_tile,excepted_endpoints,16
trg_tile,exceptions,9
trg_tile,hold_slack_ns,0.001548
trg_tile,period_ns,1
trg_tile,power_mw,12.5009
trg_tile,setup_slack_ns,0.003735
trg_tile,synth_cells,23195
trg_tile,timed_endpoints,38220
trg_tile,wire_length_um,197720
trg_top,bench_decisions_per_cycle,1
trg_top,bench_peak_end_ns,45641.5
trg_top,bench_peak_start_ns,45394.5
trg_top,bench_probe_bits_per_cycle,1024
trg_top,bench_trigger_latency_cycles,8
trg_top,cell_area_um2,3845.9
trg_top,core_area_um2,144009
trg_top,die_area_um2,144830
trg_top,excepted_endpoints,948
trg_top,exceptions,18
trg_top,hold_slack_ns,0.015
trg_top,max_delays_ns,1
trg_top,period_ns,1
trg_top,power_mw,194.127
trg_top,setup_slack_ns,0
trg_top,synth_cells,21016
trg_top,timed_endpoints,46729
trg_top,wire_length_um,405722
trg_top_eco,bench_decisions_per_cycle,1
trg_top_eco,bench_peak_end_ns,45641.5
trg_top_eco,bench_peak_start_ns,45394.5
trg_top_eco,bench_probe_bits_per_cycle,1024
trg_top_eco,bench_trigger_latency_cycles,8
trg_top_eco,cell_area_um2,3930.7
trg_top_eco,core_area_um2,144009
trg_top_eco,die_area_um2,144830
trg_top_eco,excepted_endpoints,948
trg_top_eco,exceptions,18
trg_top_eco,hold_slack_ns,0.003368
trg_top_eco,max_delays_ns,1
trg_top_eco,period_ns,1
trg_top_eco,power_mw,194.25
trg_top_eco,setup_slack_ns,0
trg_top_eco,synth_cells,21484
trg_top_eco,timed_endpoints,47313
trg_top_eco,wire_length_um,416029
