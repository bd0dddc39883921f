name,figure,value
komarno_rcp,bench_cfg_request_to_ack_ns,50
komarno_rcp,bench_cfg_request_to_idle_ns,70
komarno_rcp,bench_cycles_per_period,3072
komarno_rcp,bench_cycles_per_period_l16,64
komarno_rcp,bench_cycles_per_period_l24,108
komarno_rcp,bench_idle_end_ns,14779.2
komarno_rcp,bench_idle_start_ns,11950.2
komarno_rcp,bench_partial_cycles_per_period,3072
komarno_rcp,bench_partial_end_ns,14759.4
komarno_rcp,bench_partial_start_ns,11862.5
komarno_rcp,bench_stop_to_idle_ns,80
komarno_rcp,bench_workload_end_ns,17667.6
komarno_rcp,bench_workload_start_ns,11873.8
komarno_rcp,cell_area_um2,5123.54
komarno_rcp,core_area_um2,41002
komarno_rcp,die_area_um2,41002
komarno_rcp,excepted_endpoints,328
komarno_rcp,exceptions,14
komarno_rcp,hold_slack_ns,0.006494
komarno_rcp,max_delays_ns,0.943
komarno_rcp,period_ns,0.943
komarno_rcp,power_mw,86.1527
komarno_rcp,setup_slack_ns,0.02917
komarno_rcp,synth_cells,14221
komarno_rcp,timed_endpoints,34314
komarno_rcp,wire_length_um,401653
rcp_tile,bench_cfg_request_to_ack_ns,50
rcp_tile,bench_cfg_request_to_idle_ns,70
rcp_tile,bench_cycles_per_period,3072
rcp_tile,bench_cycles_per_period_l16,64
rcp_tile,bench_cycles_per_period_l24,108
rcp_tile,bench_idle_end_ns,14779.2
rcp_tile,bench_idle_start_ns,11950.2
rcp_tile,bench_partial_cycles_per_period,3072
rcp_tile,bench_partial_end_ns,14759.4
rcp_tile,bench_partial_start_ns,11862.5
rcp_tile,bench_stop_to_idle_ns,80
rcp_tile,bench_workload_end_ns,17667.6
rcp_tile,bench_workload_start_ns,11873.8
rcp_tile,cell_area_um2,1776.85
rcp_tile,core_area_um2,3066.7
rcp_tile,die_area_um2,3066.7
rcp_tile,excepted_endpoints,0
rcp_tile,exceptions,2
rcp_tile,hold_slack_ns,0.008971
rcp_tile,period_ns,0.943
rcp_tile,power_mw,3.49072
rcp_tile,setup_slack_ns,0.022275
rcp_tile,synth_cells,10118
rcp_tile,timed_endpoints,7088
rcp_tile,wire_length_um,52380.2
