# Parent of one venc instance

# Clocks at the parent's pins, which reach the block's pins with no tree
create_clock -name clk -period 9.615 [get_ports clk]
set_clock_uncertainty -setup 0.3 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]
create_clock -name hclk -period 10.0 [get_ports hclk]
set_clock_uncertainty -setup 0.3 [get_clocks hclk]
set_clock_uncertainty -hold 0.05 [get_clocks hclk]
set_clock_groups -asynchronous -group clk -group hclk

# Propagate the clocks, so that the view's arcs bring the block's insertion
# delay; with ideal clocks the timer takes it back out as macro clock tree delay
set_propagated_clock [all_clocks]

# Derate the block's clock-to-output arcs, which the view gives without the
# on-chip variation that its setup and hold arcs include
set_timing_derate -cell_delay -early 0.95 [get_cells u_venc]
set_timing_derate -cell_delay -late 1.05 [get_cells u_venc]

# Test pins low, as in functional operation
set_case_analysis 0 [get_ports {scan_en scan_mode}]

# Drivers and loads at the block's pins
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

# The logic outside is clocked at the block's insertion delay, to which the
# parent's tree is balanced: late for setup and early for hold, as the block's
# own budgets count from its reference register
set core_early $::env(PARENT_CLK_EARLY)
set core_late $::env(PARENT_CLK_LATE)
set fabric_early $::env(PARENT_HCLK_EARLY)
set fabric_late $::env(PARENT_HCLK_LATE)

# Source and reference streams, writeback, north
set stream_inputs [get_ports {src_valid src_data[*] ref_valid ref_data[*] wb_ready}]
set_input_delay -clock clk -max [expr {4.3 + $core_late}] $stream_inputs
set_input_delay -clock clk -min $core_early $stream_inputs
set stream_outputs [get_ports {wb_valid wb_data[*] wb_last src_ready ref_ready}]
set_output_delay -clock clk -max [expr {4.3 - $core_late}] $stream_outputs
set_output_delay -clock clk -min [expr {-$core_early}] $stream_outputs

# Bitstream, south
set_input_delay -clock clk -max [expr {4.3 + $core_late}] [get_ports bs_ready]
set_input_delay -clock clk -min $core_early [get_ports bs_ready]
set bitstream_outputs [get_ports {bs_valid bs_data[*] bs_keep[*] bs_last}]
set_output_delay -clock clk -max [expr {3.8 - $core_late}] $bitstream_outputs
set_output_delay -clock clk -min [expr {-$core_early}] $bitstream_outputs

# AHB-Lite slave, fabric reset and interrupt, south
set host_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready hresetn}]
set_input_delay -clock hclk -max [expr {5.0 + $fabric_late}] $host_inputs
set_input_delay -clock hclk -min $fabric_early $host_inputs
set host_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp irq}]
set_output_delay -clock hclk -max [expr {5.0 - $fabric_late}] $host_outputs
set_output_delay -clock hclk -min [expr {-$fabric_early}] $host_outputs

# Through-bus and its credit return, west and east
set through_inputs [get_ports {cap_wr_in[*] cap_credit_in[*]}]
set_input_delay -clock hclk -max [expr {5.5 + $fabric_late}] $through_inputs
set_input_delay -clock hclk -min $fabric_early $through_inputs
set through_outputs [get_ports {cap_wr_out[*] cap_credit_out[*]}]
set_output_delay -clock hclk -max [expr {5.0 - $fabric_late}] $through_outputs
set_output_delay -clock hclk -min [expr {-$fabric_early}] $through_outputs
