# Parent of one venc instance in scan shift

# Tester clocks at the parent's pins, with one waveform as in the block
create_clock -name clk -period 40.0 -waveform {0 20} [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
create_clock -name hclk -period 40.0 -waveform {0 20} [get_ports hclk]
set_clock_uncertainty -setup 0.3 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]

# Propagate the clocks, so that the view's arcs bring the block's insertion delay
set_propagated_clock [all_clocks]

# Derate the block's clock-to-output arcs, which the view gives without the
# on-chip variation that its setup and hold arcs include
set_timing_derate -cell_delay -early 0.95 [get_cells u_venc]
set_timing_derate -cell_delay -late 1.05 [get_cells u_venc]

# Test pins and resets high, as the tester holds them while the chains shift
set_case_analysis 1 [get_ports {scan_en scan_mode rst_n hresetn}]

# Drivers and loads at the block's pins
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# The tester's logic is clocked at the block's insertion delay: late for
# setup and early for hold, as the block's own budgets count from its
# reference register
set core_early $::env(PARENT_CLK_EARLY)
set core_late $::env(PARENT_CLK_LATE)
set fabric_early $::env(PARENT_HCLK_EARLY)
set fabric_late $::env(PARENT_HCLK_LATE)

# Ports of the core clock
set core_inputs [get_ports {src_valid src_data[*] ref_valid ref_data[*] wb_ready bs_ready scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay -clock clk -max [expr {10.0 + $core_late}] $core_inputs
set_input_delay -clock clk -min $core_early $core_inputs
set core_outputs [get_ports {src_ready ref_ready wb_valid wb_data[*] wb_last bs_valid bs_data[*] bs_keep[*] bs_last scan_out[*]}]
set_output_delay -clock clk -max [expr {10.0 - $core_late}] $core_outputs
set_output_delay -clock clk -min [expr {-$core_early}] $core_outputs

# Ports of the fabric clock, with the head of chain 0
set fabric_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready cap_wr_in[*] cap_credit_in[*] scan_in[0]}]
set_input_delay -clock hclk -max [expr {10.0 + $fabric_late}] $fabric_inputs
set_input_delay -clock hclk -min $fabric_early $fabric_inputs
set fabric_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp irq cap_wr_out[*] cap_credit_out[*]}]
set_output_delay -clock hclk -max [expr {10.0 - $fabric_late}] $fabric_outputs
set_output_delay -clock hclk -min [expr {-$fabric_early}] $fabric_outputs
