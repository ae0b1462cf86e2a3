# Floorplan and scan check of venc

# Holds a placed database (FLOOR_DB) and the flow's settings to the floorplan
# and scan targets of the specification, and exits 1 on any miss.
source flow/settings.tcl
read_db $::env(FLOOR_DB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0
proc check {ok text} {
    global failures
    if {$ok} {
        puts "check_floorplan: pass  $text"
    } else {
        puts "check_floorplan: FAIL  $text"
        incr failures
    }
}
proc um {value} {
    global dbu
    expr {$value / $dbu}
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_w [um [$core dx]]
set core_h [um [$core dy]]

# Outline: 1.3:1, core 20 um inside the die
check [expr {abs($core_w / $core_h - 1.3) < 0.01}] [format "core aspect %.3f, target 1.3" [expr {$core_w / $core_h}]]
set margins [list [um [expr {[$core xMin] - [$die xMin]}]] [um [expr {[$core yMin] - [$die yMin]}]] \
    [um [expr {[$die xMax] - [$core xMax]}]] [um [expr {[$die yMax] - [$core yMax]}]]]
check [expr {[tcl::mathfunc::min {*}$margins] >= 19.5 && [tcl::mathfunc::max {*}$margins] <= 22.5}] "die margins $margins um, target 20"

# Utilization of cells, taps and macros over the core, 55% at the outline
# Placement repair adds its buffers on top, so the placed figure may lie up
# to three points above the target.
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match *fill_* [$master getName]] || [string match *decap_* [$master getName]]} continue
    set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        lappend macros $inst
    }
}
set utilization [expr {100.0 * $cell_area / ($core_w * $core_h)}]
check [expr {$utilization >= 54.5 && $utilization <= 58.0}] [format "utilization %.1f%%, target 55%% (placed up to 58%%)" $utilization]

# SRAMs: orientation by the owners of their ports, 44 um from the west and east
# core edges, flush with the north and south edges or 14 um from them
set orientations {
    u_src_ram MX u_ref_ram MX u_wb_ram R0 u_above_y_ram MX u_coef_ram MX
    u_above_c_ram R0 u_nbr_ram MX u_bs_ram0 MX u_bs_ram1 MX u_bs_ram2 MX u_bs_ram3 MX
}
check [expr {[llength $macros] == 11}] "[llength $macros] SRAMs, target 11"
foreach {wrapper orient} $orientations {
    set inst [$block findInst $wrapper.u_macro]
    if {$inst eq "NULL"} {
        check 0 "$wrapper.u_macro present"
        continue
    }
    set box [$inst getBBox]
    check [expr {[$inst getOrient] eq $orient}] "$wrapper orientation [$inst getOrient], target $orient"
    set west [um [expr {[$box xMin] - [$core xMin]}]]
    set east [um [expr {[$core xMax] - [$box xMax]}]]
    set south [um [expr {[$box yMin] - [$core yMin]}]]
    set north [um [expr {[$core yMax] - [$box yMax]}]]
    check [expr {$west >= 44 && $east >= 44}] [format "%s %.1f um from the west and %.1f um from the east core edge, at least 44" $wrapper $west $east]
    foreach gap [list $south $north] edge {south north} {
        check [expr {abs($gap) < 0.01 || $gap >= 14}] [format "%s %.1f um from the %s core edge, flush or at least 14" $wrapper $gap $edge]
    }
    check [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "$wrapper placement status [$inst getPlacementStatus], fixed"
}

# Channels of at least 60 um between SRAMs that face each other, each under a
# soft blockage, and no SRAM in the corridor or its pin escape
set soft {}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        lappend soft [$blockage getBBox]
    }
}
set facing 0
set covered 0
foreach a $macros {
    foreach b $macros {
        if {[$a getName] >= [$b getName]} continue
        set p [$a getBBox]
        set q [$b getBBox]
        set x_overlap [expr {min([$p xMax], [$q xMax]) - max([$p xMin], [$q xMin])}]
        set y_overlap [expr {min([$p yMax], [$q yMax]) - max([$p yMin], [$q yMin])}]
        set x_gap [um [expr {max([$p xMin], [$q xMin]) - min([$p xMax], [$q xMax])}]]
        set y_gap [um [expr {max([$p yMin], [$q yMin]) - min([$p yMax], [$q yMax])}]]
        if {$x_overlap > 0 && $y_gap < 90} {
            set gap $y_gap
        } elseif {$y_overlap > 0 && $x_gap < 90} {
            set gap $x_gap
        } else {
            continue
        }
        incr facing
        check [expr {$gap >= 59.99}] [format "channel %s to %s %.1f um, at least 60" [$a getName] [$b getName] $gap]
        set centre_x [expr {(max([$p xMin], [$q xMin]) + min([$p xMax], [$q xMax])) / 2}]
        set centre_y [expr {(max([$p yMin], [$q yMin]) + min([$p yMax], [$q yMax])) / 2}]
        foreach box $soft {
            if {$centre_x >= [$box xMin] && $centre_x <= [$box xMax] && $centre_y >= [$box yMin] && $centre_y <= [$box yMax]} {
                incr covered
                break
            }
        }
    }
}
check [expr {$facing > 0 && $covered == $facing}] "$covered of $facing channels between SRAMs under a soft blockage"
set mid_y [expr {([$die yMin] + [$die yMax]) / 2.0}]
foreach inst $macros {
    set box [$inst getBBox]
    set clear [expr {[$box yMin] >= $mid_y + 160 * $dbu || [$box yMax] <= $mid_y - 160 * $dbu}]
    check $clear "[$inst getName] clear of the corridor and its escape, 160 um either side of mid-height"
}

