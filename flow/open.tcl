# Open a stage

# Arguments: the database of the stage before, or none for the floorplan, and
# the mode's constraints, functional unless the stage names another
source flow/settings.tcl
if {![info exists stage_sdc]} {
    set stage_sdc constraints/venc_func.sdc
}
set flow_dir $::env(FLOW_DIR)
file mkdir $flow_dir/reports

# Read the two corners that the flow repairs at
# The slow corner is the aged one; hold is also repaired at the fast one.
define_corners slow fast
foreach lib $slow_libs {
    read_liberty -corner slow $lib
}
foreach lib $fast_libs {
    read_liberty -corner fast $lib
}

# Keep the cells that the block cannot use out of every repair
set_dont_use $dont_use_cells

# Read the database of the stage before, with its constraints
# Behind the tree the clocks are propagated and the port budgets count from the
# registers' mean arrival. Wires are estimated with the platform's layer values.
if {$stage_input ne ""} {
    read_db $flow_dir/$stage_input.odb

    # Extract a routed design before its constraints are read
    # The port budgets count from the register nearest the clock's mean
    # arrival at the time the SDC is read. Chosen without wires, that register
    # sat 0.25 ns behind the routed mean of hclk, and each routed stage and the
    # final report chose anew, 0.65 ns apart on the AHB inputs at nine lanes
    # (runs/18_nine_lanes.rst). Sign-off and the block's port slack read the
    # extraction first.
    if {[info exists stage_routed] && $stage_routed} {
        foreach corner {slow fast} {
            set_cut_resistances
            extract_parasitics -ext_model_file [dict get $rc_rules $corner]
            write_spef $flow_dir/${stage_input}_open_$corner.spef
            read_spef -corner $corner $flow_dir/${stage_input}_open_$corner.spef
        }
    }
    read_sdc $stage_sdc
    if {[info exists clock_tree_built] && $clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
    source $platform_dir/setRC.tcl
}
