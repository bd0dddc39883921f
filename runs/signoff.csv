name,figure,value
rcp_tile,bench_cycles_per_period,3072
rcp_tile,bench_workload_end_ns,17667.6
rcp_tile,bench_workload_start_ns,11873.8
rcp_tile,cell_area_um2,1770.07
rcp_tile,core_area_um2,3292.92
rcp_tile,die_area_um2,3292.92
rcp_tile,excepted_endpoints,0
rcp_tile,exceptions,2
rcp_tile,hold_slack_ns,0.006965
rcp_tile,period_ns,0.943
rcp_tile,power_mw,3.51319
rcp_tile,setup_slack_ns,0.036207
rcp_tile,synth_cells,10118
rcp_tile,timed_endpoints,7088
rcp_tile,wire_length_um,54868.7
