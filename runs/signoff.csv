name,figure,value
ifu,bench_cycles,3883
ifu,bench_groups_per_kcycle,1000
ifu,bench_loop12_trained_redirects,0
ifu,bench_redirect_latency_cycles,18
ifu,cell_area_um2,8878.04
ifu,core_area_um2,39199.4
ifu,die_area_um2,41206.1
ifu,excepted_endpoints,3430
ifu,exceptions,21
ifu,hold_slack_ns,0.003321
ifu,max_delays_ns,1.25
ifu,period_ns,1.25
ifu,power_mw,66.7965
ifu,setup_slack_ns,0.005269
ifu,synth_cells,43807
ifu,timed_endpoints,110871
ifu,wire_length_um,950985
