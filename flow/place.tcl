# Placement of venc

set stage_input 3_scan_swap
source flow/open.tcl

# Route signals on met1 to met5 and the clock trunks on met4 and met5
set_routing_layers -signal met1-met5 -clock met4-met5

# Keep conb_1 a site away from its neighbours, whose abutment breaks npc.2
set_placement_padding -masters $tie_master -left 1 -right 1

# Buffer every port that switches, so that no port meets logic directly
# buffer_ports passes over scan mode, which is held by case analysis, so it
# gets its buffer by hand.
# Setup repair later runs without buffer removal, which took some of them
# out again.
buffer_ports -inputs -outputs
insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net scan_mode -buffer_name scan_mode_buffer -net_name scan_mode_buffered

# Place globally, timing-driven
# The cells fill about a quarter of the floor beside the SRAMs. A target
# density of 0.50 keeps the units compact, and against 0.55 it thinned the
# u_recon cluster beside the east column, where the router took detours.
global_placement -timing_driven -density 0.50

# Repair slew, load and fanout, then legalize
# Keep 10% of the slew limit in hand for what routing adds, and lift scan
# mode's case analysis for this repair alone, since the repair passes over a
# net that the case analysis holds constant
estimate_parasitics -placement
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin 10 -case_ports
set_case_analysis 0 [get_ports scan_mode]
detailed_placement
check_placement -verbose

# Save the stage
write_db $flow_dir/4_place.odb
write_def $flow_dir/4_place.def
