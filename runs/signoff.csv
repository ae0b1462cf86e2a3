name,figure,value
venc,bench_coded_mb_cycles,384
venc,bench_skipped_mb_cycles,58
venc,cell_area_um2,1.59121e+06
venc,core_area_um2,8.07198e+06
venc,die_area_um2,8.31559e+06
venc,excepted_endpoints,732
venc,exceptions,14
venc,hold_slack_ns,0.125419
venc,max_delays_ns,9.6
venc,period_ns,9.615
venc,power_mw,218.445
venc,setup_slack_ns,0.182056
venc,synth_cells,123389
venc,timed_endpoints,95968
venc,wire_length_um,8.46677e+06
