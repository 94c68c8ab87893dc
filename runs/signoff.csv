name,figure,value
flip_decoder,bench_ingest_cycles_per_position,64
flip_decoder,bench_retire_cycles_per_position,64
flip_decoder,bench_workload_end_ns,4930
flip_decoder,bench_workload_start_ns,707
flip_decoder,cell_area_um2,6631.73
flip_decoder,core_area_um2,14711.1
flip_decoder,die_area_um2,15375.3
flip_decoder,excepted_endpoints,21179
flip_decoder,exceptions,18
flip_decoder,hold_slack_ns,0.014138
flip_decoder,max_delays_ns,1
flip_decoder,period_ns,1
flip_decoder,power_mw,65.1536
flip_decoder,setup_slack_ns,0.203323
flip_decoder,synth_cells,30476
flip_decoder,timed_endpoints,50476
flip_decoder,wire_length_um,406696
flip_decoder_eco,bench_ingest_cycles_per_position,64
flip_decoder_eco,bench_retire_cycles_per_position,64
flip_decoder_eco,bench_workload_end_ns,4930
flip_decoder_eco,bench_workload_start_ns,707
flip_decoder_eco,cell_area_um2,6583.85
flip_decoder_eco,core_area_um2,14711.1
flip_decoder_eco,die_area_um2,15375.3
flip_decoder_eco,excepted_endpoints,1523
flip_decoder_eco,exceptions,17
flip_decoder_eco,hold_slack_ns,0.004222
flip_decoder_eco,max_delays_ns,1
flip_decoder_eco,period_ns,1
flip_decoder_eco,power_mw,71.0651
flip_decoder_eco,setup_slack_ns,0.104362
flip_decoder_eco,synth_cells,30200
flip_decoder_eco,timed_endpoints,39126
flip_decoder_eco,wire_length_um,423375
flip_decoder_fast,bench_ingest_cycles_per_position,64
flip_decoder_fast,bench_retire_cycles_per_position,64
flip_decoder_fast,bench_workload_end_ns,4930
flip_decoder_fast,bench_workload_start_ns,707
flip_decoder_fast,cell_area_um2,6631.73
flip_decoder_fast,core_area_um2,14711.1
flip_decoder_fast,die_area_um2,15375.3
flip_decoder_fast,excepted_endpoints,21179
flip_decoder_fast,exceptions,18
flip_decoder_fast,hold_slack_ns,0.014138
flip_decoder_fast,max_delays_ns,0.9
flip_decoder_fast,period_ns,0.9
flip_decoder_fast,power_mw,68.2101
flip_decoder_fast,setup_slack_ns,0.103323
flip_decoder_fast,synth_cells,30476
flip_decoder_fast,timed_endpoints,50476
flip_decoder_fast,wire_length_um,406696
flip_decoder_framing,bench_ingest_cycles_per_position,64
flip_decoder_framing,bench_retire_cycles_per_position,64
flip_decoder_framing,bench_workload_end_ns,4930
flip_decoder_framing,bench_workload_start_ns,707
flip_decoder_framing,cell_area_um2,6531.33
flip_decoder_framing,core_area_um2,14711.1
flip_decoder_framing,die_area_um2,15375.3
flip_decoder_framing,excepted_endpoints,1523
flip_decoder_framing,exceptions,17
flip_decoder_framing,hold_slack_ns,0.010221
flip_decoder_framing,max_delays_ns,1
flip_decoder_framing,period_ns,1
flip_decoder_framing,power_mw,70.7427
flip_decoder_framing,setup_slack_ns,0.115783
flip_decoder_framing,synth_cells,30234
flip_decoder_framing,timed_endpoints,39130
flip_decoder_framing,wire_length_um,382742
