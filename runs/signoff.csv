name,figure,value
komarno_rcp,bench_cfg_request_to_ack_ns,48
komarno_rcp,bench_cfg_request_to_idle_ns,68
komarno_rcp,bench_channel_beats_held,11
komarno_rcp,bench_cycles_per_period,2156
komarno_rcp,bench_cycles_per_period_l16,64
komarno_rcp,bench_cycles_per_period_l20,80
komarno_rcp,bench_cycles_per_period_l24,96
komarno_rcp,bench_idle_end_ns,13287.6
komarno_rcp,bench_idle_start_ns,10788.6
komarno_rcp,bench_partial_cycles_per_period,2156
komarno_rcp,bench_partial_end_ns,25953.4
komarno_rcp,bench_partial_start_ns,24157.4
komarno_rcp,bench_stop_to_idle_ns,160
komarno_rcp,bench_workload_end_ns,14313.9
komarno_rcp,bench_workload_start_ns,10722
komarno_rcp,cell_area_um2,4369.99
komarno_rcp,core_area_um2,51658.7
komarno_rcp,die_area_um2,51658.7
komarno_rcp,excepted_endpoints,328
komarno_rcp,exceptions,14
komarno_rcp,hold_slack_ns,0.003813
komarno_rcp,max_delays_ns,0.833
komarno_rcp,period_ns,0.833
komarno_rcp,power_mw,95.3892
komarno_rcp,setup_slack_ns,0.060878
komarno_rcp,synth_cells,16774
komarno_rcp,timed_endpoints,36760
komarno_rcp,wire_length_um,422077
komarno_rcp_eco,bench_cfg_request_to_ack_ns,48
komarno_rcp_eco,bench_cfg_request_to_idle_ns,68
komarno_rcp_eco,bench_channel_beats_held,11
komarno_rcp_eco,bench_cycles_per_period,2156
komarno_rcp_eco,bench_cycles_per_period_l16,64
komarno_rcp_eco,bench_cycles_per_period_l20,80
komarno_rcp_eco,bench_cycles_per_period_l24,96
komarno_rcp_eco,bench_idle_end_ns,13919.2
komarno_rcp_eco,bench_idle_start_ns,11090.2
komarno_rcp_eco,bench_partial_cycles_per_period,2156
komarno_rcp_eco,bench_partial_end_ns,27112.7
komarno_rcp_eco,bench_partial_start_ns,25079.6
komarno_rcp_eco,bench_stop_to_idle_ns,160
komarno_rcp_eco,bench_workload_end_ns,15080.9
komarno_rcp_eco,bench_workload_start_ns,11014.7
komarno_rcp_eco,cell_area_um2,4371.38
komarno_rcp_eco,core_area_um2,51658.7
komarno_rcp_eco,die_area_um2,51658.7
komarno_rcp_eco,excepted_endpoints,328
komarno_rcp_eco,exceptions,14
komarno_rcp_eco,hold_slack_ns,0.003378
komarno_rcp_eco,max_delays_ns,0.943
komarno_rcp_eco,period_ns,0.943
komarno_rcp_eco,power_mw,87.997
komarno_rcp_eco,setup_slack_ns,0.00881
komarno_rcp_eco,synth_cells,16662
komarno_rcp_eco,timed_endpoints,36760
komarno_rcp_eco,wire_length_um,408456
rcp_tile,bench_cfg_request_to_ack_ns,48
rcp_tile,bench_cfg_request_to_idle_ns,68
rcp_tile,bench_channel_beats_held,11
rcp_tile,bench_cycles_per_period,2156
rcp_tile,bench_cycles_per_period_l16,64
rcp_tile,bench_cycles_per_period_l20,80
rcp_tile,bench_cycles_per_period_l24,96
rcp_tile,bench_idle_end_ns,13287.6
rcp_tile,bench_idle_start_ns,10788.6
rcp_tile,bench_partial_cycles_per_period,2156
rcp_tile,bench_partial_end_ns,25953.4
rcp_tile,bench_partial_start_ns,24157.4
rcp_tile,bench_stop_to_idle_ns,160
rcp_tile,bench_workload_end_ns,14313.9
rcp_tile,bench_workload_start_ns,10722
rcp_tile,cell_area_um2,2315.62
rcp_tile,core_area_um2,4115.06
rcp_tile,die_area_um2,4115.06
rcp_tile,excepted_endpoints,0
rcp_tile,exceptions,2
rcp_tile,hold_slack_ns,0.008988
rcp_tile,period_ns,0.833
rcp_tile,power_mw,4.37055
rcp_tile,setup_slack_ns,0.031951
rcp_tile,synth_cells,13226
rcp_tile,timed_endpoints,8128
rcp_tile,wire_length_um,79712.2
