name,figure,value
action_pipeline,bench_cycles,6374
action_pipeline,bench_full_load_end_ns,5287.6
action_pipeline,bench_full_load_start_ns,1961.6
action_pipeline,bench_idle_end_ns,1618.8
action_pipeline,bench_idle_start_ns,1285.2
action_pipeline,bench_latency_cycles,34
action_pipeline,bench_packets_per_cycle,1
action_pipeline,bench_quarter_load_end_ns,2161.7
action_pipeline,bench_quarter_load_start_ns,1027.5
action_pipeline,cell_area_um2,917.957
action_pipeline,core_area_um2,70770.6
action_pipeline,die_area_um2,72410.1
action_pipeline,excepted_endpoints,488
action_pipeline,exceptions,13
action_pipeline,hold_slack_ns,0.009668
action_pipeline,max_delays_ns,10.833
action_pipeline,period_ns,0.833
action_pipeline,power_mw,152.312
action_pipeline,setup_slack_ns,0.081909
action_pipeline,synth_cells,3745
action_pipeline,timed_endpoints,20577
action_pipeline,wire_length_um,134196
stage_tile,bench_cycles,6374
stage_tile,bench_full_load_end_ns,5287.6
stage_tile,bench_full_load_start_ns,1961.6
stage_tile,bench_idle_end_ns,1618.8
stage_tile,bench_idle_start_ns,1285.2
stage_tile,bench_latency_cycles,34
stage_tile,bench_packets_per_cycle,1
stage_tile,bench_quarter_load_end_ns,2161.7
stage_tile,bench_quarter_load_start_ns,1027.5
stage_tile,cell_area_um2,3797.84
stage_tile,core_area_um2,6865.43
stage_tile,die_area_um2,7056.72
stage_tile,excepted_endpoints,16
stage_tile,exceptions,4
stage_tile,hold_slack_ns,0.008588
stage_tile,period_ns,0.833
stage_tile,power_mw,16.861
stage_tile,setup_slack_ns,0.003536
stage_tile,synth_cells,22840
stage_tile,timed_endpoints,20645
stage_tile,wire_length_um,259461
