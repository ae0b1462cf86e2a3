# Placement of venc

set stage_input 3_scan_swap
source flow/open.tcl

# Route signals on met1 to met5 and the clock trunks on met4 and met5
set_routing_layers -signal met1-met5 -clock met4-met5

# Keep conb_1 a site away from its neighbours, whose abutment breaks npc.2
set_placement_padding -masters $tie_master -left 1 -right 1

# Place globally, timing-driven
# The cells fill about a quarter of the floor beside the SRAMs; a target density
# of 0.55 keeps the units compact without packing the channel mouths.
global_placement -timing_driven -density 0.55

# Repair slew, load and fanout, then legalize
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# Save the stage
write_db $flow_dir/4_place.odb
write_def $flow_dir/4_place.def
