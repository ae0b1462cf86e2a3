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
# from 13.57 um into the core), so that its pins reach met4 straight up, and
# 50 um clear of the SRAMs, whose edges leave the trunk no room on met4.
proc trunk_buffer {name x y input {output_kind trunk} {master ""}} {
    global block buffer dbu trunk_insts trunk_nets
    if {$master eq ""} {
        set master $buffer
    }
    lassign [clear_of_macros $x $y] x y
    set core_x0 [expr {[[$block getCoreArea] xMin] / double($dbu)}]
    set half_width [expr {[$master getWidth] / 2.0 / $dbu}]
    set x [expr {$core_x0 + 27.14 * (round(($x - $core_x0) / 27.14)) - $half_width}]
    set inst [odb::dbInst_create $block $master $name]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        if {[$mterm getIoType] eq "INPUT"} {
            set input_pin [$mterm getName]
        } else {
            set output_pin [$mterm getName]
        }
    }
    [$inst findITerm $input_pin] connect $input
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm $output_pin] connect $output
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

# Find the middle of a pin's shapes, in um
# An SRAM's clock pins lie some 400 um from the macro's origin.
proc pin_place {iterm} {
    global dbu
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
}

# Find the mean place of a set of pins, in um
proc centroid {iterms} {
    set sx 0.0
    set sy 0.0
    foreach iterm $iterms {
        lassign [pin_place $iterm] x y
        set sx [expr {$sx + $x}]
        set sy [expr {$sy + $y}]
    }
    set count [llength $iterms]
    list [expr {$sx / $count}] [expr {$sy / $count}]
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
# each part of at most 96 sinks and 200 um, with the same clock, enable and
# test enable
# A gate drives one inverter close by without slowing past 0.5 ns; one that
# drove two slewed 0.56 ns. One inverter serves the clusters of about 100
# registers.
proc clone_large_gates {} {
    global block dbu
    set copies 0
    foreach inst [$block getInsts] {
        if {![string match *sdlclkp* [[$inst getMaster] getName]]} continue
        set gated [[$inst findITerm GCLK] getNet]
        set items {}
        foreach iterm [gated_sinks $inst] {
            lappend items [concat [pin_place $iterm] [list $iterm]]
        }
        set sinks [lmap item $items {lindex $item 2}]
        set parts [lmap part [split_items $items 96 200] {lmap item $part {lindex $item 2}}]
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

# Build one region's end of the fabric clock's trunk: tap buffers that drive
# the region's clock gates and the roots of its leaf trees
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

# Split items that start with x and y in um in two along the longer side of
# their spread, until no part holds more than a given count or spreads
# further than a given span
proc split_items {items most span} {
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {[llength $items] == 1 || ([llength $items] <= $most && max($dx, $dy) <= $span)} {
        return [list $items]
    }
    set sorted [lsort -real -index [expr {$dx >= $dy ? 0 : 1}] $items]
    set half [expr {[llength $sorted] / 2}]
    concat [split_items [lrange $sorted 0 [expr {$half - 1}]] $most $span] \
        [split_items [lrange $sorted $half end] $most $span]
}

# Split items of x and y in um and a load in fF in two along the longer side
# of their spread, until no part loads more than a limit or spreads further
# than a given span
proc split_load {items limit span} {
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set dx [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set dy [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set load [tcl::mathop::+ {*}[lmap item $items {lindex $item 2}]]
    if {[llength $items] == 1 || ($load <= $limit && max($dx, $dy) <= $span)} {
        return [list $items]
    }
    set sorted [lsort -real -index [expr {$dx >= $dy ? 0 : 1}] $items]
    set half [expr {[llength $sorted] / 2}]
    concat [split_load [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
        [split_load [lrange $sorted $half end] $limit $span]
}

# Find the mean place of items that start with x and y in um
proc items_centre {items} {
    set count [llength $items]
    list [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 0}]] / $count}] \
        [expr {[tcl::mathop::+ {*}[lmap item $items {lindex $item 1}]] / $count}]
}

# Choose the clock inverter for an estimated load in fF
# clkinv_4 and clkinv_8 keep a small cluster's pins as sharp as clkinv_16
# does a full one, with a quarter or half of its area and input load, which
# left the channels beside the SRAMs free for signal wires.
proc inverter_for {load} {
    global db
    if {$load <= 35} {
        return [$db findMaster sky130_fd_sc_hd__clkinv_4]
    } elseif {$load <= 70} {
        return [$db findMaster sky130_fd_sc_hd__clkinv_8]
    }
    return [$db findMaster sky130_fd_sc_hd__clkinv_16]
}

# Estimate the load of pins of a given input load in fF spread over a box of
# the given sides in um, at 0.2 fF/um of wire
proc spread_load {count pin_ff dx dy} {
    expr {$count * $pin_ff + 0.2 * ($dx + $dy) * (1 + sqrt($count)) / 2}
}

# Move a place in um out of the 50 um around every SRAM
# Clock cells beside the SRAMs' pin edges crowded the channels there, where
# the router then took detours of up to 1.9 mm for repair buffers' wires.
proc clear_of_macros {x y} {
    global block dbu
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        set x1 [expr {[$box xMin] / double($dbu) - 50}]
        set y1 [expr {[$box yMin] / double($dbu) - 50}]
        set x2 [expr {[$box xMax] / double($dbu) + 50}]
        set y2 [expr {[$box yMax] / double($dbu) + 50}]
        if {$x <= $x1 || $x >= $x2 || $y <= $y1 || $y >= $y2} continue
        set best {}
        foreach move [list [list [expr {$x1 - $x}] 0] [list [expr {$x2 - $x}] 0] \
            [list 0 [expr {$y1 - $y}]] [list 0 [expr {$y2 - $y}]]] {
            set length [expr {abs([lindex $move 0]) + abs([lindex $move 1])}]
            if {$best eq "" || $length < $best_length} {
                set best $move
                set best_length $length
            }
        }
        set x [expr {$x + [lindex $best 0]}]
        set y [expr {$y + [lindex $best 1]}]
    }
    list $x $y
}

# Place one clock inverter, driven by a net, with a net of its own
proc clock_inverter {name x y input {master ""}} {
    global block dbu inverter
    if {$master eq ""} {
        set master $inverter
    }
    lassign [clear_of_macros $x $y] x y
    set inst [odb::dbInst_create $block $master $name]
    [$inst findITerm A] connect $input
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm Y] connect $output
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus PLACED
    return $output
}

# Plan the two levels of inverters below a clock net: one at the centre of
# each cluster of pins whose estimated load stays under 120 fF, and a driver
# for each six clusters within 400 um, or as many as given
# A cluster inverter at 0.25 pF slewed 0.25 ns at the aged slow corner and
# 193 ps at the typical one, against 150.
# Returns a list of drivers, each its place and its clusters, and each
# cluster its place and its pins.
proc plan_leaves {pins {most 6} {span 400}} {
    global dbu
    set items {}
    foreach iterm $pins {
        lappend items [concat [pin_place $iterm] [list $iterm]]
    }
    set clusters {}
    foreach part [split_cluster $items 120] {
        lappend clusters [concat [items_centre $part] [list [lmap item $part {lindex $item 2}]]]
    }
    set drivers {}
    foreach part [split_items $clusters $most $span] {
        lappend drivers [concat [items_centre $part] [list $part]]
    }
    return $drivers
}

# Estimate the load of a cluster of clock pins in fF, a register's clock pin
# counting 2 fF and an SRAM's 6.9 fF
proc cluster_load {items} {
    set pin_load 0.0
    foreach item $items {
        set pin_load [expr {$pin_load + ([[[[lindex $item 2] getInst] getMaster] isBlock] ? 6.9 : 2.0)}]
    }
    expr {$pin_load + [spread_load [llength $items] 0.0 {*}[items_spread $items]]}
}

# Split clock pins, items of x and y in um and the pin, in two along the
# longer side of their spread until each part's estimated load is under a
# limit in fF
proc split_cluster {items limit} {
    if {[llength $items] == 1 || [cluster_load $items] <= $limit} {
        return [list $items]
    }
    lassign [items_spread $items] dx dy
    set sorted [lsort -real -index [expr {$dx >= $dy ? 0 : 1}] $items]
    set half [expr {[llength $sorted] / 2}]
    concat [split_cluster [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [split_cluster [lrange $sorted $half end] $limit]
}

# Find the spread of items that start with x and y in um
proc items_spread {items} {
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    list [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}] \
        [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

# Build one planned driver and its cluster inverters below a net, each sized
# for its load
proc build_leaves {name input driver} {
    global dbu
    lassign $driver x y clusters
    set masters {}
    set driver_load 0.0
    foreach cluster $clusters {
        lassign $cluster cluster_x cluster_y pins
        set master [inverter_for [cluster_load [lmap iterm $pins {concat [pin_place $iterm] [list $iterm]}]]]
        lappend masters $master
        set driver_load [expr {$driver_load + [dict get {sky130_fd_sc_hd__clkinv_4 10.3 sky130_fd_sc_hd__clkinv_8 20.4 sky130_fd_sc_hd__clkinv_16 38.3} [$master getName]]}]
    }
    set driver_load [expr {$driver_load + [spread_load [llength $clusters] 0.0 {*}[items_spread $clusters]]}]
    set net [clock_inverter $name $x $y $input [inverter_for $driver_load]]
    set index 0
    foreach cluster $clusters master $masters {
        lassign $cluster cluster_x cluster_y pins
        set cluster_net [clock_inverter ${name}_$index $cluster_x $cluster_y $net $master]
        foreach iterm $pins {
            if {[$iterm getNet] ne "NULL"} {
                $iterm disconnect
            }
            $iterm connect $cluster_net
        }
        incr index
    }
    return [llength $clusters]
}

# Plan the taps of one group of the core clock's sinks: the loads are the
# clock gates, each at the centre of its registers, and the leaf drivers of
# the other sinks, split into taps of at most 0.1 pF of pins within 200 um,
# a clock gate's clock pin counting 4 fF and an inverter 38 fF
proc plan_taps {items} {
    set loads {}
    set leaves {}
    foreach item $items {
        lassign $item x y weight iterm
        if {[string match *sdlclkp* [[[$iterm getInst] getMaster] getName]]} {
            lappend loads [list $x $y 4 gate $iterm]
        } else {
            lappend leaves $iterm
        }
    }
    if {[llength $leaves]} {
        foreach driver [plan_leaves $leaves] {
            lappend loads [list [lindex $driver 0] [lindex $driver 1] 38 leaves $driver]
        }
    }
    split_load $loads 100 200
}

# Build planned taps from a net: each inverting tap stands at the centre of
# its loads and drives the clock gates, moved there, and the leaf drivers
proc build_taps {index first taps input} {
    global dbu inverter tap_count cluster_count
    set tap_index $first
    foreach part $taps {
        set name clk_tap_${index}_$tap_index
        set tap [trunk_buffer $name {*}[clear_of_macros {*}[items_centre $part]] $input trunk $inverter]
        set driver_index 0
        foreach load $part {
            lassign $load x y weight kind payload
            if {$kind eq "gate"} {
                lassign [clear_of_macros $x $y] x y
                [$payload getInst] setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
                $payload connect $tap
            } else {
                incr cluster_count [build_leaves clk_leaf_${index}_${tap_index}_$driver_index $tap $payload]
                incr driver_index
            }
        }
        incr tap_index
        incr tap_count
    }
}

# Build the gated trees of the core clock, each gate driving its registers
# through two levels of inverters
# A gate that drove 16 registers itself slewed 0.48 ns at them.
proc gated_leaves {} {
    global block built_gates
    set gate_index 0
    foreach inst [$block getInsts] {
        if {![string match *sdlclkp* [[$inst getMaster] getName]]} continue
        set clock_net [[$inst findITerm CLK] getNet]
        if {$clock_net eq "NULL" || ![string match clk_tap_* [$clock_net getName]]} continue
        lappend built_gates [$inst getName]
        set pins [gated_sinks $inst]
        set drivers [plan_leaves $pins 1000 1000]
        set output [[$inst findITerm GCLK] getNet]
        set driver_index 0
        foreach driver $drivers {
            build_leaves clk_gated_${gate_index}_$driver_index $output $driver
            incr driver_index
        }
        incr gate_index
    }
    puts "cts: $gate_index gated clocks of clk behind inverter pairs, [llength $built_gates] gates on the taps"
}

# Find the clock pins behind a clock gate
proc gated_sinks {gate} {
    set sinks {}
    foreach load [[[$gate findITerm GCLK] getNet] getITerms] {
        if {[$load isInputSignal]} {
            lappend sinks $load
        }
    }
    return $sinks
}

# Find where a clock sink counts, and with what weight: a clock gate at the
# centre of its gated sinks, with their count, and any other pin where it is,
# with one
proc sink_item {iterm} {
    global dbu
    set inst [$iterm getInst]
    if {[string match *sdlclkp* [[$inst getMaster] getName]]} {
        set sinks [gated_sinks $inst]
        if {[llength $sinks]} {
            return [concat [centroid $sinks] [llength $sinks] [list $iterm]]
        }
    }
    concat [pin_place $iterm] 1 [list $iterm]
}

# Find the weighted mean place of a set of sinks, in um
proc weighted_centre {items} {
    set sx 0.0
    set sy 0.0
    set sw 0.0
    foreach item $items {
        lassign $item x y weight
        set sx [expr {$sx + $x * $weight}]
        set sy [expr {$sy + $y * $weight}]
        set sw [expr {$sw + $weight}]
    }
    list [expr {$sx / $sw}] [expr {$sy / $sw}]
}

# Cut a set of sinks in two at the middle of the longer side of their spread
# Cut by place rather than by weight, every group stays within an eighth of
# the die's width and height, and a dense group gets more taps.
proc bisect {items} {
    set xs [lmap item $items {lindex $item 0}]
    set ys [lmap item $items {lindex $item 1}]
    set low_x [tcl::mathfunc::min {*}$xs]
    set low_y [tcl::mathfunc::min {*}$ys]
    set high_x [tcl::mathfunc::max {*}$xs]
    set high_y [tcl::mathfunc::max {*}$ys]
    if {$high_x - $low_x >= $high_y - $low_y} {
        set axis 0
        set middle [expr {($low_x + $high_x) / 2.0}]
    } else {
        set axis 1
        set middle [expr {($low_y + $high_y) / 2.0}]
    }
    set low {}
    set high {}
    foreach item $items {
        if {[lindex $item $axis] < $middle} {
            lappend low $item
        } else {
            lappend high $item
        }
    }
    list $low $high
}

# Build one node of the core clock's tree: an inverter for each half of the
# node's sinks, placed at the node and driving the wire to that half's node,
# down to the tap groups
# Above a group, the last level gives each three taps an inverter of their
# own, since one that drove six taps slewed 0.48 ns at them.
proc clock_node {name items depth input} {
    global inverter group_count
    set place [weighted_centre $items]
    set half 0
    foreach part [bisect $items] {
        if {![llength $part]} {
            incr half
            continue
        }
        if {$depth > 1} {
            set net [trunk_buffer ${name}_$half {*}$place $input trunk $inverter]
            clock_node ${name}_$half $part [expr {$depth - 1}] $net
        } else {
            set taps [plan_taps $part]
            for {set first 0} {$first < [llength $taps]} {incr first 3} {
                set net [trunk_buffer ${name}_${half}_[expr {$first / 3}] {*}$place $input trunk $inverter]
                build_taps $group_count $first [lrange $taps $first [expr {$first + 2}]] $net
            }
            incr group_count
        }
        incr half
    }
}

set trunk_insts {}
set trunk_nets {}
set leaf_nets {}
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]

# Core clock: a buffer at the north pin, an inverter halfway to the sinks'
# centre, six levels of inverters that halve the sinks at each level, and an
# inverting tap at each of the 64 groups' centres, eight inversions in all
# An inverter stage takes about 0.3 ns at the aged slow corner where a
# clkbuf_16 stage takes 0.5, and each inverter drives one branch, under about
# 0.3 pF, so that it stays under the clock nets' transition limit. The groups
# are cut by place, and the gates and leaf drivers stand among their own
# registers.
set tree_depth 6
set inverter [$db findMaster $trunk_inverter]
puts "cts: [clone_large_gates] clock gate copies"
set port_net [[$block findBTerm clk] getNet]
set items {}
foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} continue
    lappend items [sink_item $iterm]
}
foreach item $items {
    [lindex $item 3] disconnect
}
lappend trunk_nets [$port_net getName]
set port_x [expr {[[[$block findBTerm clk] getBBox] xMin] / double($dbu)}]
set root_y [expr {$die_height - 100}]
set root [trunk_buffer clk_root $port_x $root_y $port_net]
lassign [weighted_centre $items] centre_x centre_y
set feed [trunk_buffer clk_feed [expr {($port_x + $centre_x) / 2}] [expr {($root_y + $centre_y) / 2}] \
    $root trunk $inverter]
set group_count 0
set tap_count 0
set cluster_count 0
set built_gates {}
clock_node clk_tree $items $tree_depth $feed
puts "cts: clk: $group_count groups, $tap_count taps, $cluster_count clusters of ungated sinks"
gated_leaves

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

# Give every cell of the trunk a site where its trunk pins reach met4 at the
# rule, then legalize the other cells around them, keep the trunk as built,
# and give its nets their rule
source flow/trunk_sites.tcl
set unplaced [trunk_sites::run $trunk_nets]
detailed_placement
if {[llength $unplaced]} {
    trunk_sites::run $trunk_nets $unplaced
    detailed_placement
}
foreach name [lsort -unique [concat $trunk_insts [dict keys [trunk_sites::trunk_pins $block $trunk_nets]]]] {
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
    if {[string match *sdlclkp* [[$inst getMaster] getName]] && [$inst getName] ni $built_gates} {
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
