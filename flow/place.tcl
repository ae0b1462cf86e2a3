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

# Give the clk crossings' reset gate a buffer of its own at the hresetn pin
# Repair buffered hresetn's load of about 270 registers as a chain, and the
# gate, fenced at the pin, sat at its end behind 20 buffers (-3.26 ns against
# the 9.6 ns bound at nine lanes). The pin's net now holds only the two
# buffers in the fence, under dont_touch, and repair buffers the rest behind
# the port's own buffer.
set block [ord::get_db_block]
set sync_group [$block findGroup hresetn_sync]
set port_net [[$block findBTerm hresetn] getNet]
set input_buffer [[lindex [$port_net getITerms] 0] getInst]
set host_net [[$input_buffer findITerm X] getNet]
set gate_iterm ""
foreach inst [$sync_group getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq $host_net} {
            set gate_iterm $iterm
        }
    }
}
if {[llength [$port_net getITerms]] != 1 || $gate_iterm eq ""} {
    error "place: hresetn does not reach the fenced reset gate through one port buffer"
}
set cross_buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__buf_4] hresetn_cross_buffer]
set cross_net [odb::dbNet_create $block hresetn_cross]
$gate_iterm disconnect
$gate_iterm connect $cross_net
[$cross_buffer findITerm A] connect $port_net
[$cross_buffer findITerm X] connect $cross_net
$sync_group addInst $cross_buffer
$sync_group addInst $input_buffer
set_dont_touch [get_nets [$port_net getName]]
set_dont_touch [get_nets hresetn_cross]
set_dont_touch [get_cells hresetn_cross_buffer]
puts "place: [[$gate_iterm getInst] getName] fed from hresetn by hresetn_cross_buffer, beside [$input_buffer getName]"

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
