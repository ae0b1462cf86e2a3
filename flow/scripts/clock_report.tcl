# Clock insertion delay and skew report of venc

# Reads a database or DEF (CLOCK_DB) at the aged slow corner alone, with its extracted
# parasitics (CLOCK_SPEF) or estimated ones, and times the clock's late arrival at every register and SRAM
# clock pin. Exits 1 if any pin is later than 4.5 ns or has no clock.
source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)
set limit 4.5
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

# Collect the register and SRAM clock pins
set pins [all_registers -clock_pins]
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        foreach name {clk0 clk1} {
            lappend pins [get_pins [$inst getName]/$name]
        }
    }
}

# Time each pin against its clock
set report [open $flow_dir/reports/clock_insertion.tsv w]
puts $report "pin\tclock\tlatency_ns\tslew_ns"
set failures 0
set latencies {}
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
exit [expr {$failures ? 1 : 0}]
