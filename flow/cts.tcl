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
# The output of a leaf root is no trunk net: the leaf tree is built on it. A net
# takes its buffer's name with _net added, since sign-off reads parasitics by
# name and a net named like a cell lost its parasitics there. The
# buffer's middle goes halfway between two met4 straps (one every 27.14 um,
# from 13.57 um into the core), so that its pins reach met4 straight up.
proc trunk_buffer {name x y input {output_kind trunk}} {
    global block buffer dbu trunk_insts trunk_nets
    set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]
    set half_width [expr {[$buffer getWidth] / 2.0 / $dbu}]
    set x [expr {$core_x0 + 27.14 * (round(($x - $core_x0) / 27.14)) - $half_width}]
    set inst [odb::dbInst_create $block $buffer $name]
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm X] connect $output
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    lappend trunk_insts $name
    if {$output_kind eq "trunk"} {
        lappend trunk_nets ${name}_net
    }
    return $output
}

# Run one edge of the trunk from a net at one place to another place through
# evenly spaced repeaters, and return the net that reaches the far end
proc trunk_edge {name net from to count} {
    lassign $from x1 y1
    lassign $to x2 y2
    for {set i 1} {$i <= $count} {incr i} {
        set share [expr {double($i) / ($count + 1)}]
        set net [trunk_buffer ${name}_$i [expr {$x1 + ($x2 - $x1) * $share}] \
            [expr {$y1 + ($y2 - $y1) * $share}] $net]
    }
    return $net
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

# Split a list of pins in two along the longer side of their spread, until
# no part holds more than a given count or, with more than 16 pins, spreads
# further than a given span in um
proc split_by_place {iterms most span} {
    global dbu
    set xs [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 0}]
    set ys [lmap iterm $iterms {lindex [[$iterm getInst] getLocation] 1}]
    set dx [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]) / $dbu}]
    set dy [expr {([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]
    if {[llength $iterms] <= $most && ([llength $iterms] <= 16 || max($dx, $dy) <= $span)} {
        return [list $iterms]
    }
    set axis [expr {$dx >= $dy ? 0 : 1}]
    set sorted [lsort -command [list compare_place $axis] $iterms]
    set half [expr {[llength $sorted] / 2}]
    concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $most $span] \
        [split_by_place [lrange $sorted $half end] $most $span]
}
proc compare_place {axis a b} {
    expr {[lindex [[$a getInst] getLocation] $axis] - [lindex [[$b getInst] getLocation] $axis]}
}

# Copy each clock gate whose flops are many or spread wide into one gate for
# each part of at most 300 sinks and 500 um, with the same clock, enable and
# test enable
# A gate whose flops spread over a millimetre got a tree of six to eight
# levels, at 0.4 ns each; a copy for each compact part gets a shallower tree.
proc clone_large_gates {} {
    global block
    set copies 0
    foreach inst [$block getInsts] {
        if {![string match *sdlclkp* [[$inst getMaster] getName]]} continue
        set gated [[$inst findITerm GCLK] getNet]
        set sinks [lsearch -all -inline -not [lmap iterm [$gated getITerms] \
            {expr {[$iterm isInputSignal] ? $iterm : ""}}] {}]
        set parts [split_by_place $sinks 300 500]
        if {[llength $parts] < 2} continue
        set index 0
        foreach part [lrange $parts 1 end] {
            incr index
            set name [$inst getName]_copy_$index
            set copy [odb::dbInst_create $block [$inst getMaster] $name]
            foreach pin {CLK GATE SCE} {
                [$copy findITerm $pin] connect [[$inst findITerm $pin] getNet]
            }
            set net [odb::dbNet_create $block ${name}_gclk]
            $net setSigType CLOCK
            [$copy findITerm GCLK] connect $net
            foreach iterm $part {
                $iterm disconnect
                $iterm connect $net
            }
            lassign [[[lindex $part 0] getInst] getLocation] x y
            $copy setLocation $x $y
            $copy setPlacementStatus PLACED
            incr copies
        }
        puts "cts: [$inst getName] drives [llength $sinks] sinks, copied into [llength $parts] gates"
    }
    global_connect
    return $copies
}

# Build one region's end of the trunk: tap buffers that drive the region's
# clock gates and the roots of its leaf trees
# The gates and the leaf roots are moved next to the taps, so that the taps'
# nets stay short and every gated tree starts at the same point of the trunk;
# the tree builder then carries each gated clock to its flops. Each tap drives
# 20 of them at most, and the other sinks are split into leaf trees of at
# most 150 sinks and 400 um.
proc region_tap {clock index sinks place input} {
    global leaf_nets dbu
    set gates [expr {[dict exists $sinks $index,gates] ? [dict get $sinks $index,gates] : {}}]
    set leaves [expr {[dict exists $sinks $index,leaves] ? [dict get $sinks $index,leaves] : {}}]
    if {![llength $gates] && ![llength $leaves]} {
        return
    }
    lassign $place x y

    # Group the other sinks into compact parts
    set groups {}
    if {[llength $leaves]} {
        set part 0
        foreach members [split_by_place $leaves 150 400] {
            dict set groups $part $members
            incr part
        }
    }

    # Share the gates and leaf roots out over taps of 20 loads, 40 um apart,
    # so that the router keeps the trunk's rule between them
    set loads [llength $gates]
    incr loads [dict size $groups]
    set tap_count [expr {max(1, int(ceil($loads / 20.0)))}]
    set taps {}
    set tap_x {}
    for {set t 0} {$t < $tap_count} {incr t} {
        lappend tap_x [expr {$x + 40 * ($t - ($tap_count - 1) / 2.0)}]
        lappend taps [trunk_buffer ${clock}_tap_${index}_$t [lindex $tap_x end] $y $input]
    }
    set step 0
    foreach iterm $gates {
        set t [expr {$step % $tap_count}]
        set slot [expr {$step / $tap_count}]
        $iterm connect [lindex $taps $t]
        set gate [$iterm getInst]
        $gate setLocation [expr {round(([lindex $tap_x $t] + 8 * ($slot % 4) - 12) * $dbu)}] \
            [expr {round(($y + 5.44 * ($slot / 4 + 1)) * $dbu)}]
        incr step
    }
    set step 0
    dict for {part members} $groups {
        set t [expr {$step % $tap_count}]
        set slot [expr {$step / $tap_count}]
        set name ${clock}_leaf_${index}_$part
        set leaf [trunk_buffer $name [expr {[lindex $tap_x $t] + 12 * ($slot % 3) - 12}] \
            [expr {$y - 5.44 * ($slot / 3 + 1)}] [lindex $taps $t] leaf]
        incr step
        foreach iterm $members {
            $iterm connect $leaf
        }
        lappend leaf_nets ${name}_net
    }
    puts [format "cts: %s region %d: %d clock gates, %d other sinks in %d leaf trees, %d taps at (%.0f, %.0f)" \
        $clock $index [llength $gates] [llength $leaves] [dict size $groups] $tap_count {*}$place]
}

set trunk_insts {}
set trunk_nets {}
set leaf_nets {}
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set mid_x [expr {$die_width / 2}]
set mid_y [expr {$die_height / 2}]

# Core clock: from the north pin down the middle to a buffer at the die's
# centre, then west and east to a buffer each, up and down to a buffer for
# each quarter of the die, and across to the quarter's taps
# Extraction gives the trunk 0.2 to 0.3 fF/um at twice the width, and a
# clkbuf_16 slews past 0.40 ns above about 0.25 pF, where it also slows the
# next stage. So the trunk has five levels of two branches each, every net
# under about 700 um of wire.
set regions {}
foreach column {0 1} {
    foreach row {0 1} {
        lappend regions [list [expr {$column * $die_width / 2}] [expr {$row * $die_height / 2}] \
            [expr {($column + 1) * $die_width / 2}] [expr {($row + 1) * $die_height / 2}]]
    }
}
puts "cts: [clone_large_gates] clock gate copies"
set sinks [take_sinks clk $regions]
set port_net [[$block findBTerm clk] getNet]
lappend trunk_nets [$port_net getName]
set port_x [expr {[[[$block findBTerm clk] getBBox] xMin] / double($dbu)}]
set root [trunk_buffer clk_root $port_x [expr {$die_height - 100}] $port_net]
set centre [trunk_buffer clk_centre $mid_x [expr {$mid_y + 60}] $root]
foreach side {west east} share {0.42 0.58} pair {{0 1} {2 3}} tap_share {0.30 0.70} {
    set feed [trunk_buffer clk_$side [expr {$share * $die_width}] [expr {$mid_y + 60}] $centre]
    foreach index $pair offset {-330 330} half {south north} {
        set quarter [trunk_buffer clk_${side}_$half [expr {$share * $die_width}] [expr {$mid_y + $offset}] $feed]
        region_tap clk $index $sinks [list [expr {$tap_share * $die_width}] [expr {$mid_y + $offset}]] $quarter
    }
}

# Fabric clock: from the south pin to a tap at the through-bus fence in the
# centre and a tap for the host interface and all other hclk sinks, each
# through two repeaters a third of the way apart, as each branch runs some
# 1,200 um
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
    region_tap hclk $index $sinks $place [trunk_edge $name $root $root_at $place 2]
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
# The trees are built of clkbuf_16 alone, in clusters of up to 64 sinks and
# 300 um, which keeps them shallow: each level costs about 0.5 ns here.
clock_tree_synthesis -clk_nets [concat $leaf_nets $gated_nets] -buf_list sky130_fd_sc_hd__clkbuf_16 \
    -sink_clustering_size 64 -sink_clustering_max_diameter 300 {*}$tree_options
set_propagated_clock [all_clocks]

# Count port budgets from the built tree, then repair setup and hold
set ::clock_tree_built 1
read_sdc constraints/venc_func.sdc
estimate_parasitics -placement

# Bring the port registers near their clock's mean arrival, from which the
# port budgets count
source flow/scripts/port_balance.tcl
estimate_parasitics -placement
unset_case_analysis [get_ports scan_mode]
repair_design -slew_margin 10 -case_ports
set_case_analysis 0 [get_ports scan_mode]
repair_timing -setup -setup_margin 0.1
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
