# Final stage of venc

set stage_input 8_eco_size
set clock_tree_built 1
set stage_routed 1
source flow/open.tcl

# Fill the rows and join the fillers' supplies
filler_placement $filler_masters
global_connect
check_placement -verbose

# Save the design before extraction, which drops the router's patches
write_db $flow_dir/9_final.odb
write_def $flow_dir/9_final.def
write_verilog $flow_dir/9_final.v

# Time the extracted wires at both corners
file mkdir $flow_dir/reports
foreach corner {slow fast} {
    set_cut_resistances
    extract_parasitics -ext_model_file [dict get $rc_rules $corner]
    write_spef $flow_dir/9_final_$corner.spef
    read_spef -corner $corner $flow_dir/9_final_$corner.spef
}

# Report timing, limits and the clock tree
set reports [open $flow_dir/reports/final_summary.txt w]
puts $reports "worst setup slack [worst_slack -max]"
puts $reports "worst hold slack [worst_slack -min]"
puts $reports "setup tns [total_negative_slack -max]"
puts $reports "hold tns [total_negative_slack -min]"
close $reports
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 3 -format end
report_checks -path_delay min -group_path_count 3 -format end
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_clock_skew
report_design_area
