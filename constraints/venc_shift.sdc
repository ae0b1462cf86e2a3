# VENC scan shift mode

# Core clock from the tester
create_clock -name clk -period 40.0 -waveform {0 20} [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Fabric clock from the tester, with the same waveform
create_clock -name hclk -period 40.0 -waveform {0 20} [get_ports hclk]
set_clock_uncertainty -setup 0.3 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# Hold the chains in shift
set_case_analysis 1 [get_ports {scan_en scan_mode}]

# Hold both resets inactive, as the tester does while the chains shift
# A reset that changed during shift would clear the chains, so its recovery
# and removal paths, through the synchronizers' bypass too, are false here.
set_case_analysis 1 [get_ports {rst_n hresetn}]

source constraints/venc_environment.sdc

# Count port budgets from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set fabric_edge [at_mean_arrival hclk]

# Ports of the core clock
set core_inputs [get_ports {rst_n src_valid src_data[*] ref_valid ref_data[*] wb_ready bs_ready scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$core_edge -max 10.0 $core_inputs
set_input_delay {*}$core_edge -min 0.0 $core_inputs
set core_outputs [get_ports {src_ready ref_ready wb_valid wb_data[*] wb_last bs_valid bs_data[*] bs_keep[*] bs_last scan_out[*]}]
set_output_delay {*}$core_edge -max 10.0 $core_outputs
set_output_delay {*}$core_edge -min 0.0 $core_outputs

# Ports of the fabric clock, with the head of chain 0
set fabric_inputs [get_ports {hresetn ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready cap_wr_in[*] cap_credit_in[*] scan_in[0]}]
set_input_delay {*}$fabric_edge -max 10.0 $fabric_inputs
set_input_delay {*}$fabric_edge -min 0.0 $fabric_inputs
set fabric_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp irq cap_wr_out[*] cap_credit_out[*]}]
set_output_delay {*}$fabric_edge -max 10.0 $fabric_outputs
set_output_delay {*}$fabric_edge -min 0.0 $fabric_outputs

# Scan enable and scan mode reach the flops of both clocks
set_input_delay {*}$core_edge -max 10.0 [get_ports {scan_en scan_mode}]
set_input_delay {*}$core_edge -min 0.0 [get_ports {scan_en scan_mode}]
set_input_delay {*}$fabric_edge -max 10.0 -add_delay [get_ports {scan_en scan_mode}]
set_input_delay {*}$fabric_edge -min 0.0 -add_delay [get_ports {scan_en scan_mode}]

# Functional paths between the clocks
# In shift every flop takes its scan input, so a path from one clock into a D
# pin of the other's flops carries nothing that is captured, and its hold
# check is false. The chain's own crossing, from the lockup latch into a scan
# input, keeps its check.
set_false_path -hold -from [get_clocks hclk] -to [get_pins -of_objects [all_registers -clock clk -edge_triggered] -filter "name == D"]
set_false_path -hold -from [get_clocks clk] -to [get_pins -of_objects [all_registers -clock hclk -edge_triggered] -filter "name == D"]
