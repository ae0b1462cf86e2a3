# Hand-off views of venc

# One corner a session, so that each view holds that corner's delays alone
source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)
set view_dir $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
set corner_name [dict get {slow ss_100C_1v60 typical tt_025C_1v80 fast ff_n40C_1v95} $corner]

# Read the corner's Liberty and the final design
foreach lib [set ${corner}_libs] {
    read_liberty $lib
}
read_db $flow_dir/9_final.odb

# Read the constraints without the port drivers, which a parent counts itself
set ::env(VIEW_WITHOUT_DRIVERS) 1
set clock_tree_built 1
read_sdc constraints/venc_func.sdc
set_propagated_clock [all_clocks]

# Extract the corner's parasitics and write the timing view
set_cut_resistances
extract_parasitics -ext_model_file [dict get $rc_rules $corner]
write_spef $view_dir/venc_$corner_name.spef
read_spef $view_dir/venc_$corner_name.spef
write_timing_model -library_name venc_$corner_name $view_dir/venc_$corner_name.lib

# Write the abstract and the netlist once
if {$corner eq "slow"} {
    write_abstract_lef $view_dir/venc.lef
    write_verilog $view_dir/venc.v
}
