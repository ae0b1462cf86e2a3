# Clock insertion report of venc

# Read the layout at the aged slow corner alone
# CLOCK_DB is a database or DEF, CLOCK_SPEF its extracted parasitics (estimated
# without it), CLOCK_TRUNK the trunk list of its tree stage and CLOCK_REPORTS
# the folder for the pin table and the sink report.
source flow/settings.tcl
set reports_dir $::env(CLOCK_REPORTS)
set limit 4.5
set extremes [expr {[info exists ::env(CLOCK_SINKS)] ? $::env(CLOCK_SINKS) : 5}]
file mkdir $reports_dir
foreach lib $slow_libs {
    read_liberty $lib
}
if {[string match *.def $::env(CLOCK_DB)]} {
    read_lef $tech_lef
    read_lef $cell_lef
    foreach lef $sram_lefs {
        read_lef $lef
    }
    read_def $::env(CLOCK_DB)
} else {
    read_db $::env(CLOCK_DB)
}
source $::env(CLOCK_TRUNK)
set clock_tree_built 1
read_sdc constraints/venc_func.sdc
set_propagated_clock [all_clocks]

# Read the extracted parasitics, or estimate them on a stage before routing
if {[info exists ::env(CLOCK_SPEF)]} {
    read_spef $::env(CLOCK_SPEF)
} else {
    source $platform_dir/setRC.tcl
    estimate_parasitics -placement
}
puts "clock_report: read $::env(CLOCK_DB)"

# Collect the register and SRAM clock pins, each once
set pins [all_registers -clock_pins]
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach name {clk0 clk1} {
            lappend pins [get_pins [$inst getName]/$name]
        }
    }
}
set pins [lsort -unique $pins]

# Time each pin against its clock
set report [open $reports_dir/clock_insertion.tsv w]
puts $report "pin\tclock\tlatency_ns\tslew_ns"
set failures 0
set latencies {}
set sinks {}
foreach pin $pins {
    set name [get_full_name $pin]
    set clocks [get_property $pin clocks]
    if {![llength $clocks]} {
        puts "clock_report: FAIL  $name has no clock"
        incr failures
        continue
    }
    set clock [get_name [lindex $clocks 0]]
    set latency [get_property $pin arrival_max_rise]
    set slew [get_property $pin slew_max_rise]
    puts $report [format "%s\t%s\t%.4f\t%.4f" $name $clock $latency $slew]
    dict lappend latencies $clock $latency
    dict lappend sinks $clock [list $latency $pin]
    if {$latency > $limit} {
        incr failures
        if {$failures <= 20} {
            puts [format "clock_report: FAIL  %s at %.3f ns, over %.1f" $name $latency $limit]
        }
    }
}
close $report

# Sum up each clock
dict for {clock values} $latencies {
    set sorted [lsort -real $values]
    set count [llength $sorted]
    set mean [expr {[tcl::mathop::+ {*}$sorted] / $count}]
    puts [format "clock_report: %s: %d pins, latency %.3f to %.3f ns, mean %.3f, skew %.3f" \
        $clock $count [lindex $sorted 0] [lindex $sorted end] $mean [expr {[lindex $sorted end] - [lindex $sorted 0]}]]
}
puts "clock_report: $failures pins over $limit ns or without a clock, of [llength $pins]"

# Find the tree above a net: each cell from the clock port down to the net's
# driver, as instance, master and output pin
set above {}
proc tree_above {net} {
    global above
    set name [get_full_name $net]
    if {[dict exists $above $name]} {
        return [dict get $above $name]
    }
    set path {}
    set driver [lindex [get_pins -quiet -of_objects $net -filter "direction == output"] 0]
    if {$driver ne ""} {
        set cell [get_cells -of_objects $driver]
        foreach input [get_pins -of_objects $cell -filter "direction == input"] {
            if {[llength [get_property $input clocks]]} {
                set path [tree_above [get_nets -of_objects $input]]
                break
            }
        }
        lappend path [list [get_full_name $cell] [string map {sky130_fd_sc_hd__ ""} [get_property $cell ref_name]] $driver]
    }
    dict set above $name $path
    return $path
}