# Keep-out: no cell within 6 um of an SRAM
set crowded 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![$inst isPlaced]} continue
    set box [$inst getBBox]
    foreach macro $macros {
        set m [$macro getBBox]
        set keep [expr {6 * $dbu - 1}]
        if {[$box xMax] > [$m xMin] - $keep && [$box xMin] < [$m xMax] + $keep && [$box yMax] > [$m yMin] - $keep && [$box yMin] < [$m yMax] + $keep} {
            incr crowded
        }
    }
}
check [expr {$crowded == 0}] "$crowded cells in the 6 um keep-out of the SRAMs"

# Through-bus stage: every stage register inside a fence at the die's centre
set region [$block findRegion thru_fence]
check [expr {$region ne "NULL"}] "through-bus fence present"
if {$region ne "NULL"} {
    set fence [lindex [$region getBoundaries] 0]
    set dx [um [expr {([$fence xMin] + [$fence xMax]) / 2.0 - ([$die xMin] + [$die xMax]) / 2.0}]]
    set dy [um [expr {([$fence yMin] + [$fence yMax]) / 2.0 - $mid_y}]]
    check [expr {abs($dx) < 10 && abs($dy) < 10}] [format "fence centre %.1f, %.1f um from the die's centre" $dx $dy]
    set outside 0
    set stage 0
    foreach inst [$block getInsts] {
        if {![string match u_thru.* [$inst getName]]} continue
        incr stage
        lassign [$inst getLocation] x y
        if {$x < [$fence xMin] || $x >= [$fence xMax] || $y < [$fence yMin] || $y >= [$fence yMax]} {
            incr outside
        }
    }
    check [expr {$stage >= 178 && $outside == 0}] "$stage through-bus stage cells, $outside outside the fence"
}

