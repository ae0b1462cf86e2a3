# Power grid of venc

set stage_input 1_floorplan
source flow/open.tcl

# Join the supply pins of cells, taps and SRAMs to VDD and VSS
add_global_connection -net VDD -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -pin_pattern {^VPB$}
add_global_connection -net VDD -pin_pattern {^vccd1$}
add_global_connection -net VSS -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -pin_pattern {^VNB$}
add_global_connection -net VSS -pin_pattern {^vssd1$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Build the core grid from met1 rails, met4 vertical and met5 horizontal straps
# The straps run out to the die's edges, where the supply enters. One strap of
# each net every 54.28 um on met4 and every 40.8 um on met5 keeps the drop far
# under 3% while leaving most of both layers to the clock trunks and signals.
define_pdn_grid -name core -voltage_domains CORE -pins {met4 met5}
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 54.28 -offset 13.57 -extend_to_boundary
add_pdn_stripe -grid core -layer met5 -width 1.6 -pitch 40.8 -offset 13.6 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# Join each SRAM's met4 ring to the met5 straps that cross it
define_pdn_grid -name sram -macro -cells {sky130_sram_.*} -voltage_domains CORE \
    -halo {6 6 6 6} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

# Save the stage
write_db $flow_dir/2_pdn.odb
write_def $flow_dir/2_pdn.def