# Time each cell of a sink's tree on the edge that reaches the sink rising
# The tree inverts at every clkinv, so a cell's output falls where an odd
# count of inverters lies between it and the sink.
proc timed_path {path} {
    set timed {}
    set edge rise
    foreach stage [lreverse $path] {
        lassign $stage cell master output
        set timed [linsert $timed 0 [list $cell $master [get_property $output arrival_max_$edge]]]
        if {[string match *inv* $master]} {
            set edge [expr {$edge eq "rise" ? "fall" : "rise"}]
        }
    }
    return $timed
}

# Find the registers that logic joins to a port, the clocks, rst_n and the
# test pins aside, as the tree stage's port register balance does
set registers {}
foreach cell [all_registers -cells] {
    dict set registers [get_full_name $cell] 1
}
set port_registers {}
foreach port [all_inputs] {
    if {[regexp {^(clk|hclk|rst_n|scan_en|scan_mode|scan_in.*)$} [get_name $port]]} continue
    foreach end [get_fanout -from $port -flat -endpoints_only] {
        set cell [get_full_name [get_cells -of_objects $end]]
        if {[dict exists $registers $cell]} {
            dict set port_registers $cell 1
        }
    }
}
foreach port [all_outputs] {
    if {[string match scan_out* [get_name $port]]} continue
    foreach start [get_fanin -to $port -flat -startpoints_only] {
        if {[get_property $start is_port]} continue
        set cell [get_full_name [get_cells -of_objects $start]]
        if {[dict exists $registers $cell]} {
            dict set port_registers $cell 1
        }
    }
}
puts "clock_report: [dict size $port_registers] registers at the ports"

# Name a sink's kind from its cell and its tree
proc sink_kind {pin path} {
    global port_registers sram_masters
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] in $sram_masters} {
        return "SRAM clock pin"
    }
    if {[string match *dlx* [get_property $cell ref_name]]} {
        return "scan lockup latch"
    }
    set kind [expr {[lsearch -glob -index 1 $path *dlclkp*] >= 0 ? "gated register" : "ungated register"}]
    set delays [llength [lsearch -all -glob -index 0 $path port_delay*]]
    if {$delays} {
        append kind ", port register behind [expr {$delays == 1 ? "a delay buffer" : "$delays delay buffers"}]"
    } elseif {[lsearch -glob -index 0 $path port_lift*] >= 0} {
        append kind ", port register moved up its tree"
    } elseif {[dict exists $port_registers [get_full_name $cell]]} {
        append kind ", port register"
    }
    return $kind
}

# Find the last cell of a sink's tree that drives a trunk net, with its arrival
proc trunk_end {timed path} {
    global trunk_nets
    set found {- 0.0}
    foreach stage $path step $timed {
        set net [get_nets -of_objects [lindex $stage 2]]
        if {[get_full_name $net] in $trunk_nets} {
            set found [list [lindex $step 0] [lindex $step 2]]
        }
    }
    return $found
}

# Find the cells of a tree that the tree stage did not build, such as a
# repair's buffers
proc added_cells {path} {
    set added {}
    foreach stage $path {
        lassign $stage cell master
        if {![regexp {^(h?clk_|clkbuf_|port_delay|port_lift)} $cell] && ![string match *dlclkp* $master]} {
            lappend added $cell
        }
    }
    return $added
}

# Take the sinks of a sorted list that have a clock driver of their own,
# up to a count
proc one_per_driver {items count} {
    global details
    set chosen {}
    set drivers {}
    foreach item $items {
        set driver [lindex [dict get $details [get_full_name [lindex $item 1]]] 2 end 0]
        if {[dict exists $drivers $driver]} continue
        dict set drivers $driver 1
        lappend chosen $item
        if {[llength $chosen] == $count} break
    }
    return $chosen
}

