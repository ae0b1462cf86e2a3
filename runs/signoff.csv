name,figure,value
venc,bench_coded_mb_cycles,370
venc,bench_skipped_mb_cycles,58
venc,bench_worstmb_narrow_coded_cycles,393
venc,bench_worstmb_nonzero_coded_cycles,370
venc,bench_worstmb_nonzero_skipped_cycles,58
venc,bench_worstmb_rowqp_coded_cycles,384
venc,bench_worstmb_rowqp_skipped_cycles,58
venc,bench_worstmb_skiprow_coded_cycles,390
venc,bench_worstmb_skiprow_skipped_cycles,58
venc,cell_area_um2,1.62868e+06
venc,core_area_um2,8.06968e+06
venc,die_area_um2,8.31326e+06
venc,excepted_endpoints,718
venc,exceptions,14
venc,hold_slack_ns,0.130801
venc,max_delays_ns,9.6
venc,period_ns,9.615
venc,power_mw,222.509
venc,setup_slack_ns,0.272108
venc,synth_cells,124198
venc,timed_endpoints,96437
venc,wire_length_um,9.03811e+06
