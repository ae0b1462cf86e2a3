# Clock trunks and leaf trees of venc

set stage_input 5_scan_stitch
source flow/open.tcl
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set buffer [$db findMaster $trunk_master]
set_routing_layers -signal met1-met5 -clock met4-met5

# Route the trunks at twice the width and spacing of met4 and met5
create_ndr -name clock_trunk -width {met4 *2 met5 *2} -spacing {met4 *2 met5 *2}

# Place one trunk buffer, driven by a net, and give it a net of its own
# The output of a leaf root is no trunk net: the leaf tree is built on it.
proc trunk_buffer {name x y input {output_kind trunk}} {
    global block buffer dbu trunk_insts trunk_nets
    set inst [odb::dbInst_create $block $buffer $name]
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block $name]
    $output setSigType CLOCK
    [$inst findITerm X] connect $output
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    lappend trunk_insts $name
    if {$output_kind eq "trunk"} {
        lappend trunk_nets $name
    }
    return $output
}

# Find the mean place of a set of pins, in um
proc centroid {iterms} {
    global dbu
    set sx 0.0
    set sy 0.0
    foreach iterm $iterms {
        lassign [[$iterm getInst] getLocation] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    set count [llength $iterms]
    list [expr {$sx / $count / $dbu}] [expr {$sy / $count / $dbu}]
}

# Take every clock sink off a port's net, sorted into regions
# A sink is a clock gate's clock pin, which stays on the trunk as a first-level
# gate, or any other clock pin, which goes to its region's leaf tree.
proc take_sinks {port regions} {
    global block dbu
    set net [[$block findBTerm $port] getNet]
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        lassign [[$iterm getInst] getLocation] x y
        set x [expr {$x / double($dbu)}]
        set y [expr {$y / double($dbu)}]
        set region -1
        set index 0
        foreach box $regions {
            lassign $box x1 y1 x2 y2
            if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
                set region $index
                break
            }
            incr index
        }
        if {$region < 0} {
            error "cts: sink [[$iterm getInst] getName] of $port lies in no region"
        }
        set kind [expr {[string match *sdlclkp* [[[$iterm getInst] getMaster] getName]] ? "gates" : "leaves"}]
        dict lappend sinks $region,$kind $iterm
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            $iterm disconnect
        }
    }
    return $sinks
}

# Build one region's end of the trunk: a tap buffer that drives the region's
# clock gates and the root buffer of its leaf tree
# The gates and the leaf root are moved next to the tap, so that the tap's net
# stays short and every gated tree starts at the same point of the trunk; the
# tree builder then carries each gated clock to its flops.
proc region_tap {clock index sinks place input} {
    global leaf_nets dbu
    set gates [expr {[dict exists $sinks $index,gates] ? [dict get $sinks $index,gates] : {}}]
    set leaves [expr {[dict exists $sinks $index,leaves] ? [dict get $sinks $index,leaves] : {}}]
    if {![llength $gates] && ![llength $leaves]} {
        return
    }
    lassign $place x y
    set tap [trunk_buffer ${clock}_tap_$index $x $y $input]
    set step 0
    foreach iterm $gates {
        $iterm connect $tap
        set gate [$iterm getInst]
        $gate setLocation [expr {round(($x + 8 * ($step % 6) - 20) * $dbu)}] [expr {round(($y + 5.44 * ($step / 6 + 1)) * $dbu)}]
        incr step
    }
    if {[llength $leaves]} {
        set leaf [trunk_buffer ${clock}_leaf_$index [expr {$x + 12}] $y $tap leaf]
        foreach iterm $leaves {
            $iterm connect $leaf
        }
        lappend leaf_nets ${clock}_leaf_$index
    }
    puts [format "cts: %s region %d: %d clock gates, %d other sinks, tap at (%.0f, %.0f)" \
        $clock $index [llength $gates] [llength $leaves] $x $y]
}

set trunk_insts {}
set trunk_nets {}
set leaf_nets {}
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set mid_x [expr {$die_width / 2}]
set mid_y [expr {$die_height / 2}]

