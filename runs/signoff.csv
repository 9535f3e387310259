name,figure,value
action_pipeline,bench_cycles,6436
action_pipeline,bench_full_load_end_ns,5339.3
action_pipeline,bench_full_load_start_ns,1963.2
action_pipeline,bench_idle_end_ns,1628
action_pipeline,bench_idle_start_ns,1294.4
action_pipeline,bench_latency_cycles,34
action_pipeline,bench_packets_per_cycle,1
action_pipeline,bench_quarter_load_end_ns,2216.8
action_pipeline,bench_quarter_load_start_ns,1029.2
action_pipeline,cell_area_um2,910.579
action_pipeline,core_area_um2,70770.6
action_pipeline,die_area_um2,72410.1
action_pipeline,excepted_endpoints,476
action_pipeline,exceptions,13
action_pipeline,hold_slack_ns,0.009961
action_pipeline,max_delays_ns,10.833
action_pipeline,period_ns,0.833
action_pipeline,power_mw,151.381
action_pipeline,setup_slack_ns,0.0846
action_pipeline,synth_cells,3761
action_pipeline,timed_endpoints,20606
action_pipeline,wire_length_um,133597
stage_tile,bench_cycles,6436
stage_tile,bench_full_load_end_ns,5339.3
stage_tile,bench_full_load_start_ns,1963.2
stage_tile,bench_idle_end_ns,1628
stage_tile,bench_idle_start_ns,1294.4
stage_tile,bench_latency_cycles,34
stage_tile,bench_packets_per_cycle,1
stage_tile,bench_quarter_load_end_ns,2216.8
stage_tile,bench_quarter_load_start_ns,1029.2
stage_tile,cell_area_um2,3797.84
stage_tile,core_area_um2,6865.43
stage_tile,die_area_um2,7056.72
stage_tile,excepted_endpoints,16
stage_tile,exceptions,4
stage_tile,hold_slack_ns,0.008588
stage_tile,period_ns,0.833
stage_tile,power_mw,16.7461
stage_tile,setup_slack_ns,0.003536
stage_tile,synth_cells,22840
stage_tile,timed_endpoints,20645
stage_tile,wire_length_um,259461
