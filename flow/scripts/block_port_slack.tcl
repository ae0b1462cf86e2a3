# Port slack of venc on the final layout

# Time the final DEF with its extracted wires at one corner, in the functional
# or the scan shift mode as sign-off times it, and write each port's worst
# slack and each clock's insertion delay at the port registers' mean.
source flow/settings.tcl
set corner $::env(SLACK_CORNER)
set mode $::env(SLACK_MODE)
set check [dict get {slow max typical max fast min} $corner]

# Read the corner's Liberty and the final layout
foreach lib [set ${corner}_libs] {
    read_liberty $lib
}
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_def $::env(SLACK_DEF)

# Read the wires, then the mode's constraints, the functional ones with the
# test pins held
# The wires go first, so that each budget's reference register is the one
# nearest the mean arrival on the extracted tree.
read_spef $::env(SLACK_SPEF)
set clock_tree_built 1
if {$mode eq "func"} {
    set ::env(TEST_PINS) held
}
read_sdc constraints/venc_$mode.sdc
set_propagated_clock [all_clocks]
puts "block_port_slack: $mode mode, $corner corner, [llength [get_ports *]] ports"

# Write the insertion delay of each clock and the slack of each port
set out [open $::env(SLACK_OUT) w]
puts $out "# block $mode $corner [file tail $::env(SLACK_DEF)] [file tail $::env(SLACK_SPEF)]"
foreach clock {clk hclk} {
    set mean [mean_clock_arrival $clock]
    set reference [lindex [at_mean_arrival $clock] 3]
    set early [get_property $reference arrival_min_rise]
    set late [get_property $reference arrival_max_rise]
    puts $out [format "insertion\t%s\t%.4f\t%.4f\t%.4f\t%s" $clock $mean $early $late [get_full_name $reference]]
    puts [format "block_port_slack: %s mean insertion %.3f ns, %.3f to %.3f ns at %s" \
        $clock $mean $early $late [get_full_name $reference]]
}
# hresetn also reaches the core clock's reset synchronizer, a crossing that the
# SDC bounds by set_max_delay and that no timing view carries, so its slack is
# taken at the fabric clock's registers alone and the crossing is noted apart.
# In scan shift hresetn is held high, so it has no slack to take.
foreach port [get_ports *] {
    set name [get_full_name $port]
    set direction [get_property $port direction]
    if {$direction in {power ground}} continue
    set slack [get_property $port slack_$check]
    set nets [get_nets -quiet $name]
    if {$direction eq "input" && (![llength $nets] || ![llength [get_pins -quiet -of_objects $nets]])} {
        set slack unread
    }
    if {$name eq "hresetn" && $mode eq "func"} {
        puts $out [format "crossing\t%s\t%s\t%s" $name $direction $slack]
        set slack [get_property [find_timing_paths -from $port -to [get_clocks hclk] -path_delay $check] slack]
    }
    puts $out [format "slack\t%s\t%s\t%s" $name $direction $slack]
}
close $out
puts "block_port_slack: wrote $::env(SLACK_OUT)"

# Report each clock's minimum period, which the timing view also states
report_clock_min_period