# Write each clock's sinks by kind, and its earliest and latest sinks with
# the tree above them, one for each of the first clock drivers
set sink_report [open $reports_dir/clock_sinks.txt w]
puts $sink_report "Clock sinks of $::env(CLOCK_DB) at the aged slow corner, written by flow/scripts/clock_report.tcl"
puts $sink_report "Arrivals in ns count from the clock's rising edge at the input of the buf_4 that drives the clock pin."
dict for {clock items} $sinks {
    set items [lsort -real -index 0 $items]
    set kinds {}
    set details {}
    set added {}
    set driver_sinks {}
    foreach item $items {
        lassign $item latency pin
        set path [tree_above [get_nets -of_objects $pin]]
        set timed [timed_path $path]
        set kind [sink_kind $pin $path]
        lassign [trunk_end $timed $path] tap tap_arrival
        dict lappend kinds $kind [list $latency $tap_arrival [get_full_name $pin]]
        dict set details [get_full_name $pin] [list $kind $tap $timed]
        foreach cell [added_cells $path] {
            dict incr added $cell
        }
        dict incr driver_sinks [lindex $timed end 0]
    }
    lassign [lindex $items 0] first
    lassign [lindex $items end] last
    puts $sink_report ""
    puts $sink_report [format "%s: %d pins, %.3f to %.3f ns" $clock [llength $items] $first $last]
    puts $sink_report ""
    puts $sink_report [format "  %-62s %6s %7s %7s %7s %15s %15s" kind pins first last mean "trunk end" "below it"]
    dict for {kind members} $kinds {
        set values [lmap member $members {lindex $member 0}]
        set ends [lmap member $members {lindex $member 1}]
        set below [lmap member $members {expr {[lindex $member 0] - [lindex $member 1]}}]
        puts $sink_report [format "  %-62s %6d %7.3f %7.3f %7.3f %7.3f-%-7.3f %7.3f-%-7.3f" $kind [llength $members] \
            [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
            [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] \
            [tcl::mathfunc::min {*}$ends] [tcl::mathfunc::max {*}$ends] \
            [tcl::mathfunc::min {*}$below] [tcl::mathfunc::max {*}$below]]
        puts "clock_report: $clock: [llength $members] sinks $kind, [format "%.3f to %.3f ns" [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]"
    }
    puts $sink_report ""
    puts $sink_report "  [dict size $added] cells on the tree that the tree stage did not build, with their sinks"
    dict for {cell count} $added {
        puts $sink_report [format "  %6d  %s" $count $cell]
    }
    puts "clock_report: $clock: [dict size $added] cells on the tree that the tree stage did not build"
    foreach {title chosen} [list earliest [one_per_driver $items $extremes] latest [one_per_driver [lreverse $items] $extremes]] {
        puts $sink_report ""
        puts $sink_report "  $title, one sink for each clock driver"
        foreach item $chosen {
            lassign $item latency pin
            set name [get_full_name $pin]
            lassign [dict get $details $name] kind tap timed
            set driver [lindex $timed end 0]
            puts $sink_report [format "  %.3f  %s  (%s, trunk end %s, %d sinks on its driver)" $latency $name $kind $tap [dict get $driver_sinks $driver]]
            foreach step $timed {
                lassign $step cell master arrival
                puts $sink_report [format "           %7.3f  %-44s %s" $arrival $cell $master]
            }
            puts "clock_report: $clock $title [format %.3f $latency] ns at $name, $kind, trunk end $tap"
        }
    }
}
close $sink_report
puts "clock_report: sinks by kind and the earliest and latest $extremes of each clock written to $reports_dir/clock_sinks.txt"
exit [expr {$failures ? 1 : 0}]