# Core clock: from the north pin down the middle to a buffer beside the die's
# centre, then west and east to a buffer each, which feeds the taps of the
# quarters on its side, 350 um above and below the corridor
# Every clkbuf_16 costs 0.4 ns at the aged slow corner, so the trunk has four
# levels and no repeater. Each of its nets stays under 0.24 pF: met4 at twice
# the width has 0.19 fF/um and met5 at twice the width 0.33 fF/um, and a
# clkbuf_16 drives 0.24 pF within the 0.40 ns clock transition there.
set regions {}
foreach column {0 1} {
    foreach row {0 1} {
        lappend regions [list [expr {$column * $die_width / 2}] [expr {$row * $die_height / 2}] \
            [expr {($column + 1) * $die_width / 2}] [expr {($row + 1) * $die_height / 2}]]
    }
}
set sinks [take_sinks clk $regions]
set port_net [[$block findBTerm clk] getNet]
lappend trunk_nets [$port_net getName]
set port_x [expr {[[[$block findBTerm clk] getBBox] xMin] / double($dbu)}]
set root [trunk_buffer clk_root $port_x [expr {$die_height - 100}] $port_net]
set centre [trunk_buffer clk_centre $mid_x [expr {$mid_y + 60}] $root]
foreach side {west east} share {0.40 0.60} pair {{0 1} {2 3}} tap_share {0.30 0.70} {
    set feed [trunk_buffer clk_$side [expr {$share * $die_width}] [expr {$mid_y + 60}] $centre]
    foreach index $pair offset {-350 350} {
        region_tap clk $index $sinks [list [expr {$tap_share * $die_width}] [expr {$mid_y + $offset}]] $feed
    }
}

# Fabric clock: from the south pin to a tap at the through-bus fence in the
# centre and a tap for the host interface and all other hclk sinks, each
# through a buffer halfway
set fence [lindex [[$block findRegion thru_fence] getBoundaries] 0]
set fence_box [list [expr {[$fence xMin] / double($dbu) - 20}] [expr {[$fence yMin] / double($dbu) - 20}] \
    [expr {[$fence xMax] / double($dbu) + 20}] [expr {[$fence yMax] / double($dbu) + 20}]]
set hclk_regions [list $fence_box [list 0 0 $die_width $die_height]]
set sinks [take_sinks hclk $hclk_regions]
set port_net [[$block findBTerm hclk] getNet]
lappend trunk_nets [$port_net getName]
set port_x [expr {[[[$block findBTerm hclk] getBBox] xMin] / double($dbu)}]
set root_at [list $port_x 100]
set root [trunk_buffer hclk_root {*}$root_at $port_net]
foreach index {0 1} name {hclk_centre hclk_host} {
    set members [concat [expr {[dict exists $sinks $index,gates] ? [dict get $sinks $index,gates] : {}}] \
        [expr {[dict exists $sinks $index,leaves] ? [dict get $sinks $index,leaves] : {}}]]
    set place [centroid $members]
    set middle [list [expr {([lindex $root_at 0] + [lindex $place 0]) / 2}] [expr {([lindex $root_at 1] + [lindex $place 1]) / 2}]]
    region_tap hclk $index $sinks $place [trunk_buffer $name {*}$middle $root]
}

# Legalize the trunk buffers and the moved gates, keep the trunk as built, and
# give its nets their rule
detailed_placement
foreach name $trunk_insts {
    set_dont_touch [get_cells $name]
}
foreach name $trunk_nets {
    set_dont_touch [get_nets $name]
    assign_ndr -ndr clock_trunk -net $name
}
set trunk_file [open $flow_dir/clock_trunk.tcl w]
puts $trunk_file "# Trunk nets and cells written by flow/cts.tcl"
puts $trunk_file "set trunk_nets {$trunk_nets}"
puts $trunk_file "set trunk_cells {$trunk_insts}"
close $trunk_file

# Build the leaf trees below the first-level gates only: the leaf roots and
# the gated clocks
# Options of the tools' own tree builder come from their hook.
set gated_nets {}
foreach inst [$block getInsts] {
    if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
        lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
set tree_options {}
if {[info exists ::env(FLOW_HOOKS)]} {
    source $::env(FLOW_HOOKS)/tree_options.tcl
}
puts "cts: leaf trees on [llength $leaf_nets] leaf roots and [llength $gated_nets] gated clocks"
clock_tree_synthesis -clk_nets [concat $leaf_nets $gated_nets] \
    -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} {*}$tree_options
set_propagated_clock [all_clocks]

# Count port budgets from the built tree, then repair setup and hold
set ::clock_tree_built 1
read_sdc constraints/venc_func.sdc
estimate_parasitics -placement
repair_design
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.1
detailed_placement
check_placement -verbose
report_clock_skew
report_checks -path_delay max -group_path_count 1 -format end
report_worst_slack -max
report_worst_slack -min
report_tns

# Save the stage
write_db $flow_dir/6_cts.odb
write_def $flow_dir/6_cts.def
