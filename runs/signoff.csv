name,figure,value
venc,bench_coded_mb_cycles,398
venc,bench_skipped_mb_cycles,58
venc,cell_area_um2,1.5781e+06
venc,core_area_um2,8.0147e+06
venc,die_area_um2,8.25744e+06
venc,excepted_endpoints,734
venc,exceptions,14
venc,hold_slack_ns,0.12915
venc,max_delays_ns,9.6
venc,period_ns,9.615
venc,power_mw,219.249
venc,setup_slack_ns,0.188543
venc,synth_cells,120289
venc,timed_endpoints,94786
venc,wire_length_um,8.62081e+06
