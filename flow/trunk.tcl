# Clock trunk routing of venc

set stage_input 6_cts
set clock_tree_built 1
source flow/open.tcl
set_routing_layers -signal met1-met5 -clock met4-met5

# Hold the trunk nets to met4 and met5 through the tools' own hook, and take
# the trunk route's options from its hook, which routes without timing
source $flow_dir/clock_trunk.tcl
set trunk_route_options {}
if {[info exists ::env(FLOW_HOOKS)]} {
    source $::env(FLOW_HOOKS)/trunk_layers.tcl
    source $::env(FLOW_HOOKS)/route_options.tcl
}

# Mark every other signal net special for this route
# The router passes over special nets, so the trunk is routed alone on the
# placed design, at its rule, before any signal wire takes a track.
set block [ord::get_db_block]
set held {}
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getName] in $trunk_nets} continue
    $net setSpecial
    lappend held $net
}
puts "trunk: [llength $trunk_nets] trunk nets routed alone, [llength $held] signal nets held back"

# Route the trunk
global_route -critical_nets_percentage 0
detailed_route -output_drc $flow_dir/reports/trunk_drc.rpt -verbose 1 {*}$trunk_route_options

# Redraw at the rule the long trunk pieces that the router left off it, then
# route again, on a map of where the rule fits, each net that still has such
# pieces, and redraw again what the new routes left off the rule
source flow/trunk_rule.tcl
source flow/trunk_reroute.tcl
trunk_rule::run
foreach pass {1 2 3} {
    trunk_reroute::run $pass
    trunk_rule::run
}

# Give the other nets back to the router
foreach net $held {
    $net clearSpecial
}

# Save the routed trunk, which flow/trunk_mend.tcl reads in a session of its
# own for the trunk's ECO
write_db $flow_dir/6_trunk_routed.odb
write_def $flow_dir/6_trunk_routed.def
