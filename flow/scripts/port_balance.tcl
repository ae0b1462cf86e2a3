# Port register balance of venc

# Sourced by flow/cts.tcl once the trees are built. Delays the clock of each
# port register that the tree clocks earlier than 0.3 ns before its clock's
# mean arrival, by clkbuf_4 cells in front of its clock pin, 16 pins each at
# most so that the clock pins stay sharp, and reports the
# port registers that arrive later than 0.3 ns after it, after moving each
# one that can up its leaf tree.
set early_limit 0.3
set step_ns 0.35

# Find the registers on paths from and to the ports, but for clocks and test pins
set skipped {clk hclk rst_n scan_en scan_mode scan_in* scan_out*}
proc is_skipped {name} {
    global skipped
    foreach pattern $skipped {
        if {[string match $pattern $name]} {
            return 1
        }
    }
    return 0
}
# Walk the netlist from each port through logic to the first registers, a
# dozen cells deep at most, forward from inputs and backward from outputs
proc reach_registers {net direction depth cells_var} {
    upvar $cells_var cells
    if {$depth > 12} return
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        if {$direction eq "forward" && ![$iterm isInputSignal]} continue
        if {$direction eq "backward" && ![$iterm isOutputSignal]} continue
        if {[$master isSequential]} {
            dict set cells [$inst getName] 1
            continue
        }
        if {[$master isBlock]} continue
        foreach other [$inst getITerms] {
            set next [$other getNet]
            if {$next eq "NULL" || [$next getSigType] in {POWER GROUND}} continue
            if {($direction eq "forward" && [$other isOutputSignal]) || ($direction eq "backward" && [$other isInputSignal])} {
                reach_registers $next $direction [expr {$depth + 1}] cells
            }
        }
    }
}
set port_cells {}
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[is_skipped [$bterm getName]] || [$bterm getNet] eq "NULL"} continue
    set direction [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "backward"}]
    reach_registers [$bterm getNet] $direction 0 port_cells
}

# Move a late port register's clock pin up its leaf tree, behind a clkbuf_4
# of its own that keeps the pin sharp, to the tree's net from which it then
# arrives nearest the mean and not more than the limit before it
# Hung on a higher net without a buffer, the pin's slew reached 202 ps at the
# typical corner, against 150.
# The walk climbs through the tree builder's buffers only: it stops at a clock
# gate, whose registers must stay behind it, and at the trunk, whose cells
# the trunk list names. Returns 1 if the pin moved.
proc move_up {pin mean} {
    global early_limit trunk_insts step_ns
    set block [ord::get_db_block]
    set iterm [$block findITerm [get_full_name $pin]]
    set net [$iterm getNet]
    set best ""
    set best_gap [expr {[get_property $pin arrival_max_rise] - $mean}]
    while {1} {
        set driver [net_driver $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        if {[$inst getName] in $trunk_insts || ![string match *clkbuf* [[$inst getMaster] getName]]} break
        set up [[$inst findITerm A] getNet]
        set up_driver [net_driver $up]
        if {$up_driver eq ""} break
        set up_pin [get_pins [[$up_driver getInst] getName]/[[$up_driver getMTerm] getName]]
        set up_arrival [expr {[get_property $up_pin arrival_max_rise] + $step_ns}]
        if {$up_arrival < $mean - $early_limit} break
        if {abs($up_arrival - $mean) < abs($best_gap)} {
            set best $up
            set best_gap [expr {$up_arrival - $mean}]
        }
        set net $up
    }
    if {$best eq ""} {
        return 0
    }

    # Keep a net that takes moved pins at 16 loads, or its slew passes the
    # clock limit (101 pins on one hclk leaf net read 0.91 ns at nine lanes)
    if {[llength [$best getITerms]] > 16} {
        return 0
    }
    set name [get_full_name $pin]
    $iterm disconnect
    $iterm connect $best
    insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_4 -load_pins [get_pins $name] \
        -buffer_name port_lift -net_name port_lift
    puts [format "port_balance: %s moved to %s behind a clkbuf_4, about %.3f ns from the mean" $name [$best getName] $best_gap]
    return 1
}
proc net_driver {net} {
    foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
            return $other
        }
    }
    return ""
}

# Delay the early ones, grouped by the net that clocks them and by the delay
# that they need
set inserted 0
foreach clock {clk hclk} {
    set pins [all_registers -clock $clock -edge_triggered -clock_pins]
    set latencies [lmap pin $pins {get_property $pin arrival_max_rise}]
    set mean [expr {[tcl::mathop::+ {*}$latencies] / [llength $latencies]}]
    set groups {}
    set late 0
    set moved 0
    set count 0
    foreach pin $pins latency $latencies {
        set cell [get_name [get_cells -of_objects $pin]]
        set cell [[[ord::get_db_block] findInst $cell] getName]
        if {![dict exists $port_cells $cell]} continue
        incr count
        set offset [expr {$latency - $mean}]
        if {$offset > $early_limit} {
            if {[move_up $pin $mean]} {
                incr moved
            } else {
                incr late
            }
        } elseif {$offset < -$early_limit} {
            set buffers [expr {int(round(-$offset / $step_ns))}]
            set net [get_name [get_nets -of_objects $pin]]
            dict lappend groups [list $net $buffers] [get_full_name $pin]
        }
    }
    dict for {key pins_of_group} $groups {
        lassign $key net buffers
        for {set first 0} {$first < [llength $pins_of_group]} {incr first 16} {
            set loads [lrange $pins_of_group $first [expr {$first + 15}]]
            for {set i 0} {$i < $buffers} {incr i} {
                insert_buffer -buffer_cell sky130_fd_sc_hd__clkbuf_4 -load_pins $loads \
                    -buffer_name port_delay -net_name port_delay
                incr inserted
            }
        }
    }
    puts [format "port_balance: %s: %d port registers, mean arrival %.3f ns, %d groups delayed, %d moved up their tree, %d later than %.1f ns after the mean" \
        $clock $count $mean [dict size $groups] $moved $late $early_limit]
}
puts "port_balance: $inserted clkbuf_4 cells inserted"