# Pin sides and layers of the port table, and bit i of the through-bus at the
# same height on both edges
set sides {
    north {clk rst_n src_* ref_* wb_*}
    south {hclk hresetn bs_* ahb_* irq scan_*}
    west {cap_wr_in* cap_credit_out*}
    east {cap_wr_out* cap_credit_in*}
}
set misplaced {}
set heights {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set side ""
    dict for {edge patterns} $sides {
        foreach pattern $patterns {
            if {[string match $pattern $name]} {
                set side $edge
            }
        }
    }
    set pin [lindex [$bterm getBPins] 0]
    set box [lindex [$pin getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set at ""
    if {$y >= [$die yMax] - 1000} { set at north }
    if {$y <= [$die yMin] + 1000} { set at south }
    if {$x <= [$die xMin] + 1000} { set at west }
    if {$x >= [$die xMax] - 1000} { set at east }
    if {$side eq "" || $at ne $side || ($side in {west east} && $layer ne "met3")} {
        lappend misplaced "$name ($at, $layer)"
    }
    dict set heights $name $y
}
check [expr {![llength $misplaced]}] "[llength $misplaced] ports off their edge or layer [lrange $misplaced 0 4]"
set unpaired 0
for {set i 0} {$i < 174} {incr i} {
    if {[dict get $heights "cap_wr_in\[$i\]"] != [dict get $heights "cap_wr_out\[$i\]"]} { incr unpaired }
}
for {set i 0} {$i < 4} {incr i} {
    if {[dict get $heights "cap_credit_out\[$i\]"] != [dict get $heights "cap_credit_in\[$i\]"]} { incr unpaired }
}
check [expr {$unpaired == 0}] "$unpaired through-bus bits at different heights on the west and east edges"

# Scan chains: eight, from scan_in[k] to scan_out[k], within 1% of each other,
# every scan flop on one, hclk flops only at the head of chain 0 behind which
# one lockup latch stands, no chain ending on a synchronizer's first stage
set scan_flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SCD] ne "NULL"} {
        incr scan_flops
    }
}
# Follow a net through buffers and inverters, which repair may put on a scan
# path, to the scan input or lockup latch that it reaches, or to a port
proc next_in_chain {net} {
    global lockup_master
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set net [lindex $queue 0]
        set queue [lrange $queue 1 end]
        if {[dict exists $seen $net]} continue
        dict set seen $net 1
        foreach bterm [$net getBTerms] {
            if {[string match scan_out* [$bterm getName]]} {
                return [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set pin [[$iterm getMTerm] getName]
            set master [[$inst getMaster] getName]
            if {$pin eq "SCD"} {
                return [list flop $inst]
            }
            if {$pin eq "D" && $master eq $lockup_master} {
                return [list latch $inst]
            }
            if {[regexp {__(buf|clkbuf|inv|clkinv|dlygate|dlymetal|clkdlybuf)} $master]} {
                foreach out [$inst getITerms] {
                    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
                        lappend queue [$out getNet]
                    }
                }
            }
        }
    }
    return {}
}
set lengths {}
set chained 0
for {set k 0} {$k < 8} {incr k} {
    set net [[$block findBTerm "scan_in\[$k\]"] getNet]
    set length 0
    set latches 0
    set last ""
    set end ""
    while {$net ne "NULL" && $length < 100000} {
        lassign [next_in_chain $net] kind item
        if {$kind eq "flop"} {
            incr length
            set last $item
            set net [[$item findITerm Q] getNet]
        } elseif {$kind eq "latch"} {
            incr latches
            set net [[$item findITerm Q] getNet]
        } else {
            set end $item
            break
        }
    }
    set reaches_out [expr {$end eq "scan_out\[$k\]"}]
    check $reaches_out "chain $k runs from scan_in\[$k\] to scan_out\[$k\] through $length flops"
    check [expr {$latches == ($k == 0 ? 1 : 0)}] "chain $k has $latches lockup latches, target [expr {$k == 0 ? 1 : 0}]"
    if {$last ne ""} {
        check [expr {![string match *sync_stage1* [$last getName]]}] "chain $k ends on [$last getName], no synchronizer's first stage"
    }
    lappend lengths $length
    incr chained $length
}
set longest [tcl::mathfunc::max {*}$lengths]
set shortest [tcl::mathfunc::min {*}$lengths]
check [expr {$shortest > 0 && ($longest - $shortest) <= 0.01 * $shortest}] "chain lengths $lengths, within 1%"
check [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops on a chain"

# Flow settings: signals and clocks on met1 to met5, grid straps on met1, met4 and met5
# The trunk ECO's own routes of a few trunk nets start at met2 and end at met5,
# inside that range, and set met1 to met5 back after each route.
set layer_lines {}
foreach script [glob flow/*.tcl] {
    if {[file tail $script] eq "check_floorplan.tcl"} continue
    set text [read [set handle [open $script]]]
    close $handle
    foreach {line range} [regexp -all -inline -- {set_routing_layers -signal (\S+)} $text] {
        lappend layer_lines "$script $range"
    }
}
set other_ranges [lsearch -all -inline -not -glob $layer_lines {* met1-met5}]
check [expr {[llength $layer_lines] > 0 && [llength [lsearch -all -inline -not -exact $other_ranges {flow/trunk_eco.tcl met2-met5}]] == 0}] \
    "signal layers in the flow: $layer_lines"
set strap_layers {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach wire [$swire getWires] {
            if {![$wire isVia] && [$wire getWireShapeType] in {STRIPE FOLLOWPIN}} {
                lappend strap_layers [[$wire getTechLayer] getName]
            }
        }
    }
}
set strap_layers [lsort -unique $strap_layers]
check [expr {$strap_layers eq {met1 met4 met5}}] "grid layers $strap_layers, target met1 met4 met5"

puts "check_floorplan: $failures failures"
exit [expr {$failures ? 1 : 0}]
