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
        lassign [$iterm getAvgXY] ok x y
        if {!$ok} {
            lassign [[$iterm getInst] getLocation] x y
        }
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

# Find where a region's tap goes: the mean place of its sinks, or the
# region's centre where it has none
proc tap_place {sinks index box} {
    set members {}
    foreach kind {gates leaves} {
        if {[dict exists $sinks $index,$kind]} {
            lappend members {*}[dict get $sinks $index,$kind]
        }
    }
    if {[llength $members]} {
        return [centroid $members]
    }
    lassign $box x1 y1 x2 y2
    list [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]
}

# Find the point halfway between two places
proc halfway {a b} {
    list [expr {([lindex $a 0] + [lindex $b 0]) / 2}] [expr {([lindex $a 1] + [lindex $b 1]) / 2}]
}

# Find how many repeaters each edge of a trunk level needs
# A buffer that feeds two edges drives both first pieces, so one level's
# edges are cut into pieces of at most max_net / fanout um, and every edge of
# the level gets the same count, which keeps the taps at equal depth.
set max_net 1200.0
proc level_repeaters {edges fanout} {
    global max_net
    set most 0
    foreach edge $edges {
        lassign $edge a b
        set length [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
        set most [expr {max($most, int(ceil($length * $fanout / $max_net)) - 1)}]
    }
    return $most
}

# Run one edge of the trunk from a net at one place to another place through
# evenly spaced repeaters, and return the net that reaches the far end
proc trunk_edge {name net from to count} {
    lassign $from x1 y1
    lassign $to x2 y2
    for {set i 1} {$i <= $count} {incr i} {
        set share [expr {double($i) / ($count + 1)}]
        set net [trunk_buffer ${name}_repeater_$i [expr {$x1 + ($x2 - $x1) * $share}] \
            [expr {$y1 + ($y2 - $y1) * $share}] $net]
    }
    return $net
}

# Build one region's end of the trunk: a tap buffer that drives the clock
# gates and the root buffer of the leaf tree, which drives every other sink
proc region_tap {clock index sinks place input} {
    global leaf_nets
    set gates [expr {[dict exists $sinks $index,gates] ? [dict get $sinks $index,gates] : {}}]
    set leaves [expr {[dict exists $sinks $index,leaves] ? [dict get $sinks $index,leaves] : {}}]
    if {![llength $gates] && ![llength $leaves]} {
        return
    }
    lassign $place x y
    set tap [trunk_buffer ${clock}_tap_$index $x $y $input]
    foreach iterm $gates {
        $iterm connect $tap
    }
    if {[llength $leaves]} {
        lassign [centroid $leaves] x y
        set leaf [trunk_buffer ${clock}_leaf_$index [expr {$x + 3}] $y $tap leaf]
        foreach iterm $leaves {
            $iterm connect $leaf
        }
        lappend leaf_nets ${clock}_leaf_$index
    }
    puts [format "cts: %s region %d: %d clock gates, %d other sinks, tap at (%.0f, %.0f)" \
        $clock $index [llength $gates] [llength $leaves] {*}$place]
}

set trunk_insts {}
set trunk_nets {}
set leaf_nets {}
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]
set core_top [expr {[$core yMax] / double($dbu)}]
set core_bottom [expr {[$core yMin] / double($dbu)}]

# Core clock: from the north pin to a buffer at the die's centre, then west
# and east to a buffer each, which feeds two taps, one above and one below
# the corridor, in its half of the die
# Each tap serves one quarter of the die, whose leaf root stands at the mean
# place of the quarter's sinks. The taps sit 400 um from the corridor, so that
# no trunk buffer drives more than about 1,200 um of wire, 0.2 pF, which a
# clkbuf_16 drives within the 0.40 ns clock transition at the aged slow
# corner; every clkbuf_16 costs 0.4 ns there, so the trunk has four levels.
set regions {}
foreach column {0 1} {
    foreach row {0 1} {
        lappend regions [list [expr {$column * $die_width / 2}] [expr {$row * $die_height / 2}] \
            [expr {($column + 1) * $die_width / 2}] [expr {($row + 1) * $die_height / 2}]]
    }
}
set sinks [take_sinks clk $regions]
set mid_x [expr {$die_width / 2}]
set mid_y [expr {$die_height / 2}]
set port_net [[$block findBTerm clk] getNet]
lappend trunk_nets [$port_net getName]
set port_x [expr {[[[$block findBTerm clk] getBBox] xMin] / double($dbu)}]
set root_at [list $port_x [expr {$core_top - 8}]]
set centre_at [list [expr {$mid_x - 100}] $mid_y]
set side_at(west) [list [expr {0.35 * $die_width}] $mid_y]
set side_at(east) [list [expr {0.65 * $die_width}] $mid_y]
set tap_at(0) [list [expr {0.25 * $die_width}] [expr {$mid_y - 400}]]
set tap_at(1) [list [expr {0.25 * $die_width}] [expr {$mid_y + 400}]]
set tap_at(2) [list [expr {0.75 * $die_width}] [expr {$mid_y - 400}]]
set tap_at(3) [list [expr {0.75 * $die_width}] [expr {$mid_y + 400}]]

