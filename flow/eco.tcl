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

proc size_round {name {port_delays 0}} {
    global flow_dir
    global_route -start_incremental
    if {$port_delays} {
        strong_port_delays
    }
    repair_electrical
    repair_timing -setup -setup_margin 0.05 -sequence size
    detailed_placement
    global_route -end_incremental
    hold_trunk
    detailed_route -output_drc $flow_dir/reports/${name}_drc.rpt -verbose 1
    release_trunk
}
# Route again the nets that the last detailed route left with violations
# The router can end a round with a violation that its own iterations did not
# clear, such as a spacing at an SRAM pin. The wires of the nets that the
# round's report names, and of the pins within 15 um of each violation, are
# taken out, trunk nets aside, and the router routes them again on the
# round's global routes; the first report is kept beside the new one.
proc mend_violations {name} {
    global flow_dir trunk_nets
    set report $flow_dir/reports/${name}_drc.rpt
    set file [open $report]
    set text [read $file]
    close $file
    set nets {}
    set boxes {}
    foreach line [split $text "\n"] {
        if {[regexp {^\s*srcs:(.*)$} $line - sources]} {
            foreach source [split [string trim $sources] " "] {
                if {[string match net:* $source]} {
                    lappend nets [string range $source 4 end]
                }
            }
        } elseif {[regexp {bbox = \(([-0-9.]+), ?([-0-9.]+)\) - \(([-0-9.]+), ?([-0-9.]+)\)} $line - x1 y1 x2 y2]} {
            lappend boxes [list $x1 $y1 $x2 $y2]
        }
    }
    # With them go the nets of every pin within 15 um of a violation, such as
    # the SRAM's pins beside the one whose way in broke the spacing, so that
    # the router can take other ways into those pins
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    foreach box $boxes {
        lassign [lmap v $box {expr {round($v * $dbu)}}] x1 y1 x2 y2
        set reach [expr {15 * $dbu}]
        foreach inst [$block getInsts] {
            set ibox [$inst getBBox]
            if {[$ibox xMax] < $x1 - $reach || [$ibox xMin] > $x2 + $reach || [$ibox yMax] < $y1 - $reach || [$ibox yMin] > $y2 + $reach} continue
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
                set pin [$iterm getBBox]
                if {[$pin xMax] < $x1 - $reach || [$pin xMin] > $x2 + $reach || [$pin yMax] < $y1 - $reach || [$pin yMin] > $y2 + $reach} continue
                lappend nets [$net getName]
            }
        }
    }
    set taken {}
    foreach name_net [lsort -unique $nets] {
        set net [$block findNet $name_net]
        if {$net eq "NULL"} {
            error "eco: net $name_net of $report not found"
        }
        if {$name_net in $trunk_nets || [$net isSpecial] || [$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        lappend taken $name_net
    }
    puts "eco: $name left [regexp -all {violation type} $text] router violations; [llength $taken] nets routed again: $taken"
    if {![llength $taken]} {
        return
    }
    file rename -force $report $flow_dir/reports/${name}_first_drc.rpt
    hold_trunk
    detailed_route -output_drc $report -verbose 1
    release_trunk
}

if {$mode eq "size"} {
    size_round eco_size 1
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
