# Timing repair on the routed design of venc

# One pass a mode, each in a session of its own, since a second SDC read into
# a session keeps what the first set and the second leaves out: functional
# setup and hold first, then hold in shift mode, which times the chains and
# the crossings between clk and hclk as one synchronous tester clock, and
# last a functional round of slew repair and sizing alone on the extracted
# wires (size), since shift mode's hold buffers are placed and routed
# without sight of the functional paths.
set mode $::env(ECO_MODE)
set stage_input [dict get {func 7_route shift 8_eco_func size 8_eco_shift} $mode]
set stage_sdc constraints/venc_[expr {$mode eq "shift" ? "shift" : "func"}].sdc
set clock_tree_built 1
set stage_routed 1

# Hold scan enable low in the size round, as sign-off and the timing views
# time the functional mode
# With scan enable free the timer read a full adder of a SATD lane 0.126 ns
# faster than with it held, so the flow closed a path that the slow view then
# gave a minimum period 0.5 ps over the clock period (runs/17_view_period.rst).
# The scan paths' hold was repaired in the two rounds before.
if {$mode eq "size"} {
    set ::env(TEST_PINS) held
}
source flow/open.tcl
set_routing_layers -signal met1-met5 -clock met4-met5

# Hold the trunk nets to met4 and met5 through the tools' own hook, where the
# router takes a layer range for each net
source $flow_dir/clock_trunk.tcl
source flow/trunk_hold.tcl
source flow/mend.tcl
if {[info exists ::env(FLOW_HOOKS)]} {
    source $::env(FLOW_HOOKS)/trunk_layers.tcl
}
set_placement_padding -masters $tie_master -left 1 -right 1

# Time the extracted wires at both corners, maximum RC at the slow one and
# minimum RC at the fast one
proc extract_for_timing {name} {
    global flow_dir rc_rules
    foreach corner {slow fast} {
        set_cut_resistances
        extract_parasitics -ext_model_file [dict get $rc_rules $corner]
        write_spef $flow_dir/${name}_$corner.spef
        read_spef -corner $corner $flow_dir/${name}_$corner.spef
    }
    report_worst_slack -max
    report_worst_slack -min
    report_tns
}

extract_for_timing 8_eco_${mode}_before

# Repair slew, load and fanout with scan mode's case analysis lifted
# The case analysis makes scan mode's net a constant, which the repair passes
# over, and sign-off's electrical check still reads its slew (1.02 ns at the
# reset synchronizers' bypass multiplexers in run 04). Routing lengthens the
# wires after this repair, and sign-off's extraction reads more load than the
# flow's: at a 5% margin port nets of the through-bus ended 0.03 ns over the
# limit, and at 20% an SRAM data pin read 0.61 ns here and 0.80 ns in
# sign-off, so the margin is 30%.
proc repair_electrical {} {
    unset_case_analysis [get_ports scan_mode]
    repair_design -slew_margin 30 -case_ports
    set_case_analysis 0 [get_ports scan_mode]
}

# Size up, on the extracted wires, the cells of paths that the new routes
# made miss, after a slew repair of the cells that the round before added
# The first round's estimate of its new nets can be far off: in one layout
# it read +0.100 ns where the routed wires of buf_2 repeaters on a through-bus
# input gave -0.498 ns. Sizing alone keeps the wires, so this round works on
# the extraction, and only the resized cells' pins are routed again.
# Give each port delay buffer of the tree stage that drives more than eight
# clock pins a clkbuf_8 in place of its clkbuf_4
# With 16 pins a clkbuf_4 slewed 167 ps at the typical corner, against 150.
# Resizing here keeps every other wire as routed.
proc strong_port_delays {} {
    set count 0
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match port_delay* [$inst getName]]} continue
        set net [[$inst findITerm X] getNet]
        if {[llength [$net getITerms]] > 9} {
            replace_cell [get_cells [$inst getName]] sky130_fd_sc_hd__clkbuf_8
            incr count
        }
    }
    puts "eco: $count port delay buffers made clkbuf_8"
}

