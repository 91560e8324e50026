name,figure,value
ifu,bench_cycles,3883
ifu,bench_groups_per_kcycle,1000
ifu,bench_loop12_trained_redirects,0
ifu,bench_redirect_latency_cycles,18
ifu,cell_area_um2,8719.44
ifu,core_area_um2,39199.4
ifu,die_area_um2,41206.1
ifu,excepted_endpoints,3422
ifu,exceptions,21
ifu,hold_slack_ns,-0.009335
ifu,max_delays_ns,1.25
ifu,period_ns,1.25
ifu,power_mw,66.8979
ifu,setup_slack_ns,0.023279
ifu,synth_cells,44083
ifu,timed_endpoints,110858
ifu,wire_length_um,947299
