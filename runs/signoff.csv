name,figure,value
ifu,bench_cycles,3731
ifu,bench_groups_per_kcycle,1000
ifu,bench_loop12_trained_redirects,0
ifu,bench_redirect_latency_cycles,6
ifu,cell_area_um2,8773.05
ifu,core_area_um2,39199.4
ifu,die_area_um2,41206.1
ifu,excepted_endpoints,3414
ifu,exceptions,21
ifu,hold_slack_ns,0.003953
ifu,max_delays_ns,1.25
ifu,period_ns,1.25
ifu,power_mw,67.0793
ifu,setup_slack_ns,0.007074
ifu,synth_cells,44179
ifu,timed_endpoints,110827
ifu,wire_length_um,953645