# Resize, cell by cell, the data cells of the paths from the input ports to
# register data pins that lie within limit of their required time, worst
# first, keeping for each cell the size that gives the paths treated so far
# the most slack at the least of them, without lowering the worst setup or
# hold slack of the block, until the path has limit in hand. Scan inputs are left out: shift is timed in a mode
# of its own.
# The repairs size such a path for the flow's view of the whole block, in
# which it is seldom the worst, though it is sign-off's: on the layout of run
# f3 an upsized inverter pair on ahb_haddr[8]'s way to ahb_hresp loaded its
# nand2 driver twice over and took 32 ps from that path's sign-off margin
# against release 1.2, and sizing the pair back gave 14 ps in the flow's view.
proc resize_input_paths {count limit} {
    set dont_use [lmap lib_cell [get_lib_cells -quiet $::dont_use_cells] {get_property $lib_cell name}]
    set ends [find_timing_paths -from [all_inputs] -to [all_registers -data_pins] -path_delay max \
        -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
    set changed 0
    set paths 0
    set treated {}
    foreach end $ends {
        set endpoint [get_property $end endpoint]
        set endpoint_name [get_full_name $endpoint]
        if {[regexp {/SC[DE]$} $endpoint_name] || [path_slack $endpoint] >= $limit} continue
        incr paths
        lappend treated $endpoint
        set cells {}
        foreach point [get_property $end points] {
            set pin [get_property $point pin]
            if {[get_property $pin is_port]} continue
            set cell [get_cells -of_objects $pin]
            set name [get_full_name $cell]
            if {[get_full_name $pin] eq $endpoint_name || $name in $cells || [dont_touch_cell $name]} continue
            lappend cells $name
        }
        foreach name $cells {
            set master [get_property [get_cells $name] ref_name]
            if {![regexp {^(.*_)[0-9]+$} $master - base]} continue
            set before_setup [sta::worst_slack_cmd max]
            set before_hold [sta::worst_slack_cmd min]
            set best $master
            set best_slack [least_slack $treated]
            if {[path_slack $endpoint] >= $limit} break
            foreach candidate [lsort -unique [lmap lib_cell [get_lib_cells */${base}*] {get_property $lib_cell name}]] {
                if {$candidate eq $master || ![string is digit -strict [string range $candidate [string length $base] end]] || $candidate in $dont_use} continue
                replace_cell [get_cells $name] $candidate
                set slack [least_slack $treated]
                if {$slack > $best_slack + 0.002 && [sta::worst_slack_cmd max] >= $before_setup - 1e-12
                    && [sta::worst_slack_cmd min] >= $before_hold - 1e-12} {
                    set best $candidate
                    set best_slack $slack
                }
            }
            replace_cell [get_cells $name] $best
            if {$best ne $master} {
                incr changed
                puts "eco: $name from $master to $best, [format %.4f [path_slack $endpoint]] ns at $endpoint_name, [format %.4f $best_slack] ns the least of the paths so far"
            }
        }
    }
    puts "eco: $changed cells resized on $paths input paths within $limit ns of their required time"
}

# The least setup slack of a list of endpoints
proc least_slack {pins} {
    set least 1e9
    foreach pin $pins {
        set least [expr {min($least, [path_slack $pin])}]
    }
    return $least
}

proc path_slack {pin} {
    set ends [find_timing_paths -to $pin -path_delay max]
    return [get_property [lindex $ends 0] slack]
}

proc dont_touch_cell {name} {
    set inst [[ord::get_db_block] findInst $name]
    return [expr {$inst ne "NULL" && [$inst isDoNotTouch]}]
}

proc size_round {name {port_delays 0} {margin 0.05}} {
    global flow_dir
    global_route -start_incremental
    if {$port_delays} {
        strong_port_delays
    }
    repair_electrical
    repair_timing -setup -setup_margin $margin -sequence size
    if {$port_delays} {
        resize_input_paths 10 0.2
    }
    detailed_placement
    global_route -end_incremental
    hold_trunk
    detailed_route -output_drc $flow_dir/reports/${name}_drc.rpt -verbose 1
    release_trunk
}
# The last round sizes every path within 0.15 ns of its required time, and
# resizes the input paths within 0.2 ns cell by cell (resize_input_paths).
# At 0.05 ns the flow ended at +0.001 ns on the layout of run f3 and the
# sign-off margin of the datapath lanes' worst path was 0.202 ns; at 0.15 ns
# the flow ended at +0.078 ns and that margin was 0.288 ns (run f4).
if {$mode eq "size"} {
    size_round eco_size 1 0.15
    mend_violations eco_size
    extract_for_timing 8_eco_size
    write_db $flow_dir/8_eco_size.odb
    write_def $flow_dir/8_eco_size.def
    exit 0
}

# Repair, legalize and update the global routes of the changed nets
# The port registers are balanced again on the extracted clock tree, whose
# arrivals rose by 0.66 ns on the mean from the estimate at the tree stage
# and by 0.2 ns at some port registers.
global_route -start_incremental
if {$mode eq "func"} {
    set trunk_insts $trunk_cells
    source flow/scripts/port_balance.tcl
    repair_electrical
    repair_timing -setup -setup_margin 0.1

    # Give back a buffer to each port whose buffer the repairs took out, so
    # that no port meets logic directly
    set bare 0
    foreach bterm [[ord::get_db_block] getBTerms] {
        set net [$bterm getNet]
        if {$net eq "NULL" || [$bterm getName] in {clk hclk} || [$net getSigType] in {POWER GROUND CLOCK} || [$net isDoNotTouch]} continue
        set cells {}
        foreach iterm [$net getITerms] {
            set name [[[$iterm getInst] getMaster] getName]
            if {![string match *diode* $name]} {
                lappend cells $name
            }
        }
        if {![llength $cells]} continue
        if {[llength $cells] > 1 || ![regexp {__(buf|clkbuf)_[0-9]+} [lindex $cells 0]]} {
            insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [get_nets [$net getName]] \
                -buffer_name port_buffer -net_name port_buffered
            incr bare
        }
    }
    puts "eco: $bare ports given their buffer back"
    repair_electrical
}
repair_timing -hold -hold_margin 0.1
detailed_placement
global_route -end_incremental

# Route the changed nets around the held trunk and time the result again
hold_trunk
detailed_route -output_drc $flow_dir/reports/eco_${mode}_drc.rpt -verbose 1
release_trunk
extract_for_timing 8_eco_${mode}_first

if {$mode eq "func"} {
    size_round eco_func_size
}
extract_for_timing 8_eco_$mode

# Save the stage
write_db $flow_dir/8_eco_$mode.odb
write_def $flow_dir/8_eco_$mode.def
