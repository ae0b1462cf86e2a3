# Trunk ECO of venc: the second step of the trunk stage

# The routed trunk of flow/trunk.tcl is read back, and the pieces still off
# the rule are mended at their places alone (flow/trunk_eco.tcl). The ECO runs
# in a session of its own on the saved database, so that a scratch session on
# the same database repeats it exactly at the pinned thread count.
set stage_input 6_trunk_routed
set clock_tree_built 1
source flow/open.tcl
set_routing_layers -signal met1-met5 -clock met4-met5

# The trunk's layers and route options from the tools' own hooks, as in the
# trunk route
source $flow_dir/clock_trunk.tcl
set trunk_route_options {}
if {[info exists ::env(FLOW_HOOKS)]} {
    source $::env(FLOW_HOOKS)/trunk_layers.tcl
    source $::env(FLOW_HOOKS)/route_options.tcl
}

# Hold every other signal net special, as in the trunk route
set block [ord::get_db_block]
set held {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getName] in $trunk_nets} continue
    $net setSpecial
    lappend held $net
}

# The redraw once more on the database as read, which also gives the ECO
# the redraw's figures; then the ECO
source flow/trunk_rule.tcl
source flow/trunk_reroute.tcl
source flow/trunk_eco.tcl
trunk_rule::run
trunk_eco::run

# Give the other nets back to the router and save the stage
foreach net $held {
    $net clearSpecial
}
write_db $flow_dir/6_trunk.odb
write_def $flow_dir/6_trunk.def
