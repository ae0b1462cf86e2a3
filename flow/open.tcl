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
    read_sdc $stage_sdc
    if {[info exists clock_tree_built] && $clock_tree_built} {
        set_propagated_clock [all_clocks]
    }
    source $platform_dir/setRC.tcl
}
