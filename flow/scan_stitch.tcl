# Scan chain stitching of venc

set stage_input 4_place
source flow/open.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8

# Trace a clock pin back through clock gates, buffers and inverters to its port
proc clock_port {iterm} {
    while {1} {
        set net [$iterm getNet]
        if {$net eq "NULL"} {
            return ""
        }
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach candidate [$net getITerms] {
            if {[$candidate isOutputSignal]} {
                set driver $candidate
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        set iterm ""
        foreach pin {CLK A} {
            if {[$inst findITerm $pin] ne "NULL"} {
                set iterm [$inst findITerm $pin]
                break
            }
        }
        if {$iterm eq ""} {
            return ""
        }
    }
}

# Order cells along rows of 150 um, west to east and back, from the south edge
proc snake {insts} {
    set keyed {}
    foreach inst $insts {
        lassign [$inst getLocation] x y
        set strip [expr {int($y / 150000)}]
        set along [expr {$strip % 2 ? -$x : $x}]
        lappend keyed [list $strip $along $inst]
    }
    lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }
}

# Collect the scan flops by the clock that reaches them
set core_flops {}
set fabric_flops {}
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] eq "NULL"} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL"} {
        error "scan_stitch: [$inst getName] has no rising-edge clock pin"
    }
    switch [clock_port $clock] {
        clk { lappend core_flops $inst }
        hclk { lappend fabric_flops $inst }
        default { error "scan_stitch: no clock port reaches [$inst getName]" }
    }
}
set total [expr {[llength $core_flops] + [llength $fabric_flops]}]
puts "scan_stitch: $total scan flops, [llength $fabric_flops] of them on hclk"

# Share the flops out into chains whose lengths differ by one at most
# Chain 0 takes the hclk flops first and then clk flops, so that it changes
# clock once, through a lockup latch.
set lengths {}
for {set k 0} {$k < $chain_count} {incr k} {
    lappend lengths [expr {$total / $chain_count + ($k < $total % $chain_count)}]
}
if {[llength $fabric_flops] >= [lindex $lengths 0]} {
    error "scan_stitch: [llength $fabric_flops] hclk flops do not fit ahead of the clk flops in chain 0"
}
set order [concat [snake $fabric_flops] [snake $core_flops]]
set chains {}
set start 0
foreach length $lengths {
    lappend chains [lrange $order $start [expr {$start + $length - 1}]]
    incr start $length
}

# End no chain on a synchronizer's first stage, whose output would then also
# feed the scan output: move such a flop one place up the chain
set moved 0
for {set k 0} {$k < $chain_count} {incr k} {
    set chain [lindex $chains $k]
    set last [expr {[llength $chain] - 1}]
    while {[string match *sync_stage1* [[lindex $chain $last] getName]]} {
        set chain [lreplace $chain [expr {$last - 1}] $last [lindex $chain $last] [lindex $chain [expr {$last - 1}]]]
        incr moved
    }
    lset chains $k $chain
}

# Find or make the net on a flop's true output
proc output_net {inst} {
    set q [$inst findITerm Q]
    if {[$q getNet] eq "NULL"} {
        set net [odb::dbNet_create [$inst getBlock] scan_q_[$inst getId]]
        $q connect $net
    }
    return [$q getNet]
}

# Drop the constant drivers that the RTL put on the scan outputs
proc drop_constant_driver {net} {
    if {[llength [$net getBTerms]] > 0} return
    set inputs 0
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { incr inputs }
        if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
    }
    if {$inputs > 0} return
    odb::dbNet_destroy $net
    if {$driver eq ""} return
    set upstream {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            lappend upstream [$iterm getNet]
        }
    }
    odb::dbInst_destroy $driver
    foreach net $upstream {
        drop_constant_driver $net
    }
}

# Stitch each chain from its scan_in port to its scan_out port
set report [open $flow_dir/scan_chains.tsv w]
puts $report "chain\tposition\tinstance\tclock"
for {set k 0} {$k < $chain_count} {incr k} {
    set port [$block findBTerm "scan_in\[$k\]"]
    set previous [$port getNet]
    if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "scan_in\[$k\]"]
        $port connect $previous
    }
    set position 0
    set last_fabric ""
    foreach flop [lindex $chains $k] {
        set clock [expr {$flop in $fabric_flops ? "hclk" : "clk"}]

        # Change clocks through a lockup latch, open while hclk is low, which
        # holds the last hclk bit for half a cycle ahead of the first clk flop
        if {$clock eq "clk" && $last_fabric ne ""} {
            set latch [odb::dbInst_create $block [$db findMaster $lockup_master] scan_lockup_$k]
            [$latch findITerm D] connect $previous
            [$latch findITerm GATE_N] connect [[$last_fabric findITerm CLK] getNet]
            set previous [odb::dbNet_create $block scan_lockup_q_$k]
            [$latch findITerm Q] connect $previous
            lassign [$last_fabric getLocation] x y
            $latch setLocation $x $y
            $latch setPlacementStatus PLACED
            puts $report "$k\t-\t[$latch getName]\tlockup"
            set last_fabric ""
        }
        [$flop findITerm SCD] connect $previous
        set previous [output_net $flop]
        puts $report "$k\t$position\t[$flop getName]\t$clock"
        incr position
        if {$clock eq "hclk"} {
            set last_fabric $flop
        }
    }
    set out [$block findBTerm "scan_out\[$k\]"]
    set old [$out getNet]
    $out disconnect
    $out connect $previous
    if {$old ne "NULL"} {
        drop_constant_driver $old
    }
    puts [format "scan_stitch: chain %d, %d flops, from %s to %s" $k $position \
        [[lindex $chains $k 0] getName] [[lindex $chains $k end] getName]]
}
close $report
puts "scan_stitch: $moved synchronizer first stages moved off a chain's end"
global_connect

# Buffer the new scan nets and legalize the lockup latch
estimate_parasitics -placement
repair_design -slew_margin 10 -case_ports
detailed_placement
check_placement -verbose

# Save the stage
write_db $flow_dir/5_scan_stitch.odb
write_def $flow_dir/5_scan_stitch.def
