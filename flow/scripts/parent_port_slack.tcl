# Port slack of a parent around one venc instance

# Time the parent from the block's timing view of one mode at one corner,
# with the mode's budgets counted from the block's insertion delay, and write
# each port's worst slack in the form of block_port_slack.tcl.
set corner $::env(SLACK_CORNER)
set mode $::env(SLACK_MODE)
set check [dict get {slow max fast min} $corner]
set cell_lib [dict get {
    slow build/lib/aged/sky130_fd_sc_hd__ss_100C_1v60.lib
    fast $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ff_n40C_1v95.lib
} $corner]
set cell_lib [subst $cell_lib]

# Read the port drivers' cells, the block's view and the parent
read_liberty $cell_lib
read_liberty $::env(SLACK_VIEW)
read_verilog $::env(SLACK_PARENT)
link_design venc_parent
read_sdc [dict get {func constraints/venc_parent.sdc shift constraints/venc_parent_shift.sdc} $mode]
puts "parent_port_slack: $mode mode, $corner corner, view $::env(SLACK_VIEW)"

# Write the insertion delays given and the slack of each port
set out [open $::env(SLACK_OUT) w]
puts $out "# parent $mode $corner [file tail $::env(SLACK_VIEW)]"
puts $out [format "insertion\tclk\t%.4f\t%.4f" $::env(PARENT_CLK_EARLY) $::env(PARENT_CLK_LATE)]
puts $out [format "insertion\thclk\t%.4f\t%.4f" $::env(PARENT_HCLK_EARLY) $::env(PARENT_HCLK_LATE)]
foreach port [get_ports *] {
    puts $out [format "slack\t%s\t%s\t%s" [get_full_name $port] [get_property $port direction] [get_property $port slack_$check]]
}
close $out
report_checks -path_delay $check -group_path_count 2 -format end
puts "parent_port_slack: wrote $::env(SLACK_OUT)"
