# VENC functional mode

# Core clock
create_clock -name clk -period 9.615 [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Fabric clock
create_clock -name hclk -period 10.0 [get_ports hclk]
set_clock_uncertainty -setup 0.3 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# Hold the test pins low where the mode asks for it
# Sign-off sets TEST_PINS to held. The flow holds scan mode low too but leaves
# scan enable free, so that the scan paths are timed in this mode and get
# their hold repair.
if {[info exists ::env(TEST_PINS)] && $::env(TEST_PINS) eq "held"} {
    # Scan enable and scan mode are low in functional operation
    set_case_analysis 0 [get_ports {scan_en scan_mode}]
} else {
    # Scan mode is low in functional operation, which keeps the reset
    # synchronizers' bypass out of this mode's paths
    set_case_analysis 0 [get_ports scan_mode]
    # Scan enable is static in both modes of sign-off, which holds it by case
    # analysis, so its own paths are not timed in the flow.
    set_false_path -from [get_ports scan_en]
}

source constraints/venc_environment.sdc

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set fabric_edge [at_mean_arrival hclk]

# Source and reference streams, north
set stream_inputs [get_ports {src_valid src_data[*] ref_valid ref_data[*] wb_ready}]
set_input_delay {*}$core_edge -max 4.3 $stream_inputs
set_input_delay {*}$core_edge -min 0.0 $stream_inputs

# Writeback stream and the stream readies, north
set stream_outputs [get_ports {wb_valid wb_data[*] wb_last src_ready ref_ready}]
set_output_delay {*}$core_edge -max 4.3 $stream_outputs
set_output_delay {*}$core_edge -min 0.0 $stream_outputs

# Bitstream, south
set_input_delay {*}$core_edge -max 4.3 [get_ports bs_ready]
set_input_delay {*}$core_edge -min 0.0 [get_ports bs_ready]
set bitstream_outputs [get_ports {bs_valid bs_data[*] bs_keep[*] bs_last}]
set_output_delay {*}$core_edge -max 3.8 $bitstream_outputs
set_output_delay {*}$core_edge -min 0.0 $bitstream_outputs

# AHB-Lite slave, fabric reset and interrupt, south
set host_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready hresetn}]
set_input_delay {*}$fabric_edge -max 5.0 $host_inputs
set_input_delay {*}$fabric_edge -min 0.0 $host_inputs
set host_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp irq}]
set_output_delay {*}$fabric_edge -max 5.0 $host_outputs
set_output_delay {*}$fabric_edge -min 0.0 $host_outputs

# Through-bus and its credit return, west and east
set through_inputs [get_ports {cap_wr_in[*] cap_credit_in[*]}]
set_input_delay {*}$fabric_edge -max 5.5 $through_inputs
set_input_delay {*}$fabric_edge -min 0.0 $through_inputs
set through_outputs [get_ports {cap_wr_out[*] cap_credit_out[*]}]
set_output_delay {*}$fabric_edge -max 5.0 $through_outputs
set_output_delay {*}$fabric_edge -min 0.0 $through_outputs

# Scan inputs, held to the chains' clocks in the flow and bounded in sign-off
# The flow leaves the test pins free and times scan_in against the clock of
# each chain's first flop, chain 0 against hclk, so that the scan paths get
# their hold repair. With scan enable held low no flop takes its scan input,
# so sign-off bounds scan_in like an asynchronous input, with no hold check.
if {[info exists ::env(TEST_PINS)] && $::env(TEST_PINS) eq "held"} {
    # Bound scan_in, which no flop takes while scan enable is low
    # The bound ends at register and SRAM inputs, so that it does not time
    # the open outputs of the router's antenna load gates on these nets.
    set_max_delay 9.6 -ignore_clock_latency -from [get_ports {scan_in[*]}] -to [all_registers -data_pins]
    set_false_path -hold -from [get_ports {scan_in[*]}] -to [all_registers -data_pins]
} else {
    set core_scan_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
    set_input_delay {*}$core_edge -max 5.0 $core_scan_inputs
    set_input_delay {*}$core_edge -min 0.0 $core_scan_inputs
    set_input_delay {*}$fabric_edge -max 5.0 [get_ports {scan_in[0]}]
    set_input_delay {*}$fabric_edge -min 0.0 [get_ports {scan_in[0]}]
}

# Scan outputs, timed against clk like the other outputs of the chains' last flops
set_output_delay {*}$core_edge -max 5.0 [get_ports {scan_out[*]}]
set_output_delay {*}$core_edge -min 0.0 [get_ports {scan_out[*]}]

# scan_out carries the last flop of each chain, which only the tester reads,
# and only in shift mode, so it is no functional output.
set_false_path -to [get_ports {scan_out[*]}]

# rst_n is asynchronous and is released through the reset synchronizer in clk,
# so it is bounded to one core period and has no hold requirement.
set_max_delay 9.6 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# Every path between clk and hclk ends in a synchronizer or in a held register
# set behind one, so it is bounded to one core period and has no hold requirement.
set_max_delay 9.6 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks hclk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
set_max_delay 9.6 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
