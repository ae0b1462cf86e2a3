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
venc,cell_area_um2,1.61228e+06
venc,core_area_um2,8.08882e+06
venc,die_area_um2,8.33268e+06
venc,excepted_endpoints,718
venc,exceptions,14
venc,hold_slack_ns,0.140208
venc,max_delays_ns,9.6
venc,period_ns,9.615
venc,power_mw,222.633
venc,setup_slack_ns,0.268798
venc,synth_cells,124198
venc,timed_endpoints,96425
venc,wire_length_um,9.00003e+06
