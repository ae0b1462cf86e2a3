# Hand-off views of venc

# Each session writes one corner's timing view, or one mode's constraints,
# because a second corner or SDC read into a session mixes with the first.
source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)
set view_dir $::env(VIEW_DIR)
set step $::env(VIEW_STEP)
set corner_names {slow ss_100C_1v60 typical tt_025C_1v80 fast ff_n40C_1v95}

# Name the step's corner: the SDCs take the slow one, a shift view its own
switch -glob $step {
    sdc_* { set corner slow }
    shift_* { set corner [string range $step 6 end] }
    default { set corner $step }
}
set corner_name [dict get $corner_names $corner]

# Read the corner's Liberty and the final design
foreach lib [set ${corner}_libs] {
    read_liberty $lib
}
read_db $flow_dir/9_final.odb
set clock_tree_built 1

# Write a mode's constraints as sign-off reads them, port drivers included,
# with the budgets' reference registers resolved on the slow corner's wires
if {[string match sdc_* $step]} {
    set mode [string range $step 4 end]
    if {$mode eq "func"} {
        set ::env(TEST_PINS) held
    }
    read_spef $view_dir/venc_$corner_name.spef
    read_sdc constraints/venc_$mode.sdc
    set_propagated_clock [all_clocks]
    write_sdc -digits 4 $view_dir/venc_$mode.sdc
    puts "views: wrote $view_dir/venc_$mode.sdc"
    exit 0
}

# Write a timing view of the scan shift mode on the wires that the corner's
# own step extracted, without the port drivers as in the functional views
if {[string match shift_* $step]} {
    read_spef $view_dir/venc_$corner_name.spef
    set ::env(VIEW_WITHOUT_DRIVERS) 1
    read_sdc constraints/venc_shift.sdc
    set_propagated_clock [all_clocks]
    write_timing_model -library_name venc_shift_$corner_name $view_dir/venc_shift_$corner_name.lib
    puts "views: wrote $view_dir/venc_shift_$corner_name.lib"
    exit 0
}

# Extract the corner's parasitics before the constraints, whose port
# budgets count from the routed clock arrival
set_cut_resistances
extract_parasitics -ext_model_file [dict get $rc_rules $corner]
write_spef $view_dir/venc_$corner_name.spef
read_spef $view_dir/venc_$corner_name.spef
puts "views: wrote $view_dir/venc_$corner_name.spef"

# Read the functional constraints as sign-off does, without the port drivers,
# which a parent counts into its own paths
set ::env(TEST_PINS) held
set ::env(VIEW_WITHOUT_DRIVERS) 1
read_sdc constraints/venc_func.sdc
set_propagated_clock [all_clocks]

# Write the timing view with the clock tree in its arcs
write_timing_model -library_name venc_$corner_name $view_dir/venc_$corner_name.lib
puts "views: wrote $view_dir/venc_$corner_name.lib"
if {$corner ne "slow"} {
    exit 0
}

# Write the abstract, with each layer's shapes as obstructions; the Makefile
# keeps those of the routing layers and cuts the pins out of them
write_abstract_lef $flow_dir/venc_abstract.lef
puts "views: wrote $flow_dir/venc_abstract.lef"

# Write the netlist without fill and taps, and with them and the supplies
write_verilog -remove_cells [concat $filler_masters $decap_masters $tap_master] $view_dir/venc.v
write_verilog -include_pwr_gnd $view_dir/venc_physical.v
puts "views: wrote $view_dir/venc.v and $view_dir/venc_physical.v"