# Count the repeaters of each level, none where the nets stay short
set centre_count [level_repeaters [list [list $root_at $centre_at]] 1]
set side_count [level_repeaters [list [list $centre_at $side_at(west)] [list $centre_at $side_at(east)]] 2]
set tap_count [level_repeaters [lmap index {0 1 2 3} {list $side_at([expr {$index < 2 ? "west" : "east"}]) $tap_at($index)}] 2]
puts "cts: clk trunk repeaters by level: $centre_count $side_count $tap_count"

# Build the trunk from the pin down
set root [trunk_buffer clk_root {*}$root_at $port_net]
set centre [trunk_buffer clk_centre {*}$centre_at [trunk_edge clk_centre $root $root_at $centre_at $centre_count]]
foreach side {west east} pair {{0 1} {2 3}} {
    set feed [trunk_buffer clk_$side {*}$side_at($side) [trunk_edge clk_$side $centre $centre_at $side_at($side) $side_count]]
    foreach index $pair {
        region_tap clk $index $sinks $tap_at($index) [trunk_edge clk_tap_$index $feed $side_at($side) $tap_at($index) $tap_count]
    }
}

# Fabric clock: from the south pin to a tap at the through-bus fence in the
# centre and a tap for the host interface and all other hclk sinks, each
# through a repeater halfway, so that both taps sit three buffers from the pin
set fence [lindex [[$block findRegion thru_fence] getBoundaries] 0]
set fence_box [list [expr {[$fence xMin] / double($dbu) - 20}] [expr {[$fence yMin] / double($dbu) - 20}] \
    [expr {[$fence xMax] / double($dbu) + 20}] [expr {[$fence yMax] / double($dbu) + 20}]]
set hclk_regions [list $fence_box [list 0 0 $die_width $die_height]]
set sinks [take_sinks hclk $hclk_regions]
set port_net [[$block findBTerm hclk] getNet]
lappend trunk_nets [$port_net getName]
set port_x [expr {[[[$block findBTerm hclk] getBBox] xMin] / double($dbu)}]
set root_at [list $port_x [expr {$core_bottom + 8}]]
set root [trunk_buffer hclk_root {*}$root_at $port_net]
set places {}
set edges {}
foreach index {0 1} {
    set place [tap_place $sinks $index [lindex $hclk_regions $index]]
    lappend places $place
    lappend edges [list $root_at [halfway $root_at $place]] [list [halfway $root_at $place] $place]
}
set count [level_repeaters $edges 2]
puts "cts: hclk trunk repeaters by level: $count $count"
foreach index {0 1} name {hclk_centre hclk_host} place $places {
    set middle [halfway $root_at $place]
    set feed [trunk_buffer $name {*}$middle [trunk_edge $name $root $root_at $middle $count]]
    region_tap hclk $index $sinks $place [trunk_edge hclk_tap_$index $feed $middle $place $count]
}

# Legalize the trunk buffers, keep them and their nets as built, and give the
# trunk nets their rule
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
set gated_nets {}
foreach inst [$block getInsts] {
    if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
        lappend gated_nets [[[$inst findITerm GCLK] getNet] getName]
    }
}
puts "cts: leaf trees on [llength $leaf_nets] leaf roots and [llength $gated_nets] gated clocks"
clock_tree_synthesis -clk_nets [concat $leaf_nets $gated_nets] -buf_list {sky130_fd_sc_hd__clkbuf_4 sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16}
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
