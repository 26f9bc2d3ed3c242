name,figure,value
iqe,bench_scan_cycles,1029
iqe,cell_area_um2,4973.86
iqe,core_area_um2,22737.8
iqe,die_area_um2,23596.8
iqe,excepted_endpoints,184
iqe,exceptions,5
iqe,hold_slack_ns,0.007728
iqe,max_delays_ns,1.052
iqe,period_ns,1.052
iqe,power_mw,76.4499
iqe,setup_slack_ns,0.059521
iqe,synth_cells,28341
iqe,timed_endpoints,37251
iqe,wire_length_um,320309
