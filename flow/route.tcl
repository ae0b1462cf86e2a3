# Routing of venc

set stage_input 6_trunk
set clock_tree_built 1
source flow/open.tcl
set_routing_layers -signal met1-met5 -clock met4-met5

# Hold the trunk nets to met4 and met5 through the tools' own hook, where the
# router takes a layer range for each net, and take the detailed route's
# options from its hook
source $flow_dir/clock_trunk.tcl
source flow/trunk_hold.tcl
source flow/mend.tcl
set route_options {}
if {[info exists ::env(FLOW_HOOKS)]} {
    source $::env(FLOW_HOOKS)/trunk_layers.tcl
    source $::env(FLOW_HOOKS)/route_options.tcl
}

# Derate the lower layers' capacity
# A flat block with SRAMs routed clean with these; the stock 0.2 on every layer
# left the pin rows of met1 and met2 too full for the detailed router.
set_global_routing_layer_adjustment met1 0.45
set_global_routing_layer_adjustment met2 0.35
set_global_routing_layer_adjustment met3 0.10
set_global_routing_layer_adjustment met4 0.10
set_global_routing_layer_adjustment met5 0.10

# Keep conb_1 a site away from its neighbours in every legalization
set_placement_padding -masters $tie_master -left 1 -right 1

# Route globally and repair on the routes' parasitics
global_route -congestion_report_file $flow_dir/reports/congestion.rpt
estimate_parasitics -global_routing
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin 10 -case_ports
set_case_analysis 0 [get_ports scan_mode]
repair_timing -setup -setup_margin 0.1
repair_timing -hold -hold_margin 0.08
detailed_placement
global_route -start_incremental
global_route -end_incremental

# Protect the long wires into gates, SRAM pins included, with diodes
repair_antennas sky130_fd_sc_hd__diode_2 -ratio_margin 30

# Route in detail around the held trunk, with the hook's options
# The routed repairs time the extracted wires afterwards.
hold_trunk
detailed_route -output_drc $flow_dir/reports/route_drc.rpt -verbose 1 {*}$route_options
release_trunk

# Route again the nets of any violation left, since the repair round's
# extraction keeps no parasitics of a layout with a short (run f1 left one
# over u_bs_ram1)
mend_violations route
report_worst_slack -max
report_worst_slack -min

# Save the stage
write_db $flow_dir/7_route.odb
write_def $flow_dir/7_route.def
